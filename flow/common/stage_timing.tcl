# Timing of a placed or globally routed stage at one corner

set stage $::env(STAGE_NAME)
set corner $::env(STAGE_CORNER)
set out $::env(STAGE_OUT)
if {$stage ni {place grt}} {
    error "stage_timing: STAGE_NAME must be place or grt, not $stage"
}
puts "stage_timing: $::env(STAGE_DB) at the $corner corner with $::env(STAGE_SDC)"

# Load the stage at its corner
define_corners $corner
foreach lib $::env(STAGE_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(STAGE_DB)

# Read the constraints
# The placed stage has no clock tree, so its clocks are ideal and the port
# budgets count from the clock edge. After the tree they count from its
# mean arrival, as at sign-off.
if {$stage eq "grt"} {
    set ::clock_tree_built 1
}
read_sdc $::env(STAGE_SDC)
if {$stage eq "grt"} {
    set_propagated_clock [all_clocks]
}

# Estimate the wires as the flow does at this stage
source [file join [file dirname [info script]] wire_corners.tcl]
scale_layer_parasitics $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# Name the kind of a path's end
# Registers are told apart by the pin, so that recovery at a reset pin and
# the scan pins stand apart from data, and cells by the unit that holds
# them.
proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return "port [regsub {\[\d+\]$} [get_full_name $pin] {}]"
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set unit [lindex [split $name "."] 0]
    set master [get_property $cell ref_name]
    set lib_pin [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
    if {[string match RM_IHPSG13_* $master]} {
        return "SRAM $lib_pin"
    }
    if {$master eq "ec_pair"} {
        return "partition $lib_pin"
    }
    if {[string match *gcp* $master]} {
        return "clock gate $unit"
    }
    if {$lib_pin eq "RESET_B"} {
        return "reset pin $unit"
    }
    if {[string match *u_reset* $name]} {
        return "reset synchronizer"
    }
    return "register $unit"
}

proc path_levels {path} {
    set levels 0
    foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr levels
        }
    }
    return $levels
}

# Sort the critical endpoints into classes
# Each class is the kind of start and end with the end's clock. Every
# endpoint within the margin counts, so that a class that passes close to
# the limit shows beside those that fail, and its worst path names the
# endpoint that the run record reads. Returns the failing endpoints.
proc critical_classes {delay margin file paths} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    set classes [dict create]
    set failing 0
    foreach path $ends {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set clock [get_property $path endpoint_clock]
        set key "[pin_kind $start] -> [pin_kind $end] ([expr {$clock eq "" ? "unclocked" : [get_name $clock]}])"
        set slack [get_property $path slack]
        set fails [expr {$slack < 0}]
        incr failing $fails
        if {![dict exists $classes $key]} {
            dict set classes $key [list 0 0 $slack [get_full_name $start] [get_full_name $end] [path_levels $path]]
        }
        lassign [dict get $classes $key] count failed worst start_name end_name levels
        incr count
        incr failed $fails
        if {$slack < $worst} {
            set worst $slack
            set start_name [get_full_name $start]
            set end_name [get_full_name $end]
            set levels [path_levels $path]
        }
        dict set classes $key [list $count $failed $worst $start_name $end_name $levels]
    }
    set rows [lsort -real -index 3 [lmap {key value} $classes { list $key {*}$value }]]
    puts $file "endpoints within $margin ns of failing, by class"
    puts $file [format "%8s %7s %8s %6s  %s" within failing worst levels "class, worst start and end"]
    foreach row $rows {
        lassign $row key count failed worst start_name end_name levels
        puts $file [format "%8d %7d %8.3f %6d  %s" $count $failed $worst $levels $key]
        puts $file [format "%33s %s -> %s" "" $start_name $end_name]

        # Write the class's worst path in full
        set start_pin [get_pins -quiet $start_name]
        set end_pin [get_pins -quiet $end_name]
        if {$start_pin eq ""} {
            set start_pin [get_ports $start_name]
        }
        if {$end_pin eq ""} {
            set end_pin [get_ports $end_name]
        }
        with_output_to_variable text {report_checks -path_delay $delay -from $start_pin -to $end_pin \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3}
        puts $paths "== $key"
        puts $paths $text
    }
    return $failing
}

# Summaries
set summary [open $out.summary.txt w]
foreach command {{report_tns -digits 3} {report_wns -digits 3} {report_worst_slack -max -digits 3} {report_worst_slack -min -digits 3}} {
    with_output_to_variable text $command
    puts $summary [string trim [lindex [split [string trim $text] "\n"] end]]
}
set classes [open $out.setup_classes.txt w]
set paths [open $out.setup_class_paths.txt w]
set setup_failing [critical_classes max 0.5 $classes $paths]
close $classes
close $paths
set classes [open $out.hold_classes.txt w]
set paths [open $out.hold_class_paths.txt w]
set hold_failing [critical_classes min 0.1 $classes $paths]
close $classes
close $paths
puts $summary "failing endpoints max $setup_failing"
puts $summary "failing endpoints min $hold_failing"
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $summary "electrical violations [regexp -all {VIOLATED} $text]"
close $summary
set file [open $out.electrical.txt w]
puts $file $text
close $file

# Worst paths of each group
with_output_to_variable text {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3}
set file [open $out.setup_paths.txt w]
puts $file $text
close $file
with_output_to_variable text {report_checks -path_delay min -group_path_count 3 -digits 3}
set file [open $out.hold_paths.txt w]
puts $file $text
close $file
with_output_to_variable text {report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 3}
set file [open $out.setup_ends.txt w]
puts $file $text
close $file
puts [exec cat $out.summary.txt]
puts "stage_timing: $out.*"
