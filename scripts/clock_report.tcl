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

judge "clk_dsp gated share" [format "%.1f%% (%d of %d)" [expr {100 * $gated_share}] $gated $dsp_count] ">= 85%" \
    [expr {$gated_share >= $gated_share_limit}]
judge "regional gates found" [llength $gates] "$gate_count" [expr {[llength $gates] == $gate_count}]

# Judge the clk_dsp tree
lassign [latency_figures $registers(clk_dsp)] insertion skew - timed counted earliest latest
set timed_all [expr {$dsp_count > 0 && $timed == $counted}]
judge "clk_dsp insertion delay" [format "%.3f ns" $insertion] "<= $dsp_insertion_limit ns" \
    [expr {$timed_all && $insertion <= $dsp_insertion_limit}]
judge "clk_dsp skew, both levels" [format "%.3f ns (%d of %d timed)" $skew $timed $counted] "<= $skew_limit ns" \
    [expr {$timed_all && $skew <= $skew_limit}]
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
    puts [format "  %-40s %6d registers, earliest %.3f ns, latest %.3f ns, mean %.3f ns" \
        $level $level_count [expr {$level_insertion - $level_skew}] $level_insertion $level_mean]
}
if {$timed} {
    puts [format "  earliest %s at %.3f ns" [get_full_name $earliest] [get_property $earliest arrival_max_rise]]
    puts [format "  latest %s at %.3f ns" [get_full_name $latest] [get_property $latest arrival_max_rise]]
}

# Judge the other clocks
foreach clock {clk_afe pclk} {
    lassign [latency_figures $registers($clock)] insertion skew mean timed counted
    set timed_all [expr {$counted > 0 && $timed == $counted}]
    judge "$clock insertion delay" [format "%.3f ns" $insertion] "<= $other_insertion_limit ns" \
        [expr {$timed_all && $insertion <= $other_insertion_limit}]
    judge "$clock skew" [format "%.3f ns" $skew] "<= $skew_limit ns" [expr {$timed_all && $skew <= $skew_limit}]
}

# Judge the trunk at each gate
foreach gate $gates {
    set name [plain_name [get_full_name $gate]]
    set trunk [get_property [get_pins -of_objects $gate -filter "name == GCLK"] arrival_max_rise]
    if {![string is double -strict $trunk]} {
        judge "trunk latency $name" "no clock" "$trunk_target +/- $trunk_tolerance ns" 0
        continue
    }
    judge "trunk latency $name" [format "%.3f ns" $trunk] "$trunk_target +/- $trunk_tolerance ns" \
        [expr {abs($trunk - $trunk_target) <= $trunk_tolerance}]
}

# Check gate enables
# The enable must be timed by the gate's own setup check, one clk_dsp cycle
# after its launch. A path delay, a false path or a multicycle path on it
# fails the target whatever its slack.
set dsp_period [get_property [get_clocks clk_dsp] period]
foreach gate $gates {
    set name [plain_name [get_full_name $gate]]
    set enable [get_pins -of_objects $gate -filter "name == GATE"]
    set ends [find_timing_paths -to $enable -path_delay max -group_path_count 1]
    if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
        judge "enable slack $name" "unconstrained" ">= 0 ns, no exception" 0
        continue
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set edge [sta::time_sta_ui [expr {[$end data_required_time] - [$end target_clk_delay] + [$end margin]}]]
    if {![$end is_check] || [$end is_path_delay] || abs($edge - $dsp_period) > $dsp_period / 2} {
        judge "enable slack $name" [format "%.3f ns, exception" $slack] ">= 0 ns, no exception" 0
        continue
    }
    judge "enable slack $name" [format "%.3f ns" $slack] ">= 0 ns, no exception" [expr {$slack >= 0}]
}

# Check SRAM clock pins
# The SRAM read path binds, so an SRAM clock may arrive up to 0.5 ns ahead of
# the latest register that captures its read data. A port whose data output
# reaches no register is written only, and is listed without a limit.
foreach pin $registers(clk_dsp) { set register_clock([get_full_name [$pin instance]]) $pin }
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
        continue
    }
    lassign [latency_figures $captures] capture_latest
    set early [expr {$capture_latest - $sram_arrival}]
    judge "SRAM clock $name" [format "%.3f ns, %.3f early" $sram_arrival $early] "<= $sram_early_limit ns early" \
        [expr {$early <= $sram_early_limit}]
}

# Print the table
puts ""
puts [format "%-58s %-34s %-22s %s" target figure limit status]
foreach row $rows { puts [format "%-58s %-34s %-22s %s" {*}$row] }
puts ""
if {$failures} {
    puts "clock_report: FAIL ($failures of [llength $rows] targets missed, slow corner, extracted parasitics)"
    exit 1
}
puts "clock_report: PASS ([llength $rows] targets, slow corner, extracted parasitics)"
exit 0
