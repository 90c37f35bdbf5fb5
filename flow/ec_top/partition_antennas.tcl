# ec_top diodes at the partition boundary and the ports

# Put a diode on every net that crosses a partition edge
# The partition's abstract carries no antenna figures, so the router's
# antenna check cannot see the gates inside it, nor the partition's output
# wire charging a gate at the top. A diode goes beside each partition input
# pin and beside each top gate that a partition output drives.
source [file join [file dirname [info script]] hub_cells.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set offset [expr {round(4.0 * $units)}]
set count 0

proc add_diode {net x y} {
  upvar count count
  upvar diode_master diode_master
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $diode_master partition_diode_$count]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "ec_pair"} {
    continue
  }
  set outline [$partition getBBox]
  foreach term [$partition getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    # The clock trunks are kept as built, and their last stage sits at the pin.
    if {[$net isDoNotTouch]} {
      continue
    }
    if {[$term isInputSignal]} {
      # Step out of the partition from the pin's nearest edge
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
                     [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
      set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
      switch $edge {
        0 {set x [expr {[$outline xMin] - $offset}]}
        1 {set x [expr {[$outline xMax] + $offset}]}
        2 {set y [expr {[$outline yMin] - $offset}]}
        3 {set y [expr {[$outline yMax] + $offset}]}
      }
      add_diode $net $x $y
    } elseif {[$term isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $partition || ![$load isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}

# Put a diode beside every gate that a top input port drives
# The converter and APB pins lie far from the hub, and their first gate is
# a port buffer or a hold cell inside it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports ||
      [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    continue
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    add_diode $net $x $y
  }
}
puts "partition diodes: $count added"

# Legalize them with the hub's new cells
hub_adopt
global_connect
detailed_placement
check_placement -verbose

# Balance the clk_dsp trees on global-route wires where the grade asks for it
# EC_TOP_ROUTED_BALANCE lists the wires to balance on, global or extracted.
# The route here only serves the measurement, and the flow routes again.
if {[info exists ::env(EC_TOP_ROUTED_BALANCE)] && "global" in $::env(EC_TOP_ROUTED_BALANCE)} {
  source [file join [file dirname [info script]] clock_rebalance.tcl]
  global_route -congestion_iterations 30
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  balance_routed_clocks global 0.05
  hub_adopt
  global_connect
  detailed_placement
  check_placement -verbose
}
