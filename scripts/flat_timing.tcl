# Flat timing across both levels

set missing {}
proc input_file {name {optional 0}} {
    global missing
    set path [expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}]
    if {$path ne "" && [file exists $path]} { return $path }
    if {!$optional} { lappend missing "$name ([expr {$path eq "" ? "unset" : $path}])" }
    return ""
}

# Check inputs
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : ""}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : ""}]
if {$mode ni {func shift}} { lappend missing "FLAT_MODE (func or shift, got '$mode')" }
if {$corner ni {slow fast}} { lappend missing "FLAT_CORNER (slow or fast, got '$corner')" }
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
set copies [expr {[info exists ::env(REPORT_COPIES)] ? $::env(REPORT_COPIES) : "u_pair0 u_pair1 u_pair2 u_pair3"}]
set summary [expr {[info exists ::env(FLAT_SUMMARY)] ? $::env(FLAT_SUMMARY) : ""}]
if {[llength $missing]} {
    foreach item $missing { puts "flat_timing: FAIL missing input $item" }
    exit 1
}

# Read the design
# Every u_pairN is linked to the partition's own netlist, not to its
# abstract, so that paths run flop to flop through both levels.
puts "flat_timing: $mode mode, $corner corner"
foreach library $libraries { read_liberty $library }
read_verilog $pair_netlist
read_verilog $top_netlist
link_design ec_top
set linked [lmap copy $copies { expr {[llength [get_cells -quiet $copy/*]] ? $copy : [continue]} }]
if {[llength $linked] != [llength $copies]} {
    puts "flat_timing: FAIL only {$linked} of {$copies} are linked to a netlist"
    exit 1
}

# Read parasitics
if {$pair_spef ne "" && $top_spef ne ""} {
    puts "flat_timing: reading parasitics $top_spef"
    read_spef $top_spef
    foreach copy $copies {
        puts "flat_timing: reading parasitics $pair_spef for $copy"
        read_spef -path $copy $pair_spef
    }
    set basis "extracted parasitics"
} else {
    puts "flat_timing: no parasitics given, wires are not counted (estimate)"
    set basis "estimate, no parasitics"
}

# Apply the mode
# The mode is set by the case analysis in its own constraints file. A built
# tree is propagated, and the constraints are read again so that the port
# budgets follow its mean arrival.
set sdc_mode $mode
set clock_tree_built 0
source $constraints
set tree_fanout 0
foreach pin [all_registers -clock_pins] {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} continue
    set name [get_full_name $net]
    if {[info exists counted($name)]} continue
    set counted($name) 1
    set tree_fanout [expr {max($tree_fanout, [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])}]
}
# A clock net with more sinks than this has no tree yet.
if {$tree_fanout <= 32} {
    set clock_tree_built 1
    source $constraints
    set_propagated_clock [all_clocks]
    puts "flat_timing: clock tree built, clocks propagated"
} else {
    puts "flat_timing: no clock tree (a clock net drives $tree_fanout sinks), clocks ideal (estimate)"
    append basis ", ideal clocks"
}

# Report slack
proc slack_figures {delay} {
    set worst [sta::worst_slack_cmd $delay]
    set total [sta::total_negative_slack_cmd $delay]
    list [sta::time_sta_ui $worst] [sta::time_sta_ui $total]
}
lassign [slack_figures max] setup_wns setup_tns
lassign [slack_figures min] hold_wns hold_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3

set line [format "flat_timing %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f (%s)" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $basis]
puts ""
puts $line
if {$summary ne ""} {
    set out [open $summary w]
    puts $out $line
    close $out
}
if {$setup_wns < 0 || $hold_wns < 0} {
    puts "flat_timing: FAIL $mode $corner"
    exit 1
}
puts "flat_timing: PASS $mode $corner"
exit 0
