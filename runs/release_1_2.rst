Release candidate 1.2, make signoff from a clean checkout
=========================================================

This run cloned commit ``8fe1122`` of the release 1.2 work into a fresh
folder with an empty build folder and ran ``make signoff THREADS=5``. It
rebuilt and signed off both levels of release 1.1, ran the project's
checks on them, applied the functional ECO to the routed ec_pair, and
signed off the patched partition and the top with it (``make
signoff-eco``). It ran beside the clean run of release 1.1 for most of its
time, took 3 hours 7 minutes (11,223 s) and ended with exit status 2: the
top with the patched partition failed its record check alone, because
``runs/signoff.csv`` had no row for that configuration yet. The commits
after ``8fe1122`` bring in the documents of release 1.1, which change no
build input, this record and the rows below.

.. image:: images/ec_pair_eco_function.png
   :width: 640

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ec_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ec_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS ec_pair_eco: 31 passed; not applicable: rebuilt, levels, faults
   ERROR record  runs/signoff.csv has no row for ec_top_eco: run once with --record, and commit it
   SIGNOFF FAIL ec_top_eco (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The released levels gave the verdicts and figures of run record
:doc:`release_1_1`. The patched partition:

.. code-block:: text

   eco: 1 cells added, 1 removed, 0 resized, 6 nets rerouted (4 fillers added, 4 removed)
   frozen   ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   goals    cells_added 1 (at most 1), cells_removed 1 (at most 1),
            cells_resized 0 (at most 0), nets_rerouted 8 (at most 10)
   slack    setup +0.819 ns (slow, u_frame_control.busy to u_load_port.read_older[4]),
            hold +0.090 ns (fast)
   mutants  26 of 30 caught, 19 of 20 in control logic
   drc, lvs, antenna, equiv: pass
   extra testbench run +test=spacing: 271 frames, 27823 cycles checked, BENCH PASS

The top with the patched partition passed every other check: its levels
check read ``build/signoff_pair_eco/report.json says PASS``, its DRC ran
590 rules of the kit's main deck on the newly merged GDS, and its mutants
gave 27 of 30 and 18 of 20, with the survivors of the released top.

Project checks with the patched partition
-----------------------------------------

.. code-block:: text

   scan_tb: PASS, 2 chains
   scan_tb: PASS, 12 chains
   ec_pair_reset_tb: PASS, 533 checks of 6 outputs
   ec_top_reset_tb: PASS, 2526 checks of 7 control outputs
   netlist bench: patched +test=spacing PASS, 0 errors shown
   netlist bench: released +test=spacing FAIL, 8 errors shown
   bench-ec_pair_eco: every run passes on the patched netlist, and the spacing run fails on the released one
   clock_report: PASS (58 targets, slow corner, extracted parasitics)
   flat_timing func slow setup_wns 0.333 hold_wns 0.076
   flat_timing func fast setup_wns 2.503 hold_wns 0.034
   idle_power: ratio 9.7% (limit 15%) PASS
   handoff: 26 views in build/handoff_eco

The record rows
---------------

``signoff run signoff/ec_top_eco.toml --only bench,size,placement,routing,power,slack,constrained,exceptions,goals --record``
on the same build wrote the 17 rows of ``ec_top_eco`` into
``runs/signoff.csv`` (9 checks passed, 613 s); they equal the released
top's rows but for power, 164.154 mW against 164.149. A full sign-off run
of ``signoff/ec_top_eco.toml`` on the same build, with the rows in place,
followed, with ``-j 12`` into ``build/signoff_top_eco_2`` (2,644 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ec_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

So every configuration has passed on the clean build of ``8fe1122``, but
the patched top's PASS comes from a run after the clean ``make signoff``,
not from it.

CI
--

``.ci/run`` with an empty HOME in a clean clone of commit ``cddbc1a``
ended with ``11 passed, 0 failed`` after 23 minutes 37 seconds (1,417 s),
over the 20 minutes that CI must keep. It ran beside the sign-off run of
the top above, which took 12 cores.

``.ci/run`` was then repeated with an empty HOME in a clean clone of
commit ``2906c29``, alone on the machine. It ended with ``11 passed, 0
failed`` after 16 minutes 41 seconds (1,001 s), within the 20 minutes. The
two longest steps run side by side from the start:

.. code-block:: text

   ci: ci-function-pair pass after 306 s
   ci: ci-function-top pass after 993 s
   ci: place-ec_pair pass after 81 s
   ci: check-floorplan pass after 60 s
   ci: early-ec_top pass after 61 s
   11 passed, 0 failed

The top's mutants take 990 s of ci-function-top, so CI keeps its limit
only while the machine is not shared with a sign-off run.

What is open
------------

``make signoff`` from a clean checkout with the rows committed has not run,
so release 1.2 is not tagged.
