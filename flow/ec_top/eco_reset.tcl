# ec_top reset port tree in the timing ECO

# Keep the rst_dsp_n tree as routed
# The port feeds the partitions, the hub's synchronizer and its test bypass
# through the buffers that placement repair gave it, and meets its bound of
# one clk_dsp cycle before the ECO. Repair in the ECO had strung that tree
# into a chain of about 90 buffers in series to the bypass multiplexer,
# 2.9 ns over the bound, so its nets and buffers keep their wires and sizes.
set block [ord::get_db_block]
set port_net [$block findNet rst_dsp_n]
if {$port_net eq "NULL"} {
  error "eco: no net rst_dsp_n"
}
set pending [list $port_net]
set kept_nets 0
set kept_cells 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  incr kept_nets

  # Follow the net through its buffers and inverters
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      continue
    }
    $inst setDoNotTouch 1
    incr kept_cells
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "eco: rst_dsp_n tree kept, $kept_nets nets and $kept_cells cells"
