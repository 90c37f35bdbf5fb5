# ec_top global placement

# Buffer the ports inside the hub
# The flow's own port buffers would join no group and be kept out of the
# hub, far from their pins, so they are added here and put into it.
set block [ord::get_db_block]
set group [$block findGroup hub]
if {$group eq "NULL"} {
  error "hub group is missing"
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $group addInst $inst
    incr added
  }
}
puts "hub fence: $added port buffers added"
