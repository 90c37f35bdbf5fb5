Same-cycle hazards in the trainer and the partition, and the SRAM port check
=============================================================================

Release 1.6 read the top's hub for one class of fault, in which a one-cycle
pulse meets a state that changes in the same cycle, or two requests meet on
one SRAM port, queue slot or register. That reading left out the trainer's
units and the partition's internals (run record :doc:`release_1_6`). This
record covers them. It found one fault in the partition, which ``make
sram-ports`` shows and release 1.7 mends, and no fault in the trainer.

What was read
-------------

In full: ``ec_trainer``, ``ec_trainer_column``, ``ec_trainer_mac``,
``ec_trainer_regressor``, ``ec_trainer_divider``, ``ec_sram_1p256x64``,
``ec_train_sequence``, ``ec_hub_train``, ``ec_hub_gates``, every file of
``rtl/pair``, ``ec_sram_2p256x32``, ``ec_hub_port`` and ``ec_hub_settings``,
against the *Interface specification* and the trainer chapter. The grade's
patched trainer and the hub's link, converter, receive and error units were
not read again. Simulations outside the repository supported the reading
and are not kept. The figures below come from ``make sram-ports``.

The lane reads a coefficient on port A while the write-back writes it
----------------------------------------------------------------------

Each lane holds its coefficients in a two-port SRAM that reads on port A
and writes on port B. The kit's datasheet states that the two ports have no
conflict handling, so a read of the address that port B writes at the same
edge returns undefined data. The kit's ideal model, which every simulation
here uses, returns the old word instead, so no run could fail on it.

A load-port read of a coefficient waits in the lane while the frame reads
its taps, and is issued in the first cycle without a frame read. The
write-back of the last ``D`` taps of a segment runs after the frame's
reads have ended, so the waiting read can go to port A at the edge at which
port B writes the same tap. At ``D = 2`` in lane 0 a read of coefficient 79
taken anywhere from ``t0`` to ``t0 + 84`` waits until the frame's reads
end, is issued in the cycle after edge ``t0 + 86``, and reaches the macro
at edge ``t0 + 88``, together with the write-back of tap 79. The same holds
for lane address ``81 - D`` of lanes 0 and 1 and ``24s + 21 - D`` of
segment ``s`` of lane 2, and at single edges for a few addresses above
them. The answer then breaks the *Interface specification*, which allows
only the value before or after the frame's update. At ec_top any LD_DATA
read of those taps on an adapting pair can meet it, since the hub does not
time its reads to the frame.

``make sram-ports`` binds a port checker to every lane and history unit,
16 in all, and makes the 12 runs of the bench's list. On the RTL of
release 1.6 two runs fail::

    sram-ports: run 1 (+test=workload) fail, 1 edges with one address on both ports after 9.4 s, 879343 edges with both ports active
        [1192668 ns] sram: error: ec_top_tb.dut.u_pair0.u_lane2.u_sram_port_checker: port A reads and port B writes address 65 at one edge
    sram-ports: run 2 (+test=train) fail, 11 edges with one address on both ports after 97.8 s, 1177966 edges with both ports active
        [23195098 ns] sram: error: ec_top_tb.dut.u_pair3.u_lane0.u_sram_port_checker: port A reads and port B writes address 79 at one edge
    sram-ports: FAIL (10 passed, 2 failed)

The history unit's SRAM never had one address on both ports. Its queue
words are written three edges after they are taken and first read one edge
later, and a stream fetch of a ring word comes about 70 edges after its
store.

The mend is one term in the lane: a waiting read is not issued in a cycle
in which the write-back sends the same address to port B,

.. code-block:: systemverilog

   assign load_read_issue = pending_read & ~frame_read_next
                            & ~(tag_write[1] & frame_update & (tag_waddr[1] == pending_addr));

so it reaches the macro one edge later and returns the updated word, within
the bound of ``T + 128``. Release 1.7 applies it (commit ``3be31b4``).
``make sram-ports`` then passes all 12 runs, each with BENCH PASS and with
the same counts of edges with both ports active as before. The mend changes
ec_pair, so every level was laid out again and signed off (run record
:doc:`release_1_7`).

Other findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - place
     - finding
   * - ec_pair load port, a word queued just before a frame that updates
     - At the partition's pins, a coefficient word whose byte 3 is taken at
       edge ``T``, with CTRL set to adapt at ``T + 1`` and a broadcast at
       ``T + 2``, is stored only after the frame's last write-back. The
       *Interface specification* bounds such a word from that write-back,
       but its next sentence ("a frame uses a word taken more than ``20 +
       2q`` edges before the frame reads its coefficient") does not hold
       for that frame. At ec_top the CTRL writes that come from APB are
       sent only in the first 64 cycles of a frame, at least 34 edges
       before the next broadcast. The adapt restore at the end of a
       training does not wait for that window, so the last loaded words
       may meet a frame that updates, and that frame uses their old
       values. The top's part of the specification does not fix the frame
       at which the partition first uses new coefficients, so no rule at
       ec_top's ports depends on it. A monitor in six runs of the top's
       testbench, outside the repository, saw no word queued when a frame
       started. The sentence was left as it is.
   * - trainer, TRAIN_PROGRESS
     - The trainer clears its progress at its start, about 6 ``clk_dsp``
       cycles after the start write acts. A read in between would show 512
       and then 0, a fall during a training. The next APB read cannot
       execute that early at the clocks that the requirements fix, because
       the answer and the next access each cross a two-stage synchronizer.
       This is a margin of the clocks and not of the logic.
   * - trainer, capture SRAM
     - A capture word that meets a pass on its SRAM waits in its register
       and is written in the next free cycle. No word was lost or written
       twice, and an abort in the last cycle of a capture ends with exactly
       512 samples.
   * - every other place
     - harmless or unreachable, for reasons of state or of the hub's
       pacing
