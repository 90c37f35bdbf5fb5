# Layout picture with the congested gcells marked

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Leave out the supply wires and the top layers
# The grid covers the whole die and would hide the placement and the marks.
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Misc/Regions" visible true

# Mark the congested gcells
# The router's congestion report has the layout of a DRC report, so it is
# read in as markers. A route without overflow leaves it empty.
set report $::env(PICTURE_MARKERS)
if {![file exists $report]} {
    error "picture: no congestion report $report"
}
if {[file size $report] > 0} {
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $report]
    gui::select_marker_category $markers
    puts "picture: [$markers getMarkerCount] congested gcells marked"
} else {
    puts "picture: the global route left no congested gcell"
}

# Save the whole die
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($units)}}]
save_image -area $area -width 1200 $::env(PICTURE_OUT)
puts "picture: $::env(PICTURE_OUT)"
exit
