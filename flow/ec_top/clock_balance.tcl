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

# Take the trainer SRAMs' clocks a little early
# The tree builder leaves the SRAM clock pins up to 0.45 ns after the
# registers, and the hold cells that this calls for on the SRAM inputs then
# break setup on the address paths. Each SRAM's clock pin is moved to a
# buffer of its own, fed from the one net above it in the tree that brings
# the pin nearest 0.15 ns ahead of the registers. The plan allows up to
# 0.5 ns, and routing moved one SRAM 0.34 ns further than placement showed. Only nets that the tree's own cells drive are tried, because the
# gate and pad nets run far and would slow the whole tree.
set sram_early 0.15
set sram_count 0
foreach sink $trainer_sinks {
  if {![string match *u_macro/A_CLK $sink]} {
    continue
  }
  set separator [string last / $sink]
  set sram [$block findInst [string range $sink 0 [expr {$separator - 1}]]]
  set pin_box [[$sram findITerm A_CLK] getBBox]
  set sram_box [$sram getBBox]
  set outward [expr {[$pin_box yMin] > ([$sram_box yMin] + [$sram_box yMax]) / 2 ? 8.0 : -8.0}]
  set buffer_name trainer_sram_clock_$sram_count
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $sink] \
    -buffer_name $buffer_name -net_name $buffer_name]
  set buffer [clock_cell_adopt $buffer $buffer_name]
  clock_cell_place $buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0 + $outward}]

  # List the nets from the old leaf up to the tree's root
  set tree_nets {}
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      break
    }
    lappend tree_nets $net
    set net [[$driver findITerm A] getNet]
  }

  # Keep the net that gives the arrival nearest the aim, with the right sense
  set aim [expr {$target - $sram_early}]
  set best_net [[$buffer findITerm A] getNet]
  set best_error 1e9
  foreach net $tree_nets {
    set loads 0
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8 && $net ne [[$buffer findITerm A] getNet]} {
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set pin [get_pins $sink]
    set arrival [get_property $pin arrival_max_rise]
    set error [expr {abs($arrival - $aim)}]
    if {[get_property $pin arrival_max_fall] < $arrival} {
      set error 1e9
    }
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best_net
  $buffer setDoNotTouch 1
  incr sram_count
}
estimate_parasitics -placement
foreach sink $trainer_sinks {
  if {[string match *u_macro/A_CLK $sink]} {
    puts "clock balance: $sink at [format %.3f [clock_mean_arrival [list $sink]]] ns"
  }
}
