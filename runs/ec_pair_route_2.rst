ec_pair, second pass to GDS
===========================

The partition was routed again with the capacitance and slew margins of
:doc:`ec_pair_route_1`, and the sign-off command was run in full with
``--record``, which wrote ``runs/signoff.csv``.

.. image:: images/ec_pair_routed.png
   :width: 420

Every check passed except mutants, which stays open in ``signoff/pending``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
         setup/func/slow_1p08V_125C: 0.32089 ns, u_load_port.read_byte[1] to u_load_port.read_data[5]
         hold/func/slow_1p08V_125C: 0.15995 ns, u_lane0.b_wdata[25] to u_lane0.u_sram.u_macro/B_DIN[25]
   PASS  clocks       10 of 10 items passed
         port_skew/func/slow_1p08V_125C/clk_dsp: 0.045637 ns (at most 0.5), mean 0.9073
   PASS  ir           drop/VSS: 0.1565 % (at most 1.25), 1.88 mV; drop/VDD: 0.086417 %, 1.04 mV
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   OPEN  mutants      19 of 30 caught (63.3%, at least 85)
   SIGNOFF OPEN ec_pair (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die (um)
     - 947.52 x 1134.00
   * - cell area (um2)
     - 386,558
   * - synthesized cells
     - 18,177
   * - worst setup slack, slow corner (ns)
     - +0.321
   * - worst hold slack over the corners (ns)
     - +0.075
   * - global-route edges over the adjusted capacity
     - 6 tracks on 6 edges, all with free tracks
   * - router DRC violations
     - 0
   * - power, workload run, typical corner (mW)
     - 40.1

The IR figure comes from the command's static analysis with ideal supplies
on the partition's TopMetal1 pins, so it is the partition's own share of the
drop. The typical power uses the workload run's activity without cell
delays, so glitch power is left out.

After this run the partition's pins were split differently (see
:doc:`ec_top_route_2`), and the partition was routed and signed off again.
