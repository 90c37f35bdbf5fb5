# ec_top clock balance, after the tree builder

source [file join [file dirname [info script]] clock_cells.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the latency of the partitions' registers
set insertion [partition_clock_insertion $::env(EC_PAIR_LIB_SLOW)]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ec_pair"} {
    lappend partition_pins "[$inst getName]/clk_dsp"
  }
}
set target [expr {[clock_mean_arrival $partition_pins] + $insertion}]
puts "clock balance: partition registers at [format %.3f $target] ns\
  ([format %.3f $insertion] ns inside the partition)"

# Pad a tree ahead of its root to the partitions' latency
# Delay stages go in ahead of the given pins until the tree's mean arrival
# is within the tolerance of the target, each the longest that does not
# overshoot it.
proc pad_tree {name sinks root_pins target tolerance} {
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
      estimate_parasitics -placement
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

# Pad the ungated registers' tree ahead of its tap
set free_sinks [clock_sinks [$block findNet clk_dsp_free]]
pad_tree clk_dsp_free $free_sinks {clk_dsp_free_tap/A} $target 0.05

# Pad the trainer's tree between its gate and the tree's root
set trainer_net [$block findNet clk_dsp_trainer]
set trainer_sinks [clock_sinks $trainer_net]
set trainer_roots {}
foreach term [$trainer_net getITerms] {
  if {![$term isOutputSignal]} {
    lappend trainer_roots [clock_pin_name $term]
  }
}
pad_tree clk_dsp_trainer $trainer_sinks $trainer_roots $target 0.05

# Report the trainer SRAMs' clock arrivals
# The SRAMs stay on the trainer's tree. Their read registers are fixed at
# the output pins, which leaves the read path its margin without taking
# the SRAM clocks early.
foreach sink $trainer_sinks {
  if {[string match *u_macro/A_CLK $sink]} {
    puts "clock balance: $sink at [format %.3f [clock_mean_arrival [list $sink]]] ns"
  }
}
