# Idle power against full load

set missing {}
proc input_file {name {optional 0}} {
    global missing
    set path [expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}]
    if {$path ne "" && [file exists $path]} { return $path }
    if {!$optional} { lappend missing "$name ([expr {$path eq "" ? "unset" : $path}])" }
    return ""
}

# Check inputs
set libraries {}
foreach library [expr {[info exists ::env(REPORT_LIBS)] ? $::env(REPORT_LIBS) : ""}] {
    if {[file exists $library]} { lappend libraries $library } else { lappend missing "Liberty $library" }
}
if {![llength $libraries]} { lappend missing "REPORT_LIBS (empty)" }
set pair_netlist [input_file REPORT_PAIR_NETLIST]
set top_netlist [input_file REPORT_TOP_NETLIST]
set constraints [input_file REPORT_SDC]
set pair_spef [input_file REPORT_PAIR_SPEF 1]
set top_spef [input_file REPORT_TOP_SPEF 1]
set activity_file [input_file POWER_ACTIVITY 1]
set activity_scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "ec_top_tb/dut"}]
set default_activity [expr {[info exists ::env(POWER_DEFAULT_ACTIVITY)] ? $::env(POWER_DEFAULT_ACTIVITY) : 0.1}]
set copies [expr {[info exists ::env(REPORT_COPIES)] ? $::env(REPORT_COPIES) : "u_pair0 u_pair1 u_pair2 u_pair3"}]
set gate_pattern [expr {[info exists ::env(REPORT_GATES)] ? $::env(REPORT_GATES) : "u_gates.*"}]
set power_case [expr {[info exists ::env(POWER_CASE)] ? $::env(POWER_CASE) : ""}]
if {$power_case ni {full idle}} { lappend missing "POWER_CASE (full or idle, got '$power_case')" }
set summary_dir [expr {[info exists ::env(POWER_OUT)] ? $::env(POWER_OUT) : ""}]
if {$summary_dir eq "" || ![file isdirectory $summary_dir]} { lappend missing "POWER_OUT (folder, got '$summary_dir')" }
if {[llength $missing]} {
    foreach item $missing { puts "idle_power: FAIL missing input $item" }
    exit 1
}
set ratio_limit 0.15

# Read the design
foreach library $libraries { read_liberty $library }
read_verilog $pair_netlist
read_verilog $top_netlist
link_design ec_top
if {$pair_spef ne "" && $top_spef ne ""} {
    read_spef $top_spef
    foreach copy $copies { read_spef -path $copy $pair_spef }
    set basis "extracted parasitics"
} else {
    puts "idle_power: no parasitics given, only pin loads are counted (estimate)"
    set basis "estimate, no parasitics"
}
set sdc_mode func
set clock_tree_built 0
source $constraints

# Trace clock sources
# Walk from a clock net back through buffers and inverters to a port, a clock
# gate or another driver. Results are kept per net, because a net without a
# tree can have thousands of sinks.
array set net_root {}
proc clock_root {pin} {
    global net_root
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} { return [list open [get_full_name $pin] 0 0] }
    set key [get_full_name $net]
    if {[info exists net_root($key)]} { return $net_root($key) }

    set driver ""
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_top_level_port]} {
            if {[get_property $other direction] eq "input"} { set driver $other }
        } elseif {[$other is_leaf]} {
            if {[$other is_driver]} { set driver $other } else { incr loads }
        }
    }
    $pins finish

    if {$driver eq ""} {
        set result [list open $key 0 $loads]
    } elseif {[$driver is_top_level_port]} {
        set result [list port [get_full_name $driver] 0 $loads]
    } else {
        set cell [$driver instance]
        set master [get_lib_cells -of_objects $cell]
        set name [get_full_name $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
            set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
            lassign [clock_root $input] kind root depth fanout
            set result [list $kind $root [expr {$depth + 1}] [expr {max($fanout, $loads)}]]
        } elseif {[string match "sg13g2_*lgcp*" [get_property $cell ref_name]]} {
            set result [list gate $name 0 $loads]
        } else {
            set result [list other $name 0 $loads]
        }
    }
    set net_root($key) $result
    return $result
}

proc is_regional_gate {name} {
    global gate_pattern
    expr {[string first / $name] < 0 && [string match $gate_pattern $name]}
}

proc level_of {name} {
    set slash [string first / $name]
    if {$slash < 0} { return ec_top }
    string range $name 0 $slash-1
}

# Sort registers by gate
set gated_pins {}
set gates {}
foreach pin [all_registers -clock clk_dsp -clock_pins] {
    lassign [clock_root $pin] kind root
    if {$kind eq "gate" && [is_regional_gate $root]} {
        lappend gated_pins $pin
        if {$root ni $gates} { lappend gates $root }
    }
}
if {![llength $gates]} {
    puts "idle_power: FAIL no regional gate found under $gate_pattern"
    exit 1
}
puts "idle_power: [llength $gated_pins] clk_dsp registers and SRAM clock pins behind [llength $gates] regional gates"

# Set full load activity
if {$activity_file ne ""} {
    puts "idle_power: full load activity from $activity_file"
    if {[string match *.saif $activity_file]} {
        read_saif -scope $activity_scope $activity_file
    } else {
        read_vcd -scope $activity_scope $activity_file
    }
    set activity_basis "workload activity"
} else {
    puts "idle_power: no workload activity given, $default_activity toggles per cycle on every input (estimate)"
    set_power_activity -global -activity $default_activity
    set activity_basis "default activity $default_activity"
}

proc power_groups {} {
    sta::redirect_string_begin
    report_power
    set text [sta::redirect_string_end]
    set groups {}
    foreach line [split $text \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
            dict set groups $group $total
        }
    }
    return $groups
}

# Stop the gated clocks
# Each case runs in a session of its own, because the power analysis gives
# every pin of a clock network its clock's activity and crashed when a gate's
# clock arc was disabled after a first report. For the idle case the arc is
# disabled before any report, and the gate outputs, the clock pins behind
# them and the outputs of those registers and SRAMs are held still. Ungated
# logic keeps the full load activity, which overstates idle power.
if {$power_case eq "idle"} {
    set still {}
    foreach gate $gates {
        set_disable_timing -from CLK -to GCLK [get_cells $gate]
        lappend still [get_pins $gate/GCLK]
    }
    foreach pin $gated_pins {
        lappend still $pin
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] { lappend still $output }
    }
    set_power_activity -pins $still -activity 0 -duty 0
}

# Measure power
set groups [power_groups]
if {![dict exists $groups Total] || ![dict exists $groups Macro]} {
    puts "idle_power: FAIL power report could not be read"
    exit 1
}
set cells [expr {[dict get $groups Total] - [dict get $groups Macro]}]
set line [format "%s cells %.6e sram %.6e" $power_case $cells [dict get $groups Macro]]
set out [open $summary_dir/power_$power_case.txt w]
puts $out $line
close $out
puts "idle_power: $line"
if {$power_case eq "full"} { exit 0 }

# Compare standard cells
set full_summary $summary_dir/power_full.txt
if {![file exists $full_summary] || [file mtime $full_summary] < [file mtime $top_netlist]} {
    puts "idle_power: FAIL no full load figure newer than the netlist in $full_summary"
    exit 1
}
set in [open $full_summary]
set fields [gets $in]
close $in
if {[scan $fields "full cells %e sram %e" full_cells full_sram] != 2} {
    puts "idle_power: FAIL cannot read $full_summary"
    exit 1
}
set idle_cells $cells
set ratio [expr {$full_cells > 0 ? $idle_cells / $full_cells : 1.0}]
puts ""
puts [format "%-26s %14s %14s" case "cells (mW)" "SRAMs (mW)"]
puts [format "%-26s %14.3f %14.3f" "four-pair full load" [expr {1e3 * $full_cells}] [expr {1e3 * $full_sram}]]
puts [format "%-26s %14.3f %14.3f" "all pairs down" [expr {1e3 * $idle_cells}] [expr {1e3 * [dict get $groups Macro]}]]
puts ""
set status [expr {$ratio <= $ratio_limit ? "PASS" : "FAIL"}]
puts [format "idle_power: ratio %.1f%% (limit %.0f%%) %s (%s, %s, gated clocks set still)" \
    [expr {100 * $ratio}] [expr {100 * $ratio_limit}] $status $basis $activity_basis]
exit [expr {$status eq "PASS" ? 0 : 1}]
