ec_top, first pass to GDS
=========================

The top was placed against the routed ec_pair abstract (947.52 x 1134.00
um), given its clock structure and routed to a merged GDS. Four trial runs
of the clock tree and global route came first, each judged at global route.

Trials before routing
---------------------

.. list-table::
   :header-rows: 1

   * - trial
     - seen
     - cause
     - fix
   * - tree 1
     - setup -9.0 ns from scan_en to 604 clk_afe registers
     - in the layout mode scan_en had a clk_dsp input delay, so it was timed
       into the other clocks' registers
     - scan_en bound to one clk_dsp cycle from the pin, hold dropped, as
       test_mode already was
   * - tree 2
     - setup -0.35 ns, SRAM A_CLK to u_trainer.read_word
     - the read registers were placed up to 1 mm from the SRAMs, and the
       output wire took 1.7 ns of buffers
     - the trainer SRAMs' read registers are fixed on the rows in front of
       their A_DOUT pins before placement
   * - route 1
     - 512 tracks over the adjusted capacity, 42 antenna violations
     - converter FIFO registers filled the lane beside the SRAM stack, and
       the converter pins' first gates sit far inside the hub
     - lane widened from 40 to 80 um, diodes beside the gates behind every
       top input port
   * - route 2
     - 550 tracks over, still in the lane (image below)
     - the placer had filled the wider lane too
     - soft blockage over the lane

.. image:: images/ec_top_lane_congestion.png
   :width: 640

Taking the SRAM clocks 0.4 ns early was tried between these runs and
dropped. Hooking a buffer onto the trainer tree's upper nets slowed the
whole tree, and a branch of its own from the trainer's gate got no tree
from the tree builder at four sinks. With the read registers at the pins,
the read path kept +0.66 ns before repair with the SRAMs on the ordinary
tree.

Sign-off of the first routed top
--------------------------------

The router reported no DRC and no antenna violation. A partial sign-off
run (all groups but bench, gatesim, mutants, coverage, rtl, drc and lvs)
failed:

.. code-block:: text

   FAIL  structure    12 unread inputs not listed: apb_paddr[0], apb_paddr[1], apb_penable, ...
   FAIL  crossings    711 crossings with no [[crossing]] entry
   FAIL  electrical   fanout: clkbuf_4_1_0_clk_dsp_free/X 38 (at most 8)
                      slew: u_trainer.g_sram[2].u_sram.u_macro/A_WEN 0.7382 ns (at most 0.5952)
                      port_buffers: scan_in[0], scan_in[1], scan_in[3]
   FAIL  slack        setup/func/slow_1p08V_125C: -0.43031 ns, u_trainer.group[1] to
                      u_trainer.g_sram[3].u_sram.u_macro/A_DIN[7]; 24 of 11689 endpoints miss
                      hold/func/fast_1p32V_m40C: -0.15691 ns, u_pair1/rep_data[6] to
                      gen_port[1].u_port.rep_data_in[6]; 67 of 11650 endpoints miss

Global route still exceeded its adjusted capacity by 578 tracks, now mostly
in the 40 um channel between u_pair0 and u_pair1, where both partitions'
left-edge pins (53 each) came down to the hub.

Fixes for the next run
----------------------

* The crossings are listed by scheme (synchronizers, held data qualified by
  a synchronized toggle or pointer, the three reset synchronizers, and the
  partitions' own reset synchronizers), and the unread APB bits with their
  reason.
* The tree builder is held to a fanout of 8 on every tree cell.
* Each scan_in port gets a buffer beside its pin when the chains are
  stitched.
* Repair after global routing is turned on again. It had been left off for
  fear that its buffers would fall outside the hub's fence, but new buffers
  join their driver's group.
* The replica pins of ec_pair move from the left edge to its bottom edge,
  which faces the hub for u_pair0 and u_pair1, so that the channel between
  them carries 36 nets from each partition instead of 53.
