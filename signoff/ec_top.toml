include = "signoff/ec_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ec_top/synth/ec_top.v"
def = "build/ec_top/ec_top_final.def"
gds = "build/ec_top/ec_top.gds"

# DRC as at a release
# The kit's extra rules run on one core and took 2.6 hours of the top's
# last run. A release of over 10,000 cells leaves them out, and so do these
# runs.
[decks]
extra_rules = false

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
report = "build/signoff_pair/report.json"

# Regional clock gates
# The same runs with the gate checker bound to the gate cells, the SRAM
# macros and the top's ports, which are all that the mutant runs' flat copy
# of the design keeps. The main testbench stays at the ports.
[[extra_bench]]
top = "ec_top_tb"
files = ["tb/ec_bench_pkg.sv", "tb/ec_top_tb.sv", "tb/ec_top_gate_checker.sv"]
plusargs = ["+test=workload", "+test=train", "+test=d2", "+test=d4 +afe_ns=50.1", "+test=late +afe_ns=49.9", "+test=resets", "+test=pair_updown", "+test=slip", "+test=regs", "+test=slips", "+test=train_restart", "+test=random_start +verilator+rand+reset+2 +verilator+seed+7"]

# Faults that the project's own checks must find
[[fault]]
patch = "tests/cases/faults/gate_hold_stuck.patch"
command = "make check-gates GATE_RUN='+test=regs'"
says = "GATE is 1 where the gate must be off"

[[fault]]
patch = "tests/cases/faults/gate_test_enable_tied.patch"
command = "make check-gates GATE_RUN='+test=regs'"
says = "SCE is 1 with test_mode 0"

[[fault]]
patch = "tests/cases/faults/replica_valid_late.patch"
command = "make checkers CHECKERS_TEST=d4"
says = "u_pair3.u_port_checker: no rep_valid after edge"

[[fault]]
patch = "tests/cases/faults/divider_running_stuck.patch"
command = "make checkers CHECKERS_TEST=train_restart"
says = "so phi1 is written again"

[[fault]]
patch = "tests/cases/faults/held_bytes_reset_kept.patch"
command = "make bench-rtl BENCH_RUN='+test=held_reset'"
says = "completed with pslverr after rst_dsp_n"

[[fault]]
patch = "tests/cases/faults/setup_leaves_early.patch"
command = "make bench-rtl BENCH_RUN='+test=pair_updown'"
says = "with history incomplete"

# Write-data and address bits that no register reads
# Registers are word-aligned, penable carries nothing that psel does not,
# and no register field sits at write-data bits 13 to 15 or 26 to 31.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the interface specification maps no register field to these bits, registers are word-aligned, and the access starts in the APB setup phase"

# Synchronizers
# Each toggle, Gray pointer and link handshake bit enters a two-stage
# ec_sync_bit in the receiving domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.access_toggle", "u_converter.link_acknowledge", "u_converter.link_restart", "u_converter.rx_write_gray", "u_converter.tx_read_gray", "u_link.link_go", "u_link.link_request", "u_link.rx_read_gray", "u_link.tx_write_gray", "u_registers.answer_toggle", "u_registers.interrupt", "u_registers.registers_alive"]
reason = "toggles, Gray-coded FIFO pointers and the reset handshake of the converter link, each into its own two-stage synchronizer"

# Held data under a synchronized toggle or pointer
[[crossing]]
scheme = "qualified"
from = ["u_apb.access_write", "u_apb.access_wdata", "u_apb.access_address"]
to = ["u_registers.captured_write", "u_registers.captured_wdata", "u_registers.captured_address"]
reason = "the APB request is held until its toggle has crossed, and captured on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_registers.answer_error", "u_registers.answer_data"]
to = ["u_apb.apb_pslverr", "u_apb.apb_prdata"]
reason = "the register answer is held until its toggle has crossed, and captured on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_converter.rx_storage"]
to = ["u_link.rx_data"]
reason = "an RX FIFO word is read only after the synchronized Gray write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_link.tx_storage"]
to = ["u_converter.afe_tx_data"]
reason = "a TX FIFO word is read only after the synchronized Gray write pointer shows it written"

# Resets
# Each domain's reset is released through its own synchronizer. In shift
# the wrappers select the raw reset ports, which are held inactive.
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
to = ["u_reset_dsp.stage1", "u_reset_dsp.stage2"]
modes = ["func"]
reason = "rst_dsp_n is asserted asynchronously and released through the hub's two-stage synchronizer"

# The register side holds the access handshake while the APB side is in
# reset. Its reset synchronizer in clk_dsp stretches a short pulse, and
# two more clk_dsp flops take its asynchronous assertion before the
# register side uses it.
[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_reset_apb.stage1", "u_reset_apb.stage2", "u_reset_apb_seen.stage1", "u_reset_apb_seen.stage2"]
modes = ["func"]
reason = "rst_apb_n is asserted asynchronously and released through the APB side's two-stage synchronizer in pclk and through one in clk_dsp, whose only load is the two-flop synchronizer that the register side's access handshake reads"

[[crossing]]
scheme = "reset"
from = ["rst_afe_n"]
to = ["u_reset_afe.stage1", "u_reset_afe.stage2"]
modes = ["func"]
reason = "rst_afe_n is asserted asynchronously and released through the converter side's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n"]
to = ["u_pair*.rst_dsp_n"]
modes = ["func"]
reason = "each ec_pair releases rst_dsp_n through its own two-stage synchronizer, which its own sign-off checks as a reset crossing"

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
