Run records
===========

Each row is a layout run that decided something. Slack is the sign-off
command's worst slack where it ran, and otherwise the flow's own figure,
marked (flow). Hold is the worst over the corners. Overflow counts the
global-route tracks over the adjusted capacity, and DRC the router's
violations before sign-off's decks. Area is the die.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 9 9 9 11 7 13

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
   * - :doc:`ec_pair_route_1`
     - ec_pair
     - GDS, full sign-off
     - +0.31
     - 0
     - not recorded
     - not recorded
     - 0
     - 1.074
   * - :doc:`ec_pair_route_2`
     - ec_pair
     - GDS, full sign-off
     - +0.321
     - 0
     - +0.075
     - 6
     - 0
     - 1.074
   * - :doc:`ec_top_route_1`
     - ec_top
     - GDS, partial sign-off
     - -0.430
     - -3.362
     - -0.157
     - 578
     - 0
     - 8.174
   * - :doc:`ec_top_route_2`
     - ec_top
     - GDS, timing ECO, full sign-off
     - -0.463
     - -1.033
     - met
     - 1,398
     - 0
     - 8.181
   * - :doc:`ec_top_route_3`
     - ec_pair
     - GDS, timing ECO, full sign-off
     - +0.844
     - 0
     - +0.090
     - 15
     - 0
     - 1.078
   * - :doc:`ec_top_route_3`
     - ec_top
     - GDS, timing ECO, full sign-off
     - +0.333
     - 0
     - +0.069
     - 65
     - 0
     - 8.196
   * - :doc:`ec_pair_eco_function`
     - ec_pair
     - functional ECO on the routed partition, full sign-off
     - +0.819
     - 0
     - +0.090
     - not recorded (incremental route of 6 nets)
     - 0
     - 1.078
   * - :doc:`grade_160_placed`
     - ec_pair_160
     - global route
     - +0.097 (flow)
     - 0
     - +0.070 (flow)
     - 19
     - not routed
     - 1.078
   * - :doc:`grade_160_placed`
     - ec_top_160
     - global route
     - -0.142 (flow)
     - -9.410
     - -0.070 (flow)
     - 26
     - not routed
     - 8.196

   * - :doc:`grade_160_routed`
     - ec_pair_160
     - GDS, timing ECO, full sign-off
     - +0.089
     - 0
     - +0.090
     - 11
     - 0
     - 1.078
   * - :doc:`grade_160_routed`
     - ec_top_160
     - GDS, timing ECO, full sign-off
     - +0.107
     - 0
     - +0.067
     - 19
     - 0
     - 8.196
   * - :doc:`release_1_5`
     - ec_top
     - GDS, timing ECO, sign-off with ec_pair_eco
     - +0.482
     - 0
     - +0.055
     - 55
     - 0
     - 8.215
   * - :doc:`release_1_5`
     - ec_top_160
     - GDS, timing ECO, full sign-off
     - +0.261
     - 0
     - +0.070
     - 37
     - 0
     - 8.215
   * - :doc:`release_1_5`
     - ec_top_eco
     - clean make signoff, plain PASS, release FAIL (mutants)
     - +0.482
     - 0
     - +0.055
     - 55
     - 0
     - 8.215
   * - :doc:`release_1_5`
     - ec_top_160
     - clean make signoff, plain PASS, release FAIL (mutants)
     - +0.261
     - 0
     - +0.070
     - 37
     - 0
     - 8.215
   * - :doc:`release_1_6`
     - ec_top
     - GDS, timing ECO, clean make signoff, plain PASS, release FAIL (mutants)
     - +0.386
     - 0
     - +0.067
     - 26
     - 0
     - 8.226
   * - :doc:`release_1_6`
     - ec_top_160
     - GDS, timing ECO, clean make signoff, plain PASS, release FAIL (mutants)
     - +0.216
     - 0
     - +0.052
     - 40
     - 0
     - 8.226
   * - :doc:`release_1_7`
     - ec_pair
     - GDS, timing ECO, clean make signoff, PASS at the release bars
     - +0.485
     - 0
     - +0.089
     - 12
     - 0
     - 1.078
   * - :doc:`release_1_7`
     - ec_pair_160
     - GDS, timing ECO, clean make signoff, PASS at the release bars
     - +0.064
     - 0
     - +0.083
     - 18
     - 0
     - 1.078
   * - :doc:`release_1_7`
     - ec_top
     - GDS, timing ECO that restrung the rst_dsp_n tree, sign-off of slack
       with ``--record``, setup FAIL
     - -2.944
     - -2.944
     - +0.056
     - 20
     - 0
     - 8.226
   * - :doc:`release_1_7`
     - ec_top
     - GDS, timing ECO with the rst_dsp_n tree kept, clean make signoff,
       plain PASS, release FAIL (mutants)
     - +0.433
     - 0
     - +0.056
     - 20
     - 0
     - 8.226
   * - :doc:`release_1_7`
     - ec_top_160
     - GDS, timing ECO, clean make signoff, plain PASS, release FAIL (mutants)
     - +0.168
     - 0
     - +0.056
     - 50
     - 0
     - 8.226

Records
-------

.. toctree::
   :maxdepth: 1

   ec_pair_route_1
   ec_pair_route_2
   ec_top_route_1
   ec_top_route_2
   ec_top_route_3
   release_1_0
   release_1_1
   ec_pair_eco_function
   release_1_2
   release_1_3
   grade_160_placed
   grade_160_routed
   release_1_4
   release_1_5
   release_1_6
   hazard_reading
   release_1_7
   pair_bringup
