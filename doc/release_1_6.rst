Release 1.6
===========

Release 1.6 mends three faults of ec_top's hub in which a one-cycle pulse
met a state that changed in the same cycle, and lays out every top again
from the mended RTL, at both grades. The partition's RTL and layouts are
those of release 1.4.

What changed since 1.5
----------------------

* A TRAIN_CTRL start that reaches the hub in its last cycle of ending a
  training starts the new training. Before, it was lost and
  TRAIN_STATUS.busy stayed 1 until ``rst_dsp_n``.
* An LD_DATA coefficient write that waits behind a CTRL write that clears a
  pair's adapt bit reaches the partition after that CTRL write, so it is
  stored. Before, it could arrive one cycle ahead and be dropped while the
  APB write completed without an error.
* A slip in the cycle in which a training would take its first pattern
  vector no longer ends the training. The pattern starts from ``n = 0``
  after the quiet time, as for any restart before the pattern.
* The top's testbench checks each of these in runs outside the sign-off
  list: ``train_end`` sweeps a start across the end of a training in steps
  of one ``clk_dsp`` cycle (``make train-end``, at one, two and three
  trainer columns and on the 160 MHz grade), and ``adapt_load`` and
  ``pattern_slip`` sweep the other two races at both grades (``make
  race-runs``). CI runs both targets.

Results
-------

The figures are in the README's targets table and in run record
``release_1_6``.
