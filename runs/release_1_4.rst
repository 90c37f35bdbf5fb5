Release 1.4, both grades from one make signoff
==============================================

This run signs off the six configurations of release 1.4 from one ``make
signoff``: the 140 MHz levels of release 1.3 (ec_pair, ec_top), the
patched partition and the top with it (ec_pair_eco, ec_top_eco), and the
160 MHz grade (ec_pair_160, ec_top_160). Each runs with ``--release`` and
plainly, in the plan that the README gives, beside the project's own
checks on both grades and the grade's hand-off views.

.. image:: images/release_1_4_ec_top_160_routed.png
   :width: 480

The routed ec_top_160, drawn from its final DEF with
``flow/common/picture.tcl`` (the DEF of the fourth attempt below, which is
the same file as this run's). It is the same picture, pixel for pixel, as
the one of run record grade_160_routed.

The clean run
-------------

A clean clone of commit ``02c67ab``, beside the working copy, with an
empty build folder, ran ``make signoff`` from 23:16:33 on 24 December to
01:32:56 UTC, 8,183 s (2 hours 16 minutes), on an otherwise idle machine.
Commits after ``02c67ab`` change only documents, run records, a picture
and the text of ``signoff/pending``. The run ended with make's status 2,
because the three top release runs failed on mutants, and left the
checkout clean.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - what ran
   * - build
     - 23:16:33
     - 23:21:15
     - both released levels to GDS, the ECO, the patched views and GDS
   * - partitions
     - 23:21:15
     - 23:37:35
     - ec_pair and ec_pair_eco with ``--release`` and plainly (two jobs,
       806 to 865 s each), beside the grade's layout to GDS and its checks,
       then ec_pair_160 with ``--release`` and plainly (three jobs, 573 and
       578 s, from 23:27:58)
   * - tops
     - 23:37:38
     - 00:43:40
     - ec_top and ec_top_eco with ``--release`` (3,650 and 3,661 s) and
       plainly (3,960 and 3,876 s), three jobs each, beside the project's
       own checks on the released and patched netlists
   * - grade's tops
     - 00:43:43
     - 01:32:56
     - ec_top_160 with ``--release`` (1,763 s) and plainly (2,119 s), six
       jobs each, then the grade's reports, scan and reset runs and
       hand-off views (14 minutes)

Each run's time is that of its mutant step, which ends last. The used
memory, sampled every 30 s, peaked at 37.9 GB of 47 GB, with four top runs
in their layout checks.

.. code-block:: text

   SIGNOFF PASS ec_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults              (--release, plain)
   SIGNOFF PASS ec_pair_eco: 31 passed; not applicable: rebuilt, levels, faults                  (--release, plain)
   SIGNOFF PASS ec_pair_160: 30 passed; not applicable: frozen, rebuilt, levels, faults          (--release, plain)
   SIGNOFF FAIL ec_top (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt
   SIGNOFF PASS ec_top: 32 passed; not applicable: frozen, rebuilt                               (plain)
   SIGNOFF FAIL ec_top_eco (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ec_top_eco: 31 passed; not applicable: frozen, rebuilt, faults                   (plain)
   SIGNOFF FAIL ec_top_160 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ec_top_160: 31 passed; not applicable: frozen, rebuilt, faults                   (plain)
   make: *** [Makefile:131: signoff] Error 1

Every run's lock check compared the checkout with the locked files and
passed. The mutant lines:

.. code-block:: text

   ec_pair, ec_pair_eco, ec_pair_160, --release and plain
     86.667 % (at least 85), 26 of 30 caught (5 others proved equivalent, 1 set aside)
     95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
     survivors 7, 11, 15, 20 (all) and 106 (control); set aside 6
   ec_top, ec_top_eco, --release
     fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
     90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 2 set aside)
     survivors 13, 16, 26, 27, 32 (all) and 90, 93 (control); set aside 7, 21, 94, 105
   ec_top, ec_top_eco, plain
     90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 2 set aside)
     90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 2 set aside)
   ec_top_160, --release
     fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
     85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 2 set aside)
     survivors 13, 16, 26, 27, 32 (all) and 90, 93, 97 (control); set aside 21, 94, 105
   ec_top_160, plain
     90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 1 set aside)
     90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 2 set aside)

The grade's top has ec_top's survivors and its own control mutant 97 (the
trainer's captured[2] inverted), which the phase-walk training run of the
extra testbench catches in the plain run. Mutant 7 (u_pair3's queue_fill
stuck at 1), set aside at 140 MHz, was proved equivalent in both runs of
ec_top_160. ``signoff/pending`` and the README's survivor table follow
these files.

.. list-table::
   :header-rows: 1

   * - figure
     - ec_pair
     - ec_pair_eco
     - ec_pair_160
     - ec_top
     - ec_top_eco
     - ec_top_160
   * - setup and hold slack (ns)
     - 0.844, 0.090
     - 0.819, 0.090
     - 0.089, 0.090
     - 0.333, 0.069
     - 0.333, 0.069
     - 0.107, 0.067
   * - power at the workload (mW)
     - 46.81
     - 46.82
     - 49.08
     - 202.76
     - 202.77
     - 213.68
   * - static drop, VDD and VSS (mV)
     - 1.16, 1.25
     - 1.16, 1.25
     - 1.18, 1.17
     - 2.12, 1.97
     - 2.12, 1.97
     - 2.23, 2.06
   * - logic cells
     - 17,463
     - 17,483
     - 17,471
     - 32,268
     - 32,268
     - 33,121

The project's own checks passed on both grades: the scan shift of all
chains (2 and 12) and the four-state reset runs (533 and 2,526 checks) on
the released, patched and grade netlists, ``make checkers`` (12 of 12),
the clock reports (58 targets each), the flat timing, the idle power ratio
(9.7% at 140 MHz, 9.75% at 160 MHz), the grade's testbench at 7.142 ns (12
of 12), and the patched partition's testbench on its routed netlist, where
+test=spacing passes and fails on the released one, as it must. The
grade's clock report:

.. code-block:: text

   clk_dsp gated share          90.2% (16725 of 18534)            >= 85%            PASS
   clk_dsp insertion delay      4.501 ns                          <= 5.1 ns         PASS
   clk_dsp skew, both levels    0.334 ns (18534 of 18534 timed)   <= 0.6 ns         PASS
   trunk latency                1.853 to 1.875 ns                 2.0 +/- 0.2 ns    PASS
   flat_timing func slow setup_wns 0.080 hold_wns 0.150
   flat_timing func fast setup_wns 1.660 hold_wns 0.067
   idle_power: ratio 9.8% (limit 15%) PASS

``make handoff``, ``make handoff-ec_pair_eco`` and ``make handoff-160``
each wrote 26 views with their checksums (``build/handoff``,
``build/handoff_eco``, ``build/handoff_160``). The grade's written func
constraints carry clk_dsp at 6.25 ns.

CI
--

``.ci/run`` ran alone on the machine after the clean run had ended, from
a clean clone of ``02c67ab`` beside the working copy, with an empty HOME
and an empty build folder. It took 1,054 s (from 01:33:05 to 01:50:39
UTC), within the 20 minutes, and the grade's mutant lane was the longest.

.. code-block:: text

   ci: ci-function-pair pass after 141 s
   ci: ci-function-top pass after 909 s
   ci: mutants-ec_top_160 pass after 1049 s
   ci: early-ec_top_160 pass after 117 s
   ...
   19 passed, 0 failed

Earlier attempts
----------------

Four clean runs of this release were started before this one.

* The first, of commit ``6406d6f``, stopped in its partition round: the
  layout flow's makefile, run under the parallel round's job server, looked
  for ec_pair_160's floorplan SDC before it was written ("No rule to make
  target ... 2_1_floorplan.sdc"). Commit ``eb143e2`` runs the grade's
  layout steps with ``-j1``.
* The second, of ``eb143e2``, ran in a clone in a folder where the
  sign-off command could not find the lock that it compares, so its runs
  reported the lock check as not applicable. It was stopped and started
  again from a clone beside the working copy.
* The third, of ``eb143e2`` beside the working copy, had passed its
  partition round and the grade's partition runs when the machine was shut
  down during its top round.
* The fourth, of ``6999662``, ran to its end in 6,400 s with the plan of
  two rounds, where the grade's two top runs joined the four released top
  runs. Six top sign-off processes of about 5.5 GB each, with the layout
  checks beside them, used up the machine's 47 GB 21 minutes into the top
  round, and the kernel killed ec_top_eco's release run
  (``make[1]: *** [eco/eco.mk:169: signoff-ec_top_eco] Killed``). Every
  other run gave the verdict and mutant lines above, and every project
  check passed. Commit ``02c67ab`` splits the top round so that no round
  holds more than four top runs.

The final DEFs and netlists of all five layouts (ec_pair, ec_pair_eco,
ec_top, ec_pair_160, ec_top_160) were the same, byte for byte, in the
fourth run and in this one. The four GDS files of the released and the
grade's levels differ in their bytes, and ``strmcmp`` found no difference
in their content (exit status 0 for each). The grade's slow SPEF files of
the hand-off differ only in their ``*DATE`` line.

Not checked
-----------

* The grade's top GDS of this run was not run through the kit's extra DRC
  rules again. The run of ``make drc-extra-ec_top_160`` in run record
  grade_160_routed judged the GDS of commit ``fefa830``, and no commit
  since changes an input of the grade's layout.
* Release 1.3's and this run's DEFs were not compared file by file on this
  machine. The 140 MHz sign-off figures are release 1.3's to the last digit
  printed.
