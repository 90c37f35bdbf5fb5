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

Figures of the present top build are those of the run record ec_top_route_3.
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
     - 1,130.22 um
   * - die
     - core with 4.8 um at each side and 3.78 um at top and bottom
     - 947.52 x 1,137.78 um
   * - datapath bands
     - (core height - 4 SRAM heights - 15 um gap) / 2
     - 283.7 um

The generator's log (``ec_pair_floorplan.log``) gives 18,190 cells, 3,350
flops and 349,568 um2 after scan, which fill 51.8% of the core beside the
SRAMs. The partition grew by one row when its outputs were sized for the top's
wires (see Partition outputs below).

.. list-table::
   :header-rows: 1

   * - SRAM (from the top)
     - orientation
     - lower-left corner (um)
   * - u_lane0.u_sram.u_macro
     - R0
     - 239.52, 996.66
   * - u_lane1.u_sram.u_macro
     - MX
     - 239.52, 576.24
   * - u_lane2.u_sram.u_macro
     - R0
     - 239.52, 424.20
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
     - 947.52 x 1,137.78 um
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
     - 40 + 1,137.78 + 40 + 1,137.78 + 30, rounded up to rows of 3.78 um
     - 2,388.96 um
   * - notch
     - x from 40 + 947.52 + 40 + 947.52 + 30, y from 40 + 1,137.78 + 40
     - x >= 2,005.04, y >= 1,217.78 um
   * - width
     - 40 + hub + 40 + 947.52 + 40 + 947.52 + 20, rounded up to sites
     - 2,035.04 um + hub

The hub is as tall as the bottom arm's partitions (1,137.78 um). Its width is the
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
     - 34,241
   * - flops
     - 5,622
   * - cell area
     - 538,626 um2, 620,231 um2 after scan
   * - hub
     - 1,408.32 x 1,137.78 um, set by the cells at 52% (1,408.0 um)
   * - die
     - 3,443.52 x 2,388.96 um (8.226 mm2 for the bounding box)
   * - notch
     - 41.8% of the width, 49.0% of the height

The specification plans about 17,000 cells at the top, for which the pin
corner would set the hub. The present netlist has twice as many and needs a
hub 245 um wider, which widens the bottom arm and the notch by as much.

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
     - 40, 1217.78
     - the hub's top edge, across channel A
   * - u_pair1
     - R0
     - 1027.52, 1217.78
     - the hub's top edge, across channel A
   * - u_pair2
     - MX
     - hub + 80, 40 (1488.32, 40)
     - the hub's top-right corner
   * - u_pair3
     - R0
     - hub + 1067.52, 40 (2475.84, 40)
     - the bottom margin
   * - hub fence
     -
     - 40, 40 to hub + 40, 1177.78 (1448.32, 1177.78)
     -

Channel A runs between u_pair0 and u_pair1, channel B between u_pair1 and
u_pair2. Coordinates in brackets are those of the present netlist.

The hub
~~~~~~~

The hub is an exclusive region that holds all standard cells of the netlist.
The port buffers join it when they are made, and tree, repair and diode cells
that land inside it join it at each later stage. Cells outside it stay in the
margins and channels, which are rows too. A repair cell that lands outside
the hub although every other pin of its nets lies inside is moved to the
centre of those pins and joins the hub (``hub_gather`` in
``flow/ec_top/hub_cells.tcl``, run after placement, after the tree's repair
and in the ECO). Without it, hold buffers of the SRAM inputs stood in the
margin 130 um below g_sram[0], and their nets ran round the stack's end.

Inside the hub, a strip of 100 um along the left edge takes the ports, the
clk_dsp root and the regional gates, and a strip of 120 um along the top edge
takes the partition interfaces. The four trainer SRAMs stand as two facing
pairs at the hub's inner end, with a lane of 80 um between the stack and the
hub's right edge. The stack stands at the inner end because an SRAM blocks
Metal1 to Metal4, and at the left end it would wall the port strip off from
the rest of the hub.

.. list-table::
   :header-rows: 1

   * - SRAM (from the bottom, ``2_1_floorplan.log``)
     - orientation
     - lower-left corner (um)
     - pins face
   * - u_trainer.g_sram[0] (A, low half of w)
     - MX
     - 571.14, 45.00
     - up, into the lower datapath band
   * - u_trainer.g_sram[1] (B, high half of w)
     - R0
     - 571.14, 488.86
     - down, into the lower datapath band
   * - u_trainer.g_sram[2] (k, capture)
     - MX
     - 571.14, 617.64 (10 um above g_sram[1], back to back)
     - up, into the upper datapath band
   * - u_trainer.g_sram[3] (g, capture)
     - R0
     - 571.14, 934.00
     - down, into the upper datapath band

The two bands share 522.7 um of height. The lower band faces the SRAMs of A,
B and both halves of w, and carries most of the datapath's nets out of its
left end, where global routing overflowed at an even split. It takes 62% of
the height (325.1 um) and the upper band the rest (197.6 um), which the
generator's ``--lower-band`` option sets (``EC_TOP_LOWER_BAND``). The run
record ec_top_route_3 gives the global routes of the splits that were tried.

The lane carries the nets and the trunk that leave towards u_pair2 and
u_pair3. ``flow/ec_top/floorplan.tcl`` covers it with a soft placement
blockage, because the placer had filled it with converter FIFO registers and
global routing overflowed there (run record ec_top_route_1). Placement stays
out of the lane and repair buffers may still go in.

Before placement, ``flow/ec_top/sram_registers.tcl`` fixes two kinds of cell
in front of the SRAM pins. The register that captures each A_DOUT bit stands
on the rows in front of its pin, because the SRAM's clock to output leaves
little of the period for the wire. Neighbouring bits alternate between the
first two free rows, since a scan flop is wider than the pin pitch. The tie
cell of each byte-mask and test pin stands on the nearest row in front of
its pin where it overlaps no fixed cell, and is dont_touch so that repair
leaves it there. Left to the flow, a third of the 824 tie cells ended in the
margins above and below the stack, repair tied their pins again with cells
that followed them, and the lower band's left end overflowed (run record
ec_top_route_3). The floorplan places 256 read registers and 824 tie cells
(``2_3_floorplan_tapcell.log``).

Reset distribution
~~~~~~~~~~~~~~~~~~

The hub's clk_dsp reset leaves the synchronizer u_reset_dsp through its test
bypass mux and reaches 4,977 registers of the hub and the trainer. Repair had
strung it into chains of up to 45 buffers in series, which missed recovery at
the trainer's registers by 0.075 ns. After global placement,
``flow/ec_top/reset_tree.tcl`` builds a tree from the registers up: it halves
the loads along the longer side of their spread until each group holds at
most 8, the library's fanout limit, puts a buffer at the centre of each group
(sg13g2_buf_4 at the leaves, sg13g2_buf_8 above), and repeats on the buffers'
inputs until the mux drives 8 or fewer. The present build has 713 buffers in
4 levels (``3_3_place_gp.log``). The tree is timed as data, and recovery and
removal are met at both corners in both modes (run record ec_top_route_3).
The partitions release rst_dsp_n through their own synchronizers.

Partition outputs
~~~~~~~~~~~~~~~~~

Every ec_pair output drives a top-level wire to the hub or to a repeater.
ec_pair's constraints load each output with 120 fF, which is 500 um of
Metal3 or Metal5 at the slow corner's capacitance (0.2 fF/um with the 1.12
scale) and one input, and hold it to the top's 0.59 ns transition limit, so
the partition's output drivers are sized for that wire. A top net that is
longer gets repeaters from the top's repair, placed on the sign-off wires by
the ECO. With 15 fF on each output, 89 partition and top nets had missed the
limit at the slow corner (run record ec_top_route_2).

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
and fails at 60%. On the layout of release 1.7 it finds channel A at 43% (72
nets on 166 tracks) and channel B at 72% (136 nets on 190 tracks), and the
channel between u_pair2 and u_pair3 at 22% (``ec_top_channels.txt``). The
grade's top has channel B at 77% (146 nets).

Port budgets
------------

Every data and scan port of ec_pair is registered at both ends, so a
transfer takes one clk_dsp cycle from a hub register to a partition
register or back. The cycle less the 0.2 ns of setup uncertainty is split
between the top's side
and the partition's side. The top's side is the hub register's clock to
output and the top's wire and repeaters up to an input pin, or the wire
from an output pin and the hub register's setup, each with the skew
between the hub register and the mean clock arrival of the partition's
registers. The partition's side is the rest, from its pin to its register
or back. The partition's constraints set the top's side as the input and
output delays of its ports (``constraints/ec_pair.sdc``), and its sign-off
configuration holds them (``[[timing.port]]``).

``make port-budgets`` measures both sides on routed levels at the slow
corner. The top's side is taken from the routed top in func mode, through
the partition's slow view, at every pin of the four partitions, and the
table gives the worst pin of each group. The partition's side is taken
from the routed partition in the layout flow's mode, in which the scan
inputs are timed too. Both count from the partition's registers, which
arrive 1.011 ns after its clock pin. The figures below come from the
routed levels of the clean release 1.3 build (after their timing ECOs,
with the ECOs' own extraction).

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 26 12

   * - ports
     - 140 MHz, top / partition (ns)
     - 160 MHz, top / partition (ns)
     - top's side measured, of which wire and repeaters (ns)
     - partition's side measured (ns)
   * - bc_valid, bc_sym, bc_err, bc_err_ok
     - 4.6 / 2.342
     - 3.7 / 2.35
     - 2.191, 1.574 (u_pair1/bc_err[3])
     - 0.667
   * - ld_sel, ld_valid, ld_write, ld_addr, ld_wdata
     - 4.6 / 2.342
     - 3.7 / 2.35
     - 2.060, 1.366 (u_pair3/ld_addr[8])
     - 0.773
   * - ld_rvalid, ld_rdata, pair_ready
     - 4.6 / 2.342
     - 3.1 / 2.95
     - 1.444, 1.100 (u_pair2/ld_rdata[2])
     - 1.284
   * - rep_valid, rep_data
     - 4.6 / 2.342
     - 3.1 / 2.95
     - 1.559, 1.152 (u_pair3/rep_data[8])
     - 1.465
   * - scan_in
     - 4.6 / 2.342
     - 5.25 / 0.8
     - 5.091, 1.436 (u_pair2/scan_in[0])
     - 0.632
   * - scan_out
     - 4.6 / 2.342
     - 4.55 / 1.5
     - 4.487, 1.422 (u_pair2/scan_out[1])
     - 1.403

At 160 MHz the 6.05 ns are split so that both sides keep the same margin
over the worst measured figure of their direction, rounded to 0.1 ns, or
to 0.05 ns for the scan ports, whose margin is under 0.2 ns. The data
ports keep about 1.5 ns on each side in both directions. The scan ports
keep only about 0.16 ns (scan_in) and 0.08 ns (scan_out) on each side,
because they pass straight through the top from its left edge, whose own scan ports take
3.2 ns, to the partitions across the die. At 140 MHz the top's side of a
scan input already exceeds the partition's 4.6 ns. That budget held only
because the partition's own side is short. The top's sign-off times these
paths through the partition's views, which are written in the layout mode
with scan_en free, so none of them went unchecked.

With the data budgets alone at the scan ports, the first globally routed
top of the grade missed on three scan_out paths by up to 0.187 ns, because
the partition's scan_out then took about 2.3 ns of its 2.95 (run record
grade_160_placed).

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
     - 33.4%
   * - core
     - cells and macros over the core box, notch included, as the detailed
       placer reports it (``3_5_place_dp.log``, ``5_1_grt.log``)
     - 65.6% after placement, 66.5% after the repairs of global routing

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

Static drop
~~~~~~~~~~~

The specification allows 30 mV of static drop per rail from the chip's
supply to a cell, shared between the levels because their drops add. Each
level's locked limit is 1.25% of 1.2 V, 15 mV, and the sign-off command
measures each level against it.

.. list-table::
   :header-rows: 1

   * - level (sign-off ``ir`` check, run record release_1_3)
     - VDD
     - VSS
   * - ec_pair, fed at its 12 and 13 TopMetal1 supply pins
     - 1.16 mV
     - 1.25 mV
   * - ec_top, fed at its 82 and 83 TopMetal2 supply pins
     - 2.12 mV
     - 1.97 mV
   * - sum, against 30 mV
     - 3.28 mV
     - 3.22 mV

The sign-off command feeds each net over the level's supply pins on their
highest layer, with the power of the testbench's workload at the typical
corner, and counts each copy of ec_pair with its own run's power (46.8 mW,
from the partition's own workload test).
The chip must therefore feed the block on every TopMetal2 strap, each of
which is a supply pin along its whole length, and hold the straps at the
supply: the block's share of the 30 mV is its own drop below them, and the
chip's grid above them is outside it.

The flow's own analysis at the end of the layout (``6_report.log`` of the
ECO's variant) assumes a different feed and load. It feeds each net from
virtual bumps of 70 um every 140 um on TopMetal2, one bump in three for each
net, at the slow corner with the timer's default activity, and counts the
partitions only through their timing views. It gives 8.3 mV on VDD and 4.3
mV on VSS at 42.8 mW on the present top, and 4.9 mV and 12.4 mV on ec_pair.
The 84.3 mV that this chapter quoted before came from the same analysis of an
earlier build, which was not kept, so the cause of that figure was not
established. The flow's figure is an estimate of a sparser feed, and the
sign-off figure is the one that holds for the feed that the chip gives.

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
     - 2, 2, 2, 2, 16
     - 3.134 ns
   * - u_pair1
     - 1,615 um
     - 2, 2, 2, 4, 16
     - 3.128 ns
   * - u_pair2
     - 2,059 um
     - 2, 2, 4, 16, 16
     - 3.173 ns
   * - u_pair3
     - 3,059 um
     - 16, 16, 16, 16, 16
     - 3.159 ns

The spread is 0.045 ns after 17 rounds. The arrivals count from the clk_dsp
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

The legalizer moves a tree buffer whose place falls inside the full hub out
to the hub's edge, from where its nets run round the SRAMs. On the layout of
release 1.5 three buffers of the trainer's tree sat there, with nets of up
to 1.2 mm, and the trainer's SRAMs ended up clocked 0.74 ns ahead of their
read registers. The hook therefore moves every tree buffer that lies
outside the hub back to the centre of its pins and into the hub before the
balance below, and gives it the tree's strongest buffer (sg13g2_buf_16),
because it was sized for its wires at the edge (``hub_gather_tree``).

``clock_balance.tcl`` then takes the partitions' register latency as the mean
arrival at the four partition clock pins plus the partition's own insertion
delay. The insertion delay is read from the partition's slow timing view, as
the mean of its shortest and longest clock tree path. The ungated tree is
padded ahead of its tap, and the trainer's tree between its gate and the
tree's root, with the same delay stages until each tree's mean arrival is
within 0.05 ns of that latency.

Placement estimates put the partitions' registers 0.3 to 0.4 ns later than
extraction does. The ECO therefore measures the trees and the partitions'
trunks again on its extracted wires, and pads every group that arrives more
than 0.05 ns ahead of the latest with delay stages ahead of its root, in up
to three rounds (``clock_rebalance.tcl``). Both grades take this step.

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
wires and the partition's view.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - loads on the root
     - 5 regional gates and 1,856 ungated registers
   * - pre-gate trunk
     - 3 delay stages, gate outputs at 1.966 ns
   * - tree buffers moved back into the hub
     - 5
   * - partition registers
     - 4.092 ns, of which 0.756 ns inside the partition
   * - ungated registers
     - 4.066 ns after 3 pad stages
   * - trainer registers
     - 4.121 ns after 2 pad stages
   * - trainer SRAM clock pins
     - 3.878 to 3.919 ns

.. list-table::
   :header-rows: 1

   * - tree (``4_1_cts.log``)
     - sinks
     - buffers
     - latency from its root
     - skew
   * - clk_dsp_free
     - 1,856
     - 356
     - 1.039 to 1.080 ns
     - 0.041 ns
   * - clk_dsp_trainer, before the buffers are moved back
     - 3,181
     - 555
     - 1.372 to 1.813 ns
     - 0.441 ns
   * - clk_afe
     - 510
     - 83
     - 1.124 to 1.140 ns
     - 0.016 ns
   * - pclk
     - 79
     - 16
     - 1.369 to 1.373 ns
     - 0.004 ns

The clock report (``make clock-report``, generated into the *Clock report*)
measures the built tree on the routed levels at the slow corner with
sign-off's wires, flat across both levels. On the layout of release 1.7
every clock target is met: the gate outputs stand at 1.859 to 1.894 ns, the
partitions' clock pins at 3.309 to 3.377 ns, clk_dsp's insertion delay is
4.337 ns and its skew over both levels 0.387 ns, 89.9% of the clk_dsp
registers are behind a regional gate, and the trainer SRAMs' clocks are
0.226 to 0.298 ns early. The partitions' registers arrive at 4.19 to 4.27 ns
(mean), the top's at 4.10 to 4.14 ns.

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

Global routing comes within 65 tracks of the adjusted capacity, all of it on
gcell edges that still have free tracks, and almost all of it on the
horizontal layers (Metal3 and Metal5).

.. list-table::
   :header-rows: 1

   * - global route (``5_1_grt.log``)
     - gcell edges over the adjusted capacity
     - tracks over
   * - first route
     - 49
     - 65
   * - after the repair of slew, capacitance and fanout
     - 59
     - 73
   * - after the setup and hold repair
     - 86
     - 98
   * - after power recovery
     - 52
     - 68

The run record ec_top_route_2 had 1,398 tracks over, at the left end of the
lower band, where the SRAM ties and the repair cells that followed them had
run their nets round the stack. The tightest gcells are now (1468.8, 1209.6)
to (1497.6, 1238.4) um, where channel B meets the hub's top-right corner, at
118% of what detailed routing can fill, and 0.8% of the die is above 100%.
That corner carries the converter bus and u_pair2's top-edge pins into the
hub, and the channel check puts channel B at 77% of its tracks (147 nets on
190, ``ec_top_channels.txt``). The rest lies in one column of the lower band
under a TopMetal1 strap, whose via stacks to every rail take some of the
horizontal tracks. Detailed routing finishes with no violation, and repairs
75 antenna violations with jumpers on the way (``5_2_route.log``).

Timing ECO
----------

The routed and filled top is repaired once more on sign-off's wires
(``flow/common/eco.tcl``, with the top's hooks ``eco_trunks.tcl`` and
``eco_hub.tcl``). The layout is written as DEF and extracted in an OpenROAD
session from the kit's LEFs, and each corner reads its own SPEF, with the
slow corner's capacitance at 1.12 times nominal and the fast corner's at 0.88
(``flow/common/wire_corners.tcl``, ``extract.tcl``). The ECO trims the
partitions' trunks on these wires, repairs slew and capacitance with 5% in
hand, setup and hold with 0.05 ns, and slew once more after the hold
buffers. It gathers stray cells into the hub, routes again only the nets
whose pins were added or moved, and fills the rows again. The final reports
and the GDS are written from its result. The partition has the same ECO
without the top's hooks.

Placement and global routing estimate the wires with the platform's layer
values, each corner's capacitance scaled the same way
(``flow/common/layer_parasitics.tcl``). The run record ec_top_route_3
compares one path's slack in the flow and at sign-off at both corners.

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

The layout of release 1.7 (run record release_1_7) ran ec_top from its
netlist to the GDS, with the timing ECOs, and through the full sign-off
command, with the partition of the same release. Setup, hold, recovery, removal,
transition and every clock target are met. These targets are not met:

.. list-table::
   :header-rows: 1

   * - target
     - present build
     - source
   * - channel B under 60% of its tracks
     - 72% (136 nets on 190 tracks)
     - ``ec_top_channels.txt``
   * - global route within the adjusted capacity
     - 20 tracks over on 20 gcell edges at the first route, 24 on 24
       after its repairs, all with free tracks
     - ``5_1_grt.log``
