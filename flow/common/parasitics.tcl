# Parasitics of a routed layout

read_db $::env(PARASITICS_DB)

# Extract the wires
# The platform's rules hold a single nominal model, so every corner's SPEF
# gets the same nominal values. No slow or fast wire corner is modelled.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PARASITICS_RULES)

# Write one SPEF for each corner
foreach corner $::env(PARASITICS_CORNERS) {
    set spef [file join $::env(PARASITICS_OUT) $corner.spef]
    write_spef $spef
    puts "parasitics: $spef"
}
