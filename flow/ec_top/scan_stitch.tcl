# ec_top scan chains

set block [ord::get_db_block]
set stripe [expr {40 * [$block getDbUnitsPerMicron]}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set hub_group [$block findGroup hub]
set hub [lindex [[$hub_group getRegion] getBoundaries] 0]

# Chains by clock
# Each chain holds one clock domain. clk_dsp has two chains, split by
# position, and takes the flops behind the regional gates, which test_mode
# holds open in shift.
set chain_plan {
  clk_dsp {0 1}
  clk_afe {2}
  pclk {3}
}

# Find the clock port behind a clock pin
# The trace runs back through buffers, inverters and clock gates to a port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input NULL
    foreach name {A CLK} {
      set input [$driver findITerm $name]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the scan flops of each domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $chain_plan $source]} {
    error "scan chains: [$inst getName] is clocked from '$source', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $inst $x $y [$inst getName]]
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

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_link_[$inst getName]]
    $pin connect $net
  }
  return $net
}

# Stitch each chain in a serpentine over horizontal stripes
# Stripes run bottom to top and alternate in direction, so that neighbours
# in the chain are neighbours on the die. Names break ties.
foreach {source chains} $chain_plan {
  if {![dict exists $domains $source]} {
    error "scan chains: no scan flop on $source"
  }
  set keyed {}
  foreach flop [dict get $domains $source] {
    lassign $flop inst x y name
    set row [expr {$y / $stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $name $inst]
  }
  set ordered [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]]
  set size [expr {([llength $ordered] + [llength $chains] - 1) / [llength $chains]}]

  foreach chain $chains {
    set first [expr {($chain - [lindex $chains 0]) * $size}]
    set members [lrange $ordered $first [expr {$first + $size - 1}]]

    # End the chain on a flop that reset sets
    # The scan output would otherwise read a flop that samples an
    # asynchronous input, or one that holds an unknown value after reset.
    if {![chain_end [lindex $members end 3]]} {
      set index [expr {[llength $members] - 2}]
      while {$index >= 0 && ![chain_end [lindex $members $index 3]]} {
        incr index -1
      }
      if {$index < 0} {
        error "scan chains: chain $chain has no flop that may end it"
      }
      set moved [lindex $members $index]
      set members [concat [lreplace $members $index $index] [list $moved]]
    }

    # Link the flops from scan_in
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL"} {
      error "scan chains: no port scan_in\[$chain\]"
    }
    # Buffer the port beside its pin, inside the hub
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set in_net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$in_buffer findITerm A] connect [$in_port getNet]
    [$in_buffer findITerm X] connect $in_net
    set pin_box [[lindex [$in_port getBPins] 0] getBBox]
    $in_buffer setLocation [expr {[$hub xMin] + 2000}] [$pin_box yMin]
    $in_buffer setPlacementStatus PLACED
    $hub_group addInst $in_buffer
    set previous $in_net
    foreach member $members {
      set inst [lindex $member 3]
      set scan_input [$inst findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $inst]
    }

    # Drive scan_out from the last flop
    # Synthesis ties these ports low. The tie cell is removed and a port
    # buffer, fed from the chain, is put in the hub beside the pin.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    foreach pin [$out_net getITerms] {
      set driver [$pin getInst]
      if {[$pin isOutputSignal] && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        $pin disconnect
        odb::dbInst_destroy $driver
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm X] connect $out_net
    [$buffer findITerm A] connect $previous
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    $buffer setLocation [expr {[$hub xMin] + 2000}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    $hub_group addInst $buffer
    puts "scan chains: chain $chain on $source holds [llength $members] flops"
  }
}

# Connect the new port buffers to the supplies
global_connect
