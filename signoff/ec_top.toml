include = "signoff/ec_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ec_top/synth/ec_top.v"
def = "build/ec_top/ec_top_final.def"
gds = "build/ec_top/ec_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ec_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ec_pair"
lef = "build/ec_pair/abstract/ec_pair.lef"
gds = "build/ec_pair/ec_pair.gds"
lib = { slow = "build/ec_pair/abstract/ec_pair_slow.lib", typical = "build/ec_pair/abstract/ec_pair_typ.lib", fast = "build/ec_pair/abstract/ec_pair_fast.lib" }

# Ports that no locked entry names (scan, resets, test controls)
[[timing.port]]
name = "*"
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 15

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
