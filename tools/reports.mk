# Reports across the levels

REPORTS_DIR ?= $(BUILD)/reports
REPORTS_WORK ?= $(BUILD)/reports_work
REPORT_THREADS ?= 4
PAIR_FINAL_DB = $(PAIR_WORK)/results/ihp-sg13g2/ec_pair/eco/6_final.odb
# The top's final database is its timing ECO's, from which the layout writes
# the final DEF, netlist and GDS.
TOP_FINAL_DB = $(TOP_DIR)/orfs/results/ihp-sg13g2/ec_top/eco/6_final.odb
PAIR_PARASITICS = $(PAIR_DIR)/parasitics
TOP_PARASITICS = $(TOP_DIR)/parasitics
REPORT_PAIR_NETLIST ?= $(PAIR_DIR)/ec_pair_final.v
REPORT_TOP_NETLIST ?= $(TOP_DIR)/ec_top_final.v
REPORT_PAIR_SPEF_SLOW ?= $(PAIR_PARASITICS)/slow.spef
REPORT_PAIR_SPEF_FAST ?= $(PAIR_PARASITICS)/fast.spef
REPORT_TOP_SPEF_SLOW ?= $(TOP_PARASITICS)/slow.spef
REPORT_TOP_SPEF_FAST ?= $(TOP_PARASITICS)/fast.spef
TOP_SRAM_SLOW := $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib
TOP_SRAM_FAST := $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib
REPORT_LIBS_SLOW = $(STD_SLOW_LIB) $(PAIR_SRAM_SLOW) $(TOP_SRAM_SLOW)
REPORT_LIBS_FAST = $(STD_FAST_LIB) $(PAIR_SRAM_FAST) $(TOP_SRAM_FAST)
REPORT_SDC_FUNC ?= $(REPO)/constraints/ec_top_func.sdc

# The timer runs the reports on the routed netlists of both levels, each
# copy of ec_pair linked to the partition's own netlist.
REPORT_STA ?= sta -no_splash -exit -threads $(REPORT_THREADS)
REPORT_INPUTS = REPORT_PAIR_NETLIST=$(REPORT_PAIR_NETLIST) REPORT_TOP_NETLIST=$(REPORT_TOP_NETLIST)

# A netlist older than its level's final database belongs to an earlier
# layout and would not match the extracted parasitics.
define check_netlists
	@for level in $(REPORT_PAIR_NETLIST):$(PAIR_FINAL_DB) $(REPORT_TOP_NETLIST):$(TOP_FINAL_DB); do \
	    netlist=$${level%%:*}; database=$${level#*:}; \
	    [ ! -e $$netlist ] || [ ! -e $$database ] || [ $$netlist -nt $$database ] \
	    || { echo "reports: FAIL $$netlist is older than $$database"; exit 1; }; \
	done
endef

.PHONY: parasitics parasitics-ec_pair parasitics-ec_top clock-report flat-timing idle-power ir-report handoff

# Extracted parasitics
# The router extracts a level again when its final database is newer than
# the SPEF or is another file. The database is checked here and never named
# as a prerequisite, so that no report can start the layout flow.
# Arguments: database, folder.
define layout_parasitics
	@if [ ! -f $(1) ]; then echo "parasitics: FAIL missing $(1)"; exit 1; fi
	@stamp="$(1) $$(cat $(REPO)/flow/common/parasitics.tcl $(REPO)/flow/common/wire_corners.tcl | md5sum)"; \
	if [ $(2)/slow.spef -nt $(1) ] && [ $(2)/fast.spef -nt $(1) ] && [ "$$(cat $(2)/database 2>/dev/null)" = "$$stamp" ]; then \
	    echo "parasitics: $(2) is up to date with $(1)"; \
	else \
	    mkdir -p $(2) && rm -f $(2)/database && \
	    PARASITICS_DB=$(1) PARASITICS_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PARASITICS_TECH_LEF=$(TECH_LEF) \
	    PARASITICS_CORNERS="slow typ fast" \
	    PARASITICS_OUT=$(2) $(PNR_RUN) $(REPO)/flow/common/parasitics.tcl > $(2)/parasitics.log 2>&1 \
	    || { tail -20 $(2)/parasitics.log; exit 1; }; \
	    echo "$$stamp" > $(2)/database; \
	    grep "^parasitics:" $(2)/parasitics.log; \
	fi
endef

parasitics-ec_pair:
	$(call layout_parasitics,$(PAIR_FINAL_DB),$(PAIR_PARASITICS))

parasitics-ec_top:
	$(call layout_parasitics,$(TOP_FINAL_DB),$(TOP_PARASITICS))

parasitics: parasitics-ec_pair parasitics-ec_top

clock-report: parasitics
	$(check_netlists)
	mkdir -p $(REPORTS_DIR)
	$(REPORT_INPUTS) REPORT_LIBS="$(REPORT_LIBS_SLOW)" REPORT_SDC=$(REPORT_SDC_FUNC) \
	    REPORT_PAIR_SPEF=$(REPORT_PAIR_SPEF_SLOW) REPORT_TOP_SPEF=$(REPORT_TOP_SPEF_SLOW) \
	    $(REPORT_STA) $(REPO)/scripts/clock_report.tcl > $(REPORTS_DIR)/clock_report.log 2>&1; \
	    status=$$?; grep -v '^Warning' $(REPORTS_DIR)/clock_report.log | sed -n '/FAIL missing\|^Registers/,$$p'; \
	    grep -q '^clock_report: PASS' $(REPORTS_DIR)/clock_report.log || status=1; exit $$status

# One session for each mode and corner
flat-timing: parasitics
	$(check_netlists)
	mkdir -p $(REPORTS_DIR)
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(REPORT_LIBS_SLOW)"; pair=$(REPORT_PAIR_SPEF_SLOW); top=$(REPORT_TOP_SPEF_SLOW); \
	    else libs="$(REPORT_LIBS_FAST)"; pair=$(REPORT_PAIR_SPEF_FAST); top=$(REPORT_TOP_SPEF_FAST); fi; \
	    rm -f $(REPORTS_DIR)/flat_$${mode}_$${corner}.txt; \
	    $(REPORT_INPUTS) REPORT_LIBS="$$libs" REPORT_SDC=$(REPO)/constraints/ec_top_$$mode.sdc \
	    REPORT_PAIR_SPEF=$$pair REPORT_TOP_SPEF=$$top FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_SUMMARY=$(REPORTS_DIR)/flat_$${mode}_$${corner}.txt \
	    $(REPORT_STA) $(REPO)/scripts/flat_timing.tcl > $(REPORTS_DIR)/flat_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -h '^flat_timing: FAIL' $(REPORTS_DIR)/flat_$${mode}_$${corner}.log; \
	    cat $(REPORTS_DIR)/flat_$${mode}_$${corner}.txt 2>/dev/null || { echo "flat_timing $$mode $$corner: no result"; status=1; }; \
	done; done; exit $$status

# Workload activity of the routed netlists
# The simulator runs the testbench's workload test on both routed netlists
# and counts the toggles of every net. Counting starts with the traffic, at
# 470 us, so that the coefficient loads before it are left out. The file is
# kept only from a run that ends with the testbench's pass.
POWER_WORK ?= $(REPORTS_WORK)/activity
POWER_ACTIVITY ?= $(POWER_WORK)/workload.saif
POWER_ACTIVITY_FROM ?= 470000000
POWER_SIM_TIMEOUT ?= 7200
POWER_SIM_THREADS ?= 2

$(POWER_WORK)/workload.saif: $(REPORT_TOP_NETLIST) $(REPORT_PAIR_NETLIST) $(REPO)/tb/ec_bench_pkg.sv $(REPO)/tb/ec_top_tb.sv
	$(check_netlists)
	mkdir -p $(POWER_WORK)
	rm -f $@
	printf '%s\n' -DFUNCTIONAL $(addprefix -v ,$(NETLIST_MODELS)) $(REPORT_TOP_NETLIST) $(REPORT_PAIR_NETLIST) \
	    $(REPO)/tb/ec_bench_pkg.sv $(REPO)/tb/ec_top_tb.sv > $(POWER_WORK)/files.f
	@echo "activity: workload test on $(notdir $(REPORT_TOP_NETLIST)) and $(notdir $(REPORT_PAIR_NETLIST))"
	timeout $(POWER_SIM_TIMEOUT) $(SIM_EXE) sim -f $(POWER_WORK)/files.f --top ec_top_tb --seed 1 \
	    --threads $(POWER_SIM_THREADS) --build-threads $(REPORT_THREADS) -nospecify --timescale 1ns/1ps +test=workload \
	    --activity $@.part --activity-scope ec_top_tb.dut --activity-from $(POWER_ACTIVITY_FROM) \
	    > $(POWER_WORK)/workload.log 2>&1; \
	    status=$$?; grep -E '^BENCH|rror|traffic starts|outputs checked' $(POWER_WORK)/workload.log; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(POWER_WORK)/workload.log \
	    || { echo "activity: FAIL, see $(POWER_WORK)/workload.log"; false; }
	mv $@.part $@

# The full load runs first, because the idle case is compared with it.
idle-power: parasitics $(POWER_ACTIVITY)
	$(check_netlists)
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/power_full.txt $(REPORTS_DIR)/power_idle.txt
	for case in full idle; do \
	    $(REPORT_INPUTS) REPORT_LIBS="$(REPORT_LIBS_SLOW)" REPORT_SDC=$(REPORT_SDC_FUNC) \
	    REPORT_PAIR_SPEF=$(REPORT_PAIR_SPEF_SLOW) REPORT_TOP_SPEF=$(REPORT_TOP_SPEF_SLOW) \
	    POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_CASE=$$case POWER_OUT=$(REPORTS_DIR) \
	    $(REPORT_STA) $(REPO)/scripts/idle_power.tcl > $(REPORTS_DIR)/power_$$case.log 2>&1; \
	    status=$$?; grep '^idle_power\|mW\|^four\|^all' $(REPORTS_DIR)/power_$$case.log; \
	    [ $$status -eq 0 ] || exit $$status; \
	done

# Static drop of each level
# Sign-off's ir check measures each level against 15 mV. Its figures are
# read from the newest report.json whose ir check judged the present routed
# DEF.
SIGNOFF_REPORTS ?= $(wildcard $(BUILD)/signoff*/report.json)

# Arguments: level, DEF as sign-off names it.
define ir_figure
	present=$$(sha256sum $(2) | cut -d' ' -f1); report=""; \
	for candidate in $$(ls -t $(SIGNOFF_REPORTS) 2>/dev/null); do \
	    if [ "$$(jq -r 'if .checks.ir then .inputs["$(2)"] // "" else "" end' $$candidate)" = "$$present" ]; then \
	        report=$$candidate; break; \
	    fi; \
	done; \
	if [ -z "$$report" ]; then echo "ir $(1): FAIL no sign-off ir check judged the present $(notdir $(2))"; exit 1; fi; \
	jq -r '.checks.ir.items[]? | "ir $(1): \(.name) \(.text)"' $$report; \
	status=$$(jq -r '.checks.ir.status // "not run"' $$report); \
	printf 'ir %s: %s mV worst against 15 mV, sign-off ir %s (%s)\n' $(1) \
	    "$$(jq -r '.checks.ir.figures.ir_drop_mv.value // "no" | if type == "number" then (. * 1000 | round / 1000) else . end' $$report)" \
	    "$$status" $$report; \
	[ "$$status" = pass ]
endef

ir-report:
	@status=0; \
	( $(call ir_figure,ec_pair,$(BUILD_DIR)/ec_pair/ec_pair_final.def) ) || status=1; \
	( $(call ir_figure,ec_top,$(BUILD_DIR)/ec_top/ec_top_final.def) ) || status=1; \
	exit $$status

# Hand-off views of both levels
# The constraints source /opt/signoff/sdc.tcl for their port budgets.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_PAIR = $(PAIR_DIR)/ec_pair.gds $(PAIR_ABSTRACT)/ec_pair.lef $(PAIR_ABSTRACT)/ec_pair_slow.lib \
	$(PAIR_ABSTRACT)/ec_pair_typ.lib $(PAIR_ABSTRACT)/ec_pair_fast.lib $(PAIR_DIR)/ec_pair_final.v \
	$(PAIR_PARASITICS)/slow.spef $(PAIR_PARASITICS)/fast.spef \
	$(REPO)/constraints/ec_pair.sdc $(REPO)/constraints/ec_pair_func.sdc $(REPO)/constraints/ec_pair_shift.sdc
HANDOFF_TOP = $(TOP_DIR)/ec_top.gds $(TOP_DIR)/ec_top_final.v $(TOP_PARASITICS)/slow.spef $(TOP_PARASITICS)/fast.spef \
	$(REPO)/constraints/ec_top.sdc $(REPO)/constraints/ec_top_func.sdc $(REPO)/constraints/ec_top_shift.sdc

# A view older than its level's final database was written from an earlier
# layout and fails like a missing one.
handoff: parasitics
	@missing=0; \
	for file in $(HANDOFF_PAIR) $(HANDOFF_TOP); do \
	    [ -s $$file ] || { echo "handoff: FAIL missing $$file"; missing=1; }; \
	done; \
	for file in $(filter $(BUILD)/%,$(HANDOFF_PAIR)); do \
	    [ ! -e $$file ] || [ $$file -nt $(PAIR_FINAL_DB) ] || { echo "handoff: FAIL $$file is older than the layout"; missing=1; }; \
	done; \
	for file in $(filter $(BUILD)/%,$(HANDOFF_TOP)); do \
	    [ ! -e $$file ] || [ $$file -nt $(TOP_FINAL_DB) ] || { echo "handoff: FAIL $$file is older than the layout"; missing=1; }; \
	done; exit $$missing
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/ec_pair/spef $(HANDOFF_DIR)/ec_top/spef
	cp $(filter-out %.spef,$(HANDOFF_PAIR)) $(HANDOFF_DIR)/ec_pair
	cp $(PAIR_PARASITICS)/slow.spef $(PAIR_PARASITICS)/fast.spef $(HANDOFF_DIR)/ec_pair/spef
	cp $(filter-out %.spef,$(HANDOFF_TOP)) $(HANDOFF_DIR)/ec_top
	cp $(TOP_PARASITICS)/slow.spef $(TOP_PARASITICS)/fast.spef $(HANDOFF_DIR)/ec_top/spef
	cd $(HANDOFF_DIR) && find ec_pair ec_top -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR)"
