Floorplan and clock structure
=============================

ec_top is an L-shaped die. The two upper partitions, u_pair0 and u_pair1, fill
the tall arm on the left. The hub, which holds all of the top's own cells, sits
at the bottom left under them, and u_pair2 and u_pair3 continue the bottom arm
to the right, under the notch that the analog front end occupies. The
partitions face their pin corners towards the hub, so that every bus between a
partition and the hub crosses one channel or runs along one margin. This
chapter describes the floorplans of both levels, the power grid, the clock
structure, the scan chains and the routing as the scripts build them, and
derives their sizes. The intent is in the *Design specification* (sections
Floorplan, Clocking, Power grid and DFT). Where the built layout departs from
it, the reason is given here.

Figures of the present top build are those of the run record ec_top_route_2.
Each table names the report that it is taken from.

Partition
---------

The partition's floorplan generator (``flow/floorplan/ec_pair_floorplan.py``)
sizes ec_pair from its netlist after scan insertion and stands its four SRAMs
in one column flush with the right edge of the core. The corridor on the left
takes the frame control, the load port and the replica sum.

.. list-table::
   :header-rows: 1
   :widths: 20 50 20

   * - dimension
     - derivation
     - value
   * - core width
     - SRAM (702.83 um) + halo (15 um) + corridor (220 um), rounded up to
       sites of 0.48 um
     - 937.92 um
   * - core height
     - (cell area after scan / 0.52 + area of the four SRAMs) / core width,
       rounded up to rows of 3.78 um
     - 1,126.44 um
   * - die
     - core with 4.8 um at each side and 3.78 um at top and bottom
     - 947.52 x 1,134.00 um
   * - datapath bands
     - (core height - 4 SRAM heights - 15 um gap) / 2
     - 281.8 um

The generator's log (``ec_pair_floorplan.log``) gives 18,177 cells, 3,350
flops and 349,129 um2 after scan, which fill 52.0% of the core beside the
SRAMs.

.. list-table::
   :header-rows: 1

   * - SRAM (from the top)
     - orientation
     - lower-left corner (um)
   * - u_lane0.u_sram.u_macro
     - R0
     - 239.52, 992.88
   * - u_lane1.u_sram.u_macro
     - MX
     - 239.52, 574.14
   * - u_lane2.u_sram.u_macro
     - R0
     - 239.52, 422.52
   * - u_history.u_sram.u_macro
     - MX
     - 239.52, 3.78

The pins are split between the lower half of the left edge (Metal3) and the
left 200 um of the bottom edge (Metal2) by ``flow/ec_pair/pins.tcl``. Each
group is kept together and in order.

.. list-table::
   :header-rows: 1

   * - edge and range
     - ports
     - pins
   * - left, 10 um to half the height (567 um)
     - bc_valid, bc_sym, bc_err, bc_err_ok (the broadcast)
     - 36
   * - bottom, 10 to 50 um
     - clk_dsp, rst_dsp_n, test_mode, scan_en, scan_in, scan_out
     - 8
   * - bottom, 50 to 140 um
     - ld_sel, ld_valid, ld_write, ld_addr, ld_wdata, ld_rvalid, ld_rdata,
       pair_ready (the load port)
     - 33
   * - bottom, 140 to 200 um
     - rep_valid, rep_data (the replica)
     - 17

In the run record ec_top_route_1 the replica still left through the left edge
(53 pins there and 41 on the bottom), and global routing overflowed in the
channel between u_pair0 and u_pair1, whose left-edge pins both face it. The
replica was moved to the bottom edge, which faces the hub for both upper
partitions. The partition was routed again with this split, and its abstract
(same outline, 36 pins on the left and 58 on the bottom) is what the top
build uses.

Outline
-------

The top's floorplan generator (``flow/floorplan/ec_top_floorplan.py``) reads
the synthesized netlist and the partition's LEF, finds the partitions, the
trainer SRAMs and the regional clock gates by query, and writes the outline
and the placement steps that the layout flow applies. Every size below
follows from the partition's size, from the routing needs of the margins and
from the hub's area.

.. list-table::
   :header-rows: 1
   :widths: 20 50 20

   * - dimension
     - derivation
     - value
   * - partition
     - from its LEF
     - 947.52 x 1,134.00 um
   * - channel between partitions
     - the specification's limit
     - 40 um
   * - left margin
     - 84 APB nets run down it below 60% of its vertical tracks
       (two layers at 0.48 um): 84 x 0.48 / (2 x 0.6) = 33.6 um
     - 40 um
   * - bottom margin
     - u_pair3's 94 nets and its clock trunk run under u_pair2 on two
       horizontal layers at 0.42 um: 94 x 0.42 / (2 x 0.6) = 32.9 um
     - 40 um
   * - top margin
     - the APB pins are packed at the left end of the top edge, so all 84
       nets turn left along it: 84 x 0.42 / (2 x 0.6) = 29.4 um
     - 30 um
   * - arm margin
     - between u_pair1 and the notch, for the 39 converter nets that leave
       the notch's wall
     - 30 um
   * - right margin
     - nothing runs there
     - 20 um
   * - height
     - 40 + 1,134 + 40 + 1,134 + 30, rounded up to rows of 3.78 um
     - 2,381.40 um
   * - notch
     - x from 40 + 947.52 + 40 + 947.52 + 30, y from 40 + 1,134 + 40
     - x >= 2,005.04, y >= 1,214 um
   * - width
     - 40 + hub + 40 + 947.52 + 40 + 947.52 + 20, rounded up to sites
     - 2,035.04 um + hub

The hub is as tall as the bottom arm's partitions (1,134 um). Its width is the
largest of three:

* the width that holds the top's cells at the target utilization (52%),
  with the SRAMs and their 5 um halos added. The cell area is taken after
  scan insertion, since every flop becomes a scan flop after the floorplan.
* the width of the port strip, the SRAM stack, the 80 um lane beside it and
  a free column of 100 um (1,064.5 um).
* the width that puts u_pair1's pin corner over the hub (1,163.6 um), so that
  u_pair1's bottom-edge nets drop straight into the hub and stay out of the
  channel between u_pair1 and u_pair2.

u_pair2 must stay under the notch's inner corner, which bounds the hub at
1,924 um. The generator stops with the reachable utilization when the hub
would have to be wider.

.. list-table::
   :header-rows: 1

   * - quantity (``ec_top_outline.txt``)
     - value
   * - top cells (without the 8 macros)
     - 33,893
   * - flops
     - 5,570
   * - cell area
     - 531,706 um2, 612,556 um2 after scan
   * - hub
     - 1,400.16 x 1,134.00 um, set by the cells at 52% (1,399.7 um)
   * - die
     - 3,435.36 x 2,381.40 um (8.181 mm2 for the bounding box)
   * - notch
     - 41.6% of the width, 49.0% of the height

The specification plans about 17,000 cells at the top, for which the pin
corner would set the hub. The present netlist has twice as many and needs a
hub 237 um wider, which widens the bottom arm and the notch by as much.

Blocks
------

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower-left corner (um)
     - pin corner faces
   * - u_pair0
     - MY
     - 40, 1214
     - the hub's top edge, across channel A
   * - u_pair1
     - R0
     - 1027.52, 1214
     - the hub's top edge, across channel A
   * - u_pair2
     - MX
     - hub + 80, 40 (1480.16, 40)
     - the hub's top-right corner
   * - u_pair3
     - R0
     - hub + 1067.52, 40 (2467.68, 40)
     - the bottom margin
   * - hub fence
     -
     - 40, 40 to hub + 40, 1174 (1440.16, 1174)
     -

Channel A runs between u_pair0 and u_pair1, channel B between u_pair1 and
u_pair2. Coordinates in brackets are those of the present netlist.

The hub
~~~~~~~

The hub is an exclusive region that holds all standard cells of the netlist.
The port buffers join it when they are made, and tree, repair and diode cells
that land inside it join it at each later stage. Cells outside it stay in the
margins and channels, which are rows too.

Inside the hub, a strip of 100 um along the left edge takes the ports, the
clk_dsp root and the regional gates, and a strip of 120 um along the top edge
takes the partition interfaces. The four trainer SRAMs stand as two facing
pairs at the hub's inner end, with a lane of 80 um (79.74 um in
``2_1_floorplan.log``) between the stack and the hub's right edge. The stack
stands at the inner end because an SRAM blocks Metal1 to Metal4, and at the
left end it would wall the port strip off from the rest of the hub.

.. list-table::
   :header-rows: 1

   * - SRAM (from the bottom)
     - orientation
     - lower-left corner (um)
     - pins face
   * - u_trainer.g_sram[0]
     - MX
     - 575.52, 45.00
     - up, into the lower datapath band
   * - u_trainer.g_sram[1]
     - R0
     - 575.52, 423.22
     - down, into the lower datapath band
   * - u_trainer.g_sram[2]
     - MX
     - 575.52, 552.00 (10 um above g_sram[1], back to back)
     - up, into the upper datapath band
   * - u_trainer.g_sram[3]
     - R0
     - 575.52, 930.22
     - down, into the upper datapath band

Each datapath band is 259.4 um tall. The lane carries the nets and the trunk
that leave towards u_pair2 and u_pair3. ``flow/ec_top/floorplan.tcl`` covers
it with a soft placement blockage, because the placer had filled it with
converter FIFO registers and global routing overflowed there (run record
ec_top_route_1). Placement stays out of the lane and repair buffers may
still go in.

Before placement, ``flow/ec_top/sram_registers.tcl`` fixes the register that
captures each trainer SRAM's A_DOUT bit on the rows in front of that pin,
because the SRAM's clock to output leaves little of the period for the wire.
Neighbouring bits alternate between the first two free rows, since a scan
flop is wider than the pin pitch. The floorplan places 256 read registers
(``2_3_floorplan_tapcell.log``).

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer and spacing
   * - left, over the hub, from the bottom
     - scan and test ports, dsp_err, clk_dsp and rst_dsp_n at the hub's
       middle, dsp_sym, dsp_out
     - Metal3, 6.48 um
   * - top, over u_pair0
     - pclk, rst_apb_n, apb_*
     - Metal2, 4 um, from 20 um off the left margin
   * - notch floor, from the inner corner
     - clk_afe, rst_afe_n, afe_rx_data[37:0]
     - Metal2, 4.8 um
   * - notch wall, from the inner corner
     - afe_rx_data[55:38], afe_strobe, afe_tx_data
     - Metal3, 4.2 um

The notch pins stand 1 um inside the free area, since the notch carries an
obstruction on all routing layers.

Channels and the partition pin split
------------------------------------

Channel A takes the left-edge pins of u_pair0 and u_pair1, which both face it.
Channel B takes the 79 converter nets and the bottom-edge pins of u_pair2,
whose pin corner faces the hub's top-right corner. A 40 um channel holds
166 vertical tracks (Metal2 and Metal4 at 0.48 um) or 190 horizontal tracks
(Metal3 and Metal5 at 0.42 um). A partition has 94 signal pins, and their
split between the two edges sets the two loads. The generator writes the
estimates for the present split and for the balanced one into
``ec_top_outline.txt``.

.. list-table::
   :header-rows: 1

   * - split (left, bottom)
     - channel A
     - channel B
   * - 36, 58 (the present split)
     - 72 nets, 43%
     - 137 nets, 72%
   * - 52, 42 (the balanced split)
     - 104 nets, 63%
     - 121 nets, 64%
   * - 53, 41 (the split of run record ec_top_route_1)
     - 106 nets, 64%
     - 120 nets, 63%

The present split does not meet the 60% target in channel B, which is at
72%. No split keeps both channels under 60%. Channel A stays under it with
at most 49 pins on the left edge, and channel B only with at least 59, because
the converter bus alone takes 42% of channel B. The balanced split would leave
both channels at about 64%. The present split was chosen because the
congestion of the first routed top lay in channel A.

The channel check (``make channels-ec_top``) counts the nets that the global
route of the placed top puts across a cut near the hub end of each channel,
and fails at 60%. It was not run on the present build, so the figures above
are the generator's estimates.

Utilization
-----------

The L is set by the partitions and the notch, so it leaves the top more room
than its own logic needs. The top's cells are fenced into the hub, and the
rest of the L is routing, trunk and repeater space. Two figures are therefore
reported, and neither alone describes the top:

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - present build
   * - hub
     - cell area after scan over the hub less the SRAMs with their halos
       (``ec_top_outline.txt``)
     - 52.0%
   * - free area of the L
     - cell area after scan over the die, less the notch, the partitions and
       the SRAMs (``ec_top_outline.txt``)
     - 33.3%
   * - core
     - cells and macros over the core box, notch included, as the detailed
       placer reports it (``3_5_place_dp.log``, ``5_1_grt.log``)
     - 65.6% after placement, 66.3% after the repairs of global routing

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - connects
   * - Metal1
     - followpins, 0.44 um, on every row of the top
     - the top's cells, up to TopMetal1
   * - Metal5
     - horizontal straps over each trainer SRAM, 2.0 um every 15 um
     - the SRAMs' vertical Metal4 pins, up to TopMetal1
   * - TopMetal1
     - vertical straps, 2.2 um every 75.6 um, kept off the partitions by
       their obstruction
     - Metal1 and Metal5 below, TopMetal2 above
   * - TopMetal2
     - horizontal straps, 2.2 um every 75.6 um, across the die outside the
       notch, and the top's supply pins
     - the partitions' TopMetal1 supply pins, by vias only

The SRAM grid's halo (4 um) stays inside the row cut (5 um), or the rails next
to an SRAM lose their vias. The notch has no rows and an obstruction on every
routing layer, so no strap enters it.

The flow's static analysis of the routed top (``6_report.log``) gives a
worst drop of 84.3 mV (7.0%) on VDD and 28.5 mV on VSS at 70.7 mW. That is
well over the 15 mV per rail that the specification allows the top. The
sign-off command's drop check is the judge, and its result is in the run
record ec_top_route_2.

Clock structure
---------------

The clk_dsp root buffer (sg13g2_buf_16, clk_dsp_root) is placed at the hub's
left edge, beside the clk_dsp pin. The five regional gates are found as the
sg13g2_slgcp_1 cells that take clk_dsp on their clock pin. They stand in a
column 30 um from the hub's edge, two rows apart, and each gate's enable flop
(with the inverter that synthesis put after it) is placed on the gate's row
beside it.

The clock is built in three steps. The post-gate trunks to the partitions are
built in the floorplan. The clock tree hook (``flow/ec_top/cts.tcl``) then
builds the pre-gate trunk and the trees and pads them to the partitions'
latency. The flow's clock tree step keeps that tree as built, and its
post hook (``post_cts.tcl``) reads the constraints again with the tree in
place, so that the port budgets count from its mean arrival, and repairs
setup and hold.

Post-gate trunks
~~~~~~~~~~~~~~~~

Each partition's gate feeds a trunk of placed buffers to the partition's clock
pin (``clock_trunks.tcl``). A trunk leaves the gate column sideways to a leg
14 um inside the port strip's inner edge, climbs into the channel over the hub
(or drops into the bottom margin for u_pair3) on a row of its own, and runs
along it to below its partition's pin. Every trunk has the same number of
stages, one sg13g2_buf_16 for each 700 um of the longest, which gives five.
The buffers and their nets are dont_touch, and the nets take a rule of double
width and double spacing on Metal2 to Metal5. The router tapers the rule near
the pins (672 um of wire in ``5_2_route.log``).

The trunks are trimmed to one arrival at the partition pins
(``clock_trunk_trim.tcl``). While the arrivals spread by more than 0.05 ns,
the latest trunk gets back a size on its first stepped-down buffer, or else
the earliest trunk steps the first of its buffers that is not yet the
smallest down a size (sg13g2_buf_16, 8, 4, 2). The trim runs once in the
floorplan and again before detailed placement, where the trunk buffers go
back to the legalizer, since a buffer that grows can overlap its neighbour.

.. list-table::
   :header-rows: 1

   * - trunk (``3_5_place_dp.log``)
     - length
     - buffer sizes, gate to pin
     - arrival at the pin
   * - u_pair0
     - 1,498 um
     - 2, 2, 2, 16, 16
     - 2.113 ns
   * - u_pair1
     - 1,615 um
     - 4, 2, 2, 16, 16
     - 2.115 ns
   * - u_pair2
     - 2,059 um
     - 4, 2, 16, 16, 16
     - 2.113 ns
   * - u_pair3
     - 3,059 um
     - 16, 16, 16, 16, 16
     - 2.153 ns

The spread is 0.040 ns after 12 rounds. The arrivals count from the clk_dsp
port on the placed top, with the root still driving the gates and the ungated
flops directly, so they compare the trunks only. The trunks are not trimmed
again once the pre-gate trunk and the trees are built.

Pre-gate trunk
~~~~~~~~~~~~~~

``clock_tree.tcl`` first sorts the root's loads. The ungated registers are
moved onto a separate tap (clk_dsp_free_tap, sg13g2_buf_16, net
clk_dsp_free) beside the trainer's gate, and the trainer's gated net is named
clk_dsp_trainer. A last trunk stage (clk_dsp_pregate_0, sg13g2_buf_16) then
drives the five gates and the tap. Delay stages are added ahead of it until
the mean output arrival of the four partition gates reaches 2.0 ns. Each
stage is the slowest of sg13g2_dlygate4sd3_1, dlygate4sd2_1, dlygate4sd1_1 and
buf_2 that does not overshoot by more than 0.05 ns. The trainer's gate is left
out of the mean, because its tree is not built yet. The trunk is dont_touch.

Trees and balance
~~~~~~~~~~~~~~~~~

The tree builder is run only on clk_dsp_free, clk_dsp_trainer, clk_afe and
pclk. It builds with buffers only, with clusters of 8, at most 8 pins on any
tree cell (the library's fanout limit) and 0.3 ns of skew asked. Inverters
are left out because the flow copies every clock inverter next to each of its
loads after the hook, which once left tree cells driving 37 copies.

``clock_balance.tcl`` then takes the partitions' register latency as the mean
arrival at the four partition clock pins plus the partition's own insertion
delay. The insertion delay is read from the partition's slow timing view, as
the mean of its shortest and longest clock tree path. The ungated tree is
padded ahead of its tap, and the trainer's tree between its gate and the
tree's root, with the same delay stages until each tree's mean arrival is
within 0.05 ns of that latency.

The tree builder leaves the trainer SRAMs' clock pins up to 0.45 ns after the
registers, and the hold cells that this calls for on the SRAM inputs then break
setup on the address paths. Each trainer SRAM's A_CLK is therefore moved to a
buffer of its own (trainer_sram_clock_N, sg13g2_buf_8) and fed from the net
above it in the tree that brings the pin nearest 0.2 ns ahead of the
registers. The specification allows up to 0.5 ns. Only nets that the tree's
cells drive are tried, because the gate and pad nets run far and would
slow the whole tree.

Clock results
~~~~~~~~~~~~~

The clock tree hook reports these figures in ``4_1_cts.log`` (lines starting
``clock tree:`` and ``clock balance:``), at the slow corner with placement
wires. The SRAM offsets are against the partition registers' 4.368 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - loads on the root
     - 5 regional gates and 1,804 ungated registers
   * - pre-gate trunk
     - 4 delay stages, gate outputs at 2.059 ns
   * - partition registers
     - 4.368 ns, of which 0.484 ns inside the partition
   * - ungated registers
     - 4.330 ns after 2 pad stages
   * - trainer registers
     - 4.347 ns after 3 pad stages
   * - u_trainer.g_sram[0] A_CLK
     - 4.128 ns, 0.240 ns early
   * - u_trainer.g_sram[1] A_CLK
     - 4.371 ns, not early
   * - u_trainer.g_sram[2] A_CLK
     - 3.979 ns, 0.389 ns early
   * - u_trainer.g_sram[3] A_CLK
     - 4.167 ns, 0.201 ns early

.. list-table::
   :header-rows: 1

   * - tree (``4_1_cts.log``)
     - sinks
     - buffers
     - latency from its root
     - skew
   * - clk_dsp_free
     - 1,804
     - 282
     - 0.916 to 0.967 ns
     - 0.051 ns
   * - clk_dsp_trainer
     - 3,181
     - 484
     - 1.115 to 1.711 ns
     - 0.596 ns
   * - clk_afe
     - 510
     - 97
     - 1.124 to 1.156 ns
     - 0.032 ns
   * - pclk
     - 79
     - 19
     - 1.331 to 1.336 ns
     - 0.004 ns

The trainer's tree misses the 0.3 ns of skew that was asked, at 0.596 ns, and
its largest slew at a register is 0.579 ns. g_sram[1] is not taken early.

The clock report (``make clock-report``) measures the built tree on the routed
top at the slow corner with extracted wires, across both levels. On the
present build it finds the gate outputs at 1.986 to 2.084 ns and the latest
clk_dsp register at 4.456 ns, both within their targets. It misses two:

.. list-table::
   :header-rows: 1

   * - target (clock report)
     - present build
   * - clk_dsp skew over both levels, at most 0.6 ns
     - 0.747 ns. u_pair3's registers arrive at 3.743 ns (mean), about
       0.4 ns before those of the other partitions (4.135 to 4.171 ns)
   * - SRAM clock at most 0.5 ns early
     - u_trainer.g_sram[2] 0.541 ns early

Scan chains
-----------

The flops are swapped to their scan twins at the start of the floorplan,
before the fence collects the top's cells. After global placement the chains
are stitched by position in a serpentine over 40 um stripes, with one clock
domain per chain, found by tracing each flop's clock back through buffers and
gates to its port. A chain ends only on a flop that reset sets and that is not
a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - flops (``3_3_place_gp.log``)
   * - 0
     - clk_dsp, lower half of the order
     - 2,491
   * - 1
     - clk_dsp, upper half of the order
     - 2,490
   * - 2
     - clk_afe
     - 510
   * - 3
     - pclk
     - 79

The partitions' chains run from their top ports through the partitions,
as the RTL wires them. Each top chain starts from a new sg13g2_buf_2 beside
its scan_in pin and ends on another at its scan_out port, in place of the tie
cell that synthesis put there.

Routing
-------

Top signals and clocks route on Metal2 to Metal5. Global routing holds back
30% of Metal2, 20% of Metal3 and 10% of Metal4 and Metal5, which gives the
adjusted capacity.

The partition's abstract carries no antenna figures, so the router cannot see
the gates inside a partition, nor the partition's output wire charging a gate
at the top. Before global routing, ``partition_antennas.tcl`` puts a diode
(sg13g2_antennanp) 4 um outside each partition input pin, beside each top gate
that a partition output drives, and beside each gate that a top input port
drives. Clock ports and the dont_touch trunk nets are left out. The present
build has 559 diodes (``5_1_grt.log``).

Global routing does not fit the adjusted capacity. The overflow stands at
several hundred tracks after each step of the stage, all of it on gcell edges
that still have free tracks, and almost all of it on the horizontal layers
(Metal3 and Metal5).

.. list-table::
   :header-rows: 1

   * - global route (``5_1_grt.log``)
     - gcell edges over the adjusted capacity
     - tracks over
   * - first route
     - 427
     - 637
   * - after the repair of slew, capacitance and fanout
     - 566
     - 875
   * - after the setup and hold repair
     - 580
     - 886
   * - after power recovery
     - 548
     - 841

The run record ec_top_route_1 had 578 tracks over. The tightest gcells,
(561.6, 388.8) to (590.4, 417.6) um, are at the left mouth of the lower
datapath band beside g_sram[1], at 126% of what detailed routing can fill, and
1.1% of the die is above 100%. Detailed routing still finishes with no
violation. It repairs 123 antenna violations with jumpers on the way and
leaves none (``5_2_route.log``).

Timing ECO
----------

The routed and filled top is repaired once more with extracted wires
(``flow/ec_top/eco.tcl``). The extraction rules are nominal, so both corners
see the same wires. Sign-off takes the slow corner's wires at 1.12 times the
nominal capacitance, so the ECO repairs slew and capacitance with margins of
25% and 20%, setup with 0.1 ns and hold with 0.05 ns. It legalizes the new
cells into the hub, routes again only the nets whose pins were added or moved,
and fills the rows again. The final reports and the GDS are written from its
result.

Running the flow
----------------

The Makefile includes ``flow/ec_top/ec_top.mk``, and the settings are in
``flow/ec_top/config.mk``. Each stage's database depends on its hooks, so
a change to a hook redoes the flow from that stage. The top reads the
partition's abstract, which ``make abstract-ec_pair`` writes from the routed
partition.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``floorplan-ec_top``
     - outline, macros, pins, fence, lane blockage, SRAM read registers, clock
       cells and trunks, grid (``2_floorplan.odb``)
   * - ``place-ec_top``
     - placement through detailed placement, with the scan chains and the
       second trunk trim (``3_place.odb``)
   * - ``cts-ec_top``
     - pre-gate trunk, trees, balance and timing repair (``4_cts.odb``)
   * - ``grt-ec_top``
     - diodes, global route and its repairs (``5_1_grt.odb``)
   * - ``route-ec_top``
     - detailed route and filler (``5_route.odb``)
   * - ``eco-ec_top``
     - the timing ECO on the filled top
   * - ``final-ec_top``
     - final reports, GDS and DEF from the ECO's result (``ec_top.gds``,
       ``ec_top_final.def``)
   * - ``route-estimate-ec_top``, ``channels-ec_top``, ``picture-ec_top``
     - global route of the placed top, the channel table (failing at 60%) and
       pictures of the placement and its congestion

Set ``EC_TOP_HUB_UTILIZATION`` to size the hub for another utilization, and
``EC_TOP_SRAM_STACK=left`` to stand the SRAM stack next to the port strip.
The outline and the steps are written under ``build/ec_top/floorplan``.

Present state
-------------

The present top build (run record ec_top_route_2) ran from the floorplan to
the GDS, with the timing ECO, against the routed abstract of ec_pair with the
present pin split. The channel check and the pictures were not run on it.
Timing and sign-off results are in that record. These targets are not met:

.. list-table::
   :header-rows: 1

   * - target
     - present build
     - source
   * - channel B under 60% of its tracks
     - 72% (estimate)
     - ``ec_top_outline.txt``
   * - global route within the adjusted capacity
     - 841 tracks over on 548 gcell edges, all with free tracks
     - ``5_1_grt.log``
   * - skew of the trainer's tree at most 0.3 ns
     - 0.596 ns
     - ``4_1_cts.log``
   * - clk_dsp skew over both levels at most 0.6 ns
     - 0.747 ns
     - clock report
   * - SRAM clock at most 0.5 ns early
     - 0.541 ns (u_trainer.g_sram[2])
     - clock report
   * - static drop of the top at most 15 mV a rail
     - 84.3 mV on VDD (the flow's analysis)
     - ``6_report.log``
