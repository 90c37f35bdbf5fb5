# Flow checks after placement

set block [ord::get_db_block]
set problems {}

# Check that every endpoint is constrained
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops}
if {[string trim $text] ne ""} {
    puts $text
    lappend problems "unconstrained endpoints or unclocked registers"
}

# Check that every macro is placed on the grid, inside the core and clear of the others
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "PLACED"} {
        lappend problems "[$inst getName] is not placed"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        lappend problems "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] leaves the core"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend problems "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Check that every supply pin is on a supply net
set open 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 5} {
                puts "flow_checks: [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open} {
    lappend problems "$open supply pins unconnected"
}

if {[llength $problems]} {
    error "flow_checks: [join $problems {; }]"
}
puts "flow_checks: constraints, [llength $macros] macros and supplies pass"
