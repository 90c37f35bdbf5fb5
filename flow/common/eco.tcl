# Timing ECO on a routed database

# Load the routed layout at both corners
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

# Take the wires from extraction
# Each corner reads its own SPEF, with the capacitance that sign-off gives
# it. The timer sees extracted wires only once they are read back, and the
# nets that the repair changes are estimated with the same scale.
source [file join [file dirname [info script]] wire_corners.tcl]
scale_layer_parasitics $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc eco_extract {} {
  set stem [file rootname $::env(ECO_OUT)]
  extract_corner_spefs $::env(ECO_LEFS) $::env(ECO_RCX_RULES) $stem {slow fast}
  foreach corner {slow fast} {
    read_spef -corner $corner $stem.$corner.spef
  }
}
eco_extract
puts "eco: before the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Run the level's own steps ahead of the repair
if {[info exists ::env(ECO_BEFORE_REPAIR)]} {
  source $::env(ECO_BEFORE_REPAIR)
}

# Repair in rounds
# ECO_ROUNDS allows further rounds on the new wires while a miss or an
# electrical violation is left, because the legalizer can carry a new slew
# buffer far from its load. One round is the default.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set block [ord::get_db_block]
for {set round 1} {$round <= $rounds} {incr round} {
  if {$round > 1} {
    if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && ![string match *VIOLATED* $violators]} {
      break
    }
    puts "eco: round $round"
  }

  # Note every cell's place
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }

  # Repair the misses that routing left
  # The wires are sign-off's, so the margins only cover the detours of the
  # nets that are routed again. Only cells of failing paths change, because a
  # full resize on the routed top reworked 5,221 cells and rerouted 5,925
  # nets. ECO_REPAIR_OPTIONS holds the router's own options for that.
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  set options [expr {[info exists ::env(ECO_REPAIR_OPTIONS)] ? $::env(ECO_REPAIR_OPTIONS) : ""}]
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 {*}$options

  # Repair the slew that the hold buffers left
  # A hold buffer on a long wire missed the 0.59 ns limit by 0.026 ns at
  # sign-off, so transition and capacitance are checked once more.
  repair_design -slew_margin 5 -cap_margin 5
  if {[info exists ::env(ECO_AFTER_REPAIR)]} {
    source $::env(ECO_AFTER_REPAIR)
  }
  detailed_placement

  # Reroute the nets whose pins were added or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to reroute"
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 0

  # Fill and connect the supplies again
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Report the result on the new wires
  eco_extract
  puts "eco: after the repair"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set violators [sta::redirect_string_end]
  puts $violators
}
write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)
