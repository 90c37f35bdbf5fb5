# ec_top clk_dsp reset tree

# Find the reset net
# The hub's synchronizer drives every clk_dsp register of the hub and the
# trainer through its test bypass mux. Repair had strung this net into
# chains of 45 buffers in series, which missed recovery at the trainer.
set block [ord::get_db_block]
set stage2 [$block findInst {u_reset_dsp.stage2$_DFF_PN0_}]
if {$stage2 eq "NULL"} {
  error "reset tree: synchronizer u_reset_dsp.stage2 not found"
}
set reset_net ""
foreach term [[[$stage2 findITerm Q] getNet] getITerms] {
  set inst [$term getInst]
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    set reset_net [[$inst findITerm X] getNet]
  }
}
if {$reset_net eq ""} {
  error "reset tree: no bypass mux after u_reset_dsp.stage2"
}

# Split sinks into groups of at most 8 by halving the longer side
# Eight is the library's fanout limit.
proc reset_tree_groups {sinks} {
  if {[llength $sinks] <= 8} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]

  # Cut at a multiple of 8 so that the groups stay full
  set half [expr {[llength $sorted] / 2}]
  set half [expr {max(8, ($half + 4) / 8 * 8)}]
  return [concat [reset_tree_groups [lrange $sorted 0 $half-1]] \
    [reset_tree_groups [lrange $sorted $half end]]]
}

# Build the tree from the registers up
# Each level puts one buffer at the centre of each group of the net's loads,
# whose inputs then stay on the net as the next level's loads, until the mux
# drives 8 or fewer.
proc reset_tree_sinks {net} {
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[sta::pin_direction $pin] ne "input"} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend sinks [list $pin $x $y]
  }
  return $sinks
}

set sinks [reset_tree_sinks $reset_net]
puts "reset tree: [llength $sinks] loads on [$reset_net getName]"
set level 0
set buffers 0
while {[llength $sinks] > 8} {
  incr level
  set cell [expr {$level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
  set index 0
  foreach group [reset_tree_groups $sinks] {
    set count [llength $group]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double($count))}]
    set name reset_tree_${level}_$index
    set inserted [insert_buffer -buffer_cell $cell -load_pins [lmap sink $group {lindex $sink 0}] \
      -buffer_name $name -net_name $name]
    set buffer [$block findInst [get_full_name $inserted]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
    incr buffers
  }
  puts "reset tree: level $level, $index buffers ($cell)"
  set sinks [reset_tree_sinks $reset_net]
}
puts "reset tree: $buffers buffers in $level levels"

# Keep the tree as built where the grade asks for it
# Repair may still size the tree's buffers, but buffering its nets again
# had strung 28 cells in series from the synchronizer to the trainer. The
# bypass multiplexer's own net to the last level stays free, because it
# crosses the hub and needs a repeater or two.
if {[info exists ::env(EC_TOP_RESET_TREE_KEPT)]} {
  set kept 0
  foreach net [$block getNets] {
    if {[string match reset_tree_* [$net getName]]} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "reset tree: $kept nets kept as built"
}
