# Synthesis of one level

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
puts "synth: $top into $out"

set_thread_count [setting SYNTH_THREADS 1]

# Read the cells
# The standard cells come first, because the first library sets the time
# unit. The SRAM views and any partition abstract follow.
read_liberty -dont_use [setting SYNTH_DONT_USE] [setting SYNTH_STD_LIB]
foreach lib [setting SYNTH_MACRO_LIBS none] {
    if {$lib ne "none"} {
        read_liberty $lib
    }
}
read_lef [setting SYNTH_LEFS]

# Keep every register of the source
# A register that is constant or equal to another from reset on would
# otherwise be dropped or joined, which the register-level proof against the
# RTL cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Tie cells and port buffers
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# Read the sources
set rtl_options [list -top $top -ignore_assertions]
foreach dir [setting SYNTH_INCLUDES none] {
    if {$dir ne "none"} {
        lappend rtl_options -include $dir
    }
}
foreach module [setting SYNTH_BLACKBOXES none] {
    if {$module ne "none"} {
        puts "synth: $module stays a black box"
        lappend rtl_options -blackbox $module
    }
}
read_rtl {*}$rtl_options [setting SYNTH_SOURCES]

# Read the constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Build
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
puts "synth: wrote $out/$top.v"
