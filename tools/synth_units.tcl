# Synthesis of one level with its modules kept

# Keep every module, optimized across its borders
# The cells are grouped back into the modules of the source after the
# whole level is built, so the sum over the modules stays close to the
# flat netlist's count.
set_keep_hierarchy -all -across

source [file join [file dirname [info script]] synth.tcl]
