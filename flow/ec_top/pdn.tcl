# ec_top power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 runs across the partitions and is the top's supply pin layer.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Each partition brings its supply up to vertical TopMetal1 straps, so the
# top only drops vias from its TopMetal2 straps where they cross them. The
# partition's TopMetal1 obstruction keeps the core's TopMetal1 off it.
define_pdn_grid -macro -name partition -cells ec_pair -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Trainer SRAMs
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them
# and climb to the core's TopMetal1. The halo stays inside the row cut
# (5 um), or the rails next to the SRAM lose their vias.
define_pdn_grid -macro -name trainer_sram -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -halo {4 4 4 4} -grid_over_boundary
add_pdn_stripe -grid trainer_sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid trainer_sram -layers {Metal4 Metal5}
add_pdn_connect -grid trainer_sram -layers {Metal5 TopMetal1}
