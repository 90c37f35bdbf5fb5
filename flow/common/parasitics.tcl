# Parasitics of a routed layout

read_db $::env(PARASITICS_DB)

# Extract the wires and write each corner's SPEF
source [file join [file dirname [info script]] wire_corners.tcl]
extract_corner_spefs $::env(PARASITICS_LEFS) $::env(PARASITICS_RULES) \
  [file join $::env(PARASITICS_OUT) nominal] $::env(PARASITICS_CORNERS)

# Name each file by its corner alone
foreach corner $::env(PARASITICS_CORNERS) {
  file rename -force [file join $::env(PARASITICS_OUT) nominal.$corner.spef] \
    [file join $::env(PARASITICS_OUT) $corner.spef]
  puts "parasitics: [file join $::env(PARASITICS_OUT) $corner.spef]"
}
