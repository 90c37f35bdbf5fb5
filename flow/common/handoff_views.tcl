# Hand-off views of a routed level

set step $::env(VIEWS_STEP)
set out $::env(VIEWS_OUT)
if {$step ni {netlist constraints timing}} {
    error "views: unknown step $step"
}

# Load the level
read_db $::env(VIEWS_DB)
set design [[ord::get_db_block] getName]
puts "views: $step of $design from $::env(VIEWS_DB)"

# Write the netlists
if {$step eq "netlist"} {
    write_verilog $out/$design.v
    puts "views: $out/$design.v"
    write_verilog -include_pwr_gnd $out/${design}_power.v
    puts "views: $out/${design}_power.v"
    exit 0
}

# Read the corner's libraries and wires
# The SPEF is the one that the parasitics target extracted from this
# database, with the corner's capacitance scale in its header.
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)
puts "views: wires from $::env(VIEWS_SPEF)"

# Write a mode's constraints
# The constraints count the port budgets from the built tree's mean
# arrival, and the written file keeps the reference pins that this gives.
if {$step eq "constraints"} {
    set mode $::env(VIEWS_MODE)
    set clock_tree_built 1
    source $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $out/${design}_$mode.sdc
    puts "views: $out/${design}_$mode.sdc"
    exit 0
}

# Write the timing view
# The constraints come without set_driving_cell, which would put the slow
# library's driver into every arc, and the source latency is left out,
# because the level above drives the clock pins.
set corner $::env(VIEWS_CORNER)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "views: $out/${design}_$corner.lib"

# Write the physical view once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    puts "views: $out/$design.lef"
}
