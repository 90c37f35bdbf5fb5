# ec_top hub cells in the timing ECO

# Adopt the repair's new cells inside the hub
source [file join $::env(EC_TOP_FLOW_DIR) hub_cells.tcl]
hub_gather
hub_adopt
