include = "signoff/ec_pair.limits.toml"
design = "designs/ec_pair.json"

[files]
synth = "build/ec_pair/synth/ec_pair.v"
def = "build/ec_pair/ec_pair_final.def"
gds = "build/ec_pair/ec_pair.gds"

# DRC as at a release
# The kit's extra rules run on one core and took most of the 28 minutes of
# the partition's last DRC. A release of over 10,000 cells leaves them out,
# and so do these runs.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/ec_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_pair_shift.sdc"]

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
[[timing.port]]
name = "*"
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_2"
load_ff = 120
against = "mean"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
