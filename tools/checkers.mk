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

# Runs of the top's testbench at each trainer column count
# The bench's list has no room for these runs, and no run may set a
# parameter of the design, so each count is built against a copy of the RTL
# whose top takes that count by default. The committed RTL stays at one
# column. Each run takes its RTL, bench and clk_dsp period from a
# description, design.json or one in designs/. The runs go side by side, one
# simulator thread each.
# Arguments of one run: target, test, time-out in seconds, folder of the
# target's runs, description, column count, folder of the run below it.
define TRAIN_COLUMNS_RUN
target=$$1
test=$$2
timeout=$$3
description=$$5
columns=$$6
folder=$$4/$$7
rtl=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$description)
bench=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $$description)
period=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $$description)
label="TRAIN_COLUMNS = $$columns"
if [ $$description != design.json ]; then label="$$label of $$description at $$period ns"; fi
rm -rf $$folder
mkdir -p $$folder
sources=""
for file in $$rtl; do
    mkdir -p $$folder/$$(dirname $$file)
    cp $$file $$folder/$$file
    sources="$$sources $$folder/$$file"
done
top=$$(echo "$$sources" | tr ' ' '\n' | grep '/rtl/top/ec_top.sv$$')
sed -i "s/^\(  parameter int TRAIN_COLUMNS = \)1$$/\1$$columns/" $$top
printf '%s\n' -DFUNCTIONAL $(GATE_MODELS) $$sources $$bench > $$folder/files.f
log=$$folder/run.log
verdict=pass
tenths=0
if ! grep -q "^  parameter int TRAIN_COLUMNS = $$columns$$" $$top; then
    verdict="fail, the column count of $$top could not be set"
else
    start=$$(date +%s%N)
    timeout $$timeout $(SIM_EXE) sim --seed 1 --threads 1 --build-threads 1 -f $$folder/files.f --top ec_top_tb \
        --timescale 1ns/1ps +test=$$test +period_ns=$$period > $$log 2>&1
    status=$$?
    tenths=$$(( ($$(date +%s%N) - start) / 100000000 ))
    if [ $$status -eq 124 ]; then verdict="fail, timed out after $$timeout s"
    elif [ $$status -ne 0 ]; then verdict="fail, exit $$status"
    elif [ "$$(grep '^BENCH ' $$log | tail -1)" != "BENCH PASS" ]; then verdict="fail, the bench did not pass"
    elif grep -qE '^(%Error|ERROR)' $$log; then verdict="fail, simulator error"
    fi
fi
echo "$$verdict" > $$folder/verdict
echo "$$target: $$label, $$verdict after $$((tenths / 10)).$$((tenths % 10)) s"
if [ "$$verdict" != pass ] && [ -f $$log ]; then
    grep -E '^(%Error|ERROR|BENCH FAIL)|\] error:' $$log | head -6 | sed 's/^/    /'
fi
endef
export TRAIN_COLUMNS_RUN

# Arguments: target, test, time-out in seconds, folder, runs as
# description:columns:name, each in the folder of its name below the folder.
define train_columns
@mkdir -p $(4)
@echo "$(1): $(words $(5)) runs side by side, logs in $(4)"
@printf '%s\n' $(5) | tr ':' ' ' | xargs -P $(words $(5)) -L 1 sh -c "$$TRAIN_COLUMNS_RUN" run $(1) $(2) $(3) $(4)
@passed=0; failed=0; \
for run in $(5); do \
    if [ "$$(cat $(4)/$${run##*:}/verdict 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
    else failed=$$((failed + 1)); fi; \
done; \
if [ $$failed -eq 0 ]; then echo "$(1): PASS ($$passed passed, 0 failed)"; \
else echo "$(1): FAIL ($$passed passed, $$failed failed)"; exit 1; fi
endef

# Training ended by a converter reset, at each trainer column count
TRAIN_ABORT_DIR ?= $(BUILD)/train_abort
TRAIN_ABORT_COLUMNS = 1 2 3
TRAIN_ABORT_TIMEOUT ?= 300
TRAIN_ABORT_RUNS = $(foreach columns,$(TRAIN_ABORT_COLUMNS),design.json:$(columns):columns_$(columns))

.PHONY: train-abort
train-abort:
	$(call train_columns,train-abort,train_abort,$(TRAIN_ABORT_TIMEOUT),$(TRAIN_ABORT_DIR),$(TRAIN_ABORT_RUNS))

# Starts written across the end of a training, at each trainer column count
# and at one column on the 160 MHz grade's sources at 6.25 ns
TRAIN_END_DIR ?= $(BUILD)/train_end
TRAIN_END_COLUMNS = 1 2 3
TRAIN_END_TIMEOUT ?= 600
TRAIN_END_RUNS = $(foreach columns,$(TRAIN_END_COLUMNS),design.json:$(columns):columns_$(columns)) \
	designs/ec_top_160.json:1:grade_160

.PHONY: train-end
train-end:
	@$(MAKE) --no-print-directory grade-160-source > /dev/null
	$(call train_columns,train-end,train_end,$(TRAIN_END_TIMEOUT),$(TRAIN_END_DIR),$(TRAIN_END_RUNS))

# Race runs of the top's testbench, outside the bench's list
# adapt_load sweeps a CTRL write that clears adapt, with the write of a
# coefficient's byte 3 behind it, over the frame, and pattern_slip sweeps a
# training start over the read that finds the symbol queue empty.
# held_reset trains a pair and writes byte 3 of one of its coefficients
# alone, which is refused, then again after an rst_dsp_n in mid-traffic,
# which must have ended the refusal. Each runs on the released sources at
# 7.142 ns and on the 160 MHz grade's sources at 6.25 ns. Both source sets
# are built side by side first, then the six runs go four at a time, one
# simulator thread each.
RACE_RUNS_DIR ?= $(BUILD)/race_runs
RACE_RUNS_DESIGNS = design.json designs/ec_top_160.json
RACE_RUNS_TESTS = adapt_load pattern_slip held_reset
RACE_RUNS_JOBS ?= 4
RACE_RUNS_TIMEOUT ?= 300

# Argument: the design description
define RACE_RUNS_BUILD
design=$$1
folder=$(RACE_RUNS_DIR)/$$(basename $$design .json)
rm -rf $$folder
mkdir -p $$folder
sources=$$($(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    print(" ".join(design["files"] + design["bench"]["files"]))' $$design)
$(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $$design \
    > $$folder/period
if $(SIM_EXE) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module ec_top_tb -Mdir $$folder/obj -j 1 $(CHECKERS_MODELS) $$sources \
        > $$folder/build.log 2>&1 && test -x $$folder/obj/Vec_top_tb; then
    echo "race-runs: built $$design"
else
    echo "race-runs: the build of $$design did not finish, see $$folder/build.log"
fi
endef
export RACE_RUNS_BUILD

# Arguments: the design description and the run
define RACE_RUNS_RUN
design=$$1
test=$$2
folder=$(RACE_RUNS_DIR)/$$(basename $$design .json)
log=$$folder/$$test.log
verdict=pass
tenths=0
period=$$(cat $$folder/period 2>/dev/null)
if ! test -x $$folder/obj/Vec_top_tb || [ -z "$$period" ]; then
    verdict="fail, no binary for $$design"
else
    start=$$(date +%s%N)
    timeout $(RACE_RUNS_TIMEOUT) $$folder/obj/Vec_top_tb +verilator+seed+1 +test=$$test +period_ns=$$period \
        > $$log 2>&1
    status=$$?
    tenths=$$(( ($$(date +%s%N) - start) / 100000000 ))
    if [ $$status -eq 124 ]; then verdict="fail, timed out after $(RACE_RUNS_TIMEOUT) s"
    elif [ $$status -ne 0 ]; then verdict="fail, exit $$status"
    elif [ "$$(grep '^BENCH ' $$log | tail -1)" != "BENCH PASS" ]; then verdict="fail, the bench did not pass"
    elif grep -q '^%Error' $$log; then verdict="fail, simulator error"
    fi
fi
echo "$$verdict" > $$folder/$$test.verdict
echo "race-runs: $$test of $$design at $$period ns, $$verdict after $$((tenths / 10)).$$((tenths % 10)) s"
if [ -f $$log ]; then
    grep -E "^\[[^]]*\] $$test: " $$log | grep -v "outputs checked" | sed 's/^/    /'
    if [ "$$verdict" != pass ]; then
        grep -E '^(%Error|BENCH FAIL)|\] error:' $$log | head -6 | cut -c1-400 | sed 's/^/    /'
    fi
fi
endef
export RACE_RUNS_RUN

.PHONY: race-runs
race-runs:
	@$(MAKE) --no-print-directory grade-160-source > /dev/null
	@mkdir -p $(RACE_RUNS_DIR)
	@echo "race-runs: $(RACE_RUNS_TESTS) on $(RACE_RUNS_DESIGNS), $(RACE_RUNS_JOBS) at a time, logs in $(RACE_RUNS_DIR)"
	@printf '%s\n' $(RACE_RUNS_DESIGNS) | xargs -P $(words $(RACE_RUNS_DESIGNS)) -I{} sh -c "$$RACE_RUNS_BUILD" build {}
	@for design in $(RACE_RUNS_DESIGNS); do for test in $(RACE_RUNS_TESTS); do echo "$$design $$test"; done; done \
	    | xargs -P $(RACE_RUNS_JOBS) -L 1 sh -c "$$RACE_RUNS_RUN" run
	@passed=0; failed=0; \
	for design in $(RACE_RUNS_DESIGNS); do for test in $(RACE_RUNS_TESTS); do \
	    if [ "$$(cat $(RACE_RUNS_DIR)/$$(basename $$design .json)/$$test.verdict 2>/dev/null)" = pass ]; then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "race-runs: PASS ($$passed passed, 0 failed)"; \
	else echo "race-runs: FAIL ($$passed passed, $$failed failed)"; exit 1; fi

# Two-port SRAM ports in every run of the top's testbench
# The port checker is bound to each lane and history unit of the four
# partitions, 16 in all, and flags a read and a write of one address at one
# edge. A run passes on a clean exit with BENCH PASS, 16 checker lines and
# no flagged edge, and the target needs an edge with both ports active.
# Each run has SRAM_PORTS_TIMEOUT seconds. Its train run took 206 s alone
# and over 400 s in CI's layout lane beside the two mutant lanes.
SRAM_PORTS_DIR ?= $(BUILD)/sram_ports
SRAM_PORTS_TIMEOUT ?= 1200
SRAM_PORTS_BINARY = $(SRAM_PORTS_DIR)/obj/Vec_top_tb
SRAM_PORTS_UNITS = 16

$(SRAM_PORTS_BINARY): $(CHECKERS_RTL) $(CHECKERS_BENCH) tests/checkers/ec_sram_port_checker.sv design.json tools/checkers.mk
	@mkdir -p $(SRAM_PORTS_DIR)
	@echo "sram-ports: building the top's testbench with the SRAM port checker"
	@$(SIM_EXE) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module ec_top_tb -Mdir $(SRAM_PORTS_DIR)/obj -j $(CHECKERS_THREADS) \
	    $(CHECKERS_MODELS) $(CHECKERS_RTL) tests/checkers/ec_sram_port_checker.sv $(CHECKERS_BENCH) \
	    > $(SRAM_PORTS_DIR)/build.log 2>&1 \
	    || (grep -E "%Error|error" $(SRAM_PORTS_DIR)/build.log | head -20; exit 1)
	@test -x $@ || (echo "sram-ports: no binary in $(SRAM_PORTS_DIR)/obj"; exit 1)

define SRAM_PORTS_RUN
index=$$1
plusargs=$$($(PYTHON) -c 'import json, sys; \
    print(json.load(open("design.json"))["bench"]["plusargs"][int(sys.argv[1]) - 1])' $$index)
log=$(SRAM_PORTS_DIR)/run_$$index.log
start=$$(date +%s%N)
timeout $(SRAM_PORTS_TIMEOUT) $(SRAM_PORTS_BINARY) +verilator+seed+1 $$plusargs +period_ns=$(CHECKERS_PERIOD) > $$log 2>&1
status=$$?
tenths=$$(( ($$(date +%s%N) - start) / 100000000 ))
units=$$(grep -c '^sram: .* judged ' $$log)
both=$$(grep '^sram: .* judged ' $$log | awk '{ sum += $$4 } END { print sum + 0 }')
flagged=$$(grep '^sram: .* judged ' $$log | awk '{ sum += $$10 } END { print sum + 0 }')
verdict=pass
if [ $$status -eq 124 ]; then verdict="fail, timed out after $(SRAM_PORTS_TIMEOUT) s"
elif [ $$status -ne 0 ]; then verdict="fail, exit $$status"
elif [ "$$(grep '^BENCH ' $$log | tail -1)" != "BENCH PASS" ]; then verdict="fail, the bench did not pass"
elif grep -q '^%Error' $$log; then verdict="fail, simulator error"
elif [ $$units -ne $(SRAM_PORTS_UNITS) ]; then verdict="fail, $$units checker lines, expected $(SRAM_PORTS_UNITS)"
elif [ $$flagged -ne 0 ] || grep -q '\] sram: error' $$log; then verdict="fail, $$flagged edges with one address on both ports"
fi
echo "$$verdict" > $(SRAM_PORTS_DIR)/run_$$index.verdict
echo "$$both" > $(SRAM_PORTS_DIR)/run_$$index.both
echo "sram-ports: run $$index ($$plusargs) $$verdict after $$((tenths / 10)).$$((tenths % 10)) s, $$both edges with both ports active"
if [ "$$verdict" != pass ]; then
    grep -E '^(%Error|BENCH FAIL)|\] sram: error' $$log | head -4 | cut -c1-300 | sed 's/^/    /'
fi
endef
export SRAM_PORTS_RUN

.PHONY: sram-ports
sram-ports: $(SRAM_PORTS_BINARY)
	@rm -f $(SRAM_PORTS_DIR)/run_*.log $(SRAM_PORTS_DIR)/run_*.verdict $(SRAM_PORTS_DIR)/run_*.both
	@$(CHECKERS_SELECT) > $(SRAM_PORTS_DIR)/runs.txt
	@test -s $(SRAM_PORTS_DIR)/runs.txt \
	    || (echo "sram-ports: FAIL, no run of the bench is +test=$(CHECKERS_TEST)"; exit 1)
	@echo "sram-ports: $$(wc -l < $(SRAM_PORTS_DIR)/runs.txt) runs, $(CHECKERS_THREADS) at a time, logs in $(SRAM_PORTS_DIR)"
	@xargs -P $(CHECKERS_THREADS) -I{} sh -c "$$SRAM_PORTS_RUN" run {} < $(SRAM_PORTS_DIR)/runs.txt
	@passed=0; failed=0; both=0; \
	for index in $$(cat $(SRAM_PORTS_DIR)/runs.txt); do \
	    both=$$((both + $$(cat $(SRAM_PORTS_DIR)/run_$$index.both 2>/dev/null || echo 0))); \
	    case "$$(cat $(SRAM_PORTS_DIR)/run_$$index.verdict 2>/dev/null)" in \
	        pass) passed=$$((passed + 1)) ;; \
	        *) failed=$$((failed + 1)) ;; \
	    esac; \
	done; \
	if [ $$both -eq 0 ]; then echo "sram-ports: FAIL, no run had both ports of an SRAM active at one edge"; exit 1; fi; \
	if [ $$failed -eq 0 ]; then echo "sram-ports: PASS ($$passed passed, 0 failed)"; \
	else echo "sram-ports: FAIL ($$passed passed, $$failed failed)"; exit 1; fi
