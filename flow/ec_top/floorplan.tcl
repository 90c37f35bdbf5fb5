# ec_top floorplan

# Swap the flops for scan flops
# The swap makes new instances, so it runs before the fence collects the
# top's cells and before the grid is built.
source [file join [file dirname [info script]] .. ec_pair scan_swap.tcl]

# Apply the generated steps
# The generator finds the partitions, SRAMs and regional gates in the netlist
# and writes the notch, macro, pin and fence steps for this outline.
set steps $::env(EC_TOP_GENERATED)/ec_top_floorplan.tcl
if {![file exists $steps]} {
  error "floorplan steps $steps are missing: run the floorplan generator first"
}
source $steps

# Check the macros
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] was left unplaced"
  }
}
