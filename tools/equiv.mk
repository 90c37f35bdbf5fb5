# Equivalence of the placed ec_pair netlist with its RTL

EQUIV_DIR := $(realpath $(BUILD))/equiv_pair
EQUIV_NETLIST ?= $(PAIR_DIR)/ec_pair_placed.v
EQUIV_SRAM_SLOW := $(SRAM_DIR)/lib/$(PAIR_SRAM)_slow_1p08V_125C.lib

.PHONY: equiv-ec_pair

# Compare in functional mode with the scan outputs taken off both sides. The
# checker refuses inputs in its own folder, so they go one folder below.
equiv-ec_pair:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	test -s $(EQUIV_NETLIST)
	gatesyn ref --top ec_pair --lib $(STD_SLOW_LIB) --lib $(EQUIV_SRAM_SLOW) --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(abspath $(PAIR_RTL)) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	$(PYTHON) scripts/drop_output.py --port scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(PAIR_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'ec_pair'" "verilog_design2_top: 'ec_pair'" \
	    "liberty_files: ['$(STD_SLOW_LIB)', '$(EQUIV_SRAM_SLOW)']" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk_dsp']" \
	    "constants: {scan_en: 0, test_mode: 0}" "hints: ['in/stages']" "budget_wall_s: 1200" \
	    > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    grep "Verdict" $(EQUIV_DIR)/eqcheck.log; exit $$status
