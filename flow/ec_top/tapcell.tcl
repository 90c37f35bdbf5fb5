# ec_top rows and clock cells

# Cut the rows round the macros
# The halo matches the SRAM power grid's, which must not overlap a row.
cut_rows -halo_width_x 5 -halo_width_y 5

# Place a cell on the row segment under a point
proc place_on_row {inst x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set x_dbu [expr {round($x * $units)}]
  set y_dbu [expr {round($y * $units)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y_dbu < [$box yMin] || $y_dbu >= [$box yMax]} {
      continue
    }
    if {$x_dbu < [$box xMin] || $x_dbu >= [$box xMax]} {
      continue
    }
    set spacing [$row getSpacing]
    set x0 [$box xMin]
    set x_site [expr {$x0 + round(($x_dbu - $x0) / double($spacing)) * $spacing}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x_site [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "no row under ($x, $y) for [$inst getName]"
}

# Place the clock root and the regional gates
# A row that holds a fixed cell is not cut, so these go in after the cut.
set steps $::env(EC_TOP_GENERATED)/ec_top_clock.tcl
if {![file exists $steps]} {
  error "clock cell steps $steps are missing: run the floorplan generator first"
}
source $steps

# Fix the SRAM read registers at their pins
source [file join [file dirname [info script]] sram_registers.tcl]

# Build the post-gate clock trunks
source [file join [file dirname [info script]] clock_trunks.tcl]
