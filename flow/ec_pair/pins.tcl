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
# Only the broadcast enters here. The upper partitions' left-edge pins face
# the 40 um channel between them, so the replica leaves through the bottom
# edge, which faces the hub, to keep that channel's track use down.
set left_end [expr {floor($height / 2.0)}]
set_io_pin_constraint -region left:10-$left_end -group -order \
    -pin_names [port_names {bc_valid bc_sym* bc_err* bc_err_ok}]

# Bottom edge, left 200 um
# Clock, reset and test come first from the corner, then the load port and
# the replica.
set_io_pin_constraint -region bottom:10-50 -group -order \
    -pin_names [port_names {clk_dsp rst_dsp_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -region bottom:50-140 -group -order \
    -pin_names [port_names {ld_sel ld_valid ld_write ld_addr* ld_wdata* ld_rvalid ld_rdata* pair_ready}]
set_io_pin_constraint -region bottom:140-200 -group -order \
    -pin_names [port_names {rep_valid rep_data*}]
