ec_top, third pass: sign-off's wires, SRAM ties and the reset tree
===================================================================

This run rebuilt both levels from the netlists (``make final-ec_pair``,
``make abstract-ec_pair``, ``make final-ec_top``) with the changes below, and
then ran the full sign-off command on each level with ``--record``. It closes
the setup, recovery and slew misses of :doc:`ec_top_route_2` and takes global
routing from 1,162 to 65 tracks over the adjusted capacity.

.. image:: images/ec_top_route3_congestion_after.png
   :width: 640

The picture shows the routed top with its signal wires hidden and the
global-route congestion of the first route marked. The marks that remain sit
where channel B meets the hub's top-right corner and in one column of the
lower datapath band. The picture of the same placement before the SRAM ties
were fixed (below) has its marks at the left end of the lower band.

.. image:: images/ec_top_route3_congestion_before.png
   :width: 640

What decided it
---------------

**The flow's wires were not sign-off's.** Sign-off extracts the layout in
OpenROAD from its DEF with the kit's LEFs and nominal rules, and takes the
slow corner's capacitance at 1.12 times nominal and the fast corner's at 0.88.
The flow extracted one nominal SPEF for both corners inside the router's
session, whose database holds the platform's estimate values (five times the
kit's sheet resistance, a tenth of its cut resistance) and whose extractor
splits ground and coupling capacitance otherwise (237 and 352 pF against 359
and 223 pF). Placement and routing now estimate each corner with its scale,
and the ECO, the partition's views and the reports extract in an OpenROAD
session from the DEF and read the corner's own SPEF
(``flow/common/wire_corners.tcl``, ``flow/common/extract.tcl``).

**The trainer SRAMs' tie cells sat in the margins.** The 824 tie cells of the
SRAMs' byte-mask and test pins were placed by the flow, and repair tied the
pins again with new cells, which the exclusive hub pushed out. A third of
them stood below or above the SRAM stack, so their nets ran round the stack's
ends, and hold and slew buffers of the SRAM inputs followed them. That caused
both the overflow at the left end of the lower band and the -0.463 ns setup
path into g_sram[0] A_DIN[28], which crossed 3.7 ns of repeaters. Each tie
now stands fixed in front of its pin, dont_touch, and a repair cell outside
the hub whose pins all lie in the hub is gathered back into it after each
repair (92 after the tree, 17 in the ECO).

**The lower band carries most of the datapath's nets.** It faces g_sram[0]
and g_sram[1] (A, B and both halves of w). With the ties fixed, the first
route still overflowed at its left end (240 tracks). It now takes 62% of the
two bands' height (325.1 um against 197.6 um).

**The clk_dsp reset was a chain.** Repair had strung the reset of the hub's
4,977 registers into chains of 45 buffers, which missed recovery at the
trainer by 0.075 ns. After global placement ``reset_tree.tcl`` builds a tree
of 713 buffers in 4 levels, each driving at most 8 loads from the centre of
its group.

**Partition outputs drove long wires with port-sized drivers.** ec_pair's
constraints now load every output with 120 fF, 500 um of top wire at the
slow corner and one input, within 0.59 ns.

Global route experiments
------------------------

Each row is the first global route of the placed top (``5_1_grt.log``), the
figure that the flow reports before its repairs.

.. list-table::
   :header-rows: 1

   * - change
     - tracks over
     - tightest gcells
   * - ties placed by the flow (as ec_top_route_2)
     - 1,162
     - 130%, left end of the lower band
   * - same, placement density 0.56 instead of 0.60
     - 585
     - 121%, same place
   * - same, hub region inclusive instead of exclusive
     - 1,162 (same placement)
     - 130%
   * - ties fixed at their pins
     - 240
     - 123%, same place
   * - and the lower band at 62% of the height
     - 57
     - 115%, channel B at the hub
   * - and the lower band at 66%
     - 44
     - 117%, lower band
   * - this run (62%, stray cells gathered, sign-off's wires)
     - 65
     - 118%, channel B at the hub

The density and region-type rows were dropped. The 66% band gained 13 tracks
and narrowed the upper band to 179 um, so 62% was kept. What remains is
channel B's load: its hub end carries the 79 converter nets and u_pair2's 58
top-edge pins, and the channel check puts it at 77% of its tracks
(``make channels-ec_top`` on the placed top of this run). Detailed routing
ended with no violation.

Agreement with sign-off
-----------------------

One path at each corner, timed in an OpenROAD session on the final database
with the ECO's own SPEF, against the sign-off command's report of the same
endpoint on the same layout (``timing/func/*/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - path
     - flow (ns)
     - sign-off (ns)
   * - slow setup, u_mac.a_0[2] to u_mac.product_1[53]
     - +0.3908
     - +0.3917
   * - slow recovery, u_reset_dsp.stage2 to u_trainer.read_word[1][44]
     - +0.3324
     - +0.3330
   * - fast hold, u_column.b_reg[1][5] to g_sram[1] A_DIN[37]
     - +0.0693
     - +0.0692

The three agree within 1 ps. The flow's figures come from a timer session on
``eco/6_final.odb`` that reads the ECO's own slow and fast SPEFs, with the
functional constraints, and the paths are the worst of their kind at
sign-off. Before the extraction moved into OpenROAD the same setup path read 0.342 ns
in the flow against 0.408 ns at sign-off. With sign-off's own SPEF read into
the router's timer it read 0.407 ns, so the timers agree and only the wires
differed.

Sign-off
--------

.. code-block:: text

   ec_pair (signoff run signoff/ec_pair.toml --record)
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  mutants      26 of 30 caught (86.7%), 19 of 20 in control logic
   PASS  ir           1.04 mV on VDD, 1.06 mV on VSS
   PASS  drc          ran 590 KLayout rules, 0 markers
   PASS  lvs          0 opens, 0 shorts
   SIGNOFF PASS ec_pair: 29 passed; not applicable: frozen, rebuilt, levels,
                faults, record

   ec_top (signoff run signoff/ec_top.toml --record)
   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  ir           1.68 mV on VDD, 1.56 mV on VSS
   PASS  gatesim      22 of 22 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  mutants      24 of 30 caught (80.0%, at least 85)
   PASS  levels       ec_pair says PASS
   SIGNOFF OPEN ec_top (not signed off): 29 passed; open: mutants

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`ec_top_route_2`
     - this run
   * - die (um)
     - 3435.36 x 2381.40
     - 3430.56 x 2388.96
   * - worst setup, slow corner (ns)
     - -0.463
     - +0.333 (recovery), +0.392 (clk_dsp data)
   * - worst recovery, slow corner (ns)
     - -0.075
     - +0.333
   * - worst hold over the corners (ns)
     - passes
     - +0.069 (fast corner)
   * - slew and capacitance misses
     - 89 slow, 2 fast
     - none
   * - global route, tracks over the adjusted capacity
     - 1,398
     - 65 at the first route, 68 after its repairs
   * - router DRC violations
     - 0
     - 0

The top's lines are those of its second run, made after ec_pair's PASS. Its
first run, on the same layout, caught 25 of 30 mutants and left levels open,
because it read ec_pair's earlier OPEN run. Which mutants a proof settles
within its time differs between runs on a loaded machine.

The project's own checks on the final layouts all pass: flat timing (func
setup +0.333 ns and hold +0.076 ns slow, hold +0.034 ns fast), the clock
report (every one of its 58 targets), idle power (9.7% against 15%), the
scan shift through 2 and 12 chains and the four-state reset runs (533 and
2,526 checks). DRC ran the kit's main rules without the extra ones, as a
release of this size does. Still open: ec_top's mutant score, global route
(65 tracks over at the first route) and channel B (77%), as
``signoff/pending`` lists them.
