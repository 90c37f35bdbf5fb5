# Partition port budgets from the routed levels

set level $::env(BUDGET_LEVEL)
set out $::env(BUDGET_OUT)
if {$level ni {ec_pair ec_top}} {
    error "port_budgets: BUDGET_LEVEL must be ec_pair or ec_top, not $level"
}

# Load the routed level at the slow corner
puts "port_budgets: $level from $::env(BUDGET_DB)"
read_db $::env(BUDGET_DB)
foreach lib $::env(BUDGET_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUDGET_SPEF)

# The setup uncertainty that both levels' constraints give clk_dsp
set uncertainty 0.2
set period [get_property [get_clocks clk_dsp] period]

# Port groups of ec_pair
set groups {
    broadcast {input {bc_valid bc_sym* bc_err* bc_err_ok}}
    load_in {input {ld_sel ld_valid ld_write ld_addr* ld_wdata*}}
    load_out {output {ld_rvalid ld_rdata* pair_ready}}
    replica {output {rep_valid rep_data*}}
    scan_in {input {scan_in*}}
    scan_out {output {scan_out*}}
}

proc worst_path {args} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
        return ""
    }
    return [lindex $ends 0]
}

proc point_at {path_end pin} {
    foreach point [get_property $path_end points] {
        if {[get_full_name [get_property $point pin]] eq $pin} {
            return $point
        }
    }
    error "port_budgets: $pin is not on the path"
}

set result [open $out w]

if {$level eq "ec_pair"} {
    # Measure what the partition's side of each budget takes
    # An input takes the time from its pin to the register and the
    # register's setup, an output the time from the mean clock arrival to
    # its pin, both read from the worst path of the group.
    set mean [mean_clock_arrival clk_dsp]
    puts $result "mean_arrival $mean"
    dict for {group entry} $groups {
        lassign $entry direction patterns
        set ports [get_ports $patterns]
        if {$direction eq "input"} {
            set path [worst_path -from $ports]
        } else {
            set path [worst_path -to $ports]
        }
        if {$path eq ""} {
            puts $result "partition $group none"
            continue
        }
        set points [get_property $path points]
        set first [lindex $points 0]
        set last [lindex $points end]
        set slack [get_property $path slack]
        if {$direction eq "input"} {
            set outside [expr {[get_property $first arrival] - $mean}]
            set need [expr {$period - $uncertainty - $outside - $slack}]
            set pin [get_full_name [get_property $path startpoint]]
        } else {
            set need [expr {[get_property $last arrival] - $mean}]
            set pin [get_full_name [get_property $path endpoint]]
        }
        puts $result [format "partition %s %.3f %s %.3f" $group $need $pin $slack]
        puts [format "port_budgets: partition %-9s takes %.3f ns (%s, slack %.3f ns)" $group $need $pin $slack]
    }

    # Measure the insertion delay inside the partition
    # The top's trunk buffer drives the clock pin, so the port's driving
    # cell of the sign-off constraints is taken off, as in the timing views.
    set_drive 0 [get_ports clk_dsp]
    set insertion [mean_clock_arrival clk_dsp]
    puts $result "insertion $insertion"
    puts [format "port_budgets: partition registers %.3f ns after the clock pin" $insertion]
} else {
    # Measure the top's side of each budget
    # For each pin of the four partitions the top's side is the hub's
    # clock to output and wire up to an input pin, or the wire and the
    # hub's setup from an output pin, each counted against the mean clock
    # arrival of the partition's registers, as the partition's constraints
    # count them.
    set insertion $::env(BUDGET_INSERTION)
    set partitions [lsort [lmap cell [get_cells -filter "ref_name == ec_pair" *] { get_full_name $cell }]]
    puts "port_budgets: partitions $partitions, [format %.3f $insertion] ns inside each"
    dict for {group entry} $groups {
        lassign $entry direction patterns
        set worst ""
        foreach partition $partitions {
            set registers [expr {[get_property [get_pins $partition/clk_dsp] arrival_max_rise] + $insertion}]
            foreach pin [get_pins [lmap pattern $patterns { string cat $partition/ $pattern }]] {
                set name [get_full_name $pin]
                if {$direction eq "input"} {
                    set path [worst_path -to $pin]
                    if {$path eq ""} {
                        continue
                    }
                    set points [get_property $path points]
                    set arrival [get_property [lindex $points end] arrival]
                    set outside [expr {$arrival - $registers}]
                    set wire [expr {$arrival - [get_property [lindex $points 0] arrival]}]
                } else {
                    set path [worst_path -through $pin]
                    if {$path eq ""} {
                        continue
                    }
                    set at_pin [point_at $path $name]
                    set outside [expr {$period + $registers - $uncertainty - [get_property $at_pin required]}]
                    set wire [expr {[get_property [lindex [get_property $path points] end] arrival] - [get_property $at_pin arrival]}]
                }
                puts $result [format "pin %s %s %.3f %.3f %s" $group $name $outside $wire \
                    [get_full_name [expr {$direction eq "input" ? [get_property $path startpoint] : [get_property $path endpoint]}]]]
                if {$worst eq "" || $outside > [lindex $worst 0]} {
                    set worst [list $outside $wire $name]
                }
            }
        }
        if {$worst eq ""} {
            puts $result "top $group none"
            continue
        }
        lassign $worst outside wire name
        puts $result [format "top %s %.3f %.3f %s" $group $outside $wire $name]
        puts [format "port_budgets: top %-9s takes %.3f ns, of which %.3f ns of wire and repeaters (%s)" \
            $group $outside $wire $name]
    }
}
close $result
puts "port_budgets: $out"
