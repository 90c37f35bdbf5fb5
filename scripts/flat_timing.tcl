# Flat timing across both levels

set missing {}
proc input_file {name} {
    global missing
    set path [expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}]
    if {$path ne "" && [file exists $path]} { return $path }
    lappend missing "$name ([expr {$path eq "" ? "unset" : $path}])"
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
set pair_spef [input_file REPORT_PAIR_SPEF]
set top_spef [input_file REPORT_TOP_SPEF]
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
puts "flat_timing: reading parasitics $top_spef"
read_spef $top_spef
foreach copy $copies {
    puts "flat_timing: reading parasitics $pair_spef for $copy"
    read_spef -path $copy $pair_spef
}

# Check the annotation
# A driver with loads but no extracted wire means that a SPEF does not
# belong to the netlist. Drivers without loads have no wire and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    set loads 1
    if {[llength $pin] == 1 && [$pin net] ne "NULL"} {
        set loads 0
        set pins [[$pin net] connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[$other is_leaf] && ![$other is_driver]} { incr loads }
        }
        $pins finish
    } elseif {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} {
        # Count an input port's loads on its own net
        set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]]
    }
    if {$loads} { lappend unannotated $name }
}
if {[llength $unannotated]} {
    puts "flat_timing: FAIL [llength $unannotated] loaded drivers have no parasitics, first [lrange $unannotated 0 4]"
    exit 1
}

# Apply the mode
# The mode is set by the case analysis in its own constraints file. The tree
# is built, so the port budgets follow its mean arrival.
set sdc_mode $mode
set clock_tree_built 1
source $constraints
set_propagated_clock [all_clocks]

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

set line [format "flat_timing %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f (extracted parasitics)" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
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
