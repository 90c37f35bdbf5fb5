# ec_top clock cell helpers

# Name of a clock pin from its terminal
proc clock_pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Take a new clock cell under a fixed name into the hub
# insert_buffer appends a number to the name that it is given.
proc clock_cell_adopt {cell name} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $cell]]
  if {[$inst getName] ne $name} {
    $inst rename $name
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  [$block findGroup hub] addInst $inst
  return $inst
}

# Put a clock cell near a point for the legalizer
proc clock_cell_place {inst x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
}

# Change a clock cell's size
proc clock_cell_resize {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $kept
}

# Register and macro clock pins below a clock net
# The walk passes through the tree's buffers and inverters and stops at
# every other cell.
proc clock_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$out getNet]]
        }
      }
    } else {
      lappend sinks [clock_pin_name $term]
    }
  }
  return $sinks
}

# Mean clock arrival at a list of pins, slow corner, placement wires
proc clock_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Clock insertion inside the partition, from its slow timing view
# The mean of the shortest and longest clock tree path at the smallest
# input slew stands for the partition's registers.
proc partition_clock_insertion {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(\[^)\]*\\) \\x7b\\s*values\\(\"(\[0-9.\]+)"
    if {![regexp $pattern $text -> value]} {
      error "clock tree: no $kind in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
