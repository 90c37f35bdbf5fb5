# ec_pair clock tree hook

# Count the port budgets from the built tree
# The constraints are read again with the tree in place, so that every port
# delay counts from the mean clock arrival of the partition's registers.
set ::clock_tree_built 1
read_sdc $::env(EC_PAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the SRAMs early where the grade asks for it
if {[info exists ::env(EC_PAIR_SRAM_CLOCK_LEAD)]} {
  source [file join [file dirname [info script]] sram_clock.tcl]
}

# Repair setup and hold against those budgets
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
