# ec_pair SRAM column

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

# Place each SRAM of the column
dict for {role place} $::floorplan_srams {
    lassign $place name orient x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "macro_place: no instance $name for $role"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "macro_place: $role $orient at ($x, $y)"
}

# Keep the cells out of a halo round every SRAM
# The halo is a hard placement blockage, so global placement, legalization
# and repair all see it.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [[$block getCoreArea] xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [[$block getCoreArea] yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [[$block getCoreArea] xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [[$block getCoreArea] yMax])}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst
}

