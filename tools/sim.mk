# Simulator commands for the scan shift and reset checks

SIM_EXE ?= poppy
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 1200
SIM_DIR = $(BUILD)/dft
SIM_RUN = timeout $(SIM_TIMEOUT) $(SIM_EXE) sim --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Kit models
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(SRAM_DIR)/verilog/$(PAIR_SRAM).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_DIR)/verilog/$(TOP_SRAM).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETLIST_MODELS = $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v $(SRAM_MODELS)

# Netlists with stitched chains
# An empty SCAN_TOP_PARTITION leaves the partitions as black boxes, whose
# chains are then checked by connection only.
SCAN_PAIR_NETLIST ?= $(PAIR_DIR)/ec_pair_placed.v
SCAN_TOP_NETLIST ?= $(TOP_DIR)/ec_top_placed.v
SCAN_TOP_PARTITION ?= $(SCAN_PAIR_NETLIST)
SCAN_LIBERTY ?= $(STD_TYP_LIB)

.PHONY: scan-sim-ec_pair scan-sim-ec_top scan-sim-faults xcheck xcheck-ec_pair xcheck-ec_top xcheck-netlist \
	xcheck-faults

# Arguments: log, testbench name.
# A run passes only on a clean exit and the testbench's own PASS line.
sim_verdict = status=$$?; grep -v -e "warning" -e "^ *Time:" $(1) | grep -E "^($(2)|ERROR)"; \
	test $$status -eq 0 && grep -q "^$(2): PASS" $(1) || { echo "$(2): FAIL, see $(1)"; false; }

# Trace the chains and shift through them
# Arguments: design, netlists, chain plan, clock ports, folder.
scan_sim = rm -rf $(5) && mkdir -p $(5) && \
	{ $(PYTHON) $(REPO)/scripts/scan_chains.py --top $(1) $(foreach netlist,$(2),--netlist $(netlist)) \
	    --liberty $(SCAN_LIBERTY) --plan $(3) $(foreach clock,$(4),--clock $(clock)) --out $(5) \
	    > $(5)/trace.log 2>&1; status=$$?; cat $(5)/trace.log; test $$status -eq 0; } && \
	printf '%s\n' -DFUNCTIONAL +incdir+$(5) $(addprefix -v ,$(NETLIST_MODELS)) $(2) $(5)/stubs.v \
	    $(REPO)/tests/scan/scan_shift_tb.sv > $(5)/files.f && \
	{ $(SIM_RUN) -f $(5)/files.f --top scan_tb -nospecify --timescale 1ns/10ps > $(5)/sim.log 2>&1; \
	    $(call sim_verdict,$(5)/sim.log,scan_tb); }

scan-sim-ec_pair:
	@echo "scan-sim: ec_pair from $(SCAN_PAIR_NETLIST)"
	@$(call scan_sim,ec_pair,$(SCAN_PAIR_NETLIST),$(REPO)/tests/cases/ec_pair.chains,clk_dsp,$(SIM_DIR)/scan_ec_pair)

scan-sim-ec_top:
	@echo "scan-sim: ec_top from $(SCAN_TOP_NETLIST) $(or $(SCAN_TOP_PARTITION),with the partitions as black boxes)"
	@$(call scan_sim,ec_top,$(SCAN_TOP_NETLIST) $(SCAN_TOP_PARTITION),$(REPO)/tests/cases/ec_top.chains,clk_dsp clk_afe pclk,$(SIM_DIR)/scan_ec_top)

# Faulty copies of the ec_pair netlist, each of which must fail
# The first has one chain link cut, which the trace must find. The second
# lets the reset synchronizer act in test mode, which only the shift shows.
scan-sim-faults:
	mkdir -p $(SIM_DIR)/faults
	@echo "scan-sim-faults: one chain link cut"
	$(PYTHON) $(REPO)/tests/scan/break_netlist.py $(SCAN_PAIR_NETLIST) $(SIM_DIR)/faults/cut_link.v --cut-link 500
	@! ( $(call scan_sim,ec_pair,$(SIM_DIR)/faults/cut_link.v,$(REPO)/tests/cases/ec_pair.chains,clk_dsp,$(SIM_DIR)/faults/cut_link) )
	grep -q "scan: FAIL chain" $(SIM_DIR)/faults/cut_link/trace.log
	@echo "scan-sim-faults: reset synchronizer active in test mode"
	$(PYTHON) $(REPO)/tests/scan/break_netlist.py $(SCAN_PAIR_NETLIST) $(SIM_DIR)/faults/no_reset_bypass.v --no-reset-bypass
	@! ( $(call scan_sim,ec_pair,$(SIM_DIR)/faults/no_reset_bypass.v,$(REPO)/tests/cases/ec_pair.chains,clk_dsp,$(SIM_DIR)/faults/no_reset_bypass) )
	grep -q "scan: trace PASS" $(SIM_DIR)/faults/no_reset_bypass/trace.log
	grep -q "scan_tb: FAIL" $(SIM_DIR)/faults/no_reset_bypass/sim.log
	@echo "scan-sim-faults: both faults found"

# Four-state reset runs
# Arguments: design, sources and models, testbench, folder, options.
reset_sim = mkdir -p $(4) && \
	printf '%s\n' -DFUNCTIONAL $(2) $(REPO)/tests/reset_x/$(3).sv > $(4)/$(1).f && \
	{ $(SIM_RUN) -f $(4)/$(1).f --top $(3) --timescale 1ns/1ps $(5) > $(4)/$(1).log 2>&1; \
	    $(call sim_verdict,$(4)/$(1).log,$(3)); }

RESET_MODELS = $(addprefix -v ,$(SRAM_MODELS)) $(REPO)/tests/reset_x/sg13g2_slgcp_1.sv
PAIR_RESET_SOURCES = $(abspath $(PAIR_RTL)) $(RESET_MODELS)
TOP_RESET_SOURCES = $(abspath $(TOP_RTL)) $(RESET_MODELS)

xcheck: xcheck-ec_pair xcheck-ec_top

xcheck-ec_pair:
	@echo "xcheck: ec_pair at RTL"
	@$(call reset_sim,ec_pair,$(PAIR_RESET_SOURCES),ec_pair_reset_tb,$(SIM_DIR)/xcheck)

xcheck-ec_top:
	@echo "xcheck: ec_top at RTL"
	@$(call reset_sim,ec_top,$(TOP_RESET_SOURCES),ec_top_reset_tb,$(SIM_DIR)/xcheck)

# The same runs on the netlists with stitched chains
# Unlike the RTL, these see scan_out driven by the last flop of each chain.
xcheck-netlist:
	@echo "xcheck: ec_pair from $(SCAN_PAIR_NETLIST)"
	@$(call reset_sim,ec_pair,$(addprefix -v ,$(NETLIST_MODELS)) $(SCAN_PAIR_NETLIST),ec_pair_reset_tb,$(SIM_DIR)/xcheck_netlist,-nospecify)
	@echo "xcheck: ec_top from $(SCAN_TOP_NETLIST) $(SCAN_PAIR_NETLIST)"
	@$(call reset_sim,ec_top,$(addprefix -v ,$(NETLIST_MODELS)) $(SCAN_TOP_NETLIST) $(SCAN_PAIR_NETLIST),ec_top_reset_tb,$(SIM_DIR)/xcheck_netlist,-nospecify)

# Withhold the resets, which must leave outputs unknown
xcheck-faults:
	@! ( $(call reset_sim,ec_pair,$(PAIR_RESET_SOURCES),ec_pair_reset_tb,$(SIM_DIR)/faults,+no_reset) )
	grep -q "is unknown" $(SIM_DIR)/faults/ec_pair.log
	@! ( $(call reset_sim,ec_top,$(TOP_RESET_SOURCES),ec_top_reset_tb,$(SIM_DIR)/faults,+no_reset) )
	grep -q "is unknown" $(SIM_DIR)/faults/ec_top.log
	@echo "xcheck-faults: both runs failed on unknown outputs"

# Regional gate checker on the RTL, one run of the top's testbench
# Arguments: plusargs of the run, folder.
# The run starts from the project's root, where the testbench finds its
# data, with the first clock's period last as in sign-off. It passes on a
# clean exit with BENCH PASS as the last line.
GATE_MODELS = $(addprefix -v ,$(SRAM_MODELS)) $(REPO)/tests/reset_x/sg13g2_slgcp_1.sv
GATE_BENCH = $(addprefix $(REPO)/tb/,ec_bench_pkg.sv ec_top_tb.sv ec_top_gate_checker.sv)
GATE_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

gate_sim = mkdir -p $(2) && \
	printf '%s\n' -DFUNCTIONAL $(GATE_MODELS) $(abspath $(TOP_RTL)) $(GATE_BENCH) > $(2)/files.f && \
	log=$(2)/$$(echo '$(1)' | tr -d '+' | tr ' =' ',-').log && \
	echo "check-gates: $(1), log in $$log" && \
	{ $(SIM_RUN) -f $(2)/files.f --top ec_top_tb --timescale 1ns/1ps $(1) +period_ns=$(GATE_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; grep -E "^(gate checker|BENCH|ERROR|%Error)|\] error:" $$log | sed -E "s|^ERROR: [^ ]+:[0-9]+: |ERROR: |" | cut -c1-300; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "check-gates: PASS $(1)"; \
	    else echo "check-gates: FAIL $(1), exit $$status, see $$log"; false; fi; }

# The partition's testbench on a routed netlist
# The netlist's scan outputs carry the last flop of each chain, which the
# testbench expects at 0 as the RTL ties them, so a copy ties them low.
# Arguments: netlist, folder, testbench, plusargs of each run.
pair_netlist_bench = mkdir -p $(2) && \
	sed -e '/^ *output \[1:0\] scan_out;/ s/$$/\n wire [1:0] scan_chain_out;\n assign scan_out = 2'"'"'b00;/' \
	    -e '/^ *output/! s/\([(, ]\)scan_out\[/\1scan_chain_out[/g' $(1) > $(2)/ec_pair.v && \
	grep -q "assign scan_out = 2'b00;" $(2)/ec_pair.v && \
	printf '%s\n' -DFUNCTIONAL $(addprefix -v ,$(NETLIST_MODELS)) $(2)/ec_pair.v $(3) > $(2)/files.f && \
	{ status=0; for run in $(4); do \
	    if $(SIM_RUN) -f $(2)/files.f --top ec_pair_tb -nospecify --timescale 1ns/1ps $$(echo $$run | tr ',' ' ') \
	        > $(2)/$$run.log 2>&1 && grep -q "^BENCH PASS" $(2)/$$run.log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    echo "netlist bench: $(notdir $(2)) $$run $$verdict, $$(grep -c '^ERROR' $(2)/$$run.log) errors shown"; \
	done; test $$status -eq 0; }

# Activity window of the workload test
# Until release 1.1 the top's testbench set its clocks in initial blocks, so
# clk_afe fell from unknown to 0 at time 0 and the converter strobe counted
# that edge: every strobe came one clk_afe cycle earlier than it does now.
# The workload test runs on the RTL twice, once with the testbench as
# committed and once from a copy whose strobe phase starts one step on, as
# that edge left it. Each run must end with BENCH PASS; the lines printed
# give the link start and the end of each run, whose difference is what the
# edge alone moves in the idle power's activity window.
WINDOW_DIR = $(BUILD)/activity_window
WINDOW_SHIFT = s/^    strobe_phase = 0;$$/    strobe_phase = 1;/

.PHONY: activity-window
activity-window:
	rm -rf $(WINDOW_DIR) && mkdir -p $(WINDOW_DIR)/committed $(WINDOW_DIR)/shifted
	sed '$(WINDOW_SHIFT)' tb/ec_top_tb.sv > $(WINDOW_DIR)/shifted/ec_top_tb.sv
	@test "$$(diff tb/ec_top_tb.sv $(WINDOW_DIR)/shifted/ec_top_tb.sv | grep -c '^>')" = 1 \
	    || { echo "activity-window: FAIL, the strobe phase's start is not one line of the testbench"; false; }
	printf '%s\n' -DFUNCTIONAL $(GATE_MODELS) $(abspath $(TOP_RTL)) $(REPO)/tb/ec_bench_pkg.sv \
	    $(REPO)/tb/ec_top_tb.sv > $(WINDOW_DIR)/committed/files.f
	sed 's|^$(REPO)/tb/ec_top_tb.sv$$|$(WINDOW_DIR)/shifted/ec_top_tb.sv|' $(WINDOW_DIR)/committed/files.f \
	    > $(WINDOW_DIR)/shifted/files.f
	@status=0; for run in committed shifted; do \
	    $(SIM_RUN) -f $(WINDOW_DIR)/$$run/files.f --top ec_top_tb --timescale 1ns/1ps +test=workload \
	        > $(WINDOW_DIR)/$$run/sim.log 2>&1 & \
	done; wait; \
	for run in committed shifted; do \
	    log=$(WINDOW_DIR)/$$run/sim.log; \
	    grep -E "link started|first strobe|outputs checked" $$log | sed "s/^/activity-window: $$run /"; \
	    if [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then echo "activity-window: FAIL $$run, see $$log"; status=1; fi; \
	done; exit $$status

# One run of a level's testbench at RTL
# BENCH_DESIGN is the description whose RTL and testbench files the run
# reads (design.json or one in designs/), BENCH_RUN the run's plusargs and
# BENCH_PERIOD_NS the clk_dsp period, which goes last as in sign-off and
# defaults to the description's first clock. A description of the patched
# sources names the copy in build/eco/src, and one of the 160 MHz grade's top
# the copy in build/grade_160/src, so that copy is brought up to date first.
# The run starts from the project's root, where the testbench finds its
# data, and passes on a clean exit with BENCH PASS as the last line.
BENCH_DESIGN ?= design.json
BENCH_RUN ?= +test=workload
BENCH_DIR ?= $(BUILD)/bench
BENCH_PERIOD_NS ?= $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(BENCH_DESIGN))
bench_json = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(BENCH_DESIGN))
BENCH_TOP = $(call bench_json,design["bench"]["top"])
BENCH_SOURCES = $(call bench_json," ".join(design["files"] + design["bench"]["files"]))
BENCH_RUN_DIR = $(BENCH_DIR)/$(basename $(notdir $(BENCH_DESIGN)))_$(BENCH_PERIOD_NS)ns

.PHONY: bench-rtl
bench-rtl:
	@if grep -q "build/eco/src" $(BENCH_DESIGN); then $(MAKE) --no-print-directory eco-source > /dev/null; fi
	@if grep -q "build/grade_160/src" $(BENCH_DESIGN); then $(MAKE) --no-print-directory grade-160-source > /dev/null; fi
	@mkdir -p $(BENCH_RUN_DIR)
	@printf '%s\n' -DFUNCTIONAL $(GATE_MODELS) $(BENCH_SOURCES) > $(BENCH_RUN_DIR)/files.f
	@log=$(BENCH_RUN_DIR)/$$(echo '$(BENCH_RUN)' | sed -e 's/^+//' -e 's/ +/,/g').log; \
	echo "bench: $(BENCH_TOP) of $(BENCH_DESIGN), $(BENCH_RUN) at $(BENCH_PERIOD_NS) ns, log in $$log"; \
	start=$$(date +%s); \
	$(SIM_RUN) -f $(BENCH_RUN_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps $(BENCH_RUN) +period_ns=$(BENCH_PERIOD_NS) \
	    > $$log 2>&1; status=$$?; \
	grep -E "^(FIGURE|BENCH|ERROR|%Error)|\] error:|converter phases" $$log | cut -c1-300 | head -20; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "bench: PASS $(BENCH_RUN) at $(BENCH_PERIOD_NS) ns after $$seconds s"; \
	else echo "bench: FAIL $(BENCH_RUN) at $(BENCH_PERIOD_NS) ns, exit $$status after $$seconds s, see $$log"; false; fi
