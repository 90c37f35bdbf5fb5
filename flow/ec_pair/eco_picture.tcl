# Picture of the functional ECO

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Leave out the supply wires and the top layers over the cells
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false

# Frame the new cells and mark them with their nets
set scale [$block getDbUnitsPerMicron]
set margin 18
foreach name $::env(PICTURE_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no cell $name"
    }
    set box [$inst getBBox]
    lappend xs [expr {[$box xMin] / double($scale)}] [expr {[$box xMax] / double($scale)}]
    lappend ys [expr {[$box yMin] / double($scale)}] [expr {[$box yMax] / double($scale)}]
    select -type Inst -name $name -highlight 0
}
foreach name $::env(PICTURE_NETS) {
    select -type Net -name $name -highlight 1
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set area [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
    [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
save_image -area $area -width 1000 $::env(PICTURE_OUT)
puts "picture: $::env(PICTURE_OUT)"
exit
