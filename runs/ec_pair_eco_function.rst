ec_pair, functional ECO of the frame spacing (release 1.2)
==========================================================

This run mended the lost replica of closely spaced frames in the routed
ec_pair of release 1.1 without rebuilding it. The RTL fix and the testbench
change are a patch on a copy of the sources (``eco/``), and
``make eco-function-ec_pair`` copied the changed cone into the released final
database. The patched partition was then signed off in full with its own
configuration, ``signoff/ec_pair_eco.toml``, first without and then with
``--record``.

.. image:: images/ec_pair_eco_function.png
   :width: 640

The picture shows the new gate (highlighted, left of u_replica.busy) with the
six nets that were routed again.

The fault
---------

The edge ``t0`` that samples ``bc_valid`` registers it at the pin, the frame
controller accepts it at ``t0 + 1``, and its start pulse sets the replica's
busy flag at ``t0 + 2``. The frame's replica valid clears the flag at
``t0 + 96``. When the next broadcast is accepted at ``t1`` with
``t1 + 2 <= t0 + 96``, the old valid clears the flag that the new frame has
just set (or sets at the same edge, where the clear wins), so the new frame's
lane sums are never added and it gives no replica. Frames are accepted from
``t0 + 91 + D``, so the window is ``t0 + 91 + D`` to ``t0 + 94``, two spacings
at D = 2, one at D = 3 and none at D = 4.

The released testbench's spacing run on the released RTL, which is kept out
of the released sign-off list:

.. code-block:: text

   ERROR at edge 26535: rep_valid missing for frame 257
   ERROR at edge 27011: rep_valid missing for frame 262
   spacing: 271 frames, 27806 cycles checked
   BENCH FAIL 8 errors

Giving ``start`` priority over ``valid`` covers only the same-edge case
(``t1 = t0 + 94``). Tried on a copy of the RTL, it still failed the patched
spacing run with 4 errors, for frame 257 at D = 2, taken at ``t0 + 93``.

The patch
---------

``eco/ec_pair_frame_spacing.patch`` passes the frame controller's busy flag
into the replica, which then clears its own flag on valid only while no frame
runs:

.. code-block:: systemverilog

   // A frame that was taken before this valid keeps the flag
   if (valid && !frame_busy) begin
     busy <= 1'b0;
   end

The same patch removes the testbench's hold-off that kept broadcasts 95 edges
apart, so every run sends frames as close as the gaps it draws, and the
spacing run now also broadcasts at the last edge of each running frame
before the one taken 91 + D to 94 + D edges after the last. On the released
RTL all six runs of the patched testbench fail (8 to 237 errors each); on the
patched copy all six pass, and so do the top's seven runs in the partition's
sign-off.

The ECO
-------

Synthesis of the patched copy with the released script and settings gave
18,194 cells against 18,190. Its netlist differs from the released one
almost everywhere by name and in places by mapping, so the changed
registers are found by value: every net of both netlists is evaluated on
4,096 random patterns from the same register and port values
(``scripts/eco_cones.py``). Only one of 11,311 register, macro and output
pins changed:

.. code-block:: text

   sinks changed: 1 of 11311
     u_replica.busy/D
   cells to copy: 1
     eco_cell_1 sg13g2_a22oi_1, _29872_ of the patched netlist
   laid-out nets joined: 4

The cone's inputs were found in the routed netlist by the same values, among
them a buffered copy of the start term (net1497) and the inverted frame busy
flag (net1468). The ECO script (``flow/ec_pair/eco_function.tcl``) then
worked on the released final database:

.. code-block:: text

   eco: eco_cell_1 (sg13g2_a22oi_1) for _29872_ of the patched netlist, next to u_replica.busy$_DFFE_PP0P_
   eco: u_replica.busy/D now on eco_net_1
   eco: removed _29848_ (sg13g2_a21oi_1)
   eco: 6 nets to reroute: _01590_ _14433_ eco_net_1 net1468 net1497 u_replica.valid
   eco: antenna round 1, 0 nets over the ratio
   eco: 63 of 67 fillers put back
   eco: 1 cells added, 1 removed, 0 resized, 6 nets rerouted (4 fillers added, 4 removed)

Every other cell was locked while the new gate was legalized, and only the
fillers around it were lifted. Outline, pins, clock tree and power grid were
not touched (the special nets of the final DEF are line for line the
released ones), and the constraints are the released ones. The whole step
takes under a minute.

The sign-off command's frozen check against the released final DEF counts
the same cells. Its eight rerouted nets are the six above, the removed gate's
output net (_15010_), which it counts as gone, and one neighbour (_00176_)
that the router moved to make way. The goals for the size of the change were
written from the cone report: one cell added, one removed, none resized and
at most ten nets, the seven that the change connects or disconnects and
three for neighbours.

Sign-off
--------

.. code-block:: text

   ec_pair_eco (signoff run signoff/ec_pair_eco.toml --record)
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  goals        7 of 7 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ec_pair_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The first full run, without ``--record``, passed every other check with the
same figures and failed record alone, because ``runs/signoff.csv`` had no
row for the new configuration. The second run wrote those rows. The
spacing run is among the partition's testbench runs of coverage and mutants
(``BENCH PASS``, 271 frames). Gate simulation runs only the top's
testbench, so the partition's own runs on the netlist are the project's
check below.

.. list-table::
   :header-rows: 1

   * - figure
     - released (:doc:`ec_top_route_3`)
     - this run
   * - worst setup, slow corner (ns)
     - +0.844
     - +0.819, u_frame_control.busy to u_load_port.read_older[4]
   * - worst hold over the corners (ns)
     - +0.090
     - +0.090
   * - slew, capacitance and fanout misses
     - none
     - none
   * - static drop, VDD and VSS (mV)
     - 1.04 and 1.06
     - 1.04 and 1.06
   * - DRC markers (kit's main rules), LVS
     - 0, clean
     - 0, clean
   * - antenna violations
     - 0
     - 0
   * - mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - line and branch coverage
     - not recorded
     - 100% and 99.3%
   * - cells after synthesis
     - 18,190
     - 18,194
   * - cells added, removed, resized
     - -
     - 1, 1, 0
   * - nets rerouted (frozen check)
     - -
     - 8

The worst setup path now starts at the frame controller's busy flag, whose
inverted copy gained the new gate as a load; it lost 24 ps.

The sign-off command runs the partition's testbench on the RTL only, so
``make bench-ec_pair_eco`` runs it on the routed netlists in the simulator,
with the chains' scan outputs tied low as in the RTL:

.. code-block:: text

   netlist bench: patched +test=registers PASS, 0 errors shown
   netlist bench: patched +test=frames PASS, 0 errors shown
   netlist bench: patched +test=loads PASS, 0 errors shown
   netlist bench: patched +test=loads,+seed=2 PASS, 0 errors shown
   netlist bench: patched +test=saturation PASS, 0 errors shown
   netlist bench: patched +test=spacing PASS, 0 errors shown
   netlist bench: released +test=spacing FAIL, 8 errors shown

The top
-------

The partition's LEF written from the ECO's layout equals the released one.
Its timing views moved by 1.3 ps at most on a port arc (rep_data[9], slow
corner). In a timer session on the released top at the slow corner, the
paths from the partitions' outputs into the hub kept their slack with either
set of views (setup +4.15 ns at gen_port[3].u_port.rep_data_in[15], hold
+0.65 ns at gen_port[1].u_port.rep_data_in[4]), and the top's worst setup,
recovery and hold in sign-off are the released ones to the picosecond. No
top path moved, so the top's own layout was not touched. The top's GDS was merged again with the patched partition
(``make gds-ec_top_eco``). With the patched partition
(``make reports-ec_pair_eco`` and ``make sim-ec_pair_eco``) every project
check reads as released:

.. code-block:: text

   clock_report: PASS (58 targets, slow corner, extracted parasitics)
   flat_timing func slow setup_wns 0.333 setup_tns 0.000 hold_wns 0.076 hold_tns 0.000 (extracted parasitics)
   flat_timing func fast setup_wns 2.503 setup_tns 0.000 hold_wns 0.034 hold_tns 0.000 (extracted parasitics)
   idle_power: ratio 9.7% (limit 15%) PASS (slow corner, extracted parasitics, workload activity, gated clocks stopped)
   scan_tb: PASS, 2 chains
   scan_tb: PASS, 12 chains
   ec_pair_reset_tb: PASS, 533 checks of 6 outputs
   ec_top_reset_tb: PASS, 2526 checks of 7 control outputs

The clock report gives clk_dsp an insertion of 4.339 ns and a skew of
0.479 ns across both levels, and idle power is 11.97 mW against 123.4 mW at
full load, the released figures. Its page for the patched partition is
written to ``build/reports_eco``, and the committed *Clock report* stays
with the released layout.

What was not checked
--------------------

DRC ran the kit's main rules without its extra ones, as a release of this
size does. The cone search compares values on random patterns and is no
proof; the sign-off command's equivalence check proved the patched layout
equal to the patched synthesis at every register, output and macro input.
