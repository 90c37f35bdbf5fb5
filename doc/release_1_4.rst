Release 1.4
===========

Release 1.4 is the 140 MHz levels of release 1.3 and the 160 MHz grade
(clk_dsp at 6.25 ns) side by side, built, laid out and signed off by one
``make signoff`` from a clean checkout. The layouts, RTL, constraints and
testbenches of the 140 MHz levels are those of release 1.3, and the clean
run gave release 1.3's sign-off figures for them again.

What changed since 1.3
----------------------

* The 160 MHz grade: configurations ``ec_pair_160`` and ``ec_top_160``
  with the locked limits of the grade, built from the patched sources with
  the grade's own RTL change at the top (``eco/grade_160.patch``: a
  two-stage trainer multiply, and the error write enable registered a
  cycle ahead; 4,529 trainer cycles per capture symbol against the limit
  of 8,000). The constraints select the grade by ``sdc_grade``, and the
  testbenches take their symbol-paced counts from the period.
* Layout of the grade to GDS, with fixes at their cause: the partition's
  SRAMs clocked about 0.3 ns ahead of its registers; the partition's
  timing views written from its routed, extracted layout, with the
  registers' measured mean insertion beside them; the top's clock groups
  balanced on the ECO's extracted wires; the reset tree kept as built;
  capture data padded ahead of the trainer SRAMs' write multiplexers; and
  further ECO rounds. Every one is off for the released levels, which the
  new flow rebuilds byte for byte (run record grade_160_routed).
* ``make signoff`` signs off six configurations, each with ``--release``
  and plainly, in three rounds that the README gives, and runs the
  project's own checks on both grades: clock report, flat timing and idle
  power of the grade (``make reports-ec_top_160``), scan shift and the
  four-state reset on its netlists (``make sim-ec_top_160``), and its
  hand-off views. No round holds more than four top runs, since six top
  sign-off processes side by side used up the machine's memory in an
  earlier clean run of this release.
* ``make handoff-160`` writes the grade's hand-off views into
  ``build/handoff_160`` with their checksums. The integration guide gives
  the grade's clock, port budgets and outline, and how to select it.
* ``make drc-extra-ec_pair_160`` and ``make drc-extra-ec_top_160`` run the
  kit's extra DRC rules on the grade's GDS; both pass.
* The grade's checks in CI: its testbenches and early sign-off, the
  converter phase runs, the locked testbench at 7.142 ns on the grade's
  RTL, ``make trainer-exact-160``, ``make error-equiv-160``, and its
  mutants as a fourth lane.

Results
-------

All figures are from the clean ``make signoff`` of commit ``02c67ab`` in run
record ``release_1_4``, which ended after 2 hours 16 minutes with a non-zero
status because the three top release runs failed on mutants. Every other
run and every project check passed.

.. list-table::
   :header-rows: 1

   * - configuration
     - at the release bars
     - plain run
   * - ec_pair
     - SIGNOFF PASS, mutants 26 of 30 and 19 of 20
     - SIGNOFF PASS
   * - ec_pair_eco
     - SIGNOFF PASS, mutants 26 of 30 and 19 of 20
     - SIGNOFF PASS
   * - ec_pair_160
     - SIGNOFF PASS, mutants 26 of 30 and 19 of 20
     - SIGNOFF PASS
   * - ec_top
     - SIGNOFF FAIL on mutants alone, 25 of 30 and 18 of 20
     - SIGNOFF PASS, mutants 27 of 30 and 18 of 20
   * - ec_top_eco
     - SIGNOFF FAIL on mutants alone, 25 of 30 and 18 of 20
     - SIGNOFF PASS, mutants 27 of 30 and 18 of 20
   * - ec_top_160
     - SIGNOFF FAIL on mutants alone, 25 of 30 and 17 of 20
     - SIGNOFF PASS, mutants 27 of 30 and 18 of 20

The 160 MHz grade meets every target of the statement of work at 6.25 ns
(README, "Targets and results"): ec_pair_160 at +0.089 ns of setup and
ec_top_160 at +0.107 ns at sign-off, flat timing at +0.080 ns, clk_dsp
insertion 4.501 ns and skew 0.334 ns over both levels, trunk outputs at
1.853 to 1.875 ns, 90.2% of clk_dsp flops gated, an idle ratio of 9.75%
and a static drop of 3.41 mV on VDD over both levels. The 140 MHz levels
gave release 1.3's figures.

``make handoff-160`` wrote the grade's 26 views and their checksums into
``build/handoff_160`` in the same run. CI took 1,054 s alone on the
machine, 19 checks passed.

What is closed
--------------

* The 160 MHz grade is laid out to GDS, signed off and handed off from one
  clean ``make signoff``: ec_pair_160 SIGNOFF PASS at the release bars and
  plainly, ec_top_160 SIGNOFF PASS plainly.
* Review row G5: the clean ``make signoff`` of both grades ended within
  five hours (2 hours 16 minutes, 8,183 s).
* Review row G3 stays closed: the locked testbenches pass on the grade's
  RTL at 6.25 ns in both of the grade's sign-off runs of this release.
* The kit's extra DRC rules pass on both of the grade's GDS files.

What is open
------------

* ec_top misses the release bar on mutants in all three top
  configurations (25 of 30 against 26), and is signed off by the plain
  run. ec_top_160 keeps ec_top's survivors and adds control mutant 97,
  which the phase-walk training run of its extra testbench catches in the
  plain run only. The README lists each survivor.
* Global route of ec_top over the adjusted capacity at its first route (65
  tracks at 140 MHz, 19 at 160 MHz), and channel B over 60% of its tracks
  (77% and 72%). Detailed routing is clean at both grades.
* ec_pair passes the release bar at 26 of 30 in all three partition
  configurations, one mutant over it.
* The grade's trainer schedule is given in the design specification's
  "Clock grades" section only, and the divider checker of ``make
  checkers`` is not bound in the grade.
* The testbench weaknesses at 6.25 ns that the README lists.
* CI's margin to 20 minutes is small.
