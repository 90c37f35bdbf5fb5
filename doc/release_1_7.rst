Release 1.7
===========

Release 1.7 mends a read-write collision in the lane SRAMs of ec_pair and
lays out every level again from the mended RTL, at both grades.

What changed since 1.6
----------------------

* A coefficient read through the load port that waits through a frame's
  reads no longer reaches a lane's SRAM at the edge at which the LMS
  write-back writes the same address. The SRAM has no conflict handling,
  so such a read returned undefined data in silicon. The read now goes one
  edge later and returns the updated value, within the partition's read
  bound of ``T + 128`` edges. No other timing at a port changes.
* ``make sram-ports`` runs the top's testbench with a checker bound to
  every lane and history SRAM, which flags a read and a write of one
  address at one edge. It failed 2 of 12 runs on release 1.6 and passes all
  of them on this release. CI runs it, and ``make signoff`` runs it with
  the project's own checks.
* The patched partition's configuration names the gate that its functional
  ECO replaces in the new synthesis (``_29983_``).
* The *Interface specification* states that an assertion of ``rst_dsp_n``
  also ends the refusal of byte 3 after a training load.

Results
-------

The figures are in the README's targets table and in run record
``release_1_7``.
