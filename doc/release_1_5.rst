Release 1.5
===========

Release 1.5 mends six faults of ec_top's hub and trainer and lays out every
top again from the mended RTL, at both grades. The partition's RTL and
layouts are those of release 1.4.

What changed since 1.4
----------------------

* A second training captures the samples of its own pattern. Each RX FIFO
  read records whether the pattern had started, so a read in the cycle of
  the first pattern vector is no longer indexed against the last
  training's base.
* A training ended by a slip or a converter reset ends with refused at
  every column count. The hub feeds the rest of the capture as zeros only
  when the trainer's ``cap_ready`` shows that no capture word waiting for
  its SRAM can be overwritten.
* A TRAIN_CTRL start written while the hub still ends a training is kept
  and runs, and busy reads 1 from the first read after it.
* LD_DATA writes to the pair under training complete with pslverr while
  busy is 1, and after a load a byte 3 to that pair is refused until bytes
  0 to 2 have been written again (*Interface specification*, Training).
* DELAY, STEP and adapt changes reach every partition and the error pairing
  at the same frame. The new unit ec_hub_settings applies them in the first
  64 cycles after a frame start, while no load-port read is outstanding.
* rst_apb_n reaches the register side through its reset synchronizer in
  clk_dsp and two more flops. An access that the APB reset overtakes takes
  effect whole or not at all, and neither side's reset clears the request
  or the answer while the other side may be taking it.
* The top's testbench checks each of these: a second training and a start
  at its end in the ``train`` run, STEP and DELAY written at every phase of
  the frame in the ``d2`` and ``d4`` runs, rst_apb_n cutting a coefficient
  write in the ``regs`` run, and ``make train-abort`` at one, two and three
  trainer columns, which CI runs.
* The *Interface specification* states what a reader had to guess before:
  the error deadline at port edges, lateness across a change of D, unused
  register bits and read-only writes, LD_ADDR's increment and wrap, the
  frames that take a settings change (more than ``S - 64`` cycles after
  the access completes), the start of the training pattern in the quiet
  time, and how long busy stays after a training ended by a slip or a
  converter reset.
* The top's testbench checks those statements. The ``d2`` run also writes
  two adapt changes of different pairs where the second comes while the
  first waits, and the ``train_restart`` run trains pair 0 to its end and
  writes the held bytes of the loaded pair, which catch two mutants that
  survived before.
* The top's clock tree hook moves tree buffers that the legalizer left
  outside the hub back into it, and the released top's ECO balances the
  clk_dsp trees on extracted wires as the grade's does.
* ``make drc-extra`` runs the kit's extra rules on the final GDS of every
  delivered level.

Results
-------

The figures are in the README's targets table and in run record
``release_1_5``.
