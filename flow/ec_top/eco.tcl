# ec_top timing ECO on the routed database

# Load the routed top at both corners
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(EC_TOP_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]

# Take the wires from extraction
# The extraction rules are nominal only, so both corners see the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
puts "eco: before the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Note every cell's place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Repair the misses that routing left
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.05 -repair_tns 100
# Repair the slews again, since hold cells can be left driving long wires
repair_design -slew_margin 15 -cap_margin 15
source [file join [file dirname [info script]] hub_cells.tcl]
hub_adopt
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
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
puts "eco: after the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)
