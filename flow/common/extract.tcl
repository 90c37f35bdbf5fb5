# Extraction of a routed layout

# Read the layout
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_STEM).spef

# Write each corner's copy
source [file join [file dirname [info script]] wire_corners.tcl]
write_scaled_spefs $::env(EXTRACT_STEM) $::env(EXTRACT_CORNERS)
