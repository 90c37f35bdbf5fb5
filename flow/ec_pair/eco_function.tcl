# Functional ECO on the routed partition

# Load the released layout at both corners
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_CONES)
puts "eco: [llength $eco_cells] cells to copy into [llength $eco_sinks] cones"

# Note every cell's place
set start [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set registers [lindex [split [$inst getName] "\$"] 0] $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# Pick the laid-out net nearest a point
# A cone input can have several equal nets in the layout, such as a signal
# and its buffered copies, and the one driven closest to the cone is taken.
proc nearest_net {block names point} {
  set best ""
  set best_distance 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name is not in the layout"
    }
    set inst [net_driver $net]
    if {$inst eq ""} {
      set distance 0
    } else {
      lassign [center $inst] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Open the incremental route before the netlist changes
global_route -start_incremental
set touched [dict create]

# Create the new nets and cells
# Each cell starts on the register that its cone feeds, and the legalizer
# puts it on the nearest free sites.
set sink_of [dict create]
foreach sink $eco_sinks {
  lassign $sink register pin kind value
  dict set sink_of $value [dict get $registers $register]
}
set added {}
set new_cells [dict create]
set cell_anchor [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name source terms
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  dict set new_cells $name $inst
}
set net_sink [dict create]
foreach cell [lreverse $eco_cells] {
  lassign $cell name master_name source terms
  lassign [lindex $terms 0] pin kind value
  if {[dict exists $sink_of $value]} {
    set anchor [dict get $sink_of $value]
  } else {
    set anchor [dict get $net_sink $value]
  }
  foreach term [lrange $terms 1 end] {
    lassign $term pin kind value
    if {$kind eq "new"} {
      dict set net_sink $value $anchor
    }
  }
  dict set cell_anchor $name $anchor
}
foreach cell $eco_cells {
  lassign $cell name master_name source terms
  set inst [dict get $new_cells $name]
  set anchor [dict get $cell_anchor $name]
  foreach term $terms {
    lassign $term pin kind value
    if {$kind eq "new"} {
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $value]
      }
    } else {
      set net [nearest_net $block $value [center $anchor]]
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "eco: $name ($master_name) for $source of the patched netlist, next to [$anchor getName]"
}

# Move each changed register input to its new cone
set orphans {}
foreach sink $eco_sinks {
  lassign $sink register pin kind value
  set term [[dict get $registers $register] findITerm $pin]
  set old [$term getNet]
  $term disconnect
  if {$kind eq "new"} {
    set net [$block findNet $value]
  } else {
    set net [nearest_net $block $value [center [dict get $registers $register]]]
  }
  $term connect $net
  dict set touched [$net getName] $net
  if {$old ne "NULL"} {
    lappend orphans $old
  }
  puts "eco: $register/$pin now on [$net getName]"
}

# Remove the gates that drive nothing any more
# A net without loads loses its driver, and the driver's inputs are looked
# at in turn. Registers, macros and ports stay.
set removed {}
while {[llength $orphans] > 0} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  set loads 0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set inst [net_driver $net]
  if {$inst eq "" || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach term [$inst getITerms] {
    set input [$term getNet]
    if {$input ne "NULL" && ![$term isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
      lappend orphans $input
      dict set touched [$input getName] $input
    }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach entry $removed {
  puts "eco: removed [lindex $entry 0] ([lindex $entry 1])"
}

# Free the sites around the new cells
# Only fillers in a window around each new cell are taken out, and those
# that the legalized cell does not cover are put back under their own
# names, so that the rest of the fill stays as released.
set window [expr {12 * [$block getDbUnitsPerMicron]}]
set lifted {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [center $inst] fx fy
  foreach new $added {
    lassign [$new getLocation] nx ny
    if {abs($fx - $nx) < $window && abs($fy - $ny) < $window} {
      lappend lifted [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}

puts "eco: [llength $lifted] fillers lifted around the new cells"

# Legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  puts "eco: [$inst getName] placed at [$inst getLocation]"
}

# Route the touched nets again
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to reroute: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 0

# Repair antennas on the new wires
set diodes {}
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "eco: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  set before_repair [dict create]
  foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
  }
  repair_antennas sg13g2_antennanp
  foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
      lappend diodes $inst
    }
  }
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 0
}
if {[check_antennas] != 0} {
  error "eco: antenna violations remain"
}

# Put back the fillers that no new cell covers, and fill the rest
set kept 0
foreach entry $lifted {
  lassign $entry name master_name location orient
  set master [$db findMaster $master_name]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign $location x y
  set covered 0
  foreach inst [concat $added $diodes] {
    set box [$inst getBBox]
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend removed "$name $master_name"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
puts "eco: $kept of [llength $lifted] fillers put back"
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# Count the change against the released layout
# Fillers are counted apart, because they carry no logic.
set added_cells {}
set added_fillers {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $start $name]} {
    if {[string match sg13g2_fill_* $master_name]} {
      lappend added_fillers "$name $master_name"
    } else {
      lappend added_cells "$name $master_name"
    }
  } elseif {[lindex [dict get $start $name] 0] ne $master_name} {
    lappend resized "$name [lindex [dict get $start $name] 0] $master_name"
  }
}
set removed_cells {}
set removed_fillers {}
foreach entry $removed {
  if {[string match sg13g2_fill_* [lindex $entry 1]]} {
    lappend removed_fillers $entry
  } else {
    lappend removed_cells $entry
  }
}
set report [open $::env(ECO_REPORT) w]
foreach {title entries} [list "cells added" $added_cells "cells removed" $removed_cells "cells resized" $resized \
    "fillers added" $added_fillers "fillers removed" $removed_fillers] {
  puts $report "$title: [llength $entries]"
  foreach entry [lsort $entries] {
    puts $report "  $entry"
  }
}
puts $report "nets rerouted: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
close $report
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] removed, [llength $resized] resized,\
  [dict size $touched] nets rerouted ([llength $added_fillers] fillers added, [llength $removed_fillers] removed)"

# Report timing on the new wires
source [file join [file dirname [info script]] .. common wire_corners.tcl]
scale_layer_parasitics $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stem [file rootname $::env(ECO_OUT)]
extract_corner_spefs $::env(ECO_LEFS) $::env(ECO_RCX_RULES) $stem {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $stem.$corner.spef
}
puts "eco: after the change"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)
