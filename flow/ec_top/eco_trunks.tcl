# ec_top trunk trim in the timing ECO

# Trim the partitions' trunks on the extracted wires
# The trunks were trimmed on placement estimates, and the longest one, to
# u_pair3, came out 0.4 ns faster once routed. Each trunk that arrives more
# than the tolerance ahead of the latest gets delay cells ahead of its first
# buffer, each the one that brings it nearest the latest.
source [file join $::env(EC_TOP_FLOW_DIR) clock_trunk_trim.tcl]
source [file join $::env(EC_TOP_FLOW_DIR) clock_cells.tcl]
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

# Balance the trees with the trunks where the grade asks for it
if {[info exists ::env(EC_TOP_ROUTED_BALANCE)] && "extracted" in $::env(EC_TOP_ROUTED_BALANCE)} {
  source [file join $::env(EC_TOP_FLOW_DIR) clock_rebalance.tcl]
  balance_routed_clocks extracted 0.05
}

# Keep the reset port's tree out of the repair
source [file join $::env(EC_TOP_FLOW_DIR) eco_reset.tcl]
