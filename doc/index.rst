gaylord-ec
==========

gaylord-ec is the echo and NEXT canceller of a four-pair DSL transceiver in
IHP SG13G2 at 140 MHz. Read the interface specification for what the ports and
registers do, and the design specification for how the design does it. The
integration guide is for the chip team that places ec_top.

.. toctree::
   :maxdepth: 1

   interface
   specification
   trainer
   floorplan
   integration
   design_review
   release_1_0
   release_1_1
   release_1_2
   release_1_3
   release_1_4
   release_1_5
   release_1_6
   release_1_7
