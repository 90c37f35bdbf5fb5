# ec_pair floorplan hook

# Check the outline against the plan
source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set found [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
foreach want $::floorplan_core have $found {
    if {abs($want - $have) > 0.5} {
        error "floorplan: core $found differs from the plan's $::floorplan_core"
    }
}
puts "floorplan: core $found, [llength [dict keys $::floorplan_srams]] SRAMs planned"

# Swap the flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]
