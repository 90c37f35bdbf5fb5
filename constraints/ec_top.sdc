# ec_top constraints

# Select the mode
# func and shift hold test_mode and scan_en by case analysis. The layout
# mode leaves both free, so that placement and repair see the functional
# paths and the shift paths together at the functional periods.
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
    error "ec_top.sdc: unknown mode $sdc_mode"
}

# Select the grade
# The 140 MHz grade is the default. The 160 MHz grade's mode files set
# sdc_grade, and its layout flow sets SDC_GRADE. The grades differ only in
# clk_dsp's functional period.
if {![info exists sdc_grade]} {
    if {[info exists ::env(SDC_GRADE)]} {
        set sdc_grade $::env(SDC_GRADE)
    } else {
        set sdc_grade 140
    }
}
if {$sdc_grade ni {140 160}} {
    error "ec_top.sdc: unknown grade $sdc_grade"
}

# Clocks
# Scan shift runs all three clocks at 25 MHz.
if {$sdc_mode eq "shift"} {
    set dsp_period 40.0
    set afe_period 40.0
    set apb_period 40.0
} else {
    set dsp_period [expr {$sdc_grade eq "160" ? 6.25 : 7.142}]
    set afe_period 50.0
    set apb_period 20.0
}
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_afe -period $afe_period [get_ports clk_afe]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.2 [get_clocks clk_dsp]
set_clock_uncertainty -setup 1.0 [get_clocks clk_afe]
set_clock_uncertainty -setup 0.5 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_dsp clk_afe pclk}]

# Test controls
if {$sdc_mode eq "func"} {
    # Hold test_mode low: the regional gates follow their enables and every
    # domain uses its synchronized reset.
    set_case_analysis 0 [get_ports test_mode]
    # Hold scan_en low: the registers capture their functional data.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Hold test_mode high: the gates are forced on and the raw reset ports,
    # held inactive, are selected.
    set_case_analysis 1 [get_ports test_mode]
    # Hold scan_en high: every register loads its scan input.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Transition limit
# The trainer SRAMs' inputs allow 0.595 ns at the slow corner, and the
# repair after routing left long wires to them at up to 1.4 ns, so every
# net is held to that limit.
set_max_transition 0.59 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Data port, clk_dsp
# Counted from the mean clock arrival of the top's clk_dsp registers.
set dsp_outside [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp_outside -max 3.2 [get_ports {dsp_sym_valid dsp_sym_data* dsp_err_valid dsp_err_data*}]
set_input_delay {*}$dsp_outside -min 0.0 [get_ports {dsp_sym_valid dsp_sym_data* dsp_err_valid dsp_err_data*}]
set_output_delay {*}$dsp_outside -max 3.2 [get_ports {dsp_sym_ready dsp_out_valid dsp_out_data*}]
set_output_delay {*}$dsp_outside -min 0.0 [get_ports {dsp_sym_ready dsp_out_valid dsp_out_data*}]

# Converter port, clk_afe
# Counted from the clk_afe pin, because the converter launches and captures
# on its own clock. In shift the tester drives the port, which counts from
# the mean clock arrival like every other port.
if {$sdc_mode eq "shift"} {
    set afe_outside [at_mean_arrival clk_afe]
} else {
    set afe_outside [list -clock clk_afe]
}
set_input_delay {*}$afe_outside -max 18.0 [get_ports {afe_strobe afe_rx_data*}]
set_input_delay {*}$afe_outside -min 0.0 [get_ports {afe_strobe afe_rx_data*}]
set_output_delay {*}$afe_outside -max 18.0 [get_ports afe_tx_data*]
set_output_delay {*}$afe_outside -min 0.0 [get_ports afe_tx_data*]

# APB, pclk
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# Scan ports
# Chains 0 and 1 and those of the partitions (4 to 11) run on clk_dsp,
# chain 2 on clk_afe and chain 3 on pclk. Each takes its clock's port budget.
set dsp_chains [get_ports {scan_in[0] scan_in[1] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set dsp_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$dsp_outside -max 3.2 $dsp_chains
set_input_delay {*}$dsp_outside -min 0.0 $dsp_chains
set_output_delay {*}$dsp_outside -max 3.2 $dsp_chain_outputs
set_output_delay {*}$dsp_outside -min 0.0 $dsp_chain_outputs
# The clk_afe chain's ports count from the mean arrival in the sign-off
# modes, as the tester drives them, and from the pin in layout.
if {$sdc_mode eq "layout"} {
    set afe_chain [list -clock clk_afe]
} else {
    set afe_chain [at_mean_arrival clk_afe]
}
set_input_delay {*}$afe_chain -max 18.0 [get_ports {scan_in[2]}]
set_input_delay {*}$afe_chain -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$afe_chain -max 18.0 [get_ports {scan_out[2]}]
set_output_delay {*}$afe_chain -min 0.0 [get_ports {scan_out[2]}]
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[3]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[3]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[3]}]

# Free test controls in layout
if {$sdc_mode eq "layout"} {
    # scan_en reaches the registers of all three clocks. It is bound to one
    # clk_dsp cycle from the pin, so that it gets a buffer tree, because it
    # changes only while the clocks are stopped.
    set_input_delay 0.0 -clock clk_dsp [get_ports scan_en]
    set_max_delay $dsp_period -ignore_clock_latency -from [get_ports scan_en]
    # Drop the hold check of scan_en for the same reason.
    set_false_path -hold -from [get_ports scan_en]
    set_input_delay 0.0 -clock clk_dsp [get_ports test_mode]
    # Bound test_mode to one clk_dsp cycle: it changes only while the clocks are stopped.
    set_max_delay $dsp_period -ignore_clock_latency -from [get_ports test_mode]
    # Drop the hold check of test_mode for the same reason.
    set_false_path -hold -from [get_ports test_mode]
}

# Resets
# Each reset is asserted asynchronously and released through a synchronizer
# in its own domain. The input delay only names the domain.
set_input_delay 0.0 -clock clk_dsp [get_ports rst_dsp_n]
set_input_delay 0.0 -clock clk_afe [get_ports rst_afe_n]
set_input_delay 0.0 -clock pclk [get_ports rst_apb_n]
# Bound rst_dsp_n to one clk_dsp cycle instead of timing it to the clock.
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports rst_dsp_n]
# Bound rst_afe_n to one clk_afe cycle for the same reason.
set_max_delay $afe_period -ignore_clock_latency -from [get_ports rst_afe_n]
# Bound rst_apb_n to one pclk cycle for the same reason.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports rst_apb_n]
# Reset assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_dsp_n rst_afe_n rst_apb_n}]

# Crossings
# The three clocks are asynchronous. Every crossing ends on the first stage
# of an ec_sync_bit or on a register that reads a FIFO word or held data
# under a synchronized pointer or toggle. Each keeps a bound of the shorter
# of the two periods, which also limits the skew between Gray pointer bits.
set dsp_to_afe [get_cells {u_converter.*u_sync_*.stage1* u_converter.afe_tx_data*}]
set afe_to_dsp [get_cells {u_link.*u_sync_*.stage1* u_link.rx_data*}]
set apb_to_dsp [get_cells {u_registers.u_sync_access.stage1* u_registers.captured_*}]
set dsp_to_apb [get_cells {u_apb.u_sync_*.stage1* u_apb.apb_prdata* u_apb.apb_pslverr*}]
# Bound clk_dsp to clk_afe: synchronizers, pointers and the TX FIFO word.
set_max_delay [expr {min($dsp_period, $afe_period)}] -ignore_clock_latency -from [get_clocks clk_dsp] -to $dsp_to_afe
# The bound replaces the hold check of the same crossing.
set_false_path -hold -from [get_clocks clk_dsp] -to $dsp_to_afe
# Bound clk_afe to clk_dsp: synchronizers, pointers and the RX FIFO word.
set_max_delay [expr {min($dsp_period, $afe_period)}] -ignore_clock_latency -from [get_clocks clk_afe] -to $afe_to_dsp
# The bound replaces the hold check of the same crossing.
set_false_path -hold -from [get_clocks clk_afe] -to $afe_to_dsp
# Bound pclk to clk_dsp: the access toggle and the held request.
set_max_delay [expr {min($dsp_period, $apb_period)}] -ignore_clock_latency -from [get_clocks pclk] -to $apb_to_dsp
# The bound replaces the hold check of the same crossing.
set_false_path -hold -from [get_clocks pclk] -to $apb_to_dsp
# Bound clk_dsp to pclk: the answer toggle, the status bits and the held answer.
set_max_delay [expr {min($dsp_period, $apb_period)}] -ignore_clock_latency -from [get_clocks clk_dsp] -to $dsp_to_apb
# The bound replaces the hold check of the same crossing.
set_false_path -hold -from [get_clocks clk_dsp] -to $dsp_to_apb
