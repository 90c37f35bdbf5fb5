# ec_top clock tree, before the tree builder

source [file join [file dirname [info script]] clock_cells.tcl]
set block [ord::get_db_block]
set hub_group [$block findGroup hub]
set root [$block findInst clk_dsp_root]
set root_net [[$root findITerm X] getNet]
lassign [$root getLocation] root_x root_y

# Sort the root's loads into regional gates and ungated registers
set gate_pins {}
set free_pins {}
foreach term [$root_net getITerms] {
  if {[$term isOutputSignal]} {
    continue
  }
  set inst [$term getInst]
  set pin [get_pins [clock_pin_name $term]]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gate_pins $pin
  } else {
    lappend free_pins $pin
  }
}
puts "clock tree: [llength $gate_pins] regional gates and [llength $free_pins] ungated loads on the root"
if {[llength $gate_pins] != 5} {
  error "clock tree: expected 5 regional gates on the clk_dsp root"
}

# Name the trainer's gated clock
# The tree builder is given its net by name.
foreach pin $gate_pins {
  set gate [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set out_net [[$gate findITerm GCLK] getNet]
  set partition 0
  foreach load [$out_net getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "ec_pair"} {
      set partition 1
    }
  }
  if {!$partition} {
    $out_net rename clk_dsp_trainer
    lassign [$gate getLocation] gate_x gate_y
  }
}

# Give the ungated registers their own tap
# The tap is the root of their tree, and the balance step pads ahead of it.
set tap [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $free_pins \
  -buffer_name clk_dsp_free_tap -net_name clk_dsp_free]
set tap [clock_cell_adopt $tap clk_dsp_free_tap]
clock_cell_place $tap [expr {$gate_x / 1000.0 - 6.0}] [expr {$gate_y / 1000.0 + 16.0}]
[$block findNet [[[$tap findITerm X] getNet] getName]] rename clk_dsp_free

# Build the pre-gate trunk
# The last stage drives the gates and the tap. Delay stages are added ahead
# of it until the gate outputs reach the trunk latency, each the longest that
# does not overshoot it by more than half the tolerance.
set trunk_latency 2.0
set trunk_tolerance 0.2
set driver_loads [concat $gate_pins [list [get_pins clk_dsp_free_tap/A]]]
set stage [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $driver_loads \
  -buffer_name clk_dsp_pregate_0 -net_name clk_dsp_pregate_0]
set stage [clock_cell_adopt $stage clk_dsp_pregate_0]
clock_cell_place $stage [expr {$root_x / 1000.0 + 10.0}] [expr {$root_y / 1000.0}]

# The trainer's gate is left out of the measure, because its tree is not
# built yet and it drives every trainer register on one net.
set gclk_pins {}
foreach pin $gate_pins {
  set gclk [get_pins [string map {/CLK /GCLK} [get_full_name $pin]]]
  if {[get_full_name [get_nets -of_objects $gclk]] ne "clk_dsp_trainer"} {
    lappend gclk_pins $gclk
  }
}
proc gate_output_latency {pins} {
  estimate_parasitics -placement
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set_propagated_clock [all_clocks]
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set latency [gate_output_latency $gclk_pins]
set count 0
while {$latency < $trunk_latency - $trunk_tolerance / 4.0} {
  incr count
  set name clk_dsp_pregate_$count
  set next [insert_buffer -buffer_cell [lindex $delay_cells 0] \
    -load_pins [get_pins clk_dsp_pregate_[expr {$count - 1}]/A] \
    -buffer_name $name -net_name $name]
  set next [clock_cell_adopt $next $name]
  clock_cell_place $next [expr {$root_x / 1000.0 + 10.0}] \
    [expr {$root_y / 1000.0 + (($count % 2) ? 1 : -1) * 3.78 * (($count + 1) / 2)}]
  foreach cell $delay_cells {
    clock_cell_resize $next $cell
    set latency [gate_output_latency $gclk_pins]
    if {$latency <= $trunk_latency + $trunk_tolerance / 4.0} {
      break
    }
  }
  if {$count > 40} {
    error "clock tree: the pre-gate trunk does not reach $trunk_latency ns"
  }
}
puts "clock tree: pre-gate trunk of $count delay stages, gate outputs at [format %.3f $latency] ns"

# Keep the trunk out of the tree builder's hands
for {set index 0} {$index <= $count} {incr index} {
  set inst [$block findInst clk_dsp_pregate_$index]
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
