# ec_top clock tree hook

# Count the port budgets from the built tree
# The constraints are read again with the tree in place, so that the data
# ports count from the mean clock arrival of the top's registers.
set ::clock_tree_built 1
read_sdc $::env(EC_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pad the capture word where the grade asks for it
if {[info exists ::env(EC_TOP_CAPTURE_HOLD_CELL)]} {
  source [file join [file dirname [info script]] capture_hold.tcl]
  estimate_parasitics -placement
}

# Repair setup and hold against those budgets
repair_timing_helper
source [file join [file dirname [info script]] hub_cells.tcl]
hub_gather
hub_adopt
detailed_placement
check_placement -verbose
estimate_parasitics -placement
