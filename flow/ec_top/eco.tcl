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
# The timer sees extracted wires only once they are read back as SPEF.
proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $::env(ECO_OUT).spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_OUT).spef
  }
}
eco_extract
puts "eco: before the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Trim the partitions' trunks on the extracted wires
# The trunks were trimmed on placement estimates, and the longest one, to
# u_pair3, came out 0.4 ns faster once routed. Each trunk that arrives more
# than the tolerance ahead of the latest gets delay cells ahead of its first
# buffer, each the one that brings it nearest the latest.
source [file join [file dirname [info script]] clock_trunk_trim.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ec_pair"} {
    lappend partitions $inst
  }
}
set arrivals [lmap partition $partitions {clock_trunk_arrival $partition}]
set latest [tcl::mathfunc::max {*}$arrivals]
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
foreach partition $partitions arrival $arrivals {
  set name [$partition getName]
  set count 0
  while {$arrival < $latest - 0.05 && $count < 4} {
    incr count
    set first [lindex [clock_trunk_cells $partition] 0]
    set upper [[$first findITerm A] getNet]
    set kept [$upper isDoNotTouch]
    set first_kept [$first isDoNotTouch]
    $upper setDoNotTouch 0
    $first setDoNotTouch 0
    set cell_name clock_trim_${name}_$count
    set trim [insert_buffer -buffer_cell [lindex $delay_cells 0] \
      -load_pins [get_pins [$first getName]/A] -buffer_name $cell_name -net_name $cell_name]
    $upper setDoNotTouch $kept
    $first setDoNotTouch $first_kept
    set trim [clock_cell_adopt $trim $cell_name]
    lassign [$first getLocation] x y
    clock_cell_place $trim [expr {$x / 1000.0}] [expr {$y / 1000.0 + 3.78}]
    set best ""
    set best_error 1e9
    foreach cell $delay_cells {
      clock_cell_resize $trim $cell
      set error [expr {abs([clock_trunk_arrival $partition] - $latest)}]
      if {$error < $best_error} {
        set best_error $error
        set best $cell
      }
    }
    clock_cell_resize $trim $best
    $trim setDoNotTouch 1
    set arrival [clock_trunk_arrival $partition]
  }
  puts "eco: $name clock pin at [format %.3f $arrival] ns after $count trim cells"
}

# Note every cell's place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Repair the misses that routing left
# Sign-off takes the slow corner's wires at 1.12 times the nominal
# capacitance that the extraction here gives, so slew is repaired with a
# margin and setup with 0.1 ns in hand. Only cells of failing paths change,
# because a full resize on the routed top reworked 5,221 cells, rerouted
# 5,925 nets and left setup at -0.91 ns, and a second slew repair after the
# timing repair strung 16 buffers in series on one SRAM address net.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100 -few_cells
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
eco_extract
puts "eco: after the repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)
