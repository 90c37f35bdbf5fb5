# ec_pair SRAM clock lead

# Clock each SRAM ahead of the lane registers
# At 6.25 ns the read from A_CLK to A_DOUT takes most of the cycle, and the
# registers that capture A_DOUT stand next to the pins. Each SRAM's leaf
# buffer is moved up the tree to the net that brings its clock pins nearest
# EC_PAIR_SRAM_CLOCK_LEAD ahead of the registers' mean arrival. A net that
# already drives 8 pins, the library's fanout limit, is passed over.
set block [ord::get_db_block]
set lead $::env(EC_PAIR_SRAM_CLOCK_LEAD)

# Mean clock arrival of the registers, slow corner
set register_total 0.0
set register_count 0
foreach pin [get_pins -hierarchical */CLK] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
    set register_total [expr {$register_total + [get_property $pin arrival_max_rise]}]
    incr register_count
  }
}
set register_mean [expr {$register_total / $register_count}]
set aim [expr {$register_mean - $lead}]
puts "sram clock: $register_count registers at [format %.3f $register_mean] ns, SRAM clocks aimed at [format %.3f $aim] ns"

foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set clock_pin "[$sram getName]/A_CLK"
  set leaf_net [[$sram findITerm A_CLK] getNet]
  set leaf ""
  foreach term [$leaf_net getITerms] {
    if {[$term isOutputSignal]} {
      set leaf [$term getInst]
    }
  }
  if {$leaf eq "" || ![string match clkbuf_* [$leaf getName]]} {
    error "sram clock: [$sram getName] has no leaf buffer of its own"
  }
  foreach term [$leaf_net getITerms] {
    if {![$term isOutputSignal] && [$term getInst] ne $sram} {
      error "sram clock: [$leaf getName] drives more than [$sram getName]"
    }
  }
  set before [get_property [get_pins $clock_pin] arrival_max_rise]

  # List the tree's nets from the leaf up to its root
  # The clock port's own net is left out, because the wire from the pin runs
  # across the partition and took one SRAM 0.8 ns ahead once extracted.
  set tree_nets {}
  set net [[$leaf findITerm A] getNet]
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

  # Keep the net that gives the arrival nearest the aim
  set home [lindex $tree_nets 0]
  set best_net $home
  set best_error [expr {abs($before - $aim)}]
  foreach net [lrange $tree_nets 1 end] {
    set loads 0
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      continue
    }
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $clock_pin] arrival_max_rise]
    set error [expr {abs($arrival - $aim)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
  }
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $best_net
  $leaf setDoNotTouch 1
  estimate_parasitics -placement
  set after [get_property [get_pins $clock_pin] arrival_max_rise]
  puts "sram clock: [$sram getName] from [format %.3f $before] to [format %.3f $after] ns on [$best_net getName]"
}
