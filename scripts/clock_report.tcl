# Clock report across both levels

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
set copies [expr {[info exists ::env(REPORT_COPIES)] ? $::env(REPORT_COPIES) : "u_pair0 u_pair1 u_pair2 u_pair3"}]
set gate_pattern [expr {[info exists ::env(REPORT_GATES)] ? $::env(REPORT_GATES) : "u_gates.*"}]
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
# A clock net with more sinks than this has no tree yet.
set tree_fanout_limit 32

# Read the design
puts "clock_report: reading [llength $libraries] Liberty files"
foreach library $libraries { read_liberty $library }
puts "clock_report: reading $pair_netlist and $top_netlist"
read_verilog $pair_netlist
read_verilog $top_netlist
link_design ec_top

# Read parasitics
# Each copy of ec_pair gets the partition's own parasitics under its
# instance path, so that the flat design is annotated at both levels.
if {$pair_spef ne "" && $top_spef ne ""} {
    puts "clock_report: reading parasitics $top_spef"
    read_spef $top_spef
    foreach copy $copies {
        puts "clock_report: reading parasitics $pair_spef for $copy"
        read_spef -path $copy $pair_spef
    }
    set parasitics extracted
} else {
    puts "clock_report: no parasitics given, wires are not counted (estimate)"
    set parasitics "none, estimate"
}

# Apply the functional mode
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
        incr gated
        incr behind($root)
        dict incr behind_levels($root) [level_of [get_full_name $pin]]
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
set gates [lsort -dictionary [lmap cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {![string match "sg13g2_*lgcp*" [get_property $cell ref_name]] || ![is_regional_gate $name]} continue
    set name
}]]
set tree_built [expr {$tree_fanout <= $tree_fanout_limit}]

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
puts "  clock tree: [expr {$tree_built ? "built" : "not built (a clock net drives $tree_fanout sinks)"}]"
puts "  parasitics: $parasitics"

# Propagate the tree
# The constraints are read again once the tree is known, so that the port
# budgets follow its mean arrival.
if {$tree_built} {
    set clock_tree_built 1
    source $constraints
    set_propagated_clock [all_clocks]
}

# Measure latencies
# A register's latency is taken midway between its early and late arrival,
# as for the port budgets. Insertion delay is the latest late arrival.
proc latency_figures {pins} {
    set latest 0.0
    set spread {}
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} continue
        set latest [expr {max($latest, $late)}]
        lappend spread [expr {($late + $early) / 2.0}]
    }
    if {![llength $spread]} { return {} }
    set low [tcl::mathfunc::min {*}$spread]
    set high [tcl::mathfunc::max {*}$spread]
    set mean [expr {[tcl::mathop::+ {*}$spread] / [llength $spread]}]
    list $latest [expr {$high - $low}] $mean [llength $spread]
}

set rows {}
set failures 0
set unmeasured 0
proc judge {name figure limit passed {measurable 1}} {
    global rows failures unmeasured
    if {!$measurable} {
        set status "NOT MEASURED"
        incr unmeasured
    } elseif {$passed} {
        set status PASS
    } else {
        set status FAIL
        incr failures
    }
    lappend rows [list $name $figure $limit $status]
}

judge "clk_dsp gated share" [format "%.1f%% (%d of %d)" [expr {100 * $gated_share}] $gated $dsp_count] ">= 85%" \
    [expr {$gated_share >= $gated_share_limit}]
judge "regional gates found" [llength $gates] ">= 1" [expr {[llength $gates] > 0}]

if {$tree_built} {
    lassign [latency_figures $registers(clk_dsp)] insertion skew dsp_mean counted
    judge "clk_dsp insertion delay" [format "%.3f ns" $insertion] "<= $dsp_insertion_limit ns" \
        [expr {$insertion <= $dsp_insertion_limit}]
    judge "clk_dsp skew, both levels" [format "%.3f ns" $skew] "<= $skew_limit ns" [expr {$skew <= $skew_limit}]
    foreach level [concat ec_top $copies] {
        set pins [lmap pin $registers(clk_dsp) { expr {[level_of [get_full_name $pin]] eq $level ? $pin : [continue]} }]
        lassign [latency_figures $pins] level_insertion level_skew level_mean
        if {$level_insertion eq ""} continue
        puts [format "  %-12s insertion %.3f ns, skew %.3f ns, mean %.3f ns" $level $level_insertion $level_skew $level_mean]
    }
    foreach clock {clk_afe pclk} {
        lassign [latency_figures $registers($clock)] insertion skew
        judge "$clock insertion delay" [format "%.3f ns" $insertion] "<= $other_insertion_limit ns" \
            [expr {$insertion ne "" && $insertion <= $other_insertion_limit}]
        judge "$clock skew" [format "%.3f ns" $skew] "<= $skew_limit ns" [expr {$skew ne "" && $skew <= $skew_limit}]
    }
    foreach gate $gates {
        set trunk [get_property [get_pins $gate/GCLK] arrival_max_rise]
        judge "trunk latency $gate" [format "%.3f ns" $trunk] "$trunk_target +/- $trunk_tolerance ns" \
            [expr {abs($trunk - $trunk_target) <= $trunk_tolerance}]
    }
} else {
    foreach name {"clk_dsp insertion delay" "clk_dsp skew, both levels" "clk_afe insertion delay" "clk_afe skew" \
                  "pclk insertion delay" "pclk skew"} {
        judge $name "-" "" 0 0
    }
    foreach gate $gates { judge "trunk latency $gate" "-" "$trunk_target +/- $trunk_tolerance ns" 0 0 }
}

# Check gate enables
# Without a tree the enable's launch and the gate share an ideal clock, so
# the slack is optimistic. Only a miss is judged then.
foreach gate $gates {
    set slack [get_property [get_pins $gate/GATE] slack_max]
    if {![string is double -strict $slack]} {
        judge "enable slack $gate" "unconstrained" ">= 0 ns" 0
    } elseif {$tree_built} {
        judge "enable slack $gate" [format "%.3f ns" $slack] ">= 0 ns" [expr {$slack >= 0}]
    } else {
        judge "enable slack $gate" [format "%.3f ns, ideal" $slack] ">= 0 ns" [expr {$slack >= 0}] [expr {$slack < 0}]
    }
}

# Check SRAM clock pins
# The SRAM read path binds, so its clock pins may be taken up to 0.5 ns ahead
# of the registers' mean.
foreach pin $srams(clk_dsp) {
    set name [get_full_name $pin]
    if {!$tree_built} {
        judge "SRAM clock $name" "-" ">= mean - $sram_early_limit ns" 0 0
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set offset [expr {($late + $early) / 2.0 - $dsp_mean}]
    judge "SRAM clock $name" [format "%.3f ns (%+.3f)" $late $offset] ">= mean - $sram_early_limit ns" \
        [expr {$offset >= -$sram_early_limit}]
}

# Print the table
puts ""
puts [format "%-58s %-22s %-20s %s" target figure limit status]
foreach row $rows { puts [format "%-58s %-22s %-20s %s" {*}$row] }
puts ""
set basis [expr {$parasitics eq "extracted" ? "extracted parasitics" : "estimate, no parasitics"}]
if {$failures} {
    puts "clock_report: FAIL ($failures targets missed, $basis)"
    exit 1
}
if {$unmeasured} {
    puts "clock_report: INCOMPLETE ($unmeasured targets not measurable without a clock tree, $basis)"
    exit 2
}
puts "clock_report: PASS ($basis)"
exit 0
