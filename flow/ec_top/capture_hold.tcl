# ec_top capture word hold padding

# Delay each capture word bit ahead of the SRAM write multiplexers
# The capture word reaches the trainer SRAMs' A_DIN through two cells, and
# hold repair padded it at the SRAM pin, after the multiplexer, where the
# 25-level pass path to the same pin then carried the delay too. One delay
# cell on each capture_data output pads the short branch alone.
set block [ord::get_db_block]
set cell $::env(EC_TOP_CAPTURE_HOLD_CELL)
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^u_trainer\.capture_data\\?\[} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  if {![llength $loads]} {
    continue
  }
  set name capture_hold_$count
  set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -buffer_name $name -net_name $name]
  set pad [$block findInst [get_full_name $pad]]
  lassign [$inst getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  incr count
}
puts "capture hold: $count capture_data bits padded with $cell"
