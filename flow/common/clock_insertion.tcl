# Mean clock insertion of a level's registers

# Load the routed level at the slow corner with its extracted wires
foreach lib $::env(INSERTION_LIBS) {
  read_liberty $lib
}
read_db $::env(INSERTION_DB)
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(INSERTION_SPEF)

# Average the clock arrival over the registers
# SRAMs and clock gates are left out, because a level may clock its SRAMs
# early on purpose, which moves the shortest clock path of its timing view.
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match sg13g2_*df* $master]} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count == 0} {
  error "clock insertion: no register clock pins in $::env(INSERTION_DB)"
}
set mean [expr {$total / $count}]
set stream [open $::env(INSERTION_OUT) w]
puts $stream [format "%.4f" $mean]
close $stream
puts "clock insertion: $count registers at [format %.3f $mean] ns on average"
