# ec_top layout picture

# Read the layout
foreach lef $::env(EC_TOP_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(EC_TOP_PICTURE_DEF)
set block [ord::get_db_block]

# Leave out the supply wires
# The grid covers the whole die and would hide the placement, so its wires
# are dropped from this session before drawing.
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}

# Draw the cells, blockages and the hub fence
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Misc/Regions" visible true

# Hide the signal wires of a routed layout on request
# Over the hub they cover the cells and the congestion marks.
if {[info exists ::env(EC_TOP_PICTURE_WIRES)] && !$::env(EC_TOP_PICTURE_WIRES)} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible false
  }
}

# Mark the congested gcells
# The router's congestion report has the layout of a DRC report, so it is
# read in as markers.
if {[info exists ::env(EC_TOP_PICTURE_MARKERS)]} {
  set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion \
    $::env(EC_TOP_PICTURE_MARKERS)]
  gui::select_marker_category $markers
}

# Save the whole die
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($units)}}]
save_image -area $area -width 1600 $::env(EC_TOP_PICTURE_PNG)
puts "picture: $::env(EC_TOP_PICTURE_PNG)"
exit
