# DEF and netlist of a layout database

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
puts "write_def: $::env(LAYOUT_DEF)"

# Write the netlist for the equivalence check
if {[info exists ::env(LAYOUT_VERILOG)]} {
    write_verilog $::env(LAYOUT_VERILOG)
    puts "write_def: $::env(LAYOUT_VERILOG)"
}
