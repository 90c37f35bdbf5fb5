# ec_top post-gate clock trunks

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set hub [lindex [[[$block findGroup hub] getRegion] getBoundaries] 0]
set hub_top [expr {[$hub yMax] / double($units)}]
set hub_bottom [expr {[$hub yMin] / double($units)}]
set trunk_segment 700.0
set trunk_cell sg13g2_buf_16
set trunk_tolerance 0.05

# Find the gate of each partition
# A regional gate takes the root's net on CLK, and its output reaches one
# partition's clock pin. The trainer's gate feeds flops and SRAMs and gets
# an ordinary tree instead.
set root_net [[$block findInst clk_dsp_root] findITerm X]
set root_net [$root_net getNet]
set trunks {}
foreach term [$root_net getITerms] {
  set gate [$term getInst]
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set out_net [[$gate findITerm GCLK] getNet]
  foreach load [$out_net getITerms] {
    set partition [$load getInst]
    if {[[$partition getMaster] getName] eq "ec_pair" &&
        [[$load getMTerm] getName] eq "clk_dsp"} {
      lappend trunks [list $gate $partition]
    }
  }
}
if {[llength $trunks] != 4} {
  error "clock trunks: found [llength $trunks] gates that drive a partition, expected 4"
}

# Plan each trunk as a path of straight legs
# Trunks to pins above the hub run in the channel over the hub. The trunk to
# a pin below it runs in the bottom margin under the lower partitions. Each
# trunk gets its own row along the shared leg.
proc point_of {box} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc path_length {path} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) +
                      abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

proc point_at {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg || $leg == 0} {
      set share [expr {$leg == 0 ? 0.0 : $distance / $leg}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $path end]
}

# The trunks leave the gate cluster sideways and climb or drop along the
# inner edge of the port strip, clear of the gates and their enable flops.
set strip_edge [expr {[$hub xMin] / double($units) + 100.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "ec_pair"} {
    set strip_edge [expr {min($strip_edge, [[$inst getBBox] xMin] / double($units))}]
  }
}
set leg_x [expr {$strip_edge - 14.0}]

set plans {}
set index 0
foreach trunk $trunks {
  lassign $trunk gate partition
  lassign [point_of [$gate getBBox]] gate_x gate_y
  lassign [point_of [[$partition findITerm clk_dsp] getBBox]] pin_x pin_y
  set lane [expr {$index * 2 * 3.78}]
  if {$pin_y <= $hub_bottom + 1.0} {
    set route_y [expr {$hub_bottom / 2.0 - 6.0 + $lane}]
  } else {
    set route_y [expr {$hub_top + 12.0 + $lane}]
  }
  set path [list [list $gate_x $gate_y] [list $leg_x $gate_y] [list $leg_x $route_y] \
    [list $pin_x $route_y] [list $pin_x $pin_y]]
  lappend plans [list $gate $partition $path [path_length $path] [expr {$leg_x - $gate_x}]]
  incr index
}

# Give every trunk the same number of stages
# The first buffer sits at the end of the short leg out of the cluster,
# because the gate cannot drive a long wire, and the rest divide the path
# evenly.
set longest 0.0
foreach plan $plans {
  set longest [expr {max($longest, [lindex $plan 3])}]
}
set stages [expr {int(ceil($longest / $trunk_segment))}]

# Place a cell on a free row near a point
proc place_near {inst x y} {
  set block [ord::get_db_block]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set try_y [expr {$y + $step * 3.78}]
    if {![catch {place_on_row $inst $x $try_y}]} {
      set box [$inst getBBox]
      set clear 1
      foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isFixed]} {
          continue
        }
        set obox [$other getBBox]
        if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] &&
            [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return
      }
    }
  }
  error "clock trunks: no free row near ($x, $y) for [$inst getName]"
}

# Build each trunk from its partition pin back to its gate
# A new buffer inherits its driver's group. Buffers inside the hub keep it,
# since the placer would otherwise keep them out, and those outside leave it.
set hub_group [$block findGroup hub]
foreach plan $plans {
  lassign $plan gate partition path length first
  set name [$partition getName]
  set load [get_pins $name/clk_dsp]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set distance [expr {$first + ($length - $first) * ($stage - 1) / $stages}]
    lassign [point_at $path $distance] x y
    set cell_name clock_trunk_${name}_$stage
    set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $load \
      -buffer_name $cell_name -net_name $cell_name]
    set inst [$block findInst [get_full_name $buffer]]
    $inst rename $cell_name
    place_near $inst $x $y
    lassign [$inst getLocation] cell_x cell_y
    set inside [expr {$cell_x >= [$hub xMin] && $cell_x < [$hub xMax] &&
                      $cell_y >= [$hub yMin] && $cell_y < [$hub yMax]}]
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    if {$inside} {
      $hub_group addInst $inst
    }
    set load [get_pins $cell_name/A]
  }
  puts "clock trunks: $name [format %.0f $length] um in $stages stages of $trunk_cell"
}

source [file join [file dirname [info script]] clock_trunk_trim.tcl]

# Route the trunks at double width and spacing
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
foreach plan $plans {
  lassign $plan gate partition
  assign_ndr -ndr clock_trunk -net [[[$gate findITerm GCLK] getNet] getName]
  foreach inst [clock_trunk_cells $partition] {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm X] getNet] getName]
  }
}

# Trim the trunks to one latency
trim_clock_trunks $trunk_tolerance

# Keep the trunks as built
foreach plan $plans {
  foreach inst [clock_trunk_cells [lindex $plan 1]] {
    set_dont_touch [$inst getName]
    set_dont_touch [[[$inst findITerm X] getNet] getName]
  }
}
