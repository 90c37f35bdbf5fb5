# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 2
set stripe [expr {40 * [$block getDbUnitsPerMicron]}]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [$inst getName]]
}
set total [llength $flops]
if {$total < $chain_count} {
    error "scan_stitch: only $total scan flops"
}

# Order them in a serpentine over horizontal stripes
# Stripes run bottom to top and alternate in direction, so neighbours in the
# chain are neighbours on the die. Names break ties for a repeatable order.
set keyed {}
foreach flop $flops {
    lassign $flop inst x y name
    set row [expr {$y / $stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $name $inst]
}
set ordered [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]]

proc output_net {inst block} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_link_[$inst getName]]
        $pin connect $net
    }
    return $net
}

proc remove_tie {net} {
    if {$net eq "NULL"} {
        return
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc first_stage {inst} {
    return [string match *stage1* [$inst getName]]
}

# Tell whether a flop's reset pin is tied off
# A flop without a reset in the RTL gets a tie cell on RESET_B, possibly
# behind buffers, and holds an unknown value after reset.
proc tied_reset {inst} {
    set term [$inst findITerm RESET_B]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        return 1
    }
    set net [$term getNet]
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {![string match sg13g2_buf* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}

# A chain may end only on a flop that reset sets and that samples no raw input
proc chain_end {inst} {
    return [expr {![first_stage $inst] && ![tied_reset $inst]}]
}

# Split into chains of nearly equal length and stitch each
set size [expr {($total + $chain_count - 1) / $chain_count}]
set buffer_master [$db findMaster sg13g2_buf_1]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $ordered [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]

    # End the chain on a flop that reset sets
    # The scan output would otherwise read a register that samples a raw
    # asynchronous input, or one that holds an unknown value after reset.
    if {![chain_end [lindex $members end 3]]} {
        set index [expr {[llength $members] - 2}]
        while {$index >= 0 && ![chain_end [lindex $members $index 3]]} {
            incr index -1
        }
        if {$index < 0} {
            error "scan_stitch: chain $chain has no flop that may end it"
        }
        set moved [lindex $members $index]
        set members [concat [lreplace $members $index $index] [list $moved]]
    }

    # Feed the first flop from scan_in
    set in_port [$block findBTerm scan_in\[$chain\]]
    if {$in_port eq "NULL"} {
        error "scan_stitch: no port scan_in\[$chain\]"
    }
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in_$chain]
        $in_port connect $previous
    }

    # Link each flop to the one before
    foreach member $members {
        set inst [lindex $member 3]
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst $block]
    }

    # Drive scan_out from the last flop
    # Synthesis ties the port low, directly or through a port buffer. A
    # port buffer is kept and fed from the chain, a tie cell is removed.
    set out_port [$block findBTerm scan_out\[$chain\]]
    if {$out_port eq "NULL"} {
        error "scan_stitch: no port scan_out\[$chain\]"
    }
    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block scan_out_$chain]
        $out_port connect $out_net
    }
    set buffer NULL
    foreach pin [$out_net getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        set driver [$pin getInst]
        set kind [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $kind]} {
            set buffer $driver
            set tie_net [[$buffer findITerm A] getNet]
            [$buffer findITerm A] disconnect
            remove_tie $tie_net
        } elseif {[string match sg13g2_tie* $kind]} {
            odb::dbInst_destroy $driver
        } else {
            error "scan_stitch: scan_out\[$chain\] is driven by [$driver getName]"
        }
    }
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        [$buffer findITerm X] connect $out_net
        lassign [[lindex $members end 3] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    [$buffer findITerm A] connect $previous
    puts "scan_stitch: chain $chain holds [llength $members] flops, ends at [lindex $members end 2]"
}
