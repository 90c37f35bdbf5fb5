Integration guide
=================

ec_top is delivered as one hard block in IHP SG13G2. It is an L-shaped
outline whose notch at the top right is left free for the analog front end,
and it holds the four ec_pair partitions, the hub with the trainer and its
four SRAMs, and the top's own clock tree and power grid. You place it as a
macro, connect its supply on TopMetal2, and drive three asynchronous clocks,
three resets and the test controls.

This guide is written for the chip team that places ec_top. What the ports
and registers do is in the *Interface specification*, and how the floorplan
is built in *Floorplan and clock structure*. The layout is still being
closed, so the outline, the pin coordinates and the measured figures can
move. The rules below come from the floorplan generator and the constraints
and hold from run to run. The figures that the closing layout moves (outline,
slack, clock insertion, IR drop and the open sign-off items) are collected
in the table under `Present figures`_, with the run that made each.

Outline
-------

The block's origin is the lower-left corner of its bounding box, and the
core is the whole die, with no ring of its own. The floorplan generator
derives the outline from the partition's outline and from the top's cell
area:

.. list-table::
   :header-rows: 1
   :widths: 22 48

   * - dimension
     - rule
   * - height
     - 40 um bottom margin + partition height + 40 um channel + partition
       height + 30 um top margin, rounded up to rows of 3.78 um
   * - width
     - 40 um left margin + hub width + 40 um + partition width + 40 um +
       partition width + 20 um right margin, rounded up to sites of 0.48 um
   * - hub width
     - the largest of the width that holds the top's cells at 52%
       utilization after scan insertion, the width of the trainer SRAM
       stack, and the width that puts u_pair1's pin corner over the hub
   * - notch, left edge
     - 30 um right of u_pair1, at 40 + 2 x partition width + 40 + 30 um
   * - notch, bottom edge
     - the bottom of the upper partitions, at 40 + partition height + 40 um

The notch runs from the corner of these two edges to the top-right corner of
the bounding box.
The bounding box must stay at or under 8.25 mm2, the die area locked in the
sign-off limits at RTL freeze.

Inside the block's own database the notch has no rows, a hard placement
blockage and an obstruction on every routing layer, and no supply strap
enters it. You can therefore place the analog front end in the notch
and route there on any layer. The converter pins stand on the notch's two
inner edges (see `Pins`_).

Pins
----

Every signal pin is a 1.0 x 0.3 um rectangle, placed by the floorplan
generator on the routing tracks of its layer. Buses run in ascending bit
order along their edge. The right and bottom edges have no pins.

.. list-table::
   :header-rows: 1
   :widths: 18 40 10 32

   * - edge
     - ports, in order
     - layer
     - placement
   * - left, over the hub
     - scan_en, scan_in[11:0], scan_out[11:0], test_mode, dsp_err_data,
       dsp_err_valid, clk_dsp, rst_dsp_n, dsp_sym_data, dsp_sym_ready,
       dsp_sym_valid, dsp_out_data, dsp_out_valid (172 pins, from the
       bottom)
     - Metal3
     - spread evenly over the hub's height, 10 um in from either end, with
       clk_dsp at the hub's middle (about 6.5 um apart)
   * - top, over u_pair0
     - pclk, rst_apb_n, then the apb_* ports in name order (84 pins, from
       the left)
     - Metal2
     - 4 um apart, from 20 um right of the left margin
   * - notch floor
     - clk_afe, rst_afe_n, afe_rx_data[37:0] (40 pins, from the inner
       corner)
     - Metal2
     - 4.8 um apart, from 6 um right of the inner corner
   * - notch wall
     - afe_rx_data[55:38], afe_strobe, afe_tx_data[19:0] (39 pins, from the
       inner corner)
     - Metal3
     - 4.2 um apart, from 6 um above the inner corner

The notch pins stand about 1 um inside the block, next to the notch edge,
not on the bounding box. Reach them from the notch side.

Layers
------

ec_top uses every metal layer of the kit. Signals and clocks of the top
route on Metal2 to Metal5, and the sign-off limits fix Metal5 as the top
signal layer and TopMetal2 as the top supply layer. TopMetal1 and TopMetal2
carry only the power grid.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - layer
     - use in ec_top
     - left to the chip
   * - Metal1
     - cell pins and followpin rails on every row
     - nothing over the block
   * - Metal2 to Metal5
     - signals and clocks of the top and the partitions, Metal5 straps in
       the partitions and over the trainer SRAMs
     - nothing over the block
   * - TopMetal1
     - vertical straps, 2.2 um every 75.6 um, over the hub, margins and
       channels, and the partitions' own supply pins
     - nothing over the block
   * - TopMetal2
     - horizontal straps, 2.2 um every 75.6 um, across the die outside the
       notch; these are the block's supply pins
     - the supply connection
   * - every layer in the notch
     - nothing
     - the whole notch

Route chip-level signals around the block or through the notch. A signal
over the block would cross the top's own wiring on Metal2 to Metal5 and its
grid on TopMetal1 and TopMetal2.

Supply
------

VDD and VSS enter on the TopMetal2 straps, which are the block's only
supply pins. TopMetal2 is the kit's top metal, so your grid joins these
straps in the same layer. The straps of each net repeat every 75.6 um, with
VDD and VSS alternating, and run from edge to edge outside the notch. Align
your TopMetal2 straps with them so that they continue into the block's
straps at its edges. Take the exact positions from the block's GDS, because
they follow the outline.

The block's static drop budget is 30 mV per rail at 1.2 V. It is split
equally between the two levels, so ec_top may drop 15 mV (1.25%) from its
TopMetal2 pins to the partitions' TopMetal1 pins, and each partition another
15 mV from those pins to its cells. Both levels are analyzed with ideal
supplies on their pins. The drop of your grid up to the TopMetal2 pins is
therefore not part of the block's budget and must be added to it when you
set the chip's own limit.

Clocks
------

The three clocks are asynchronous to each other and need no balance
between them. Each enters on its own pin, and every crossing between them
is inside the block.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 16 38

   * - clock
     - period, functional
     - period, shift
     - uncertainty, setup and hold
     - tree inside the block
   * - clk_dsp
     - 7.142 ns (140 MHz), 6.25 ns (160 MHz) in the 160 MHz grade
     - 40 ns
     - 0.2 ns, 0.05 ns
     - root buffer beside the pin, pre-gate trunk to the five regional gates,
       trunks to the partitions; at most 5.1 ns to the latest register and
       0.6 ns of skew over both levels
   * - clk_afe
     - 50 ns (20 MHz)
     - 40 ns
     - 1.0 ns, 0.05 ns
     - one tree; at most 3.0 ns of insertion delay and 0.6 ns of skew
   * - pclk
     - 20 ns (50 MHz)
     - 40 ns
     - 0.5 ns, 0.05 ns
     - one tree; at most 3.0 ns of insertion delay and 0.6 ns of skew

Your clock at each pin must meet these conditions:

* Its period must not be shorter than the table's, and its jitter and the
  skew that it brings to the pin must fit within the setup uncertainty above.
* The data port and the APB port are timed from the mean arrival of the
  block's own registers of that clock. Take the block's insertion delay from
  the pin to its registers (see `Present figures`_) as the latency of the
  clk_dsp and pclk pins when you balance the chip's tree, so that your
  registers that talk to these ports clock together with the block's.
* The converter port is timed from the clk_afe pin, because the converter
  launches and captures on its own clock. Time the analog front end's side
  against the edge at the pin, not against the block's registers.
* In scan shift, all three pins must take a 25 MHz (40 ns) clock.

Port budgets
------------

Every input is driven by an sg13g2_buf_2 and every output sees 15 fF in the
constraints, and every net of the block is held to a transition of 0.59 ns.
The budget is the share of the period that the logic outside the block may
take. An input must arrive no later than its maximum input delay after the
reference edge, and an output is valid no later than the period less its
maximum output delay. Every minimum delay is 0 ns. An input must therefore
hold its value until the reference edge, and the block holds an output only
until that edge, so any hold time that your capturing register needs must
come from your own wire and clock skew.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 14 28

   * - interface
     - ports
     - clock
     - input and output delay, maximum
     - reference edge
   * - data port
     - dsp_sym_valid, dsp_sym_ready, dsp_sym_data, dsp_out_valid,
       dsp_out_data, dsp_err_valid, dsp_err_data
     - clk_dsp
     - 3.2 ns
     - mean arrival of the block's clk_dsp registers
   * - converter port
     - afe_strobe, afe_rx_data, afe_tx_data
     - clk_afe
     - 18.0 ns
     - the clk_afe pin
   * - APB
     - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata,
       apb_prdata, apb_pready, apb_pslverr, apb_irq
     - pclk
     - 10.0 ns
     - mean arrival of the block's pclk registers
   * - scan chains 0, 1 and 4 to 11
     - scan_in and scan_out of those chains
     - clk_dsp
     - 3.2 ns
     - mean arrival of the block's clk_dsp registers
   * - scan chain 2
     - scan_in[2], scan_out[2]
     - clk_afe
     - 18.0 ns
     - mean arrival of the block's clk_afe registers
   * - scan chain 3
     - scan_in[3], scan_out[3]
     - pclk
     - 10.0 ns
     - mean arrival of the block's pclk registers
   * - resets
     - rst_dsp_n, rst_afe_n, rst_apb_n
     - own domain
     - one period of that clock, pin to register, no hold check
     -
   * - test controls
     - test_mode, scan_en
     - none
     - held constant in each mode
     -

The constraints read the sign-off command's SDC procedures for the mean
arrival (``at_mean_arrival``), so a chip-level timing run that reads them
needs those procedures too.

Resets
------

Each domain has its own active-low reset. A reset is asserted
asynchronously and released through a two-stage synchronizer in its own
domain, so the release needs that domain's clock running. Each partition
takes rst_dsp_n directly and synchronizes it itself. While a domain's reset
is applied its ports are idle: dsp_sym_ready, dsp_out_valid, apb_pready and
apb_irq are 0, and afe_tx_data is 0.

At power-up, hold all three resets asserted while the clocks start, then
release them in any order. Note that the two FIFO domains leave reset
together by a request and acknowledge across the domains, so the link
starts only when clk_dsp and clk_afe both run and both rst_dsp_n and
rst_afe_n are released. The link then keeps dsp_sym_ready at 0 for a quiet
time of 512 clk_dsp cycles. The release of rst_dsp_n counts as a slip, so
after power-up SLIP_COUNT reads 1 and LINK_STATUS.slip is set until
software clears them.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset alone
     - effect
   * - rst_dsp_n
     - Resets the partitions, the trainer, the hub logic and every APB
       register, so every pair goes down. The regional clock gates are held
       on during the reset and for 8 cycles after its release. Both FIFOs
       reset, and the release restarts the link. APB accesses complete with
       apb_pslverr until the domain answers.
   * - rst_afe_n
     - Resets both FIFOs, and the release restarts the link with a history
       restart in every partition that is up. Registers and coefficients are
       kept. dsp_sym_ready falls at most 4 clk_dsp cycles after the
       assertion.
   * - rst_apb_n
     - Resets the APB bridge only. The registers live in clk_dsp and keep
       their values.

Test controls and scan
----------------------

test_mode and scan_en must both be 0 in functional operation, and both are
1 in scan shift. Change them only while the clocks are stopped. test_mode at
1 forces every regional clock gate on and makes each reset synchronizer pass
its raw reset pin, so in test the resets reach the registers directly. Hold
all three resets inactive (1) while you shift. scan_en at 1 makes every
register load its scan input.

The constraints time two modes, functional and shift. No mode times a
capture cycle (test_mode 1 and scan_en 0), so capture at the functional
frequency is not signed off.

Every register of both levels is a scan register on one of 12 chains. Each
chain holds the registers of one clock, and no chain ends on the first stage
of a synchronizer. The chains of u_pair\ *q* pass straight through the top
from scan_in to scan_out. All chains shift together at 40 ns, each on its
own clock.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - registers
     - length
   * - 0
     - clk_dsp
     - the top's clk_dsp registers, first half
     - 2,491
   * - 1
     - clk_dsp
     - the top's clk_dsp registers, second half
     - 2,490
   * - 2
     - clk_afe
     - the top's clk_afe registers
     - 510
   * - 3
     - pclk
     - the top's pclk registers
     - 79
   * - 4 + 2q, 5 + 2q
     - clk_dsp
     - chains 0 and 1 of u_pair\ *q*, for q = 0 to 3
     - 1,675 each

The longest chain sets the shift length of a pattern at 2,491 cycles. The
top's chain lengths are those that the stitching reported in the run record
ec_top_route_3 (``3_3_place_gp.log``), and the partition's are from the same
record. They add up to the registers of the netlist (5,570 at the top and
3,350 in each partition), which the RTL freeze fixes, but the split between
chains 0 and 1 follows the placement.

SRAM test pins
--------------

The block holds 20 SRAMs of the kit: four RM_IHPSG13_2P_256x32_c2_bm_bist in
each partition and four RM_IHPSG13_1P_256x64_c2_bm_bist in the trainer. Their
test pins are tied inside the RTL wrappers, and none reaches a pin of
ec_top.

.. list-table::
   :header-rows: 1

   * - SRAM pins
     - tied to
   * - A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, and the
       same on port B of the two-port SRAM
     - 0, so the SRAMs always take their functional inputs
   * - A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, and the same on port B
     - 0
   * - A_DLY, B_DLY
     - 1
   * - A_BM of the single-port SRAM, B_BM of the two-port SRAM
     - all 1, so every write writes the whole word
   * - A_BM and A_DIN of the two-port SRAM, whose port A only reads
     - 0

You therefore have no test access to the SRAMs through ec_top. The scan
chains hold registers only.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final layouts,
each newer than its level's final database, and lists them in
``build/handoff/SHA256SUMS``. For each level you get the layout database,
the GDS (ec_top's with the partitions and SRAMs merged in), a LEF, timing
views at the slow, typical and fast corners (each written in a session of its
own from its corner's SPEF), the netlist with and without supply pins, SPEF at
the three corners, and the func and shift constraints as written by the
timer with the tree built. ec_top's LEF blocks every routing layer over its
whole bounding box, the notch included, so the notch must be cut out of it
for a chip that places the analog front end there. The database is in the
router's own format.

Release 1.2 patches ec_pair by a functional ECO on its routed layout
(*Design review*, row S6). ``make handoff-ec_pair_eco`` writes the hand-off
views with the patched partition into ``build/handoff_eco``: every ec_pair
view and ec_top's GDS come from the patched layout, ec_top's timing views are
written with the patched partition's views, and the rest of ec_top is as
released. The file ``PATCHED`` in that folder names the patched views.
The partition's LEF and pins are unchanged, and its timing views differ from
the released ones by 10.3 ps at most (slow corner, views of release 1.7).

The 160 MHz grade
-----------------

The block comes in two grades that differ only in clk_dsp's functional
period and in two RTL changes of the grade's top (*Design specification*,
section "Clock grades"). ec_top has the same ports, outline, notch, pin
positions, supply straps, layers, resets and scan chains in both grades:
the final DEFs of the two grades of run record release_1_7 have the same
die area and the same pin section.
Inside, the grade's partition places its 36 broadcast inputs (bc_valid,
bc_sym, bc_err, bc_err_ok) elsewhere on its edge, which concerns only the
ec_pair views of the hand-off. Both levels keep their names (ec_pair,
ec_top), so a chip uses one grade or the other, never both.

**Selecting the grade.** The 140 MHz grade is the default of every make
target. The 160 MHz grade has its own targets and folders: ``make
final-ec_top_160`` lays out both of its levels to GDS (``build/ec_pair_160``
and ``build/ec_top_160``), ``make handoff-160`` writes its hand-off views
into ``build/handoff_160`` with ``SHA256SUMS``, as ``make handoff`` does
for the released levels, and ``make grade-160-signoff`` runs its sign-off.
Its constraints are ``constraints/ec_top_160_func.sdc`` and
``constraints/ec_top_160_shift.sdc`` (the partition's are
``ec_pair_160_*``), which set ``sdc_grade`` to 160 and read the released
files. A flow that reads ``constraints/ec_top.sdc`` directly selects the
grade with the environment variable ``SDC_GRADE=160``. The written
constraints in the hand-off folder already carry the grade's period.

**Clock.** clk_dsp runs at 6.25 ns (160 MHz) in the functional mode, with
the same uncertainty (0.2 ns setup, 0.05 ns hold) and the same 40 ns in
scan shift. clk_afe and pclk, the converter's rate and the symbol rate are
those of the 140 MHz grade, so a symbol takes 128 clk_dsp cycles instead
of 112. The tree has the released structure and limits (at most 5.1 ns of
insertion and 0.6 ns of skew over both levels, trunk outputs at 2.0 +/- 0.2
ns). Take the grade's own insertion delay from `Present figures`_ as the
latency of its clk_dsp pin.

**Port budgets.** Every maximum input and output delay is the released
one, counted from the same reference: 3.2 ns at the data port and the
clk_dsp scan ports, 18.0 ns at the converter port and 10.0 ns at the APB,
minimum delays 0 ns. Your side of the data port therefore keeps its 3.2 ns
at 160 MHz, and the block's own side shrinks from 3.742 to 2.85 ns of the
period less the setup uncertainty. The budgets between the top and its
partitions are re-split for the grade (*Floorplan and clock structure*,
port budgets), which does not change any port of ec_top.

**Outline.** The same as the 140 MHz grade: ec_top 3,443.52 x 2,388.96 um
with the notch at the same place, and ec_pair 947.52 x 1,137.78 um (final
DEFs of run record release_1_7).

Open items
----------

The items that ``signoff/pending`` lists are the rows marked open in
`Present figures`_: the global route of ec_top (20 tracks over its adjusted
capacity at the first route, all with free tracks, detailed routing clean)
and channel B at 72% of its tracks, and at the 160 MHz grade 50 tracks and
77%. The mutants that survive at each level are listed there too, with the
sequence that keeps each from every port. The *Design review* table
keeps this row open:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - row
     - fault
     - what is still missing
   * - R8
     - congestion in the channels next to the hub
     - global route still exceeds its adjusted capacity, and channel B its
       60% (see `Present figures`_)

Present figures
---------------

Figures of the latest recorded runs, each from the run named. Update this
table when a run record lands. The layout figures are those of run record
release_1_7 (every level laid out again from the mended RTL, the timing ECOs
on sign-off's wires, and the sign-off command on each level). The sign-off
timing of ec_top times each partition through its timing view, and the flat
timing reads the netlists and wires of both levels.

.. list-table::
   :header-rows: 1
   :widths: 24 14 28 8 26

   * - figure
     - target
     - present
     - status
     - run and source
   * - ec_top bounding box
     - at most 8.25 mm2
     - 3,443.52 x 2,388.96 um, 8.226 mm2
     - met
     - release_1_7, floorplan generator
   * - notch
     -
     - x from 2,005.04 um, y from 1,217.78 um (41.8% of the width, 49.0%
       of the height)
     -
     - release_1_7, floorplan generator
   * - ec_pair outline
     - at most 1.085 mm2
     - 947.52 x 1,137.78 um, 1.078 mm2
     - met
     - release_1_7, sign-off of ec_pair
   * - setup, hold, recovery and removal, every corner and mode
     - at least 0
     - ec_top setup +0.433 ns, hold +0.056 ns; ec_pair setup +0.485 ns, hold +0.089 ns
     - met
     - release_1_7, sign-off of both levels
   * - transition, capacitance and fanout
     - 0.59 ns, and Liberty's limits
     - no miss (worst slew 0.577 ns of 0.59)
     - met
     - release_1_7, sign-off of both levels
   * - flat timing over both levels, sign-off's wires
     - at least 0
     - setup +0.485 ns and hold +0.227 ns slow, hold +0.056 ns fast
     - met
     - release_1_7, ``make flat-timing``
   * - clk_dsp insertion delay and skew, both levels
     - at most 5.1 ns and 0.6 ns
     - 4.337 ns and 0.387 ns
     - met
     - release_1_7, *Clock report*
   * - partition clock pins
     -
     - 3.309 to 3.377 ns from the clk_dsp port
     -
     - release_1_7, *Clock report*
   * - regional gate outputs
     - 2.0 +/- 0.2 ns
     - 1.859 to 1.894 ns
     - met
     - release_1_7, *Clock report*
   * - clk_afe insertion delay and skew
     - at most 3.0 and 0.6 ns
     - 1.138 ns and 0.016 ns
     - met
     - release_1_7, *Clock report*
   * - pclk insertion delay and skew
     - at most 3.0 and 0.6 ns
     - 1.143 ns and 0.010 ns
     - met
     - release_1_7, *Clock report*
   * - trainer SRAM clocks ahead of the registers
     - at most 0.5 ns
     - 0.226 to 0.298 ns
     - met
     - release_1_7, *Clock report*
   * - static IR drop per rail, both levels added
     - at most 30 mV
     - 3.51 mV on VDD, 3.30 mV on VSS (ec_pair 1.35 and 1.29 mV, ec_top
       2.16 and 2.01 mV)
     - met
     - release_1_7, sign-off of both levels
   * - power at the workload, typical corner
     -
     - 206.8 mW for ec_top, 47.7 mW for one ec_pair
     -
     - release_1_7, sign-off of both levels, each ec_pair with its own
       workload
   * - idle standard-cell power, all pairs down
     - at most 15% of full load
     - 9.8% (12.42 mW against 126.1 mW)
     - met
     - release_1_7, ``make idle-power``
   * - global route
     - no overflow
     - 20 tracks over the adjusted capacity on 20 gcell edges at the first
       route, 24 after its repairs, all with free tracks; detailed routing
       clean
     - open
     - release_1_7
   * - channel track use next to the hub
     - at most 60%
     - 72% between u_pair1 and u_pair2, 43% between u_pair0 and u_pair1
     - open
     - release_1_7, ``make channels-ec_top``
   * - DRC and LVS
     - clean
     - clean at both levels with the sign-off's deck, and clean with the
       kit's extra rules on ec_pair_eco's and ec_top_eco's final GDS
     - met
     - release_1_7, sign-off of both levels; ``make drc-extra`` (extra
       rules on ec_pair_eco's and ec_top_eco's GDS)
   * - scan shift and four-state reset simulations
     - every chain and check passes
     - 2 and 12 chains, 533 and 2,526 checks, on the routed netlists
     - met
     - release_1_7
   * - mutants caught
     - at least 26 of 30, and 14 of 20 in control logic
     - ec_pair 26 of 30 and 19 of 20; ec_top_eco 27 of 30 and 18 of 20 in
       the plain run, 25 of 30 and 18 of 20 by its own testbench alone
     - met by the plain run
     - release_1_7, sign-off of both levels

The 160 MHz grade's figures are those of run record release_1_7, with the
targets of the table above. Outline, notch, pins and channel widths are the
140 MHz grade's.

.. list-table::
   :header-rows: 1
   :widths: 30 36 8 26

   * - figure
     - present
     - status
     - run and source
   * - setup and hold at sign-off, every corner and mode
     - ec_top_160 setup +0.168 ns, hold +0.056 ns; ec_pair_160 setup +0.064 ns, hold +0.083 ns
     - met
     - release_1_7, sign-off of both levels
   * - flat timing over both levels, sign-off's wires
     - setup +0.106 ns and hold +0.221 ns slow, hold +0.056 ns fast
     - met
     - release_1_7, ``make reports-ec_top_160``
   * - clk_dsp insertion delay and skew, both levels
     - 4.592 ns and 0.329 ns
     - met
     - release_1_7, clock report of the grade
   * - partition clock pins
     - 3.353 to 3.492 ns from the clk_dsp port
     -
     - release_1_7, clock report of the grade
   * - regional gate outputs
     - 1.873 to 1.892 ns
     - met
     - release_1_7, clock report of the grade
   * - clk_afe and pclk insertion delay and skew
     - 1.262 / 0.047 ns and 1.109 / 0.007 ns
     - met
     - release_1_7, clock report of the grade
   * - trainer SRAM clocks ahead of the registers
     - 0.234 to 0.389 ns
     - met
     - release_1_7, clock report of the grade
   * - static IR drop per rail, both levels added
     - 3.29 mV on VDD, 3.91 mV on VSS (ec_pair_160 1.13 and 1.91 mV,
       ec_top_160 2.16 and 2.00 mV)
     - met
     - release_1_7, sign-off of both levels
   * - power at the workload, typical corner
     - 208.6 mW for ec_top_160, 47.6 mW for one ec_pair_160
     -
     - release_1_7, sign-off of both levels
   * - idle standard-cell power, all pairs down
     - 10.6% (14.08 mW against 132.6 mW)
     - met
     - release_1_7, ``make reports-ec_top_160``
   * - global route
     - 50 tracks over the adjusted capacity at the first route, 78 after
       its repairs, all with free tracks; detailed routing clean
     - open
     - release_1_7
   * - channel track use next to the hub
     - 77% between u_pair1 and u_pair2, 44% between u_pair0 and u_pair1
     - open
     - release_1_7, ``make channels-ec_top_160``
   * - DRC and LVS
     - clean at both levels, and clean with the kit's extra rules on
       ec_pair_160's and ec_top_160's final GDS
     - met
     - release_1_7, sign-off of both levels; ``make drc-extra`` (extra
       rules)
   * - scan shift and four-state reset simulations
     - 2 and 12 chains, 533 and 2,526 checks, on the routed netlists
     - met
     - release_1_7, ``make sim-ec_top_160``
   * - mutants caught
     - ec_pair_160 26 of 30 and 19 of 20; ec_top_160 27 of 30 and 18 of 20, of which its own testbench
       alone 25 and 18
     - met by the plain run
     - release_1_7, sign-off of both levels
