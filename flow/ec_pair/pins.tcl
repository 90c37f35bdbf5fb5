# ec_pair pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            set name [get_name $port]
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $patterns"
    }
    return $names
}

# Left edge, lower half
# The broadcast enters next to the corner and the replica leaves above it.
set left_end [expr {floor($height / 2.0)}]
set_io_pin_constraint -region left:10-[expr {$left_end * 0.7}] -group -order \
    -pin_names [port_names {bc_valid bc_sym* bc_err* bc_err_ok}]
set_io_pin_constraint -region left:[expr {$left_end * 0.7}]-$left_end -group -order \
    -pin_names [port_names {rep_valid rep_data*}]

# Bottom edge, left 200 um
# Clock, reset and test come first from the corner, then the load port.
set_io_pin_constraint -region bottom:10-60 -group -order \
    -pin_names [port_names {clk_dsp rst_dsp_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -region bottom:60-200 -group -order \
    -pin_names [port_names {ld_sel ld_valid ld_write ld_addr* ld_wdata* ld_rvalid ld_rdata* pair_ready}]
