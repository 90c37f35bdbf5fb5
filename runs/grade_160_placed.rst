160 MHz grade, placed and globally routed timing
================================================

This run took both levels of the 160 MHz grade (clk_dsp at 6.25 ns) from the
patched sources through synthesis, the floorplan of release 1.3, placement
with the scan flops, the clock tree and global routing, and timed the placed
and the globally routed databases with the flow's own timer at the slow and
fast corners in func and shift mode. ``make layout-ec_pair_160`` ran first
and ``make layout-ec_top_160`` after it, niced with three threads, from a
checkout equal to commit ``e793f14`` in its flow, constraints and
configurations. The timing reports were written again by ``make
timing-ec_pair_160 timing-ec_top_160`` with that commit's
``flow/common/stage_timing.tcl``. The same reports on the stages of the clean
release 1.3 build come from ``make timing-release-ec_pair
timing-release-ec_top``, with ``ROUTED_BUILD`` naming that build.

.. image:: images/grade_160_ec_top_congestion.png
   :width: 640

The globally routed top with its congested gcells marked (``make
picture-ec_top_160`` and ``make images-ec_top_160``): one group where channel
B meets the hub's top-right corner, as in release 1.3, and a few in the lower
datapath band left of the SRAM stack. The layout alone, with its grid, is
``images/grade_160_ec_top_grt.png``.

The floorplan
-------------

Both plans are those of release 1.3. The partition's outline and SRAM
column, and the top's outline, partition and SRAM places, pins and fence,
are equal line for line to the files of the release 1.3 build, but for the
netlist's path in the first line of the partition's files. ec_pair_160's
view has the release's outline and pins. Only the top's clock cell steps
differ, in the names of the enable inverters that synthesis gave the
grade's netlist. Each plan is derived from the released netlist, and the
grade's own netlist is sized beside it:

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - cells
     - area after scan (um2)
     - outline that it would ask for
   * - ec_pair
     - released / grade
     - 18,190 / 18,120
     - 349,568 / 349,183
     - the same, 51.8% and 51.7% of the free core
   * - ec_top
     - released / grade
     - 33,893 / 34,039
     - 612,556 / 616,439
     - hub 1,395.36 / 1,401.60 um wide at 52%

The grade would therefore change the floorplan at one place only: at the
target utilization its hub is 6.24 um wider, which moves u_pair2, u_pair3
and the notch right by as much and makes the die 3,436.80 x 2,388.96 um
(8.210 mm2, under the 8.25 mm2 of the limits). In the release 1.3 outline
the hub holds the grade's cells at 52.3%.

Timing at each stage
--------------------

The placed stage has ideal clocks and has not yet been repaired for timing,
which the flow does after the clock tree. Its hold misses are those of the
SRAM inputs with ideal clocks, which the repair after the tree closes. The
globally routed stage has the built trees and global-route wires.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 16 16 16 16

   * - level
     - stage
     - corner, mode
     - setup WNS / TNS (ns), failing
     - hold worst (ns), failing
     - release 1.3 setup, same stage
     - release 1.3 hold, same stage
   * - ec_pair
     - placed
     - slow, func
     - +0.053 / 0, 0
     - -0.580, 161
     - +0.408
     - -0.602, 154
   * - ec_pair
     - placed
     - fast, func
     - +0.551 / 0, 0
     - -0.242, 187
     - +1.695
     - -0.249, 181
   * - ec_pair
     - routed
     - slow, func
     - +0.097 / 0, 0
     - +0.126, 0
     - +0.428
     - +0.213, 0
   * - ec_pair
     - routed
     - fast, func
     - +0.527 / 0, 0
     - +0.070, 0
     - +1.659
     - +0.051, 0
   * - ec_top
     - placed
     - slow, func
     - -2.816 / -882.8, 1,035
     - -0.434, 97
     - -1.513 / -271.8, 696
     - -0.433, 126
   * - ec_top
     - placed
     - fast, func
     - +0.881 / 0, 0
     - -0.198, 137
     - +1.841
     - -0.200, 187
   * - ec_top
     - routed
     - slow, func
     - **-0.142 / -9.410, 171**
     - **-0.056, 23**
     - +0.183
     - +0.146, 0
   * - ec_top
     - routed
     - fast, func
     - +1.582 / 0, 0
     - **-0.070, 65**
     - +2.478
     - +0.080, 0

In shift mode (40 ns) setup has more than 13 ns everywhere. Hold in shift
is that of func at both corners and both levels, with the same endpoints,
because the port hold checks and the SRAM inputs do not depend on the
period. The summaries are ``build/ec_*_160/reports/timing_summary.txt``.

Path classes
------------

Each class is the kind of start and end of the endpoints within 0.5 ns of
failing (0.1 ns for hold), from ``*.setup_classes.txt`` and
``*.hold_classes.txt``, and its cause is read from the worst path in
``*_class_paths.txt``. The 140 MHz figures are those of the release.

.. list-table::
   :header-rows: 1
   :widths: 24 18 14 14 30

   * - class
     - 140 MHz, release 1.3
     - 160 MHz placed, slow
     - 160 MHz routed, slow
     - cause
   * - recovery, u_reset_dsp to the trainer's registers
     - +0.333 at sign-off, +0.183 at the routed stage
     - +0.880, none within 0.5 ns
     - +0.815, none within 0.5 ns
     - 28 buffers in series from the synchronizer
   * - the trainer's own registers (clk_dsp data)
     - +0.392 at sign-off (u_mac), +0.406 at the routed stage
     - -2.816, 472 of 805 (group to written_words)
     - +0.050, 0 of 108 (u_mac.a_0 to product_1)
     - 29 and 40 levels in one stage
   * - dsp_err_valid to u_error.error_buffer
     - over +0.5 at the routed stage
     - -1.840, 239 of 242
     - **-0.142, 169 of 243**
     - clock skew to the port reference, 15 levels
   * - the trainer to SRAM A_DIN
     - +0.267 at the routed stage
     - -2.382, 64 of 97
     - **-0.123, 1 of 11**
     - 1.03 ns of hold buffers at the SRAM pin
   * - the top's scan_in to a partition's scan_in
     - over +0.5 at the routed stage
     - +0.361, 0 of 2
     - **-0.031, 1 of 7**
     - clock skew between the levels, 1.17 ns of repeaters
   * - u_receive to dsp_out_data and dsp_out_valid, hold
     - over +0.1 at the routed stage
     - over +0.1
     - **-0.056, 23 of 64 (fast -0.070, 65 of 65)**
     - clock skew to the port reference
   * - ec_pair, SRAM A_DOUT to the lane and history registers
     - +0.844 at sign-off
     - +0.053, 0 of 128
     - +0.126, 0 of 128
     - the SRAM's read access, 5.63 ns of 6.25

The placed top also misses on the FIFO read in u_link (-1.805, 56
endpoints), on dsp_sym_valid into u_link (-1.313, 161) and on the trainer's
SRAM controls (to -2.413). The repair after the tree closes all of them.

**Recovery.** The path leaves u_reset_dsp.stage2 at 4.52 ns and crosses 28
buffers, reset_tree cells of the tree that ``flow/ec_top/reset_tree.tcl``
builds with load_slew and fanout buffers of the repair between them, and
arrives at 9.23 ns, where the tree meant four levels. It meets at 6.25 ns
with 0.815 ns. Keep the tree as built (dont_touch once it is built), so that
repair can size its buffers but cannot chain them, before this class comes
back at the final wires as it did at 140 MHz.

**The trainer's own registers.** Before repair the worst is the path from
u_trainer.group to u_trainer.written_words (29 levels, -2.816 ns). After the repair
of the tree stage the worst is the multiplier from u_mac.a_0 to product_1,
one stage of 40 levels at +0.050 ns, which will lose some of that at the
final wires. The fix is in the RTL: split the product into two registered
stages inside u_mac. That adds one cycle to each
multiply-accumulate chain, which the trainer's 4,130 column-cycles per
capture symbol can take against the limit of 8,000, and no port fixes the
trainer's cycles between its steps. The training run must be measured again
after the change.

**dsp_err_valid.** The port's 3.2 ns count from the mean clock arrival of
the top's clk_dsp registers, and the reference that the constraints pick
for it is a trainer register (u_trainer.composite[2], 4.469 ns late). The
error buffer's registers are on the ungated tree, whose clock reaches them
at 3.756 ns (early), 0.71 ns sooner: the ungated and trainer trees, which
the balance sets to the partitions' latency on placement wires, part by
about 0.3 ns on the global-route wires, and the 5% derates add 0.4 ns on 4
ns of insertion. The data then takes 1.94 ns through the port buffer and
14 cells to the enable multiplexer of the register: the take condition, the
write slot, and the inverters and buffers that carry it to the 224
enables.

.. code-block:: text

   u_trainer.composite[2]$_DFFE_PP0P_/CLK  4.469   (reference)
   input external delay                    7.669
   u_error.error_buffer[1][27]$_DFFE_PP0P_/D   9.613
   u_error.error_buffer[1][27]$_DFFE_PP0P_/CLK   10.006 (6.25 + 3.756)
   slack (VIOLATED)                        -0.142

Two fixes work at this cause. At the clock, balance the ungated tree
against the trainer's again once the top is routed globally, in the same way
as the ECO trims the partition trunks. In the RTL, register the condition
that an output awaits its error and the write slot in one-hot form one
cycle ahead, so that dsp_err_valid meets a registered enable in one gate.
The error is still written at the edge that samples it, so the deadline
before the read of receive vector m + D - 1 does not move.

**Trainer to SRAM A_DIN.** The write data of g_sram[2] passes 25 levels of
operand selection from u_trainer.group[0] and then two hold buffers after
the multiplexer, at the pin (0.583 and 0.451 ns at the slow corner). The
hold repair put them there for the other input of the same multiplexer,
u_trainer.capture_data[42], two cells from the pin, against the SRAM's
hold time of 0.262 ns and its clock, which trainer_sram_clock_3 brings 0.2
ns ahead of the registers as the balance intends. With them that short
path holds by +0.404 ns at the fast corner on the global-route wires. Pad
the capture_data branch ahead of the multiplexer instead of the pin, and
by about half as much, so that the long path does not carry the hold
buffers. The SRAM clock should stay early, because the read paths into
read_word keep only +0.210 ns.

**Scan inputs of the partitions.** scan_in[10] crosses the die to
u_pair3 through 1.17 ns of repeaters after its 3.2 ns, counted from the
same trainer reference. u_pair3's clock pin arrives at 2.544 ns (early),
and its registers about 0.85 ns later, so the partition's registers clock
about 1 ns before the reference. The partition's own side (0.8 ns) is not
the cause. The clock fix of the dsp_err_valid class serves here too. The
same paths with the data budgets at the partition's scan ports had missed
on three scan_out paths by up to 0.187 ns in the first pass (below).

**Hold at dsp_out.** u_receive's registers are on the ungated tree and
launch at 1.633 ns at the fast corner, while the output hold counts from
the trainer reference at 1.939 ns. The output buffers sit at the ports and
the top's settings keep repair from buffering a port, so the flow cannot
mend it. The rebalance of the ungated tree mends it with the setup class
above.

**ec_pair's SRAM read.** A_CLK to A_DOUT takes 5.630 ns of the cycle at the
slow corner, and the registers that capture A_DOUT stand next to the pins
(1 level). At 140 MHz this path left the partition its +0.844 ns. Clock the
four SRAMs about 0.3 ns ahead of the lane registers, as the top does for the
trainer's SRAMs. Their address and data inputs have more than 0.5 ns of
setup, and their hold, +0.074 ns at the fast corner on B_DIN, then needs
as much padding again.

Global route
------------

``make congestion-ec_top_160`` and ``make congestion-ec_pair_160`` keep
every congestion table of the global route stage. The first route of the
grade's top comes within 26 tracks of the adjusted capacity, on gcell edges
that all have free tracks:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          324313         78349           24.16%             0 /  1 /  1
   Metal3          445605        131265           29.46%             1 /  0 / 13
   Metal4          419609        121943           29.06%             0 /  1 /  1
   Metal5          562828        168354           29.91%             1 /  0 / 11
   Total          1752355        499911           28.53%             2 /  2 / 26
   Tightest area (475.2, 460.8) (504.0, 489.6) um: 116% of what detailed routing can fill

.. list-table::
   :header-rows: 1

   * - global route, tracks over the adjusted capacity
     - ec_pair, release 1.3
     - ec_pair_160
     - ec_top, release 1.3
     - ec_top_160
   * - first route
     - 15
     - 19
     - 65
     - 26
   * - after the repair of slew, capacitance and fanout
     - 13
     - 18
     - 73
     - 49
   * - after the setup and hold repair
     - 9
     - 13
     - 98
     - 35
   * - after power recovery
     - 9
     - 13
     - 68
     - 33

Channel B still carries the top's congestion at its hub end, and the
tightest gcells have moved into the lower band, next to g_sram[1]. The
grade puts no new net into channel B, and its timing leaves that channel
alone: the ports of u_pair2 that cross it keep about 1.5 ns on the top's
side. The untried fixes for channel B, the orientation of u_pair2 and the
converter FIFOs' write side towards the notch, are routing fixes and are
not needed for the grade's timing. The channel check (``make
channels-ec_top``) was not run on the grade's top.

The first pass
--------------

The first run of both levels, with the budgets of commit ``f0de9aa`` (the
data budgets of 3.7 and 3.1 ns at the scan ports too), met at the routed
partition (+0.276 ns) and missed at the routed top on four scan paths only,
of which the worst three were:

.. code-block:: text

   u_pair2/scan_out[0] -> scan_out[8]    -0.187
   u_pair0/scan_out[0] -> scan_out[4]    -0.108
   scan_in[6] -> u_pair1/scan_in[0]      -0.054

The partition's view gave 3.288 ns from its clock pin to scan_out, about
2.3 ns after its registers, within its 2.95 ns but more than the top's
path allowed. Commit ``3eb5c3c`` gives the scan ports budgets of their own
(*Floorplan and clock structure*, section "Port budgets"). With them the
scan_out paths meet. The same change moved the rest of the top's layout, and
the second pass shows the misses of the table above, which the first did
not have (dsp_err_valid +0.235 ns, no hold miss). The layout flow of the top
is therefore sensitive to small changes of its inputs, and the classes
above should be read as where the grade's margin is thin, not as a fixed
list.

Sign-off checks
---------------

.. code-block:: text

   make ci-step-bench-ec_pair_160   SIGNOFF PARTIAL ec_pair_160: 3 passed (lock, design, bench)   29 s
   make ci-step-early-ec_pair_160   SIGNOFF PARTIAL ec_pair_160: 4 passed (lock, exceptions,
                                    constrained, sdc); placement not applicable                    26 s
   make ci-step-bench-ec_top_160    SIGNOFF PARTIAL ec_top_160: 3 passed (lock, design, bench)    69 s
   make ci-step-early-ec_top_160    SIGNOFF PARTIAL ec_top_160: 4 passed; placement not
                                    applicable                                                      51 s

The testbenches ran at 6.25 ns (``SIGNOFF clock clk_dsp 6.250000`` in every
run), with FIGURE sweep_cycles 94 and 4,130 trainer cycles per capture
symbol. These ran from a checkout equal to commit ``a8bce8a``.

The testbenches at 140 MHz
--------------------------

Both testbenches now take every symbol-paced count from the periods that
they run at, and they must check at 7.142 ns exactly what they checked
before. The mutant runs show it. The plain mutant runs of the four released
configurations on commit ``767c8a5`` (``ci_pair`` and ``ci_top`` of the CI
run below, and ``--only lock,design,bench,coverage,mutants`` runs of
ec_pair_eco and ec_top_eco) gave every mutant the same draw, verdict and
change as the plain runs of the clean ``make signoff`` of release 1.3:

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants compared
     - caught, all and control
     - verdicts against release 1.3
   * - ec_pair
     - 57
     - 26 of 30, 19 of 20
     - all equal
   * - ec_pair_eco
     - 57
     - 26 of 30, 19 of 20
     - all equal
   * - ec_top (with its extra testbench)
     - 59
     - 27 of 30, 18 of 20
     - all equal
   * - ec_top_eco (with its extra testbench)
     - 59
     - 27 of 30, 18 of 20
     - all equal

The comparison took columns number, draw, verdict and change of each
``mutants/mutants.csv``, with the build folder's path taken out of the
patched sources' file names. The column that names the run that caught a
mutant was left out, because it is not repeatable: between the plain runs
of release 1.3 and CI of the same commit ``c52cf4d`` it differs for 10
mutants of ec_pair and 4 of ec_top, all caught either way. Beside this, a
hash of every port value at every clk_dsp edge, from a bind module that is
not part of the project, was the same before and after the change in all
29 runs of both testbenches at 7.142 ns on the released and the patched
sources, and the FIGURE lines are unchanged (sweep_cycles 94, train_cycles
4130).

The released constraints, now taking clk_dsp's period from the grade, give
the same reports as those of ``c52cf4d`` on the routed levels of the clean
release 1.3 build, in func, shift and the layout flow's mode at the slow and
fast corners (``make compare-constraints
ROUTED_BUILD=<release 1.3 build>``, 12 of 12 the same on commit
``767c8a5``). Forced to grade 160 in ``ec_pair_func.sdc``, it fails with
period 6.25 and worst slack -0.057 ns. ``make synth-ec_pair synth-ec_top`` with
the new constraints wrote netlists that are byte for byte those of the
release 1.3 build.

CI
--

``.ci/run`` with the grade's steps ran alone on the machine from a clean
clone of commit ``767c8a5``, with an empty HOME and build folder, and took
586 s. The grade's steps run after the partition's testbench and mutants,
in the lane beside the top's, which stays the longest (581 s).

.. code-block:: text

   ci: bench-ec_pair_160 pass after 27 s
   ci: early-ec_pair_160 pass after 25 s
   ci: bench-ec_top_160 pass after 58 s
   ci: phase-ec_top_160 pass after 54 s
   ci: early-ec_top_160 pass after 64 s
   16 passed, 0 failed

What is open
------------

* Both levels stop at global routing. Neither is routed in detail,
  extracted or signed off in full, so none of the slack above is sign-off's.
  The ECO and the views from sign-off's wires are not run for the grade.
* ec_pair_160's views come from the globally routed partition with
  placement wires, as ``abstract.tcl`` estimates an unrouted level.
* The top misses at the routed stage on 171 setup endpoints and 65 hold
  endpoints (fast corner). The fixes above are proposed and not tried.
* The timer's electrical report lists 8 slew misses on the routed top at the
  slow corner, pclk's port among them, as the release 1.3 top's routed
  stage does (21). They were not followed further.
