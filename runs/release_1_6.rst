Release 1.6, three same-cycle races of the hub and a new layout of every top
============================================================================

Release 1.6 mends three faults of ec_top's hub in which a one-cycle pulse
met a state that changed in the same cycle, lays out ec_top, ec_top_eco and
ec_top_160 again from the mended RTL, and signs off every configuration
from one clean ``make signoff``. The partition's RTL and layouts are those
of release 1.4.

.. image:: images/release_1_6_ec_top_routed.png
   :width: 480

The routed ec_top at 140 MHz, drawn from its final DEF with
``flow/common/picture.tcl``. The 160 MHz top is
``images/release_1_6_ec_top_160_routed.png``.

The faults and their tests
--------------------------

The first fault was found with a legal input at three trainer columns: a
TRAIN_CTRL start written as a training ended left TRAIN_STATUS.busy at 1
for good. The exit from state STOP of the training control chose WAKE from
the registered ``start_queued`` alone, which is still 0 in the cycle in
which a start arrives. A start in the last cycle of STOP therefore set
``start_queued`` while the state moved to IDLE, IDLE waited for a start that
had gone, and busy, which includes ``start_queued``, never fell. The mend
leaves STOP for WAKE on ``start_queued || start``, and every move to WAKE
clears the flag before a start can set it.

Every other place in the top's RTL where a one-cycle start, request or event
meets a state that changes in the same cycle was then read for the same
fault: the training control, the register side, the settings unit, the
load-port arbiter, the link and converter handshakes, the gate control, the
error pairing, the receive path and the trainer's start, capture and done
handshakes. That reading found two more faults, each mended in one
expression:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - fault
     - cause and mend
     - test, and what it printed before the mend
   * - a start that reaches the hub in the last cycle of STOP is lost and
       busy stays 1 (commit ``757387e``)
     - as above
     - ``make train-end``, run ``train_end`` at one, two and three columns
       and on the grade: at offset 0 "dsp_sym_ready is 1 1 cycles after
       the completion of the start taken 0 cycles after the predicted
       done, before its training pattern was sent" and "the start taken 0
       cycles after the predicted done (edge 5499945) is still busy
       1357444 cycles later, TRAIN_PROGRESS 512, TRAIN_STATUS 00000003"
   * - an LD_DATA coefficient write held behind a CTRL write that clears
       adapt reaches the partition one cycle ahead of it, and the
       partition, still adapting, drops the word while the APB write
       completes without an error (commit ``a15d4e0``)
     - the load-port arbiter released a waiting request on ``settings_idle``
       in the cycle of ``adapt_changed``, one cycle before the flag that
       holds the CTRL write is set; requests now also wait for
       ``adapt_changed`` and ``history_restart``, as the settings transfers
       did
     - ``make race-runs``, run ``adapt_load``: at 7 of 23 points at 140 MHz
       and 10 of 26 at 160 MHz, "tap 101 of pair 1 reads ae2e374d and
       STATUS 02 after its byte 3 was written at once behind a CTRL write
       that cleared adapt 61 cycles into a frame; expected a92b3c54 and no
       dropped word"
   * - the first pattern vector of a training, taken in the cycle of a read
       that finds the symbol queue empty, is discarded by the restart but
       counted, so the restart ends the training although no pattern
       vector was sent (commit ``456a3f7``)
     - ``pattern_taken`` was gated by ``restart_seen`` but not by
       ``starved``; it is now gated by ``restart``, which holds both
     - ``make race-runs``, run ``pattern_slip``: at offset 11 at both
       grades, "the training started 11 cycles before the read that found
       the queue empty at cycle 94661, and no pattern reached afe_tx_data
       within 1335 cycles of it"

The reading judged the other places unreachable from legal inputs or
harmless: an adapt change during a training cannot be pending, because
CTRL writes are refused while busy; settings pulses dropped while a pair
wakes or drains are rewritten from the registers when it comes up; the
trainer takes a start only when idle; and in ec_pair a broadcast and a
restart, or two outstanding reads, never reach the partition together from
the hub. It did not cover the trainer's column, multiplier and regressor
units, the trainer's capture SRAM arbitration, the partition's history,
lane, replica and stream units and the queue inside its load port, the
SRAM wrappers and the training sequence generator. It also noted that a
start does not clear TRAIN_STATUS.done, so the *Interface specification*'s
"The read that first shows done shows busy at 0" holds only when software
clears done before it starts a training. The specification was left as it
is.

Every run of the bench's list passed on the mended RTL at 7.142 and 6.25
ns, and so did ``make train-abort`` (3 of 3), ``make train-end`` (4 of 4)
and ``make race-runs`` (4 of 4). Each of the three new runs fails on the
RTL without its own mend and passes without the other two.

The new runs
------------

``train_end`` chains trainings of pair 1 at window 64 with all four pairs
up. After the first, each training's end gets one TRAIN_CTRL start, whose
access reaches the ``clk_dsp`` side at an exact edge, because the low phase
of ``pclk`` before it is stretched so that it is sampled half a cycle
before that edge. The points run from 3 cycles before the predicted done to
6 cycles after the first start taken, and each taken start becomes the
next training. Every taken start must read busy at the first read, hold
``dsp_sym_ready`` at 0 from the write's completion until its pattern, send
its whole pattern, load the same 240 taps as the first training and set
done within ``(L + 264) C + L + 2,640`` cycles and 100 more. On the mended
RTL the start at offset -3 is refused and those at -2 to +4 are taken. On
the RTL before the mend the run fails at offset 0 at every column count
and at the grade.

.. list-table::
   :header-rows: 1

   * - configuration
     - simulated cycles
     - time, mended RTL
   * - one column, 7.142 ns
     - 12,313,736
     - 26.5 s
   * - two columns, 7.142 ns
     - 6,468,776
     - 17.9 s
   * - three columns, 7.142 ns
     - 4,653,296
     - 14.6 s
   * - one column, 6.25 ns, grade's sources
     - 13,502,221
     - 23.8 s

``adapt_load`` keeps pair 1 up with adapt on. At each of 23 points (26 at
6.25 ns) it writes bytes 0 to 2 of tap 101, then CTRL to clear adapt and at
once byte 3, with the CTRL write moved over the frame in steps of 5
cycles, and reads back the word and the partition's STATUS. A point counts
as waiting when the whole CTRL access lies 64 cycles or more into a frame,
and the run fails if none waited (5 waited at 140 MHz, 9 at 160 MHz).

``pattern_slip`` keeps pair 2 up, sends one vector and stops the source.
After the read that broadcasts it, the TRAIN_CTRL start is timed to an
exact edge a set offset before the next read, which finds the queue empty,
and the offset is swept from 36 down to 4 cycles. Each point ends with
``rst_dsp_n`` and a new link start, so no point waits for a solve. Every
point must show pattern vectors 0 to 11 on ``afe_tx_data``, ahead of the
read or after the slip's quiet time, with ``dsp_sym_ready`` at 0, and the
outcome must change once, which it does between offsets 12 and 11 at both
grades.

Weaknesses of the new runs:

* ``train_end`` rests the link through each solve, so ``dsp_sym_valid`` is 0
  when the sweep's starts are written. It is held at 1 for the first
  training and while each pattern goes out.
* ``train_end`` places its last point from the hub's wait of four cycles
  after done, which the *Interface specification* does not state ("the few
  cycles in which the hub still ends the last training"). It fails with "did
  not cross the end" if the sweep misses the end, and does not widen
  itself.
* ``train_end`` times each solve from the first one's TRAIN_PROGRESS steps,
  which assumes a step of exactly TRAIN_CYCLES + 1 cycles. It checks that
  assumption and fails if it does not hold.
* Every training of ``train_end`` loads the same taps, so a load skipped
  after the first would be seen only through the pattern and done.
* ``adapt_load`` and ``pattern_slip`` judge port events alone, and compare no
  output with the model.
* ``pattern_slip`` identifies the point of the starved read from the change
  of outcome, which assumes a fixed delay from the write to the first
  pattern vector.
* None of the three runs is in the bench's list, because the sign-off
  command repeats every listed run on two netlists from four starts and for
  every mutant. They run at RTL only, in CI.

The new layout
--------------

``make final-ec_top`` and ``make final-ec_top_160`` ran from the mended RTL
in 3 min 56 s and 4 min 35 s at five threads. The floorplan generator sized
the hub from the new netlist (34,241 cells, 620,231 um2 after scan at 52%)
1,408.32 um wide, 4.8 um wider than in release 1.5, so the die grows to
3,443.52 x 2,388.96 um (8.226 mm2). Both clock reports passed at once, and
the rebuilt layouts of the clean ``make signoff`` below have the same final
DEFs, byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - 140 MHz, release 1.5
     - 140 MHz, release 1.6
     - 160 MHz, release 1.5
     - 160 MHz, release 1.6
   * - cells after synthesis
     - 34,106
     - 34,241
     - 34,773
     - 34,669
   * - setup and hold at sign-off (ns)
     - +0.482, +0.055
     - +0.386, +0.067
     - +0.261, +0.070
     - +0.216, +0.052
   * - clk_dsp insertion delay and skew (ns)
     - 4.533, 0.437
     - 4.731, 0.411
     - 4.376, 0.269
     - 4.462, 0.306
   * - trainer SRAM clocks early (ns)
     - 0.276 to 0.417
     - 0.158 to 0.277
     - 0.210 to 0.264
     - 0.230 to 0.324
   * - global route, tracks over at the first route and after repairs
     - 55, 56
     - 26, 32
     - 37, 31
     - 40, 42
   * - channel B
     - 76%
     - 72%
     - 72%
     - 76%

The worst setup path at 140 MHz is now the input ``dsp_err_valid`` into
``u_error.error_slot[1]`` (+0.386 ns), and at 160 MHz ``dsp_err_data[12]``
into ``u_error.error_buffer[2][12]`` (+0.216 ns), both timed with the
port's input delay of 3.2 ns. ``make flat-timing`` gives the same 140 MHz
path +0.286 ns across both levels. Global routing still overflows where
channel B meets the hub's top-right corner, and channel B stays over 60% at
both grades.

The figures of ``runs/signoff.csv`` for the three tops come from sign-off
runs with ``--record`` of the checks that give them (bench, size,
placement, routing, power, slack, constrained, exceptions, goals) on these
layouts, before the clean run below. That run's record checks compared
against them and passed.

The clean make signoff
----------------------

A clean clone of commit ``456a3f7`` beside the working copy, with an empty
build folder, ran ``make signoff`` from 04:01 to 08:29 UTC on 26 December,
16,073 s (4 hours 28 minutes), and ended with make's status 2, because the
three top release runs failed on mutants. The commits after it add the three new testbench runs and their make targets,
``runs/signoff.csv`` and documents. The new ``runs/signoff.csv`` was copied
into the clone before the top runs reached their record checks, which
compared against it. Nothing else in the clone changed during the run.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - what ran
   * - build
     - 04:01
     - 04:09
     - both released levels to GDS, the ECO, the patched views and GDS
   * - partitions
     - 04:09
     - 04:44
     - ec_pair and ec_pair_eco with ``--release`` and plainly (two jobs),
       beside the grade's layout to GDS and its checks, then ec_pair_160
       with ``--release`` and plainly (three jobs)
   * - tops
     - 04:44
     - 06:50
     - ec_top and ec_top_eco with ``--release`` and plainly, three jobs
       each, beside the project's own checks on the released and patched
       netlists
   * - grade's tops
     - 06:50
     - 08:29
     - ec_top_160 with ``--release`` and plainly, six jobs each, then the
       grade's reports, scan and reset runs and hand-off views

.. code-block:: text

   SIGNOFF PASS ec_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults              (--release and plain)
   SIGNOFF PASS ec_pair_eco: 31 passed; not applicable: rebuilt, levels, faults                  (--release and plain)
   SIGNOFF PASS ec_pair_160: 30 passed; not applicable: frozen, rebuilt, levels, faults          (--release and plain)
   SIGNOFF FAIL ec_top (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt          (--release)
   SIGNOFF PASS ec_top: 32 passed; not applicable: frozen, rebuilt                               (plain)
   SIGNOFF FAIL ec_top_eco (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults  (--release)
   SIGNOFF PASS ec_top_eco: 31 passed; not applicable: frozen, rebuilt, faults                   (plain)
   SIGNOFF FAIL ec_top_160 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults  (--release)
   SIGNOFF PASS ec_top_160: 31 passed; not applicable: frozen, rebuilt, faults                   (plain)

The top release runs fail only on mutants, with the draw of release 1.5:

.. code-block:: text

   all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)    (--release, own testbench)
   control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 2 set aside)
   all: 90 % (at least 85), 27 of 30 caught                                                   (plain, with the gate checker)
   survivors 14, 17, 33 (all) and 90, 92 (control); 27 and 28 caught by the gate checker alone

The partitions gave the figures of release 1.4 again (ec_pair setup +0.844
ns and hold +0.090 ns, ec_pair_160 +0.089 ns and +0.090 ns, 26 of 30 and 19
of 20 mutants). The top's static drop is 2.12 mV on VDD and 1.97 mV on VSS
(3.28 and 3.22 mV with the partition's), the worst slew 0.561 ns of 0.59,
coverage by the own testbench 98.5% of the lines and 96.9% of the
branches. The project's own checks passed on the released and patched
netlists: scan shift (2 and 12 chains), the four-state reset runs (533 and
2,526 checks), ``make checkers`` (12 of 12), the clock report (58 of 58
targets), flat timing (setup +0.286 ns slow, hold +0.245 ns slow and
+0.067 ns fast), the idle power ratio (10.1%, 12.43 mW against 123.4 mW)
and the hand-off views.

At 160 MHz the top's static drop is 2.23 mV on VDD and 2.06 mV on VSS (3.41
and 3.23 mV with the partition's) and the worst slew 0.540 ns. The grade's
own checks passed on its netlists: the clock report (58 of 58 targets, skew
0.306 ns), flat timing (setup +0.187 ns slow, hold +0.150 ns slow and
+0.052 ns fast), the idle power ratio (10.9%, 15.06 mW against 138.4 mW),
scan shift and the four-state reset runs, and its 26 hand-off views.

DRC with the kit's extra rules
------------------------------

``make drc-extra-ec_top_eco`` and ``make drc-extra-ec_top_160`` ran the
kit's extra rules on the final GDS of the session's layouts in the working
copy, whose DEFs equal those of the clean run. The partitions' GDS is that
of release 1.4, on which release 1.5 ran them clean.

.. list-table::
   :header-rows: 1

   * - configuration
     - GDS
     - result
     - time
   * - ``make drc-extra-ec_top_eco``
     - ``build/ec_top_eco/ec_top.gds``, ec_pair a black box
     - PASS, 3 of 3 items
     - 7,509 s
   * - ``make drc-extra-ec_top_160``
     - ``build/ec_top_160/ec_top.gds``, ec_pair_160 a black box
     - PASS, 3 of 3 items
     - 6,427 s

Both ran beside the clean run's top rounds, which made them slower than in
release 1.5. A first start of both, beside the clean run's partition round,
was stopped because the machine's memory ran short, and so was a second
start of the grade's run beside the four top sign-off runs.

CI
--

``.ci/run`` ran from a clean clone of commit ``d7082f1`` beside the
working copy, with an empty HOME and an empty build folder, while the clean
run's grade round and both extra DRC runs went on. It passed in 1,869 s,
669 s over its aim of 20 minutes. The commits after ``d7082f1`` change only
documents and run records. The new steps took 42 s (``make train-end``) and
6 s (``make race-runs``) in the layout lane, whose other steps are the
same, so the machine's load, not the new steps, made the run longer than
release 1.5's 1,813 s alone.

.. code-block:: text

   ci: train-end pass after 42 s
   ci: race-runs pass after 6 s
   ci: ci-function-top pass after 1668 s
   ci: mutants-ec_top_160 pass after 1861 s
   22 passed, 0 failed

What was not run
----------------

* The three new testbench runs are not in the bench's list, so the sign-off
  command ran none of them on a netlist or a mutant.
* The kit's extra DRC rules did not run again on the partitions, whose
  layouts did not change.
