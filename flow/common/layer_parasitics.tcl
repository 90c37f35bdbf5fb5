# Layer parasitics at each corner

source [file join [file dirname [info script]] wire_corners.tcl]
scale_layer_parasitics $::env(PLATFORM_DIR)
