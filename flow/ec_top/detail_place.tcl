# ec_top detailed placement

# Adopt new cells inside the hub
source [file join [file dirname [info script]] hub_cells.tcl]
hub_gather
hub_adopt
set block [ord::get_db_block]

# Trim the clock trunks on the placed design
# The trunk buffers go back to the legalizer for this step, because one
# that grows a size can overlap its neighbour.
source [file join [file dirname [info script]] clock_trunk_trim.tcl]
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
trim_clock_trunks 0.05
