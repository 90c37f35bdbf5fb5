# Idle power against full load

set missing {}
proc input_file {name} {
    global missing
    set path [expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}]
    if {$path ne "" && [file exists $path]} { return $path }
    lappend missing "$name ([expr {$path eq "" ? "unset" : $path}])"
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
set pair_spef [input_file REPORT_PAIR_SPEF]
set top_spef [input_file REPORT_TOP_SPEF]
set activity_file [input_file POWER_ACTIVITY]
set activity_scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "ec_top_tb/dut"}]
set copies [expr {[info exists ::env(REPORT_COPIES)] ? $::env(REPORT_COPIES) : "u_pair0 u_pair1 u_pair2 u_pair3"}]
set power_case [expr {[info exists ::env(POWER_CASE)] ? $::env(POWER_CASE) : ""}]
if {$power_case ni {full idle}} { lappend missing "POWER_CASE (full or idle, got '$power_case')" }
set summary_dir [expr {[info exists ::env(POWER_OUT)] ? $::env(POWER_OUT) : ""}]
if {$summary_dir eq "" || ![file isdirectory $summary_dir]} { lappend missing "POWER_OUT (folder, got '$summary_dir')" }
if {[llength $missing]} {
    foreach item $missing { puts "idle_power: FAIL missing input $item" }
    exit 1
}
set ratio_limit 0.15
set gate_pattern {u_gates.gen_gate\[*\].u_gate.u_cell}
set gate_cell sg13g2_slgcp_1
set gate_count [expr {[llength $copies] + 1}]

# Read the design
puts "idle_power: $power_case case, reading $pair_netlist and $top_netlist"
foreach library $libraries { read_liberty $library }
read_verilog $pair_netlist
read_verilog $top_netlist
link_design ec_top
set linked [lmap copy $copies { expr {[llength [get_cells -quiet $copy/*]] ? $copy : [continue]} }]
if {[llength $linked] != [llength $copies]} {
    puts "idle_power: FAIL only {$linked} of {$copies} are linked to a netlist"
    exit 1
}

# Read parasitics
read_spef $top_spef
foreach copy $copies { read_spef -path $copy $pair_spef }

# Check the annotation
# A driver with loads but no extracted wire means that a SPEF does not
# belong to the netlist. Drivers without loads have no wire and are left out.
# An input port is looked up by its net, because the timer gives a port's
# pin no net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    set net NULL
    if {[llength $pin] == 1} {
        set net [$pin net]
    } elseif {[llength [get_ports -quiet $name]] == 1 && [llength [get_nets -quiet $name]] == 1} {
        set net [get_nets -quiet $name]
    }
    set loads 1
    if {$net ne "NULL" && $net ne ""} {
        set loads 0
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[$other is_leaf] && ![$other is_driver]} { incr loads }
        }
        $pins finish
    }
    if {$loads} { lappend unannotated $name }
}
if {[llength $unannotated]} {
    puts "idle_power: FAIL [llength $unannotated] loaded drivers have no parasitics, first [lrange $unannotated 0 4]"
    exit 1
}

# Apply the functional mode
set sdc_mode func
set clock_tree_built 1
source $constraints
set_propagated_clock [all_clocks]

# Find the regional gates
proc plain_name {name} { string map {\\ ""} $name }
set gates [lmap cell [get_cells *] {
    if {[get_property $cell ref_name] ne $gate_cell || ![string match $gate_pattern [plain_name [get_full_name $cell]]]} continue
    set cell
}]
if {[llength $gates] != $gate_count} {
    puts "idle_power: FAIL found [llength $gates] regional gates under $gate_pattern, expected $gate_count"
    exit 1
}

# Map register clock pins
# Taken before the gates are stopped, since a register without a clock
# drops out of this list.
array set clock_pins {}
foreach pin [all_registers -clock_pins] { lappend clock_pins([$pin instance]) $pin }

proc net_pins {net} {
    if {$net eq "NULL" || $net eq ""} { return {} }
    set found {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] || [$other is_top_level_port]} { lappend found $other }
    }
    $pins finish
    return $found
}

proc outputs_of {cell} { get_pins -of_objects $cell -filter "direction == output" }

# Stop the gated clocks
# Each case runs in a session of its own, because the power analysis gives
# every pin of a clock network its clock's activity and crashed when a gate's
# clock arc was disabled after a first report. For the idle case the arc is
# disabled before any report.
array set still {}
if {$power_case eq "idle"} {
    foreach gate $gates { set_disable_timing -from CLK -to GCLK $gate }

    # Walk forward from the gate outputs, tie cells and constant ports. A
    # register or SRAM is still once all its clock pins are, any other cell
    # once all its connected inputs are. The rest keeps the full load
    # activity, which overstates idle power.
    set queue [lmap gate $gates { get_pins -of_objects $gate -filter "name == GCLK" }]
    foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"] { lappend queue {*}[outputs_of $cell] }
    foreach net [get_nets {test_mode scan_en}] {
        foreach pin [net_pins $net] {
            if {[$pin is_top_level_port]} { lappend queue $pin }
        }
    }
    array set waiting {}
    set stopped 0
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set driver [lindex $queue $index]
        if {[info exists still($driver)]} continue
        set still($driver) 1
        foreach pin [net_pins [$driver net]] {
            if {[$pin is_top_level_port] || [$pin is_driver]} continue
            set cell [$pin instance]
            if {[info exists clock_pins($cell)]} {
                if {$pin ni $clock_pins($cell)} continue
                if {![info exists waiting($cell)]} { set waiting($cell) [llength $clock_pins($cell)] }
                if {[incr waiting($cell) -1] == 0} {
                    incr stopped
                    lappend queue {*}[outputs_of $cell]
                }
                continue
            }
            if {![info exists waiting($cell)]} {
                set waiting($cell) [llength [lmap input [get_pins -of_objects $cell -filter "direction == input"] {
                    set net [$input net]
                    expr {$net eq "NULL" || $net eq "" ? [continue] : $input}
                }]]
            }
            if {[incr waiting($cell) -1] == 0} { lappend queue {*}[outputs_of $cell] }
        }
    }
    puts "idle_power: $stopped registers and SRAMs and [array size still] drivers held still behind [llength $gates] stopped gates"
}

# Read the workload activity
# The activity file lists nets by scope. Each net's toggle density and duty
# are put on its driver, from which the timer carries them to the loads.
# Drivers held still get no toggles.
array set net_by_name {}
array set annotated_pin {}
foreach net [get_nets -hierarchical *] { set net_by_name([plain_name [get_full_name $net]]) $net }
set in [open $activity_file]
set scopes {}
set duration ""
set timescale 1.0
set annotated 0
set unknown 0
while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(\w+)\)} $line -> number unit]} {
        set timescale [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3 ms 1e6 s 1e9} $unit]}]
    } elseif {[regexp {^\(DURATION\s+([0-9.]+)\)} $line -> value]} {
        set duration $value
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
        lappend scopes [plain_name $name]
    } elseif {$line eq "(NET"} {
        lappend scopes NET
    } elseif {$line eq ")"} {
        set scopes [lrange $scopes 0 end-1]
    } elseif {[lindex $scopes end] eq "NET" && [regexp {^\((\S+)\s.*\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> name high toggles]} {
        set path [join [lrange $scopes 0 end-1] /]
        if {![string match $activity_scope* $path]} continue
        set path [string trimleft [string range $path [string length $activity_scope] end] /]
        set name [plain_name [expr {$path eq "" ? $name : "$path/$name"}]]
        if {![info exists net_by_name($name)]} {
            incr unknown
            continue
        }
        set span [expr {$duration * $timescale}]
        foreach pin [net_pins $net_by_name($name)] {
            if {[$pin is_top_level_port]} {
                if {[get_property $pin direction] ne "input"} continue
                set target [list -input_ports [get_ports [get_full_name $pin]]]
            } elseif {[$pin is_driver]} {
                set target [list -pins $pin]
            } else {
                continue
            }
            set density [expr {[info exists still($pin)] ? 0.0 : $toggles / $span}]
            set_power_activity {*}$target -density $density -duty [expr {double($high) * $timescale / $span}]
            set annotated_pin($pin) 1
            incr annotated
        }
    }
}
close $in
if {$duration eq "" || !$annotated} {
    puts "idle_power: FAIL no net of $activity_file under $activity_scope matches the design"
    exit 1
}
foreach pin [array names still] {
    if {![info exists annotated_pin($pin)] && ![$pin is_top_level_port]} { set_power_activity -pins $pin -density 0.0 -duty 0.0 }
}
puts [format "idle_power: workload activity over %.1f us on %d drivers, %d nets of the file not in the design" \
    [expr {$duration * $timescale / 1e3}] [array size annotated_pin] $unknown]
report_activity_annotation

# Measure power
sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
puts $text
set groups {}
foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
        dict set groups $group $total
    }
}
if {![dict exists $groups Total] || ![dict exists $groups Macro]} {
    puts "idle_power: FAIL power report could not be read"
    exit 1
}
set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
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

# Write the ratio with the inputs it came from
# The clock report document takes the ratio only from a run on its own
# netlists and wires.
set out [open $summary_dir/power_ratio.txt.part w]
puts $out [join [list ratio [format %.4f $ratio] $ratio_limit $status] \t]
puts $out [join [list full [format %.6e $full_cells] [format %.6e $full_sram]] \t]
puts $out [join [list idle [format %.6e $idle_cells] [format %.6e [dict get $groups Macro]]] \t]
puts $out [join [list activity [format %.1f [expr {$duration * $timescale / 1e3}]] [array size annotated_pin]] \t]
puts $out [join [list held $stopped [array size still]] \t]
foreach name {REPORT_PAIR_NETLIST REPORT_TOP_NETLIST REPORT_PAIR_SPEF REPORT_TOP_SPEF POWER_ACTIVITY} {
    puts $out [join [list input $name [string trim $::env($name)]] \t]
}
close $out
file rename -force $summary_dir/power_ratio.txt.part $summary_dir/power_ratio.txt
puts [format "idle_power: ratio %.1f%% (limit %.0f%%) %s (slow corner, extracted parasitics, workload activity, gated clocks stopped)" \
    [expr {100 * $ratio}] [expr {100 * $ratio_limit}] $status]
exit [expr {$status eq "PASS" ? 0 : 1}]
