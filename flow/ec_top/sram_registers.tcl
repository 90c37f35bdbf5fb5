# ec_top SRAM read registers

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
