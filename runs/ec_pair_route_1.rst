ec_pair, first pass to GDS
==========================

The partition was taken from its placed database through the clock tree,
global and detailed routing, fill and streaming (``make final-ec_pair``), and
the sign-off command was run on it in full.

The router finished with no DRC violation, and its own final report gave a
worst setup slack of +0.51 ns and no hold miss. The sign-off run failed four
checks:

.. code-block:: text

   FAIL  crossings    unlisted/func: rst_dsp_n (asynchronous) to u_reset_sync.stage2 (clk_dsp)
   FAIL  electrical   capacitance/func/slow_1p08V_125C: 1 pins over;
                      worst u_load_port.lane_write_data[6]$_DFFE_PP0P_/Q 329 fF (at most 300)
   FAIL  gatesim      synth/test=workload: fails from seed3: ec_hub_receive.sv:91:
                      dsp_out_valid is not the receive read of 5 cycles earlier
   OPEN  mutants      19 of 30 caught (63.3%, at least 85)

Cause and fix
-------------

* The reset synchronizer had no crossing entry. It is now listed for the
  functional mode. In shift the wrapper selects the raw reset port, held
  inactive, and that mode passed without an entry.
* The flow repaired capacitance against the library's 300 fF with its
  placement estimate, and the extracted wire put one register output 29 fF
  over. Capacitance and slew are now repaired with a 15% margin
  (``CAP_MARGIN``, ``SLEW_MARGIN``).
* The receive-latency assertion in the hub fired at 4 ns in a gate-level run
  from a random start, before reset had acted, because the read history it
  compares with was still undefined. It now waits until reset has been
  released for five cycles. The design was not changed.
* The mutant survivors are listed in ``signoff/pending`` and need sharper
  testbench runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - next run (:doc:`ec_pair_route_2`)
   * - setup slack, func, slow corner (ns)
     - +0.31
     - +0.32
   * - capacitance misses
     - 1
     - 0
   * - crossings without an entry
     - 1
     - 0
   * - gate-level runs passing
     - 0 of 2
     - 2 of 2
