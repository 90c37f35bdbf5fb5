# ec_top hub membership

# Adopt new cells inside the hub
# Tree and repair buffers join no group. Those placed inside the hub would
# be pushed out of its exclusive region, so they join it instead.
proc hub_adopt {} {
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
  puts "hub fence: $adopted new cells adopted"
}
