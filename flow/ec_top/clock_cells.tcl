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
# input slew stands for the partition's registers. A partition whose SRAMs
# are clocked early has a shortest path that is no register's, so its mean
# register insertion, measured on its routed layout, is taken from the file
# that EC_PAIR_INSERTION_FILE names instead.
proc partition_clock_insertion {lib_file} {
  if {[info exists ::env(EC_PAIR_INSERTION_FILE)]} {
    set stream [open $::env(EC_PAIR_INSERTION_FILE)]
    set value [string trim [read $stream]]
    close $stream
    if {![string is double -strict $value]} {
      error "clock tree: no insertion in $::env(EC_PAIR_INSERTION_FILE)"
    }
    return $value
  }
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

# Pad a tree ahead of its root to a latency
# Delay stages go in ahead of the given pins until the tree's mean arrival
# is within the tolerance of the target, each the longest that does not
# overshoot it. On extracted wires the caller passes estimate 0, so that the
# timer keeps the wires that it has read.
proc pad_tree {name sinks root_pins target tolerance {estimate 1}} {
  set block [ord::get_db_block]
  set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set mean [clock_mean_arrival $sinks]
  set count 0
  set pads {}
  while {$mean < $target - $tolerance} {
    incr count
    set cell_name ${name}_pad_$count
    set upper [$block findNet [get_full_name [get_nets -of_objects [get_pins [lindex $root_pins 0]]]]]
    set kept [$upper isDoNotTouch]
    $upper setDoNotTouch 0
    set pad [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $root_pins] \
      -buffer_name $cell_name -net_name $cell_name]
    $upper setDoNotTouch $kept
    set pad [clock_cell_adopt $pad $cell_name]
    lassign [[[lindex [[[$pad findITerm A] getNet] getITerms] 0] getInst] getLocation] x y
    clock_cell_place $pad [expr {$x / 1000.0}] [expr {$y / 1000.0 + 3.78 * $count}]
    foreach cell $delay_cells {
      clock_cell_resize $pad $cell
      if {$estimate} {
        estimate_parasitics -placement
      }
      set mean [clock_mean_arrival $sinks]
      if {$mean <= $target + $tolerance} {
        break
      }
    }
    lappend pads $pad
    set root_pins [list "$cell_name/A"]
    if {$count > 40} {
      error "clock balance: $name does not reach $target ns"
    }
  }
  foreach pad $pads {
    $pad setDoNotTouch 1
  }
  puts "clock balance: $name registers at [format %.3f $mean] ns after $count delay stages"
}
