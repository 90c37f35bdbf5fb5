ec_top floorplan
================

ec_top is an L-shaped die. The two upper partitions, u_pair0 and u_pair1, fill
the tall arm on the left. The hub, which holds all of the top's own cells, sits
at the bottom left under them, and u_pair2 and u_pair3 continue the bottom arm
to the right, under the notch that the analog front end occupies. The
partitions face their pin corners towards the hub, so that every bus between a
partition and the hub crosses one channel or runs along one margin. This
document describes the floorplan, the power grid, the clock structure and the
scan chains as the scripts build them, and derives their sizes. The intent is
in the *Design specification* (sections Floorplan, Clocking, Power grid and
DFT). Where the built floorplan departs from it, the reason is given here.

Outline
-------

The floorplan generator (``flow/floorplan/ec_top_floorplan.py``) reads the
synthesized netlist and the partition's LEF, finds the partitions, the trainer
SRAMs and the regional clock gates by query, and writes the outline and the
placement steps that the layout flow applies. Every size below follows from
the partition's size, from the routing needs of the margins and from the
hub's area.

.. list-table::
   :header-rows: 1
   :widths: 20 45 15

   * - dimension
     - derivation
     - value
   * - partition
     - from its LEF
     - 940 x 980 um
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
     - 40 + 980 + 40 + 980 + 30, rounded up to whole rows of 3.78 um
     - 2,071.44 um
   * - notch
     - x from 40 + 940 + 40 + 940 + 30, y from 40 + 980 + 40
     - x >= 1,990, y >= 1,060 um
   * - width
     - 40 + hub + 40 + 940 + 40 + 940 + 20
     - 2,020 um + hub

The hub is as tall as the bottom arm's partitions (980 um). Its width is the
largest of three:

* the width that holds the top's cells at the target utilization (52%),
  with the SRAMs and their 5 um halos added. The cell area is taken after
  scan insertion, since every flop becomes a scan flop after the floorplan
  (sg13g2_sdfrbpq_1 against sg13g2_dfrbpq_1 adds 14.5 um2 a flop);
* the width of the SRAM stack with the port strip and a free column beside
  it (1,024.5 um);
* the width that puts u_pair1's pin corner over the hub (1,183 um), so that
  u_pair1's bottom-edge nets drop straight into the hub and stay out of the
  channel between u_pair1 and u_pair2.

u_pair2 must stay under the notch's inner corner, which bounds the hub at
1,909 um. The generator stops with the reachable utilization when the hub
would have to be wider.

Present netlist
~~~~~~~~~~~~~~~

The figures in this document come from one run on the top's present netlist,
with the hub at 52%.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - top cells (without the 8 macros)
     - 33,850
   * - flops
     - 5,567
   * - cell area
     - 532,895 um2, 613,701 um2 after scan
   * - hub
     - 1,621.92 x 980 um, set by the cells at 52%
   * - die
     - 3,642.24 x 2,071.44 um
   * - notch
     - 45.4% of the width, 48.8% of the height

The specification plans about 17,000 cells at the top, for which the pin
corner would set the hub at 1,183 um and the die at about 3,200 um. The present
netlist needs a hub 439 um wider, which widens the bottom arm and the notch by
as much. An earlier netlist of 54,282 cells needed 2,259 um at 52%, and the
generator stopped on it.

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
     - 40, 1060
     - the hub's top edge, across channel A
   * - u_pair1
     - R0
     - 1020, 1060
     - the hub's top edge, across channel A
   * - u_pair2
     - MX
     - hub + 80, 40 (1701.92, 40)
     - the hub's top-right corner
   * - u_pair3
     - R0
     - hub + 1060, 40 (2681.92, 40)
     - the bottom margin
   * - hub fence
     -
     - 40, 40 to hub + 40, 1020
     -

Channel A runs between u_pair0 and u_pair1, channel B between u_pair1 and
u_pair2. Coordinates in brackets are those of the present netlist.

The hub
~~~~~~~

The hub is an exclusive region that holds every standard cell of the netlist.
The port buffers are added to it when they are made, and repair buffers that
the placer leaves inside it join it before detailed placement. Repair buffers
outside it stay in the margins and channels, which are rows too.

Inside the hub, a strip of 100 um along the left edge takes the ports, the
clk_dsp root and the regional gates, and a strip of 120 um along the top edge
takes the partition interfaces. The four trainer SRAMs stand as two facing
pairs at the hub's inner end, with a lane of 40 um between the stack and the
hub's right edge.

.. list-table::
   :header-rows: 1

   * - SRAM (from the bottom)
     - orientation
     - pins face
   * - u_trainer.g_sram[0]
     - MX
     - up, into the lower datapath band
   * - u_trainer.g_sram[1]
     - R0
     - down, into the lower datapath band
   * - u_trainer.g_sram[2]
     - MX (10 um above g_sram[1], back to back)
     - up, into the upper datapath band
   * - u_trainer.g_sram[3]
     - R0
     - down, into the upper datapath band

Each datapath band is 182.4 um tall. The stack first stood at the left end of
the hub, next to the port strip. It walled off the port strip from the rest of
the hub, because an SRAM blocks Metal1 to Metal4. On the 54,282-cell netlist
(with the hub at 65%) global routing then ended in three runs with 5% of the
die above what detailed routing can fill, at 1.6 to 2 times the capacity over
the stack. With the stack at the inner end and the lane beside it, the same
netlist routed globally with no gcell edge short of tracks. The remaining hot
spots of the present netlist are the lane beside the top SRAM, the left mouth
of the lower band, and the mouths of channels A and B.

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
     - Metal3, 5.6 um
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
obstruction on every routing layer.

Channels and the partition pin split
------------------------------------

Channel A takes the left-edge pins of u_pair0 and u_pair1, which both face it.
Channel B takes the 79 converter nets and the bottom-edge pins of u_pair2,
whose pin corner faces the hub's top-right corner. A 40 um channel holds
166 vertical tracks (Metal2 and Metal4 at 0.48 um) or 190 horizontal tracks
(Metal3 and Metal5 at 0.42 um). A partition has 94 signal pins, and their
split between the two edges sets the two loads:

.. list-table::
   :header-rows: 1

   * - split (left, bottom)
     - channel A
     - channel B
   * - 53, 41 (the partition's present split)
     - 106 nets, 64%
     - 120 nets, 63%
   * - 45, 49
     - 90 nets, 54%
     - 128 nets, 67%
   * - 60, 34
     - 120 nets, 72%
     - 113 nets, 59%

The two loads balance at 52 to 53 pins on the left edge, at about 64% each.
No split brings both channels under 60%, because the converter bus alone takes
42% of channel B. Keep the partition's split at 53 and 41. The channel check
(``make channels-ec_top``) counts the nets that the global route puts across a
cut near the hub end of each channel, and fails at 60%.

.. list-table::
   :header-rows: 1

   * - channel or margin
     - nets
     - tracks
     - use
   * - channel A (u_pair0 to u_pair1)
     - 108
     - 166
     - 65%
   * - channel B (u_pair1 to u_pair2)
     - 147
     - 190
     - 77%
   * - left margin
     - 72
     - 166
     - 43%
   * - top margin
     - 72
     - 148
     - 49%
   * - bottom margin
     - 65
     - 190
     - 34%
   * - u_pair2 to u_pair3
     - 26
     - 166
     - 16%

The 27 nets of channel B above the count include the clock trunk to u_pair2
and nets that repair buffers made near the cut, which the check counts once
for each segment. The global route left 694 gcell edges above the adjusted
capacity (the flow holds back 30% of Metal2, 20% of Metal3 and 10% above) and
none above the real track count. Both channels next to the hub are over 60%,
so the channel check fails on this layout. The figures rest on a
stand-in of the partition's abstract with the same size and pin split, and are
estimates until the partition's own abstract is used.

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
     - present netlist
   * - hub
     - cell area after scan over the hub less the SRAMs with their halos
     - 52.0%
   * - free area of the L
     - cell area after scan over the die, less the notch, the partitions and
       the SRAMs
     - 33.8%
   * - core
     - cells and macros after placement over the core box, notch included,
       as the detailed placer reports it
     - 63.0%

The generator writes the first two into ``ec_top_outline.txt``.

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
to an SRAM lose their vias. Top signals route on Metal2 to Metal5. The notch
has no rows and an obstruction on every routing layer, so no strap enters it.
Static drop has not been analysed yet.

Clock structure
---------------

The clk_dsp root buffer (sg13g2_buf_16, clk_dsp_root) is placed at the middle
of the hub's left edge, beside the clk_dsp pin. The five regional gates are
found as the sg13g2_slgcp_1 cells that take clk_dsp on their clock pin. They
stand in a column 30 um from the hub's edge, two rows apart, and each gate's
enable flop (with the inverter that synthesis put after it) is placed on the
gate's row beside it.

The pre-gate trunk from the root to the five gates is left to the clock tree
step, which must bring every gate output to 2.0 +/- 0.2 ns at the slow corner.

Each partition's gate feeds a post-gate trunk of placed buffers to the
partition's clock pin, built in the floorplan by ``clock_trunks.tcl``. A
trunk leaves the gate column sideways to a leg 14 um inside the port strip's
inner edge, climbs into the channel over the hub (or drops into the bottom
margin for u_pair3) on a row of its own, and runs along it to below its
partition's pin. Every trunk has the same number of stages, one sg13g2_buf_16
for each 700 um of the longest. The buffers are fixed and dont_touch, and
their nets take a rule of double width and double spacing on Metal2 to Metal5.

The trunks are then trimmed to one arrival at the partition pins. While the
arrivals spread by more than 0.05 ns, the latest trunk gets back a size on
its first stepped-down buffer, or else the earliest trunk steps the first of
its buffers that is not yet the smallest down a size (sg13g2_buf_16, 8, 4,
2). The trim runs once
in the floorplan and again on the placed design before detailed placement.

.. list-table::
   :header-rows: 1

   * - trunk
     - length
     - buffer sizes, gate to pin
     - arrival at the pin
   * - u_pair0
     - 1,444 um
     - 2, 2, 2, 4, 16
     - 2.694 ns
   * - u_pair1
     - 1,497 um
     - 4, 2, 2, 4, 16
     - 2.655 ns
   * - u_pair2
     - 2,170 um
     - 2, 4, 16, 16, 16
     - 2.669 ns
   * - u_pair3
     - 3,166 um
     - 16, 16, 16, 16, 16
     - 2.696 ns

The arrivals were taken on the placed layout with the slow library, estimated
wires and the 5% late derate, from the clk_dsp port. The root still drives the
ungated flops without a tree there, so they count a slow root and gate (the
gates' outputs switch at 1.32 to 1.41 ns) and are for the comparison of the
trunks only. The spread is 0.041 ns. The trunk to u_pair3 takes 1.29 ns from
its gate's output, against the 1.3 ns of the specification's budget for a
trunk that the plan put at about 2.3 mm and that the wider outline makes
3.2 mm. The budget is checked only by the clock report after the tree is
built, and the trim must then be run again against each gate's measured
latency. Global routing dropped the double
rule from the last net of u_pair2's trunk to relieve congestion near u_pair2's
pin corner.

Scan chains
-----------

The flops are swapped to their scan twins at the start of the floorplan,
before the fence collects the top's cells. After global placement the chains
are stitched by position in a serpentine over 40 um stripes, with one clock
domain per chain, found by tracing each flop's clock back through buffers and
gates to its port. A chain never ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - flops (present netlist)
   * - 0
     - clk_dsp, lower half of the order
     - 2,489
   * - 1
     - clk_dsp, upper half of the order
     - 2,489
   * - 2
     - clk_afe
     - 510
   * - 3
     - pclk
     - 79

The partitions' chains run from their own top ports through the partitions,
as the RTL wires them. Each top chain ends on a new sg13g2_buf_2 at its
scan_out port, in place of the tie cell that synthesis put there.

Running the flow
----------------

The Makefile includes ``flow/ec_top/ec_top.mk``.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``floorplan-ec_top``
     - outline, macros, pins, fence, clock cells and trunks, grid
       (``2_floorplan.odb``)
   * - ``place-ec_top``
     - placement through detailed placement, with the scan chains
       (``3_place.odb``)
   * - ``route-estimate-ec_top``
     - global route of the placed top, the congestion report and
       ``3_place.def``
   * - ``channels-ec_top``
     - the channel table, failing at 60%
   * - ``picture-ec_top``
     - ``ec_top_placed.png`` and ``ec_top_congestion.png``

Set ``EC_TOP_HUB_UTILIZATION`` to size the hub for another utilization, and
``EC_TOP_SRAM_STACK=left`` to stand the SRAM stack next to the port strip.
The outline and the steps are written under ``build/ec_top/floorplan``.

What was run
------------

The floorplan, placement, global route, channel check and pictures were run
on the present netlist of the top against a stand-in of the partition's
abstract (940 x 980 um, 53 pins on the left edge and 41 on the bottom, supply
pins on TopMetal1). The partition's own abstract was not yet used. No clock
tree, detailed route, timing report, drop analysis or sign-off check was run
at the top.
