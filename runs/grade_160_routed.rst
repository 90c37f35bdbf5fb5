160 MHz grade, routed and signed off
====================================

This run took both levels of the 160 MHz grade (clk_dsp at 6.25 ns) from
synthesis to GDS: the partition ``ec_pair_160`` with its SRAMs clocked
ahead of its registers, and the top ``ec_top_160`` from the grade's own RTL
(``eco/grade_160.patch``) with the fixes below. Every stage ran on this
machine from the commit named in each section, with ``make layout-ec_pair_160
layout-ec_top_160 final-ec_top_160`` at seven or eight threads, and the
sign-off runs with ``make signoff-ec_pair_160 signoff-plain-ec_pair_160``
and ``signoff run signoff/ec_top_160.toml``. The partition takes about two
minutes from synthesis to its views, and the top about six from synthesis
to GDS.

.. image:: images/grade_160_routed_ec_top.png
   :width: 640

The final top (``make images-routed-ec_top_160``). The congestion of its
global route, with the gcells over the adjusted capacity marked, is
``images/grade_160_routed_ec_top_congestion.png``.

What was fixed, by class
------------------------

The classes are those of run record grade_160_placed, with the slack of
the worst endpoint of each at the globally routed stage, slow corner (fast
corner for hold), from ``make timing-ec_pair_160 timing-ec_top_160``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - class
     - before
     - after
     - fix
   * - ec_pair, SRAM A_DOUT to the lane and history registers
     - +0.126
     - +0.220
     - the four SRAMs' leaf buffers move up the tree to the net nearest
       0.3 ns ahead of the registers (``flow/ec_pair/sram_clock.tcl``,
       never the clock port's own net); 0.27 to 0.49 ns early in the flat
       clock report, against the plan's 0.5 ns
   * - dsp_err_valid to u_error
     - -0.142
     - +0.202
     - RTL: the wait for an error and its one-hot write slot are registered
       a cycle ahead, so the port meets registered enables; clocks balanced
       on the extracted wires (below)
   * - the trainer's own registers (u_mac, 40 levels)
     - +0.050
     - +0.243
     - RTL: the 32 x 32 product in two registered stages; the worst path of
       the class is now the scalar operand select (23 levels)
   * - the trainer to SRAM A_DIN
     - -0.123
     - +0.493
     - every capture_data bit gets a ``sg13g2_dlygate4sd2_1`` ahead of the
       SRAM write multiplexers (``flow/ec_top/capture_hold.tcl``), so hold
       repair no longer pads the pin after them; the capture path holds by
       +0.085 ns at the fast corner
   * - the top's scan_in to a partition's scan_in
     - -0.031
     - +0.195
     - the partitions' registers balanced to the top's (below)
   * - u_receive to dsp_out, hold
     - -0.070
     - +0.013
     - the ungated tree balanced to the trainer's (below); +0.067 ns hold
       at sign-off after the ECO
   * - recovery, u_reset_dsp to the trainer
     - +0.815
     - over +0.5
     - the reset tree's own nets are dont_touch once built, so repair sizes
       its buffers and no longer strings them in series; the multiplexer's
       net to the last level stays free for its repeaters

**Clock balance.** The top pads its ungated and trainer trees to the
partitions' register latency at the clock tree stage, on placement wires,
and the ECO trims the partition trunks on extracted wires. Two things
moved the levels apart at 6.25 ns. First, the early SRAM clocks of
``ec_pair_160`` set its views' shortest clock path (0.20 ns), so the mean of
the shortest and longest path, which the top took for the partition's
registers, gave 0.609 ns where its routed layout has them at 0.959 ns on
average. ``make abstract-ec_pair_160`` now measures the registers' mean
insertion on the routed partition with its extracted wires and writes it
beside the views (``flow/common/clock_insertion.tcl``), and the top reads
it. Second, the ECO now measures the ungated tree, the trainer's tree and
the four partitions on its extracted wires, after the trunk trim, and pads
each group that is more than 0.05 ns ahead of the latest
(``flow/ec_top/clock_rebalance.tcl``):

.. code-block:: text

   eco: u_pair0 clock pin at 3.594 ns after 1 trim cells
   routed clock balance: clk_dsp_free registers at 4.321 ns on extracted wires
   routed clock balance: clk_dsp_trainer registers at 4.411 ns on extracted wires
   routed clock balance: u_pair0 registers at 3.948 ns on extracted wires
   ...
   clock balance: clk_dsp_free_routed registers at 4.453 ns after 2 delay stages

(lines of the ECO run before the RTL change; the final run's are in
``build/ec_top_160/orfs/results/ihp-sg13g2/ec_top/eco/eco.log``). The
first form of this fix, in run record grade_160_placed, balanced the groups on global-route wires,
in the hook ahead of the flow's own global route. That was tried and left
off: the global route puts the trainer's large tree about 0.16 ns later
than extraction does and the partition trunks about as extraction does, so
trunks padded there came out up to 0.2 ns late once extracted, and with
the partitions' insertion read from the views the flat clk_dsp skew was
0.685 ns (limit 0.6). The step is kept behind ``EC_TOP_ROUTED_BALANCE``
(``global`` or ``extracted``), and the grade sets ``extracted``.

**ECO rounds.** The first round's slew repair at the top put a buffer that
the legalizer then carried 230 um from its load (1.31 ns at the load). The
ECO may now repeat its repair on the new wires (``ECO_ROUNDS``, three for
the grade's top, one for every released level), and the second round
mends it.

**Repeatability.** In run record grade_160_placed the top's routed timing
moved from +0.235 to -0.142 ns for a change of the scan port budgets. The
cause was the clock balance: the trees and trunks were padded on placement
wires only, so which group came out early on the final wires, and by how
much, changed with the placement, while every port path counts from the
mean of all registers. Balanced on the extracted wires, with the
partition's measured insertion, the six groups of run g end with means
from 4.240 to 4.398 ns in the flat clock report. The runs of this record,
with different partition views, RTL and balance settings, all ended the
ECO with positive slack:

.. list-table::
   :header-rows: 1

   * - top run
     - change
     - global route setup / hold (ns)
     - after the ECO setup / hold (ns)
     - flat clk_dsp skew (ns)
   * - c
     - first routed run, views' insertion, balance on global-route wires
     - +0.067 / +0.029
     - +0.050 / +0.071, 2 slew misses
     - 0.685
   * - d
     - c with two ECO rounds
     - +0.067 / +0.029
     - +0.052 / +0.071
     - 0.685
   * - f
     - measured insertion, balance on extracted wires only
     - -0.055 / +0.014
     - +0.079 / +0.057
     - not run
   * - g (final)
     - f with the grade's RTL and the partition's SRAM clock off the port net
     - +0.113 / +0.013
     - +0.106 / +0.067
     - 0.334

Global route and channels
-------------------------

The final top's first global route comes within 19 tracks of the adjusted
capacity, on gcell edges that all have free tracks, and 33, 39 and 28
after its three repairs (release 1.3's top: 65, 73, 98 and 68). Detailed
routing of both levels ended with no violation. ``make channels-ec_top_160``
on the grade's placed top:

.. code-block:: text

   channel_usage: u_pair0 to u_pair1: 74 nets on 166 tracks, 45%
   channel_usage: u_pair1 to u_pair2: 136 nets on 190 tracks, 72%
   channel_usage: u_pair2 to u_pair3: 37 nets on 166 tracks, 22%
   channel_usage: a channel reaches 60% of its tracks

Channel B is at 72% against 60% (release 1.3: 77%), so rows
ec_top_global_route and ec_top_channels stay open for the grade too.

Targets at 160 MHz
------------------

Measured on the final levels of run g with the project's own scripts
(``make reports-ec_top_160`` for the clock, flat timing and idle power,
``make channels-ec_top_160``) and by the sign-off runs. Release 1.3's
figures are those of its clean ``make signoff`` (run record release_1_3).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.3
     - 160 MHz grade
   * - clk_dsp insertion, both levels
     - 5.1 ns
     - 4.339 ns
     - 4.501 ns
   * - clk_dsp skew, both levels
     - 0.6 ns
     - 0.479 ns
     - 0.334 ns
   * - trunk latency to each regional gate output
     - 2.0 +/- 0.2 ns
     - 1.881 to 1.911 ns
     - 1.853 to 1.875 ns
   * - clk_afe insertion / skew
     - 3.0 / 0.6 ns
     - 1.301 / 0.020 ns
     - 1.378 / 0.073 ns
   * - pclk insertion / skew
     - 3.0 / 0.6 ns
     - 1.158 / 0.006 ns
     - 1.127 / 0.005 ns
   * - clk_dsp flops behind a regional gate
     - 85%
     - 90.2%
     - 90.2%
   * - flat timing, func slow setup / fast hold
     - 0 ns
     - +0.333 / +0.034 ns
     - +0.080 / +0.067 ns
   * - flat timing, shift slow setup / fast hold
     - 0 ns
     - +12.575 / +0.034 ns
     - +12.587 / +0.067 ns
   * - sweep cycles a symbol
     - 96
     - 94
     - 94
   * - trainer column-cycles per capture symbol
     - 8,000
     - 4,130
     - 4,529
   * - idle standard-cell power, all pairs down, of four-pair full load
     - 15%
     - 9.70% (123.4 mW full)
     - 9.75% (136.7 mW full)
   * - static IR drop, ec_pair / ec_top (sign-off's ir check)
     - 30 mV
     - 1.16 / 2.12 mV
     - 1.18 / 2.23 mV
   * - total power at sign-off, ec_pair / ec_top
     - -
     - 46.8 / 202.8 mW
     - 49.1 / 213.7 mW
   * - channels next to the hub
     - 40 um, 60% of tracks
     - 77% (channel B)
     - 72% (channel B)

The FIFO read to equalizer port latency (5 cycles) is checked by both
testbenches at 6.25 ns in the sign-off runs' bench check, and the trainer's
cycles come from the top's bench (FIGURE train_cycles 4529). The top's
hub keeps the outline and utilization of release 1.3 (52% at the
floorplan, run record grade_160_placed), and so do the channel widths.
Scan shift and the four-state reset ran on the grade's routed netlists
(``make sim-ec_top_160``): both partition chains and the top's twelve
chains shift through, and the reset benches pass (533 checks of 6 outputs
at ec_pair, 2,526 of 7 at ec_top). The kit's extra DRC rules passed on the
partition's GDS (``make drc-extra-ec_pair_160``: drc 3 of 3 items, 619 s)
and on the top's (``make drc-extra-ec_top_160`` from commit ``fefa830``,
on the GDS that the sign-off runs below judged, sha256 ``9505862e...``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4336 s
           note: black boxes, not checked inside: ec_pair (passed in build/signoff_pair_160/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

The run went beside other work on the machine (four of its rule decks side
by side), so its time is not that of a run alone. As at release 1.3's top,
the partition is a black box there and is covered by its own run above, and
density is not checked.

Sign-off
--------

.. code-block:: text

   make signoff-ec_pair_160         SIGNOFF PASS ec_pair_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff-plain-ec_pair_160   SIGNOFF PASS ec_pair_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

The partition's release run catches 26 of 30 mutants and 19 of 20
controls, as ec_pair_eco, whose RTL it shares. Its worst slacks are +0.089
ns setup (slow) and +0.090 ns hold (fast), its drop 1.18 mV.

The top was signed off from commit ``7443f61`` (its record row), first
with ``--record`` and then by the two runs that make names:

.. code-block:: text

   signoff run signoff/ec_top_160.toml --record   SIGNOFF PASS ec_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record   2,030 s
   make signoff-plain-ec_top_160                  SIGNOFF PASS ec_top_160: 31 passed; not applicable: frozen, rebuilt, faults           2,572 s
   make signoff-ec_top_160                        SIGNOFF FAIL ec_top_160 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults   2,319 s

   slack: setup +0.107 ns (slow), hold +0.067 ns (fast), 45 of 45 items
   clocks: 22 of 22 items
   ir: 2.23 mV at u_pair2 (VDD), 2.06 mV (VSS)
   mutants, plain:   27 of 30 caught (4 proved equivalent, 1 set aside), 17 of 20 (2 equivalent, 2 set aside)
   mutants, release: 25 of 30 caught (at least 85%), 17 of 20

The release run misses the mutant bar as ec_top's does, with the same
survivors of all modules (13, 16, 26, 27 and 32), which the gate checker of
the extra testbench catches in part (26 and 27) in the plain run. Of the
control draw, 90 and 93 are ec_top's, and 97 (the trainer's captured[2]
inverted) is new at this level. At 6.25 ns every capture sample comes
exactly 128 cycles after the last, and the flips of bit 2 at idle cycles
cancel, so the trained vectors are the same. A training run with the
converter phase walk (``+test=train +afe_ns=50.004 +phase_walk``) was added
to the extra testbench after these runs and catches it: a run of the
grade's mutants with it, ``--only lock,design,bench,coverage,mutants``, gave
27 of 30 and 18 of 20. The sign-off runs above did not have that run.
``signoff/pending`` row ec_top_160_survivors has each survivor. The partition's and the top's runs went
side by side at 3 to 8 jobs each, beside the other runs of this record, so
their times are not those of a run alone.

The released levels
-------------------

Every change of the released hooks is off unless the grade's settings are
given. ``make final-ec_pair abstract-ec_pair final-ec_top`` into an empty
build folder from commit ``80388dc`` wrote netlists, final DEFs of both
levels and the partition's views that are byte for byte those of the clean
``make signoff`` of the tag v1.3. The constraints, RTL and testbenches are
those of the last run record's comparison (12 of 12 reports the same).

CI
--

``.ci/run`` ran alone on the machine from a clean clone of commit
``81d8439``, with an empty HOME and build folder, and took 1,048 s (17 min
28 s), 19 passed and 0 failed. The grade's mutant lane is the longest
(1,044 s), beside the top's (897 s); both run the sign-off command at its
default number of jobs, which loaded the 15 cores to about 30. The commits
after ``81d8439`` change documents and ``signoff/pending`` only.

.. code-block:: text

   ci: ci-function-pair pass after 138 s
   ci: early-ec_top_160 pass after 108 s
   ci: ci-function-top pass after 897 s
   ci: mutants-ec_top_160 pass after 1044 s
   19 passed, 0 failed

What is left
------------

* ec_top_160 misses the release bar on mutants (25 of 30), as ec_top does,
  and is signed off by its plain run. The plain sign-off run has not been
  repeated with the added training run that catches control mutant 97.
* Channel B at 72% and the global route's edges over the adjusted capacity
  (rows ec_top_channels and ec_top_global_route), as in release 1.3.
* The clock balance on global-route wires that the plan asked for was
  tried and left off, for the reason above; the balance runs on extracted
  wires only.
* The grade's sign-off runs are not yet part of ``make signoff``, and no
  clean run with them has been timed (review row G5).
* CI's margin to 20 minutes is under three minutes, set by the two top
  mutant lanes.
