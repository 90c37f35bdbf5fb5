# ec_top clk_dsp balance on routed wires

# Balance the clk_dsp trees on the wires of a route
# The ungated tree, the trainer's tree and the partitions' trunks were
# padded to one latency on placement estimates. Global routing stretches the
# large trees more than the trunks, which left the partitions' registers up
# to 0.7 ns and the ungated registers 0.13 ns ahead of the trainer's at 6.25
# ns. Each group that arrives more than the tolerance ahead of the latest
# gets delay stages ahead of its root. The arrivals are measured on the
# wires that the timer holds, and on a global route the stages are chosen
# on placement estimates, by the difference that the route showed.
source [file join [file dirname [info script]] clock_cells.tcl]
source [file join [file dirname [info script]] clock_trunk_trim.tcl]

proc routed_clock_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach name {clk_dsp_free clk_dsp_trainer} {
    set net [$block findNet $name]
    set sinks [lsearch -all -inline -not [clock_sinks $net] *u_macro/*]
    set roots {}
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        lappend roots [clock_pin_name $term]
      }
    }
    if {$name eq "clk_dsp_free"} {
      set roots {clk_dsp_free_tap/A}
    }
    lappend groups [list $name $sinks $roots 0.0]
  }
  set insertion [partition_clock_insertion $::env(EC_PAIR_LIB_SLOW)]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ec_pair"} {
      set first [lindex [clock_trunk_cells $inst] 0]
      lappend groups [list [$inst getName] [list "[$inst getName]/clk_dsp"] \
        [list "[$first getName]/A"] $insertion]
    }
  }
  return $groups
}

proc routed_clock_arrivals {groups} {
  lmap group $groups {
    lassign $group name sinks roots offset
    expr {[clock_mean_arrival $sinks] + $offset}
  }
}

proc balance_routed_clocks {wires tolerance} {
  set block [ord::get_db_block]
  set groups [routed_clock_groups]
  set arrivals [routed_clock_arrivals $groups]
  set latest [tcl::mathfunc::max {*}$arrivals]
  foreach group $groups arrival $arrivals {
    puts "routed clock balance: [lindex $group 0] registers at [format %.3f $arrival] ns on $wires wires"
  }

  # Move to the estimates that the stages are chosen on
  set estimate [expr {$wires eq "global"}]
  if {$estimate} {
    estimate_parasitics -placement
    set estimated [routed_clock_arrivals $groups]
  } else {
    set estimated $arrivals
  }

  foreach group $groups arrival $arrivals base $estimated {
    lassign $group name sinks roots offset
    if {$arrival >= $latest - $tolerance} {
      continue
    }
    set target [expr {$base + $latest - $arrival - $offset}]
    set kept {}
    foreach pin $roots {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      lappend kept [list $inst [$inst isDoNotTouch]]
      $inst setDoNotTouch 0
    }
    pad_tree ${name}_routed $sinks $roots $target $tolerance $estimate
    foreach entry $kept {
      [lindex $entry 0] setDoNotTouch [lindex $entry 1]
    }
  }
}
