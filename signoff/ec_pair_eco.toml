include = "signoff/ec_pair.limits.toml"
design = "designs/ec_pair_eco.json"

# Patched partition of release 1.2
# The released routed partition with the functional ECO of the frame
# spacing, on the patched copy of the sources that make writes.
[files]
synth = "build/ec_pair_eco/synth/ec_pair.v"
def = "build/ec_pair_eco/ec_pair_final.def"
gds = "build/ec_pair_eco/ec_pair.gds"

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

# Against the released routed partition
[frozen]
start = "build/ec_pair/ec_pair_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_29983_"]
reason = "the functional ECO of the frame spacing removes _29983_, the next-state gate of u_replica.busy, and puts one new gate (eco_cell_1) beside the register in its place"

# Size of the change
# From the cones of the patched synthesis (build/ec_pair_eco/cones): one
# register input changes, its cone needs one new gate on four laid-out nets
# and a new one, and the gate that it replaces reads three of those nets
# and drives one of its own. The router may also move a few neighbouring
# wires to make way, for which three more nets are allowed.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10
