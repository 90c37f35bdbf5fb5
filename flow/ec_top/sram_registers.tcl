# ec_top SRAM pin cells

# Place each trainer SRAM's read register at its output pin
# The SRAM's clock to output takes 5.6 ns of the 7.1 ns period at the slow
# corner, so the register that captures each A_DOUT bit is fixed on the
# rows in front of the pin before placement. Neighbouring bits alternate
# between the first two free rows, because a scan flop is wider than the
# pin pitch.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set placed 0
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$sram getMaster] getName]]} {
    continue
  }
  set outline [$sram getBBox]
  foreach term [$sram getITerms] {
    if {![regexp {^A_DOUT\[([0-9]+)\]$} [[$term getMTerm] getName] -> bit]} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [$term getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $units}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $units}]
    set upward [expr {$pin_y > ([$outline yMin] + [$outline yMax]) / 2.0 / $units}]
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {$register eq $sram || ![string match sg13g2_*df* [[$register getMaster] getName]]} {
        continue
      }
      set width [expr {[[$register getMaster] getWidth] / double($units)}]
      set row [expr {$bit % 2}]
      set done 0
      for {set step 0} {$step < 8 && !$done} {incr step} {
        set distance [expr {6.0 + 3.78 * ($row + 2 * $step) + 1.89}]
        set y [expr {$upward ? $pin_y + $distance : $pin_y - $distance}]
        if {![catch {place_on_row $register [expr {$pin_x - $width / 2.0}] $y}]} {
          set done 1
        }
      }
      if {!$done} {
        error "SRAM registers: no row in front of [$sram getName]/A_DOUT\[$bit\]"
      }
      incr placed
    }
  }
}
puts "SRAM registers: $placed read registers placed at their SRAM pins"

# Place each SRAM tie cell in front of its pin
# The byte masks and test pins are tied off, one tie cell for each pin.
# Left to the placer, the exclusive hub pushed a third of them out to the
# margins, and their nets ran round the stack's ends and overflowed the
# band's left end, and repair tied the pins again with new cells that
# landed there too. Each goes to the nearest row in front of its pin where
# it overlaps no fixed cell, and repair leaves it alone.
set ties 0
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$sram getMaster] getName]]} {
    continue
  }
  set outline [$sram getBBox]
  foreach term [$sram getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isInputSignal]} {
      continue
    }
    set tie ""
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tie [$other getInst]
      }
    }
    if {$tie eq "" || [llength [$net getITerms]] != 2} {
      continue
    }
    set pin [$term getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $units}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $units}]
    set upward [expr {$pin_y > ([$outline yMin] + [$outline yMax]) / 2.0 / $units}]
    set width [expr {[[$tie getMaster] getWidth] / double($units)}]
    set done 0
    for {set row 0} {$row < 8 && !$done} {incr row} {
      set distance [expr {6.0 + 3.78 * $row + 1.89}]
      set y [expr {$upward ? $pin_y + $distance : $pin_y - $distance}]
      $tie setPlacementStatus PLACED
      if {[catch {place_on_row $tie [expr {$pin_x - $width / 2.0}] $y}]} {
        continue
      }
      set box [$tie getBBox]
      set free 1
      foreach span $taken {
        lassign $span x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set done 1
      }
    }
    if {!$done} {
      error "SRAM ties: no free row in front of [$sram getName]/[[$term getMTerm] getName]"
    }

    # Keep repair from tying the pin again elsewhere
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr ties
  }
}
puts "SRAM ties: $ties tie cells placed at their SRAM pins"
