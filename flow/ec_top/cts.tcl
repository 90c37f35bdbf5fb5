# ec_top clock tree

# Build the pre-gate trunk and the ungated registers' tap
source [file join [file dirname [info script]] clock_tree.tcl]

# Build the trees below the gates, the taps and the other clocks' ports
# The partitions' trunks are already built and trimmed, so only these nets
# get a tree. Every tree cell drives 8 pins at most, the library's fanout
# limit, which binds the tree's inner levels too. The tree is built of
# buffers alone, because the flow copies every clock inverter next to each
# of its loads after this hook, which left tree cells driving 37 copies.
set_max_fanout 8 [current_design]
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 -no_inverters \
  -clk_nets {clk_dsp_free clk_dsp_trainer clk_afe pclk}
source [file join [file dirname [info script]] hub_cells.tcl]
hub_gather_tree
hub_adopt

# Pad the ungated and trainer trees to the partitions' latency
source [file join [file dirname [info script]] clock_balance.tcl]
hub_adopt
