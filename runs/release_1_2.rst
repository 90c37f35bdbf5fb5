Release 1.2, make signoff from a clean checkout
===============================================

This run cloned commit ``2906c29`` into a fresh folder with an empty build
folder and ran ``make signoff`` (five layout threads, the Makefile's
default), alone on the machine but for two antenna probes in its first
40 minutes. It rebuilt both levels of release 1.1 from the RTL to GDS,
signed them off and ran the project's checks on them, then applied the
functional ECO to the routed ec_pair, signed off the patched partition and
the top with it, and reran the project's checks with the patched
partition. It ended with exit status 0 after 2 hours 30 minutes (8,983 s),
and ``git status`` in the clone was clean afterwards. The commits after
``2906c29`` change only documents.

.. image:: images/ec_pair_eco_function.png
   :width: 640

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ec_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ec_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS ec_pair_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ec_top_eco: 31 passed; not applicable: frozen, rebuilt, faults
   exit 0 after 8983 s

The released levels gave the figures of run record :doc:`release_1_1`:
mutants 26 of 30 and 19 of 20 at ec_pair, 27 of 30 and 18 of 20 at ec_top.

The patched partition
---------------------

.. code-block:: text

   eco: 1 cells added, 1 removed, 0 resized, 6 nets rerouted (4 fillers added, 4 removed)
   frozen   ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   goals    cells_added 1 (at most 1), cells_removed 1 (at most 1),
            cells_resized 0 (at most 0), nets_rerouted 8 (at most 10)
   slack    setup +0.819 ns (slow, u_frame_control.busy to u_load_port.read_older[4]),
            hold +0.090 ns (fast)
   equiv    3350 of 3350 registers' next states proved equal to the patched synthesis
   drc      ran 590 KLayout rules, 0 markers; lvs, antenna: pass
   mutants  26 of 30 caught, 19 of 20 in control logic
   extra testbench run +test=spacing: 271 frames, 27823 cycles checked, BENCH PASS

The top with the patched partition
----------------------------------

.. code-block:: text

   levels   ec_pair: build/signoff_pair_eco/report.json says PASS
   slack    setup +0.333 ns (slow, recovery), hold +0.069 ns (fast)
   drc      ran 590 KLayout rules on the newly merged GDS, 0 markers
   lvs      compared 312832 instances, 48710 nets and 337 ports
   mutants  27 of 30 caught, 18 of 20 in control logic
   record   19 of 19 items passed

The survivors of both patched levels are those of the released ones
(``signoff/pending``, rows ``ec_pair_survivors``, ``ec_top_survivors`` and
``eco_survivors``).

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
   flat_timing func slow setup_wns 0.333 setup_tns 0.000 hold_wns 0.076 hold_tns 0.000
   flat_timing func fast setup_wns 2.503 setup_tns 0.000 hold_wns 0.034 hold_tns 0.000
   idle_power: ratio 9.7% (limit 15%) PASS
   handoff: 26 views in build/handoff_eco
   Patched: every view in ec_pair/, ec_top/ec_top.gds and ec_top/ec_top_*.lib

Antenna probe of the merged tops
--------------------------------

The sign-off command does not see antenna violations on nets that cross a
partition's edge in the merged GDS, because the partition's abstract has
no antenna values, and the kit's antenna deck gives credit to a diode that
only a higher metal joins. A copy of the kit's antenna deck without that
credit, made at run time in the build folder and not committed, was run
with KLayout on the merged GDS of the released top and of the top with the
patched partition, first from the build of the candidate run below and
then from this run's build. Each of the four runs gave 0 markers in 31
rule categories, in 36 to 40 minutes. This probe is not part of ``make
signoff``, and it was not run on a layout with a known violation.

CI
--

``.ci/run`` with an empty HOME in a clean clone of commit ``cddbc1a``
ended with ``11 passed, 0 failed`` after 23 minutes 37 seconds (1,417 s),
over the 20 minutes that CI must keep. It ran beside the full sign-off
run of the patched top on the candidate's build (below), which took 12
cores.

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

Nothing of this release. The open items that release 1.1 left, the top's
global-route overflow and channel B's track use, stand unchanged in
``signoff/pending``.

Before: the candidate run
-------------------------

A first clean run, of commit ``8fe1122`` with ``make signoff THREADS=5``,
ran beside the clean run of release 1.1 for most of its time, took 3
hours 7 minutes (11,223 s) and ended with exit status 2: the top with the
patched partition failed its record check alone, because
``runs/signoff.csv`` had no row for that configuration yet. Its rows were
then recorded from that build, and the run of ``2906c29`` above repeated
the whole sign-off with them committed.

Verdicts of the candidate
~~~~~~~~~~~~~~~~~~~~~~~~~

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

Project checks of the candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~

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

