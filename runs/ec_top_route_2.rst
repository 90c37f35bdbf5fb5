ec_top, second pass to GDS with the timing ECO
==============================================

This run carries the fixes listed at the end of :doc:`ec_top_route_1`, the
partition with its replica pins on the bottom edge and its views timed on
extracted wires, and the timing ECO on the routed top. It was run with
``make final-ec_top`` and then the full sign-off command with ``--record``,
and the project's clock report and flat timing were run on the result.

.. image:: images/ec_top_routed.png
   :width: 640

The picture shows the routed top with global-route congestion marked. The
marks sit at the left end of the band between the lower two trainer SRAMs
and in the channel below u_pair1.

What decided it
---------------

* The partition's views and the first ECOs had timed no wires at all. The
  router extracts without handing the result to its timer unless it is
  read back as SPEF, and the views then gave ec_pair a clock tree path of
  0.37 to 0.60 ns instead of 0.57 to 0.82 ns. Both now read the SPEF back.
* The trunk to u_pair3 had come out 0.4 ns faster once routed than the
  placement estimate that trimmed it, and the clock report measured 0.747
  ns of clk_dsp skew across both levels. The ECO now trims the trunks on
  extracted wires, and one delay cell brought u_pair3's pin within 0.03 ns.
* Three ECO settings were tried on the same routed database:

  .. list-table::
     :header-rows: 1

     * - ECO repair
       - nets rerouted
       - setup after (ns)
       - hold after (ns)
     * - slew margin 15%, full resize, setup margin 0.1 ns
       - 5,925
       - -0.912
       - +0.032
     * - slew margin 15%, failing paths only, setup margin 0.1 ns
       - 308
       - +0.105
       - +0.054
     * - slew margin 30%, failing paths only, setup margin 0.2 ns
       - 596
       - -2.541
       - +0.054

  The full resize reworked 5,221 cells. The larger slew margin strung
  buffers in series on SRAM input nets (16 on one address net in an
  earlier try). The second setting is the one in the flow and in this run.
  The figures are the ECO's own, on nominal extraction.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   slew/func/slow_1p08V_125C: 89 pins over; worst u_pair2/rep_data[14]
                      0.8901 ns (at most 0.59)
                      slew/func/fast_1p32V_m40C: 2 pins over; worst
                      u_trainer.g_sram[1].u_sram.u_macro/A_DIN[23] 0.4009 ns (at most 0.38)
   FAIL  slack        recovery/func/slow_1p08V_125C: -0.074974 ns, u_reset_dsp.stage2 to
                      u_trainer.coefficient[4]/RESET_B; 4 of 5570 endpoints miss
                      setup/func/slow_1p08V_125C: -0.46286 ns, u_trainer.group[2] to
                      u_trainer.g_sram[0].u_sram.u_macro/A_DIN[28]; 3 of 11689 endpoints miss
   PASS  clocks       22 of 22 items passed
   PASS  crossings    11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  mutants      23 of 30 caught (76.667 %, at least 85)
   PASS  drc          3 of 3 items passed, 9370 s
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL ec_top (not signed off): 26 passed; failed: slack, electrical;
                open: mutants, levels

The slew limit of 0.59 ns is the project's own, set on every net in the
top's constraints so that the SRAM inputs are repaired. The sign-off
command takes the slow corner's wires at 1.12 times the nominal
capacitance that the ECO extracts, which leaves 89 partition and long
top-level nets over it and the three SRAM input paths short of setup. The
final lines of the sign-off run, with DRC, LVS, the gate-level runs and
mutants, are in the table of results in the README and in
``signoff/pending``.

Project checks
--------------

.. code-block:: text

   clk_dsp insertion delay        4.164 ns          <= 5.1 ns          PASS
   clk_dsp skew, both levels      0.356 ns          <= 0.6 ns          PASS
   trunk latency, five gates      1.970 to 2.000 ns 2.0 +/- 0.2 ns     PASS
   enable slack, five gates       4.184 to 4.215 ns >= 0, no exception PASS
   clk_dsp gated share            90.2%             >= 85%             PASS
   clk_afe insertion and skew     1.199 and 0.024 ns                   PASS
   pclk insertion and skew        1.147 and 0.007 ns                   PASS
   trainer SRAM clocks            0.238 to 0.341 ns early, <= 0.5     PASS
   flat timing, func slow         setup +0.106 ns, hold +0.124 ns      PASS
   flat timing, func fast         setup +2.460 ns, hold +0.054 ns      PASS
   flat timing, shift slow/fast   setup +13.098/+17.752, hold +0.124/+0.054

The scan shift simulation passed through the 2 chains of the routed
ec_pair (1,675 flops each) and the 12 chains of the routed top, partitions
included, and the four-state reset runs passed on both routed netlists:

.. code-block:: text

   scan_tb: PASS, 2 chains
   scan_tb: PASS, 12 chains
   ec_pair_reset_tb: PASS, 533 checks of 6 outputs
   ec_top_reset_tb: PASS, 2526 checks of 7 control outputs

Flat timing reads both levels' netlists with the nominal extraction, so it
meets setup where the sign-off command, with the partition as its timing
view and 1.12 times the capacitance, does not. The idle power ratio,
10.5% of full load (119.70 mW against 12.58 mW of standard-cell power),
was measured on the routed top of the run before this ECO, from the
workload's activity on the routed netlists, and was not run again.

Global route exceeded its adjusted capacity by 1,398 tracks on 892 gcell
edges in this run, all with free tracks, against 374 to 886 in the runs
before it. The overflow moves with the placement, and the router still
finished with no violation. The floorplan's own track estimate puts the
channel between u_pair1 and u_pair2 at 72% of its tracks, over the 60%
that the plan asks, and no split of the partition's pins keeps both
channels under 60%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`ec_top_route_1`
     - this run
   * - die (um)
     - 3432.48 x 2381.40
     - 3435.36 x 2381.40
   * - worst setup, slow corner (ns)
     - -0.430
     - -0.463
   * - worst hold over the corners (ns)
     - -0.157
     - passes
   * - slew misses, slow corner
     - 2 (library limits)
     - 89 (0.59 ns on every net)
   * - clk_dsp skew, both levels (ns)
     - not measured
     - 0.356
   * - router DRC violations
     - 0
     - 0
