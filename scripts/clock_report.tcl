# Clock report across both levels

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
set copies [expr {[info exists ::env(REPORT_COPIES)] ? $::env(REPORT_COPIES) : "u_pair0 u_pair1 u_pair2 u_pair3"}]
set results_path [expr {[info exists ::env(CLOCK_RESULTS)] ? [string trim $::env(CLOCK_RESULTS)] : ""}]
if {$results_path eq "" || ![file isdirectory [file dirname $results_path]]} {
    lappend missing "CLOCK_RESULTS (file in an existing folder, got '$results_path')"
}
if {[llength $missing]} {
    foreach item $missing { puts "clock_report: FAIL missing input $item" }
    exit 1
}

# Targets
set dsp_insertion_limit 5.1
set skew_limit 0.6
set other_insertion_limit 3.0
set trunk_target 2.0
set trunk_tolerance 0.2
set gated_share_limit 0.85
set sram_early_limit 0.5
set gate_pattern {u_gates.gen_gate\[*\].u_gate.u_cell}
set gate_cell sg13g2_slgcp_1
set gate_count [expr {[llength $copies] + 1}]

# Open the results file
# The document is written from these records. The file is written under a
# temporary name and renamed only after the verdict, so that a run that
# stops half way leaves no results behind.
file delete -force $results_path
set results [open $results_path.part w]
proc record {kind args} {
    global results
    puts $results [join [concat [list $kind] $args] \t]
}
foreach {name value} [list dsp_insertion $dsp_insertion_limit skew $skew_limit other_insertion $other_insertion_limit \
        trunk_target $trunk_target trunk_tolerance $trunk_tolerance gated_share $gated_share_limit sram_early $sram_early_limit] {
    record limit $name $value
}
foreach name {REPORT_PAIR_NETLIST REPORT_TOP_NETLIST REPORT_SDC REPORT_PAIR_SPEF REPORT_TOP_SPEF} {
    record input $name [string trim $::env($name)]
}
foreach library $libraries { record input REPORT_LIBS $library }

# Read the design
puts "clock_report: reading [llength $libraries] Liberty files"
foreach library $libraries { read_liberty $library }
puts "clock_report: reading $pair_netlist and $top_netlist"
read_verilog $pair_netlist
read_verilog $top_netlist
link_design ec_top
set linked [lmap copy $copies { expr {[llength [get_cells -quiet $copy/*]] ? $copy : [continue]} }]
if {[llength $linked] != [llength $copies]} {
    puts "clock_report: FAIL only {$linked} of {$copies} are linked to a netlist"
    exit 1
}

# Read parasitics
# Each copy of ec_pair gets the partition's own parasitics under its
# instance path, so that the flat design is annotated at both levels.
puts "clock_report: reading parasitics $top_spef"
read_spef $top_spef
foreach copy $copies {
    puts "clock_report: reading parasitics $pair_spef for $copy"
    read_spef -path $copy $pair_spef
}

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
    puts "clock_report: FAIL [llength $unannotated] loaded drivers have no parasitics, first [lrange $unannotated 0 4]"
    exit 1
}

# Apply the functional mode
# The tree is built, so the port budgets follow its mean arrival.
set sdc_mode func
set clock_tree_built 1
source $constraints
set_propagated_clock [all_clocks]

# Record the derates
# The timer has no query for them, so they are read back from the
# constraints as it writes them. A report without derates would not be the
# OCV figure that the targets ask for.
set written [file join [file dirname $results_path] clock_report_constraints.sdc]
write_sdc $written
set derates 0
set in [open $written]
while {[gets $in line] >= 0} {
    if {[regexp {^set_timing_derate\s+(.*)\s+([0-9.]+)$} $line -> options value]} {
        record derate [string trim $options] $value
        incr derates
    }
}
close $in
if {!$derates} {
    puts "clock_report: FAIL the constraints set no timing derate"
    exit 1
}
puts "clock_report: $derates derate lines in the constraints"

# Trace clock sources
# Walk from a clock net back through buffers, inverters and delay cells to a
# port, a clock gate or another driver. Results are kept per net, because a
# net can have hundreds of sinks.
array set net_root {}
proc passes_clock {cell} {
    set master [get_lib_cells -of_objects $cell]
    expr {[get_property $master is_buffer] || [get_property $master is_inverter]
          || [string match sg13g2_dlygate* [get_property $cell ref_name]]}
}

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
        set name [get_full_name $cell]
        if {[passes_clock $cell]} {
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

proc plain_name {name} { string map {\\ ""} $name }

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

proc is_regional_gate {name} {
    global gate_pattern
    set name [plain_name $name]
    expr {[string first / $name] < 0 && [string match $gate_pattern $name]}
}

proc level_of {name} {
    set slash [string first / $name]
    if {$slash < 0} { return ec_top }
    string range $name 0 $slash-1
}

# Sort register clock pins
# Clock gates are latches and SRAMs are macros: both are taken apart from
# the registers.
puts "clock_report: tracing register clock pins"
set clocks {clk_dsp clk_afe pclk}
foreach clock $clocks {
    set registers($clock) {}
    set srams($clock) {}
}
foreach clock $clocks {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [$pin instance]
        set reference [get_property $cell ref_name]
        if {[get_property $cell is_macro] || [string match RM_* $reference]} {
            lappend srams($clock) $pin
        } elseif {![string match "sg13g2_*lgcp*" $reference]} {
            lappend registers($clock) $pin
        }
    }
}

# Count gated registers
set gated 0
set tree_fanout 0
array set behind {}
array set behind_levels {}
foreach pin $registers(clk_dsp) {
    lassign [clock_root $pin] kind root depth fanout
    set tree_fanout [expr {max($tree_fanout, $fanout)}]
    if {$kind eq "gate" && [is_regional_gate $root]} {
        set root [plain_name $root]
        incr gated
        incr behind($root)
        dict incr behind_levels($root) [level_of [get_full_name [$pin instance]]]
    } else {
        incr behind(ungated:$kind)
    }
}
foreach clock {clk_afe pclk} {
    foreach pin $registers($clock) {
        set tree_fanout [expr {max($tree_fanout, [lindex [clock_root $pin] 3])}]
    }
}
set dsp_count [llength $registers(clk_dsp)]
set gated_share [expr {$dsp_count ? double($gated) / $dsp_count : 0.0}]
set gates [lmap item [lsort -dictionary -index 0 [lmap cell [get_cells *] {
    if {[get_property $cell ref_name] ne $gate_cell || ![is_regional_gate [get_full_name $cell]]} continue
    list [plain_name [get_full_name $cell]] $cell
}]] { lindex $item 1 }]

puts ""
puts "Registers and gates"
puts [format "  %-44s %8d" "clk_dsp registers (both levels)" $dsp_count]
puts [format "  %-44s %8d" "clk_afe registers" [llength $registers(clk_afe)]]
puts [format "  %-44s %8d" "pclk registers" [llength $registers(pclk)]]
puts [format "  %-44s %8d" "SRAM clock pins on clk_dsp" [llength $srams(clk_dsp)]]
puts [format "  %-44s %8d" "regional gates" [llength $gates]]
puts [format "  %-44s %8d" "largest clock net fanout" $tree_fanout]
foreach name [lsort -dictionary [array names behind]] {
    set where [expr {[info exists behind_levels($name)] ? [dict keys $behind_levels($name)] : ""}]
    puts [format "  %-44s %8d  %s" "behind $name" $behind($name) $where]
}

# Measure latencies
# Insertion delay and skew are taken from the late arrivals, which carry the
# late derate of the constraints.
proc latency_figures {pins} {
    set late {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} { lappend late [list $arrival $pin] }
    }
    if {![llength $late]} { return {} }
    set late [lsort -real -index 0 $late]
    lassign [lindex $late 0] low earliest
    lassign [lindex $late end] high latest
    set mean [expr {[tcl::mathop::+ {*}[lmap item $late { lindex $item 0 }]] / [llength $late]}]
    list $high [expr {$high - $low}] $mean [llength $late] [llength $pins] $earliest $latest
}

set rows {}
set failures 0
proc judge {name figure limit passed} {
    global rows failures
    set status [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} { incr failures }
    lappend rows [list $name $figure $limit $status]
}

proc note {name figure limit} {
    global rows
    lappend rows [list $name $figure $limit -]
}

record count clk_dsp_registers $dsp_count
record count clk_afe_registers [llength $registers(clk_afe)]
record count pclk_registers [llength $registers(pclk)]
record count sram_clock_pins [llength $srams(clk_dsp)]
record count regional_gates [llength $gates]
foreach name [lsort -dictionary [array names behind]] {
    set where [expr {[info exists behind_levels($name)] ? [join [dict keys $behind_levels($name)] ,] : "-"}]
    record behind $name $behind($name) $where
}

set passed [expr {$gated_share >= $gated_share_limit}]
judge "clk_dsp gated share" [format "%.1f%% (%d of %d)" [expr {100 * $gated_share}] $gated $dsp_count] ">= 85%" $passed
record gated $gated $dsp_count [format %.6f $gated_share] [expr {$passed ? "PASS" : "FAIL"}]
judge "regional gates found" [llength $gates] "$gate_count" [expr {[llength $gates] == $gate_count}]

# Judge the clk_dsp tree
lassign [latency_figures $registers(clk_dsp)] insertion skew mean timed counted earliest latest
set timed_all [expr {$dsp_count > 0 && $timed == $counted}]
set insertion_passed [expr {$timed_all && $insertion <= $dsp_insertion_limit}]
set skew_passed [expr {$timed_all && $skew <= $skew_limit}]
judge "clk_dsp insertion delay" [format "%.3f ns" $insertion] "<= $dsp_insertion_limit ns" $insertion_passed
judge "clk_dsp skew, both levels" [format "%.3f ns (%d of %d timed)" $skew $timed $counted] "<= $skew_limit ns" $skew_passed
record clock clk_dsp $counted $timed [format %.6f $insertion] [format %.6f $skew] [format %.6f $mean] \
    [get_full_name $earliest] [get_full_name $latest] $dsp_insertion_limit \
    [expr {$insertion_passed ? "PASS" : "FAIL"}] [expr {$skew_passed ? "PASS" : "FAIL"}]
puts ""
puts "clk_dsp registers by level and gate (late arrivals)"
foreach pin $registers(clk_dsp) {
    set level [level_of [get_full_name [$pin instance]]]
    if {$level eq "ec_top"} {
        lassign [clock_root $pin] kind root
        set level [expr {$kind eq "gate" && [is_regional_gate $root] ? "ec_top [plain_name $root]" : "ec_top ungated"}]
    }
    lappend group($level) $pin
}
foreach level [lsort -dictionary [array names group]] {
    lassign [latency_figures $group($level)] level_insertion level_skew level_mean level_count
    set level_earliest [expr {$level_insertion - $level_skew}]
    puts [format "  %-40s %6d registers, earliest %.3f ns, latest %.3f ns, mean %.3f ns" \
        $level $level_count $level_earliest $level_insertion $level_mean]
    record group $level $level_count [format %.6f $level_earliest] [format %.6f $level_insertion] [format %.6f $level_mean]
}
if {$timed} {
    puts [format "  earliest %s at %.3f ns" [get_full_name $earliest] [get_property $earliest arrival_max_rise]]
    puts [format "  latest %s at %.3f ns" [get_full_name $latest] [get_property $latest arrival_max_rise]]
}

# Judge the other clocks
foreach clock {clk_afe pclk} {
    lassign [latency_figures $registers($clock)] insertion skew mean timed counted earliest latest
    set timed_all [expr {$counted > 0 && $timed == $counted}]
    set insertion_passed [expr {$timed_all && $insertion <= $other_insertion_limit}]
    set skew_passed [expr {$timed_all && $skew <= $skew_limit}]
    judge "$clock insertion delay" [format "%.3f ns" $insertion] "<= $other_insertion_limit ns" $insertion_passed
    judge "$clock skew" [format "%.3f ns" $skew] "<= $skew_limit ns" $skew_passed
    record clock $clock $counted $timed [format %.6f $insertion] [format %.6f $skew] [format %.6f $mean] \
        [get_full_name $earliest] [get_full_name $latest] $other_insertion_limit \
        [expr {$insertion_passed ? "PASS" : "FAIL"}] [expr {$skew_passed ? "PASS" : "FAIL"}]
}

# Judge the trunk at each gate
proc gate_served {name} {
    global behind_levels
    expr {[info exists behind_levels($name)] ? [join [dict keys $behind_levels($name)] ,] : "-"}
}
foreach gate $gates {
    set name [plain_name [get_full_name $gate]]
    set trunk [get_property [get_pins -of_objects $gate -filter "name == GCLK"] arrival_max_rise]
    if {![string is double -strict $trunk]} {
        judge "trunk latency $name" "no clock" "$trunk_target +/- $trunk_tolerance ns" 0
        record trunk $name [gate_served $name] - FAIL
        continue
    }
    set passed [expr {abs($trunk - $trunk_target) <= $trunk_tolerance}]
    judge "trunk latency $name" [format "%.3f ns" $trunk] "$trunk_target +/- $trunk_tolerance ns" $passed
    record trunk $name [gate_served $name] [format %.6f $trunk] [expr {$passed ? "PASS" : "FAIL"}]
}

# Measure the partition clock pins
# The pin of a copy is a hierarchical pin, which the timer does not time.
# Its arrival is read at the cells that the pin drives inside the
# partition, so it includes the short wire from the pin to them.
foreach copy $copies {
    set pin [get_pins -quiet $copy/clk_dsp]
    set loads {}
    set driver -
    if {[llength $pin] == 1} {
        foreach other [net_pins [$pin net]] {
            if {[$other is_top_level_port] || ![$other is_leaf]} continue
            if {[$other is_driver]} {
                set driver [get_full_name $other]
            } elseif {[string first $copy/ [get_full_name $other]] == 0} {
                lappend loads $other
            }
        }
    }
    if {![llength $loads]} {
        judge "clock pin $copy" "no cell behind it" "-" 0
        record pin $copy - - - - -
        continue
    }
    lassign [latency_figures $loads] latest spread - timed counted first
    set root [plain_name [lindex [clock_root [lindex $loads 0]] 1]]
    if {$timed != $counted} {
        judge "clock pin $copy" "untimed cells behind it" "-" 0
        record pin $copy - $driver - $root -
        continue
    }
    note "clock pin $copy" [format "%.3f ns at %s" $latest [get_full_name $first]] "-"
    record pin $copy [get_full_name $first] $driver [format %.6f $latest] $root [llength $loads]
}

# Check gate enables
# The enable must be timed by the gate's own setup and hold checks, one
# clk_dsp cycle after its launch and on the launch edge. A path delay, a
# false path or a multicycle path on it fails the target whatever its slack.
set dsp_period [get_property [get_clocks clk_dsp] period]
array set register_clock {}
foreach clock $clocks {
    foreach pin $registers($clock) { set register_clock([get_full_name [$pin instance]]) $pin }
}
proc enable_check {enable delay} {
    global dsp_period register_clock
    set ends [find_timing_paths -to $enable -path_delay $delay -group_path_count 1]
    if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} { return [list unconstrained - -] }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set margin [sta::time_sta_ui [$end margin]]
    set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
    set required [sta::time_sta_ui [$end data_required_time]]
    if {$delay eq "max"} {
        set edge [expr {$required - $clock_delay + $margin}]
        set expected $dsp_period
    } else {
        set edge [expr {$required - $clock_delay - $margin}]
        set expected 0.0
    }
    set start [get_property $end startpoint]
    set launch [get_full_name [expr {[$start is_top_level_port] ? $start : [$start instance]}]]
    if {![$end is_check] || [$end is_path_delay] || abs($edge - $expected) > $dsp_period / 2} {
        return [list exception $slack $launch]
    }
    if {![info exists register_clock($launch)]} { return [list "launched by no register" $slack $launch] }
    list ok $slack $launch
}
foreach gate $gates {
    set name [plain_name [get_full_name $gate]]
    set enable [get_pins -of_objects $gate -filter "name == GATE"]
    set gate_clock [get_property [get_pins -of_objects $gate -filter "name == CLK"] arrival_max_rise]
    lassign [enable_check $enable max] setup_kind setup launch
    lassign [enable_check $enable min] hold_kind hold hold_launch
    set problems [lsort -unique [lmap kind [list $setup_kind $hold_kind] { expr {$kind eq "ok" ? [continue] : $kind} }]]
    set launch_clock -
    if {[info exists register_clock($launch)]} {
        set launch_clock [format %.6f [get_property $register_clock($launch) arrival_max_rise]]
    }
    set figure [expr {[string is double -strict $setup] ? [format "setup %.3f ns" $setup] : "setup -"}]
    append figure [expr {[string is double -strict $hold] ? [format ", hold %.3f ns" $hold] : ", hold -"}]
    if {[llength $problems]} {
        judge "enable slack $name" "$figure, [join $problems {, }]" ">= 0 ns, no exception" 0
        set status FAIL
    } else {
        set passed [expr {$setup >= 0 && $hold >= 0}]
        judge "enable slack $name" $figure ">= 0 ns, no exception" $passed
        set status [expr {$passed ? "PASS" : "FAIL"}]
    }
    set note [expr {[llength $problems] ? [join $problems ,] : "-"}]
    record enable $name [expr {[string is double -strict $setup] ? [format %.6f $setup] : "-"}] \
        [expr {[string is double -strict $hold] ? [format %.6f $hold] : "-"}] \
        [expr {$launch eq "" ? "-" : $launch}] $launch_clock [format %.6f $gate_clock] $status $note
}

# Check SRAM clock pins
# The SRAM read path binds, so an SRAM clock may arrive up to 0.5 ns ahead of
# the latest register that captures its read data. A port whose data output
# reaches no register is written only, and is listed without a limit.
foreach pin $srams(clk_dsp) {
    set name [get_full_name $pin]
    set port [string range [get_property $pin lib_pin_name] 0 end-3]
    set outputs [get_pins -of_objects [$pin instance] -filter "direction == output && lib_pin_name =~ ${port}DOUT*"]

    # Collect the capture registers first, because a later timing query
    # frees the path ends.
    set captures {}
    if {[llength $outputs]} {
        foreach end [find_timing_paths -from $outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
            set register [get_full_name [[$end pin] instance]]
            if {[info exists register_clock($register)]} { lappend captures $register_clock($register) }
        }
    }
    set sram_arrival [get_property $pin arrival_max_rise]
    if {![llength $captures]} {
        note "SRAM clock $name" [format "%.3f ns, written only" $sram_arrival] "-"
        record sram $name [format %.6f $sram_arrival] - -
        continue
    }
    lassign [latency_figures $captures] capture_latest
    set early [expr {$capture_latest - $sram_arrival}]
    set passed [expr {$early <= $sram_early_limit}]
    judge "SRAM clock $name" [format "%.3f ns, %.3f early" $sram_arrival $early] "<= $sram_early_limit ns early" $passed
    record sram $name [format %.6f $sram_arrival] [format %.6f $early] [expr {$passed ? "PASS" : "FAIL"}]
}

# Print the table
puts ""
puts [format "%-58s %-44s %-22s %s" target figure limit status]
foreach row $rows { puts [format "%-58s %-44s %-22s %s" {*}$row] }
puts ""
set verdict [expr {$failures ? "FAIL" : "PASS"}]
record verdict $verdict [llength $rows] $failures
close $results
file rename -force $results_path.part $results_path
puts "clock_report: results in $results_path"
if {$failures} {
    puts "clock_report: FAIL ($failures of [llength $rows] targets missed, slow corner, extracted parasitics)"
    exit 1
}
puts "clock_report: PASS ([llength $rows] targets, slow corner, extracted parasitics)"
exit 0
