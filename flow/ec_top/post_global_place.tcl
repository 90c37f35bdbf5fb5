# ec_top after global placement

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Distribute the clk_dsp reset
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] hub_cells.tcl]
hub_adopt
