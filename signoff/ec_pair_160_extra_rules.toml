include = "signoff/ec_pair_160.limits.toml"
design = "designs/ec_pair_160.json"

# Partition of the 160 MHz grade
# Built from the patched copy of the sources that make writes, with
# clk_dsp at 6.25 ns, and laid out by make final-ec_pair_160.
[files]
synth = "build/ec_pair_160/synth/ec_pair.v"
def = "build/ec_pair_160/ec_pair_final.def"
gds = "build/ec_pair_160/ec_pair.gds"

# DRC with the kit's extra rules
# This configuration differs from ec_pair_160.toml only here. It runs once
# on the final GDS, with --only drc and an output folder of its own.
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/ec_pair_160_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_pair_160_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Reset synchronizer
# In shift the wrapper selects the raw reset port, which is held inactive,
# so the entry covers the functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "the partition's reset is asserted asynchronously and released through its own two-stage synchronizer"

# Partition ports, registered at both ends
# The hub keeps 3.7 ns before an input and 3.1 ns after an output of the
# 6.25 ns cycle, and the top 5.25 and 4.55 ns around the scan chains
# (Floorplan and clock structure, section "Port budgets").
[[timing.port]]
name = "*"
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 120
against = "mean"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 5.25]
driver = "sg13g2_buf_2"
against = "mean"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.55]
load_ff = 120
against = "mean"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
