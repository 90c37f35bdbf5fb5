# ec_top detailed placement

# Adopt new cells inside the hub
# Repair buffers join no group. Those placed inside the hub would be pushed
# out of its exclusive region, so they join it instead.
set block [ord::get_db_block]
set group [$block findGroup hub]
set box [lindex [[$group getRegion] getBoundaries] 0]
set adopted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
    $group addInst $inst
    incr adopted
  }
}
puts "hub fence: $adopted repair cells adopted"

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
