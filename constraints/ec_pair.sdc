# ec_pair constraints

# Select the mode
# func and shift hold test_mode and scan_en by case analysis. The layout
# mode leaves both free, so that placement and repair see the functional
# paths and the shift paths together at the functional period.
if {![info exists sdc_mode]} {
    if {[info exists ::env(SDC_MODE)]} {
        set sdc_mode $::env(SDC_MODE)
    } elseif {[info exists ::env(SIGNOFF_MODE)]} {
        set sdc_mode $::env(SIGNOFF_MODE)
    } else {
        set sdc_mode layout
    }
}
if {$sdc_mode ni {func shift layout}} {
    error "ec_pair.sdc: unknown mode $sdc_mode"
}

# Select the grade
# The 140 MHz grade is the default. The 160 MHz grade's mode files set
# sdc_grade, and its layout flow sets SDC_GRADE. The grades differ only in
# clk_dsp's functional period and in the port budgets below.
if {![info exists sdc_grade]} {
    if {[info exists ::env(SDC_GRADE)]} {
        set sdc_grade $::env(SDC_GRADE)
    } else {
        set sdc_grade 140
    }
}
if {$sdc_grade ni {140 160}} {
    error "ec_pair.sdc: unknown grade $sdc_grade"
}

# clk_dsp
if {$sdc_mode eq "shift"} {
    set dsp_period 40.0
} elseif {$sdc_grade eq "160"} {
    set dsp_period 6.25
} else {
    set dsp_period 7.142
}
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
set_clock_uncertainty -setup 0.2 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# Test controls
if {$sdc_mode eq "func"} {
    # Hold test_mode low: functional operation uses the synchronized reset.
    set_case_analysis 0 [get_ports test_mode]
    # Hold scan_en low: the registers capture their functional data.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Hold test_mode high: the raw reset port is selected and held inactive.
    set_case_analysis 1 [get_ports test_mode]
    # Hold scan_en high: every register loads its scan input.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# Every output drives a top-level wire to the hub. The load is the wire that
# the top leaves a partition output before its first repeater (500 um at the
# slow corner's capacitance) and one input pin, and the output driver must
# meet the top's transition limit into it.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.12 [all_outputs]
set_max_transition 0.59 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Broadcast, load port and replica
# Both ends of every partition port are registered, so a transfer is one
# clk_dsp cycle from a hub register to a partition register or back. Of the
# 7.142 ns, 0.2 ns is uncertainty, 4.6 ns is left to the hub (clock to
# output, repeaters along up to 2.5 mm of channel, skew between the levels
# and the hub's setup) and 2.342 ns to the partition's pin-side buffer and
# register. At 6.25 ns the hub keeps 3.7 ns before an input and 3.1 ns
# after an output, and the partition 2.35 and 2.95 ns, split from the
# routed top's delays (Floorplan and clock structure, section "Port
# budgets"). Budgets count from the mean clock arrival of the partition.
if {$sdc_grade eq "160"} {
    set hub_input 3.7
    set hub_output 3.1
    set chain_input 5.25
    set chain_output 4.55
} else {
    set hub_input 4.6
    set hub_output 4.6
    set chain_input 4.6
    set chain_output 4.6
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_dsp]
set data_inputs [get_ports {bc_* ld_sel ld_valid ld_write ld_addr* ld_wdata*}]
set data_outputs [get_ports {ld_rvalid ld_rdata* pair_ready rep_*}]
set_input_delay {*}$outside -max $hub_input $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $hub_output $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Scan ports
# The chains run on clk_dsp and leave through a register next to the pin.
# Outside the partition they cross the top from its left edge, whose own
# scan ports take 3.2 ns, so at 6.25 ns the partition keeps only 0.8 ns
# after a scan input and 1.5 ns before a scan output.
set_input_delay {*}$outside -max $chain_input [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $chain_output [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Free test controls in layout
# scan_en is timed like a clk_dsp input so that it gets a buffer tree.
if {$sdc_mode eq "layout"} {
    set_input_delay {*}$outside -max $hub_input [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
    set_input_delay 0.0 -clock clk_dsp [get_ports test_mode]
    # Bound test_mode to one cycle: it changes only while the clocks are stopped.
    set_max_delay $dsp_period -ignore_clock_latency -from [get_ports test_mode]
    # Drop the hold check of test_mode for the same reason.
    set_false_path -hold -from [get_ports test_mode]
}

# Reset
# The input delay only names the clock. The bound below replaces its setup
# check and the hold check is dropped.
set_input_delay 0.0 -clock clk_dsp [get_ports rst_dsp_n]
# Bound rst_dsp_n to one cycle instead of timing it to a clock: it is
# asserted asynchronously and released through the partition's synchronizer.
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports rst_dsp_n]
# Reset assertion has no hold relation to clk_dsp.
set_false_path -hold -from [get_ports rst_dsp_n]
