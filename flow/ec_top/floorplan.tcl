# ec_top floorplan

# Swap the flops for scan flops
# The swap makes new instances, so it runs before the fence collects the
# top's cells and before the grid is built.
source [file join [file dirname [info script]] .. ec_pair scan_swap.tcl]

# Apply the generated steps
# The generator finds the partitions, SRAMs and regional gates in the netlist
# and writes the notch, macro, pin and fence steps for this outline.
set steps $::env(EC_TOP_GENERATED)/ec_top_floorplan.tcl
if {![file exists $steps]} {
  error "floorplan steps $steps are missing: run the floorplan generator first"
}
source $steps

# Check the macros
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] was left unplaced"
  }
}

# Keep the lane beside the SRAM stack for routing
# The placer filled the lane between the stack and the hub's right edge
# with FIFO registers, and global routing overflowed there. A soft blockage
# keeps placement out and lets repair buffers in.
set block [ord::get_db_block]
set stack {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    if {$stack eq ""} {
      set stack [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $stack x0 y0 x1 y1
      set stack [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
set hub [lindex [[[$block findGroup hub] getRegion] getBoundaries] 0]
lassign $stack x0 y0 x1 y1
set lane [odb::dbBlockage_create $block $x1 $y0 [$hub xMax] $y1]
$lane setSoft
puts "floorplan: routing lane [expr {([$hub xMax] - $x1) / 1000.0}] um wide beside the SRAM stack"
