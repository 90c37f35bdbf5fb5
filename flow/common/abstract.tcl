# Partition abstract at one corner

set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)

# Load the partition
read_db $::env(ABSTRACT_DB)
foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
set design [[ord::get_db_block] getName]
read_sdc $::env(ABSTRACT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Take the wires from extraction once the partition is routed
# The corner's own SPEF is read back, since the timer sees extracted wires
# only that way.
if {[info exists ::env(ABSTRACT_RCX_RULES)]} {
    source [file join [file dirname [info script]] wire_corners.tcl]
    extract_corner_spefs $::env(ABSTRACT_LEFS) $::env(ABSTRACT_RCX_RULES) $out/$design $corner
    read_spef $out/$design.$corner.spef
    puts "abstract: extracted parasitics of the routed partition at the $corner corner"
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Write the timing view
# The source latency is left out, because the top's tree drives the clock pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "abstract: $out/${design}_$corner.lib"

# Write the physical view once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    puts "abstract: $out/$design.lef"
}
