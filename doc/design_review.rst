Design review
=============

This table keeps every fault that was shown in the plan, each with the case
that makes it fail, the fix now in the plan or the interface, and the test or
run that must cover it. Rows R1 to R10 are faults of the first plan. Rows S1 to
S5 were found later in the link start, gate control, error pairing, training
switch and register reset, and their fixes are in the *Interface
specification*. Row S6 was found in the released partition and is fixed by a
functional ECO on its routed layout. Rows G1 to G5 are faults found in the
plan of the 160 MHz grade. A row stays open until its test or run
has landed and passed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 26 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - Frames started on symbol acceptance run F symbols ahead of the receive
       stream. With F = 3 the newest error that exists at frame n is
       e[n-4], so D = 1 to 3 never adapt and D = 4 needs an equalizer faster
       than one symbol. With F = 4 no D works, and LMS never adapts without
       any sign of it.
     - high
     - Frame n starts on the read of receive sample n-1, and the hub queues
       accepted symbols until their broadcast. D is 2 to 4, the error deadline
       is stated in the interface, and LATE_COUNT counts late errors.
     - Testbench runs at D = 2 and D = 4 with the equalizer model answering at
       its deadline, showing the coefficients move and the residual fall. A run
       with late errors shows LATE_COUNT rise and no update.
     - closed: testbench runs +test=d2, +test=d4 +afe_ns=50.1 and +test=late +afe_ns=49.9
   * - R2
     - In sustained traffic the full TX FIFO holds ``dsp_sym_ready``, so the
       port interval is always about 112 cycles and FIGURE sweep_cycles could
       never show the frame length.
     - medium
     - ec_pair counts from ``bc_valid`` to its last coefficient write and keeps
       the largest count in SWEEP_MAX, which the hub gathers in SWEEP_CYCLES.
     - The sustained workload reads every partition's figure, prints FIGURE
       sweep_cycles and checks it against 90 + D.
     - closed: testbench run +test=workload (FIGURE sweep_cycles 94 at D = 4)
   * - R3
     - With the delayed copies packed back to back, echo delay 168 shares its
       regressor with NEXT delay 0 of pair p+1. A response tail is then solved
       into another pair's coefficients (a 10% tail at delay 24 puts 0.1 of the
       peak into coefficient 192) and is left uncancelled in data mode.
     - high
     - G = 8 guard taps follow every segment but the last (order 240 + 3G),
       the bulk delay of 2 is fixed, and only the 240 real taps are loaded.
     - The trainer model, on the model channel with tails past 168 and 24
       taps, shows the loaded taps within its stated bound. The testbench's
       training run compares the loaded coefficients with the model's.
     - closed: make model, and testbench run +test=train, in which all 240 loaded coefficients equal the fixed-point trainer model's for the run's capture and lie within the bound against the channel
   * - R4
     - rst_afe_n alone returns the TX read pointer to 0 against a write pointer
       of 43. The dsp side sees 11 entries in an 8-deep FIFO and overwrites
       unread ones, the converter resends stale symbols, the RX side reads 8
       stale vectors, and no slip is flagged. rst_dsp_n alone does the same and
       leaves errors paired one symbol off.
     - high
     - A reset of either domain resets both sides of both FIFOs by request and
       acknowledge. Ready and valid stay 0 until both sides are out, the event
       counts as a slip, and stray errors are dropped.
     - Testbench runs that assert each reset alone in mid-traffic and access
       the port in the first cycle after release, checking the slip flag, that
       no stale data appears, and that ready and valid stay 0 throughout.
     - closed: testbench run +test=resets. rst_afe_n is held for about 210 clk_dsp cycles from a cycle with ready at 1, ready and valid are checked at 0 from the fourth cycle, no vector is taken, and dsp_sym_valid stays 1 through the release. rst_apb_n is held for 20 pclk cycles with apb_irq at 1 before it, and the first access after each release completes correctly
   * - R5
     - A partition whose gate is off during rst_dsp_n stays in reset until the
       gate opens, so a load in the first two cycles after bring-up is lost. A
       gate closed at step 40 of a frame freezes half-written coefficients and
       leaves the replicas one symbol late for good.
     - medium-high
     - Enables change only while the partition is idle, every gate is held on
       during reset and for 8 cycles after, and ``pair_ready`` tells the hub
       when it may send.
     - Testbench runs that take a pair down in mid-frame and bring it up with
       a load in the first possible cycle, and assert rst_dsp_n while a pair is
       down.
     - closed: testbench run +test=pair_updown
   * - R6
     - One 64-bit word carries two entries, so a vector pass takes at least 121
       cycles at any column count. An in-place schedule of about 3,500 cycles
       meets 4,000 at two columns but not 2,667 at three, and ping-pong copies
       need about 1,096 words of 1,024.
     - medium
     - Passes are fused and each vector gets its own SRAM where it can. The
       trainer model counts the cycles at 1, 2 and 3 columns, and a count that
       misses its scaled limit is not chosen.
     - The trainer model's cycle table per column count. The training run
       prints FIGURE train_cycles and train_columns against the locked target.
     - closed: make model's cycle table at 1, 2 and 3 columns, and the top's sign-off goals with FIGURE train_cycles 4130 at 1 column against 8,000 (run record ec_top_route_2)
   * - R7
     - The reset synchronizer inside ec_pair is on a scan chain. In shift,
       every 0 that passes its second stage asserts the partition's reset and
       clears the chain, so the scan shift simulation fails.
     - medium
     - The synchronizer wrapper selects the raw reset port while test_mode is
       1, that port is held inactive in shift, and the constraints carry the
       matching case analysis.
     - The scan shift simulation through every chain of both levels.
     - closed: make scan-sim-ec_pair and scan-sim-ec_top on the routed netlists, 2 and 12 chains passing (run record ec_top_route_2)
   * - R8
     - Partitions of 940 um leave 70 um across the tall arm and 90 um under
       u_pair1. With a 32-bit load port each partition has 139 nets, and the
       two channels next to the hub need 47% to 48% of the pins on one edge at
       80% track use, with no room for repeaters.
     - high
     - The load port is 8 bits (91 nets per partition), the margins are at
       least 30 um on the left and 40 um at the bottom, and the pin split keeps
       both channels under 60% of their tracks.
     - Global route of ec_top with no overflow, with its congestion map and
       layout picture in the run record.
     - open: run record ec_top_route_3 leaves 65 tracks over the adjusted capacity at the first global route (from 1,398), where channel B meets the hub, and channel B at 77% of its tracks against 60%; detailed routing is clean, and the congestion pictures before and after are in that record
   * - R9
     - Padding the trunks to equal delay passes the +/- 0.2 ns at the gates
       straight to the flops. Gates at 1.8 and 2.2 ns with a partition tree
       spread of 0.3 ns give 0.70 ns of skew, and a 4.6 ns mean gives a latest
       flop of about 5.2 ns with the late derate.
     - high
     - Each trunk is trimmed to its own gate's latency within 0.05 ns, the
       ec_pair tree skew is at most 0.3 ns, and the mean insertion delay is
       about 4.45 ns.
     - The clock report across both levels at the slow corner with derates:
       insertion delay, skew, trunk latency per gate and enable slack.
     - closed: make clock-report on the routed design, insertion 4.164 ns, skew 0.356 ns, gate outputs 1.970 to 2.000 ns, enable slack 4.184 ns or more (run record ec_top_route_2)
   * - R10
     - The L with a 40% notch leaves the top 1.27 mm2 beside its SRAMs, which
       is 28.7% utilization for 17,000 cells, and 52% would need a notch of
       27.5%. Scan insertion after sizing raises ec_pair from 52% to about 57%.
     - medium
     - Outlines are sized from the netlist after scan insertion. The top's
       cells are fenced into a hub sized for 52%, and both figures are
       reported with the reason.
     - The floorplan check in CI reports the utilization of ec_pair, of the
       hub and of the whole free area of the L.
     - closed: make check-floorplan, part of make ci, on a clean build of commit 0a10e01 gives ec_pair 51.8%, and the hub 52.3% and the free area of the L 33.5% on the top's floorplan. make check-floorplan-faults sees it fail on a rotated SRAM, a moved clk_dsp pin and a 60 um channel
   * - S1
     - A slip was flagged but never realigned. After two underflows in a row
       the receive count runs two slots ahead of the transmit count, every tap
       is off by two symbols for good, and frames are broadcast for receive
       vectors that have no transmitted symbol.
     - high
     - Every slip or reset flushes both FIFOs and the symbol queue and is
       followed by the quiet time. The hub then prefills 4 vectors, broadcasts
       frame 0, and starts both FIFOs on one strobe.
     - Testbench runs that force repeated underflows and overflows, checking
       SLIP_COUNT, the restart order, and that the outputs match the model
       from the 256th frame after each restart.
     - closed: testbench run +test=slips. Three underflows in a row give SLIP_COUNT 1, 2 and 3, each restart waits out the quiet time, and the outputs stay 4r while the history is incomplete. clk_dsp is then held for 12 symbols, so that a strobe finds the RX FIFO full and the TX FIFO empty; SLIP_COUNT reads 4, the taps are unchanged and the outputs match the model from frame 256 of the new link
   * - S2
     - The hub turned a gate off on the partition's idle report. A report
       registered before the last broadcast still reads idle when the frame
       has started, so the gate closes in mid-frame. ``pair_ready`` then stays
       0 behind a stopped clock, and a gate that waits for idle to turn on
       stays off for good.
     - medium-high
     - The hub stops broadcasts and loads, waits 4 cycles (longer than the
       registered round trip), and then requires ``pair_ready``. Turning a
       gate on does not wait.
     - A testbench run that clears a pair's bit in the cycle after a broadcast
       and sets it again, checking that the frame ends before the gate closes
       and that the pair comes back up.
     - closed: the gate checker watches every regional gate's cell and every SRAM clock pin in each run of the top's testbench (the extra testbench of ec_top's sign-off, and ``make check-gates``). In run +test=pair_updown it reports pair 1 cleared by a CTRL write from cycle 66465 to 66479 while a frame ran, which ended at cycle 66526 (its last SRAM access) before the gate closed at cycle 66535, and the taps then match the model with that frame complete or not started and the pair returns to full cancellation (run record release_1_1). The checker fails a gate that blocks a clock edge while an SRAM enable is 1, and the faults gate_hold_stuck and gate_test_enable_tied show it failing
   * - S3
     - An error in flight across a restart is paired with the first output of
       the new link, so every later error is applied one symbol off and LMS
       drifts instead of converging.
     - medium-high
     - After every restart a quiet time of 512 clk_dsp cycles drops every
       error and makes no output.
     - A testbench run that restarts the link with errors outstanding and
       checks that the coefficients after the restart match the model's.
     - closed: testbench runs +test=slip and +test=resets (errors in flight at the restart, outputs and taps then match the model)
   * - S4
     - A vector accepted after the switch to the training pattern has no
       converter slot to go to. It is lost or overwritten, and the symbol
       stream seen by the far end has a gap.
     - medium
     - ``dsp_sym_ready`` is 0 from the switch to the training pattern until
       the switch back, and every vector accepted before the switch is sent
       first.
     - A testbench run that holds ``dsp_sym_valid`` at 1 across a training and
       checks that every accepted vector leaves on ``afe_tx_data`` in order.
     - closed: testbench run +test=train (dsp_sym_valid held at 1, every accepted vector seen in order on afe_tx_data)
   * - S5
     - rst_dsp_n alone resets the partitions to their default D, step sizes
       and adapt, while APB registers in another domain still show the old
       values, so a read no longer shows the settings in use.
     - medium
     - Every register lives in the clk_dsp domain and resets with it. The hub
       writes the settings into a partition after each reset and each time the
       pair comes up, once ``pair_ready`` is 1 and before the first broadcast.
     - A testbench run that writes other settings, asserts rst_dsp_n alone,
       and checks that APB and the partitions' registers read their reset
       values, with an access in the first cycle after release.
     - closed: testbench run +test=resets (DELAY 4 and STEP set and seen in the partition before rst_dsp_n, all back at reset values after it, with an access at the release)
   * - S6
     - A frame that ec_pair accepts 91 + D to 94 edges after the one before
       gives no replica. The last frame's replica valid clears the replica's
       busy flag at or after the edge at which the new frame sets it, so the
       new frame's lane sums are never added, and pair_ready rises while it
       runs. The hub keeps frames at least 104 cycles apart, so ec_top never
       shows it.
     - medium
     - The valid clears the busy flag only while no frame runs. The fix is a
       functional ECO on the routed ec_pair of release 1.1, and the
       *Interface specification* gives the partition's answer at every
       spacing.
     - ec_pair's testbench run +test=spacing, which broadcasts at the last
       edge of each frame and 91 + D to 94 + D edges after it at every D, and
       the other runs at any spacing, on the patched partition's layout.
     - closed: testbench run +test=spacing passes in the sign-off of the
       patched partition, SIGNOFF PASS ec_pair_eco, and on its routed netlist
       (make bench-ec_pair_eco), and fails on the released RTL and netlist
       (run record ec_pair_eco_function)
   * - G1
     - The testbenches count a symbol as 112 clk_dsp cycles. At 6.25 ns a
       symbol is 128 cycles, so the error latencies of d2, d4 and late, the
       slip's quiet-time lead, the offsets of pair_updown and the partition
       workload's spacing no longer sit where they were meant to, and the
       runs test less without failing.
     - medium
     - Both testbenches take every symbol-paced count from the periods they
       run at (16 clk_afe periods rounded to the nearest clk_dsp cycle) and
       keep literal only the counts that the RTL fixes. A run whose clocks
       would put the hub's closest frames under the 96-cycle budget fails.
     - Every run at 140 MHz drives and sees the same port values as before,
       shown by CI and by the mutant verdicts of each configuration's plain
       run, equal to release 1.3's. Every run of both testbenches passes at
       6.25 ns on the patched sources in the grade's configurations.
     - closed: the plain mutant runs of all four released
       configurations give every mutant the verdict of release 1.3, CI
       passes (16 of 16), and the grade's testbench runs pass at 6.25 ns
       (run record grade_160_placed)
   * - G2
     - clk_afe's 50 ns is exactly eight periods of 6.25 ns, so every
       converter strobe meets the same clk_dsp phase and the FIFO
       synchronizers are tried at one phase only.
     - medium
     - The top's testbench reports which sixteenths of the clk_dsp period
       the strobes met, and a run given +phase_walk fails unless it met all
       sixteen. The grade's runs add converter periods of 50.004 and
       49.996 ns, which move each strobe 0.064 ns against clk_dsp.
     - The grade's phase runs (resets, slips, slip, train_restart, d2 and
       pair_updown) pass with all sixteen phases met, and a phase run at
       50 ns fails.
     - closed: ``make phase-ec_top_160`` runs the six phase runs at 6.25 ns,
       each meeting 16 of 16 phases, and fails on a run at 50 ns, which
       meets one; they are also an extra testbench of ec_top_160
   * - G3
     - Closing 6.25 ns by an RTL change (a pipeline stage, a retimed read)
       could move a latency that the interface fixes: the frame of
       ``90 + D`` cycles, the 5 cycles from FIFO read to ``dsp_out``, the
       error deadline or the trainer's cycles per column.
     - high
     - A fix is proposed at the cause read from the paths, and an RTL change
       only where it keeps every latency that the *Interface specification*
       fixes.
     - The placed and globally routed timing of both grade levels, with
       each path class's cause and fix (run record grade_160_placed), and
       the locked testbenches passing on the closed grade.
     - closed: the grade's RTL change (``eco/grade_160.patch``) keeps every
       fixed latency; the locked testbenches pass on the grade's sources at
       6.25 ns (bench check of the sign-off runs of run record
       grade_160_routed, 17 of 17) and at 7.142 ns (``make
       bench-ec_top_160-140``, 12 of 12), ``make trainer-exact-160`` finds
       the trainer's load transfers and SRAM words equal to the patched
       sources' at one to three columns, and the trainer takes 4,529
       column-cycles per capture symbol against 8,000; the bench checks of the grade's
       sign-off runs in the clean ``make signoff`` of run record
       release_1_4 passed again
   * - G4
     - ``--early`` checks constraints and taps and judges no slack, so a
       grade that passes it can still miss 6.25 ns by any margin.
     - medium
     - Slack is taken from the flow's own timer on the placed and globally
       routed databases, at the slow and fast corners in both modes.
     - Run record grade_160_placed, with each class of failing path, its
       slack, endpoint count, cause and proposed fix.
     - closed: run record grade_160_placed (the partition meets at
       the globally routed stage, the top misses by 0.142 ns of setup and
       0.070 ns of hold, each class with its cause and proposed fix)
   * - G5
     - Two more levels with their sign-off runs could take ``make signoff``
       past five hours.
     - medium
     - The README gives the plan of one clean run: which runs go side by
       side at which thread counts, and which plain runs repeat a release
       run check for check and are left out.
     - A clean ``make signoff`` with the grade's levels that ends within
       five hours.
     - closed: the clean ``make signoff`` of commit ``02c67ab`` ran the
       six configurations with ``--release`` and plainly, the project's
       checks on both grades and the grade's hand-off views in 2 hours 16
       minutes, in three rounds with at most four top runs side by side
       (run record release_1_4)
