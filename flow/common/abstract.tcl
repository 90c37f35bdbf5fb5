# Partition abstract at one corner

set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)

# Load the placed partition
read_db $::env(ABSTRACT_DB)
foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
set design [[ord::get_db_block] getName]
read_sdc $::env(ABSTRACT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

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
