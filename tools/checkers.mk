# Simulator commands for the checkers bound into the top's testbench

CHECKERS_THREADS = 4
CHECKERS_TIMEOUT ?= 400
CHECKERS_DIR ?= $(BUILD)/checkers
CHECKERS_BINARY = $(CHECKERS_DIR)/obj/Vec_top_tb
# An empty CHECKERS_TEST runs every entry of the bench's plusargs, a name
# only the entries of that +test
CHECKERS_TEST ?=

CHECKER_SOURCES = tests/checkers/ec_checker_pkg.sv tests/checkers/ec_pair_port_checker.sv \
	tests/checkers/ec_trainer_divider_checker.sv tests/checkers/ec_checker_summary.sv
# Argument: a Python expression of design, the parsed design.json.
design_json = $(shell $(PYTHON) -c 'import json; design = json.load(open("design.json")); print($(1))')
CHECKERS_RTL = $(call design_json," ".join(design["files"]))
CHECKERS_BENCH = $(call design_json," ".join(design["bench"]["files"]))
CHECKERS_PERIOD = $(call design_json,design["clocks"][0]["period_ns"])
CHECKERS_MODELS = $(SRAM_MODELS) tests/reset_x/sg13g2_slgcp_1.sv

.PHONY: checkers

# The package goes first and the testbench last, as the simulator reads
# the files in order
$(CHECKERS_BINARY): $(CHECKERS_RTL) $(CHECKERS_BENCH) $(CHECKER_SOURCES) design.json tools/checkers.mk
	@mkdir -p $(CHECKERS_DIR)
	@echo "checkers: building the top's testbench with $(words $(CHECKER_SOURCES)) checker files"
	@$(SIM_EXE) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module ec_top_tb -Mdir $(CHECKERS_DIR)/obj -j $(CHECKERS_THREADS) \
	    $(CHECKERS_MODELS) $(CHECKERS_RTL) $(CHECKER_SOURCES) $(CHECKERS_BENCH) \
	    > $(CHECKERS_DIR)/build.log 2>&1 \
	    || (grep -E "%Error|error" $(CHECKERS_DIR)/build.log | head -20; exit 1)
	@test -x $@ || (echo "checkers: no binary in $(CHECKERS_DIR)/obj"; exit 1)

# Indices of the runs to make, one a line
CHECKERS_SELECT = $(PYTHON) -c 'import json, sys; \
	runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	[print(n + 1) for n, run in enumerate(runs) \
	 if sys.argv[1] == "" or "+test=" + sys.argv[1] in run.split()]' "$(CHECKERS_TEST)"

# One run, as sign-off starts it: its own seed ahead of the plusargs and the
# first clock's period last. It passes on a clean exit with BENCH PASS as
# the bench's last word, no error of the simulator and the checkers' PASS.
define CHECKERS_RUN
index=$$1
plusargs=$$($(PYTHON) -c 'import json, sys; \
    print(json.load(open("design.json"))["bench"]["plusargs"][int(sys.argv[1]) - 1])' $$index)
log=$(CHECKERS_DIR)/run_$$index.log
start=$$(date +%s%N)
timeout $(CHECKERS_TIMEOUT) $(CHECKERS_BINARY) +verilator+seed+1 $$plusargs +period_ns=$(CHECKERS_PERIOD) > $$log 2>&1
status=$$?
tenths=$$(( ($$(date +%s%N) - start) / 100000000 ))
verdict=pass
if [ $$status -eq 124 ]; then verdict="fail, timed out after $(CHECKERS_TIMEOUT) s"
elif [ $$status -ne 0 ]; then verdict="fail, exit $$status"
elif [ "$$(grep '^BENCH ' $$log | tail -1)" != "BENCH PASS" ]; then verdict="fail, the bench did not pass"
elif grep -q '^%Error' $$log; then verdict="fail, simulator error"
elif ! grep -q '^checkers: PASS' $$log; then verdict="fail, checkers"
fi
echo "$$verdict" > $(CHECKERS_DIR)/run_$$index.verdict
echo "checkers: run $$index ($$plusargs) $$verdict after $$((tenths / 10)).$$((tenths % 10)) s"
if [ "$$verdict" != pass ]; then
    grep -E '^(%Error|BENCH FAIL|checkers: (error|FAIL))|checker error|\] error:' $$log | \
        awk '{ kind = $$0; sub(/^\[[^]]*\] /, "", kind); gsub(/[0-9]+/, "", kind); \
               if (!(kind in seen)) { seen[kind] = 1; print "    " $$0 } }' | head -12
fi
endef
export CHECKERS_RUN

checkers: $(CHECKERS_BINARY)
	@rm -f $(CHECKERS_DIR)/run_*.log $(CHECKERS_DIR)/run_*.verdict
	@$(CHECKERS_SELECT) > $(CHECKERS_DIR)/runs.txt
	@test -s $(CHECKERS_DIR)/runs.txt \
	    || (echo "checkers: FAIL, no run of the bench is +test=$(CHECKERS_TEST)"; exit 1)
	@echo "checkers: $$(wc -l < $(CHECKERS_DIR)/runs.txt) runs, $(CHECKERS_THREADS) at a time, logs in $(CHECKERS_DIR)"
	@xargs -P $(CHECKERS_THREADS) -I{} sh -c "$$CHECKERS_RUN" run {} < $(CHECKERS_DIR)/runs.txt
	@passed=0; failed=0; \
	for index in $$(cat $(CHECKERS_DIR)/runs.txt); do \
	    case "$$(cat $(CHECKERS_DIR)/run_$$index.verdict 2>/dev/null)" in \
	        pass) passed=$$((passed + 1)) ;; \
	        *) failed=$$((failed + 1)) ;; \
	    esac; \
	done; \
	if [ $$failed -eq 0 ]; then echo "checkers: PASS ($$passed passed, 0 failed)"; \
	else echo "checkers: FAIL ($$passed passed, $$failed failed)"; exit 1; fi
