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
REPORT_SDC_STEM ?= $(REPO)/constraints/ec_top
REPORT_SDC_FUNC ?= $(REPORT_SDC_STEM)_func.sdc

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
# Arguments: database, folder, LEFs.
define layout_parasitics
	@if [ ! -f $(1) ]; then echo "parasitics: FAIL missing $(1)"; exit 1; fi
	@stamp="$(1) $$(cat $(REPO)/flow/common/parasitics.tcl $(REPO)/flow/common/wire_corners.tcl $(REPO)/flow/common/extract.tcl | md5sum)"; \
	if [ $(2)/slow.spef -nt $(1) ] && [ $(2)/typ.spef -nt $(1) ] && [ $(2)/fast.spef -nt $(1) ] && [ "$$(cat $(2)/database 2>/dev/null)" = "$$stamp" ]; then \
	    echo "parasitics: $(2) is up to date with $(1)"; \
	else \
	    mkdir -p $(2) && rm -f $(2)/database && \
	    PARASITICS_DB=$(1) PARASITICS_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PARASITICS_LEFS="$(3)" \
	    PARASITICS_CORNERS="slow typ fast" \
	    PARASITICS_OUT=$(2) $(PNR_RUN) $(REPO)/flow/common/parasitics.tcl > $(2)/parasitics.log 2>&1 \
	    || { tail -20 $(2)/parasitics.log; exit 1; }; \
	    echo "$$stamp" > $(2)/database; \
	    grep "^parasitics:" $(2)/parasitics.log; \
	fi
endef

parasitics-ec_pair:
	$(call layout_parasitics,$(PAIR_FINAL_DB),$(PAIR_PARASITICS),$(TECH_LEF) $(STD_LEF) $(PAIR_SRAM_LEF))

parasitics-ec_top:
	$(call layout_parasitics,$(TOP_FINAL_DB),$(TOP_PARASITICS),$(TECH_LEF) $(STD_LEF) $(TOP_SRAM_LEF) $(PAIR_ABSTRACT)/ec_pair.lef)

parasitics: parasitics-ec_pair parasitics-ec_top

# Clock report and its document
# The timer writes the figures to a results file, and the document is
# written from that file and from the last idle power run on the same
# netlists and wires. A run that misses a target still writes the
# document, with the misses in it, and fails.
CLOCK_RESULTS ?= $(REPORTS_DIR)/clock_report.tsv
CLOCK_REPORT_DOC ?= $(REPO)/doc/clock_report.rst
POWER_RESULT = $(REPORTS_DIR)/power_ratio.txt
CLOCK_INPUTS = $(PAIR_FINAL_DB) $(TOP_FINAL_DB) $(REPORT_PAIR_NETLIST) $(REPORT_TOP_NETLIST) \
	$(REPORT_PAIR_SPEF_SLOW) $(REPORT_TOP_SPEF_SLOW)
clock_report_doc = $(PYTHON) $(REPO)/scripts/clock_report_doc.py --results $(CLOCK_RESULTS) --power $(POWER_RESULT) \
	--checksums $(CLOCK_RESULTS).inputs \
	--output $(CLOCK_REPORT_DOC) --repo $(REPO) --database ec_pair=$(PAIR_FINAL_DB) --database ec_top=$(TOP_FINAL_DB) \
	--parasitics ec_pair=$(PAIR_PARASITICS) --parasitics ec_top=$(TOP_PARASITICS)

clock-report: parasitics
	$(check_netlists)
	mkdir -p $(REPORTS_DIR)
	rm -f $(CLOCK_RESULTS) $(CLOCK_RESULTS).inputs
	sha256sum $(CLOCK_INPUTS) > $(CLOCK_RESULTS).inputs
	$(REPORT_INPUTS) REPORT_LIBS="$(REPORT_LIBS_SLOW)" REPORT_SDC=$(REPORT_SDC_FUNC) \
	    REPORT_PAIR_SPEF=$(REPORT_PAIR_SPEF_SLOW) REPORT_TOP_SPEF=$(REPORT_TOP_SPEF_SLOW) CLOCK_RESULTS=$(CLOCK_RESULTS) \
	    $(REPORT_STA) $(REPO)/scripts/clock_report.tcl > $(REPORTS_DIR)/clock_report.log 2>&1; \
	    status=$$?; grep -v '^Warning' $(REPORTS_DIR)/clock_report.log | sed -n '/^clock_report: FAIL\|^Registers/,$$p'; \
	    grep -q '^clock_report: PASS' $(REPORTS_DIR)/clock_report.log || status=1; \
	    if [ -f $(CLOCK_RESULTS) ]; then $(clock_report_doc) || status=1; \
	    else echo "clock-report: FAIL no figures, $(CLOCK_REPORT_DOC) is left as it was"; status=1; fi; \
	    exit $$status

# One session for each mode and corner
flat-timing: parasitics
	$(check_netlists)
	mkdir -p $(REPORTS_DIR)
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(REPORT_LIBS_SLOW)"; pair=$(REPORT_PAIR_SPEF_SLOW); top=$(REPORT_TOP_SPEF_SLOW); \
	    else libs="$(REPORT_LIBS_FAST)"; pair=$(REPORT_PAIR_SPEF_FAST); top=$(REPORT_TOP_SPEF_FAST); fi; \
	    rm -f $(REPORTS_DIR)/flat_$${mode}_$${corner}.txt; \
	    $(REPORT_INPUTS) REPORT_LIBS="$$libs" REPORT_SDC=$(REPORT_SDC_STEM)_$$mode.sdc \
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
POWER_SIM_ARGS ?=

$(POWER_WORK)/workload.saif: $(REPORT_TOP_NETLIST) $(REPORT_PAIR_NETLIST) $(REPO)/tb/ec_bench_pkg.sv $(REPO)/tb/ec_top_tb.sv
	$(check_netlists)
	mkdir -p $(POWER_WORK)
	rm -f $@
	printf '%s\n' -DFUNCTIONAL $(addprefix -v ,$(NETLIST_MODELS)) $(REPORT_TOP_NETLIST) $(REPORT_PAIR_NETLIST) \
	    $(REPO)/tb/ec_bench_pkg.sv $(REPO)/tb/ec_top_tb.sv > $(POWER_WORK)/files.f
	sha256sum $(REPORT_TOP_NETLIST) $(REPORT_PAIR_NETLIST) > $(POWER_WORK)/netlists.part
	@echo "activity: workload test on $(notdir $(REPORT_TOP_NETLIST)) and $(notdir $(REPORT_PAIR_NETLIST))"
	timeout $(POWER_SIM_TIMEOUT) $(SIM_EXE) sim -f $(POWER_WORK)/files.f --top ec_top_tb --seed 1 \
	    --threads $(POWER_SIM_THREADS) --build-threads $(REPORT_THREADS) -nospecify --timescale 1ns/1ps +test=workload $(POWER_SIM_ARGS) \
	    --activity $@.part --activity-scope ec_top_tb.dut --activity-from $(POWER_ACTIVITY_FROM) \
	    > $(POWER_WORK)/workload.log 2>&1; \
	    status=$$?; grep -E '^BENCH|rror|traffic starts|outputs checked' $(POWER_WORK)/workload.log; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(POWER_WORK)/workload.log \
	    || { echo "activity: FAIL, see $(POWER_WORK)/workload.log"; false; }
	mv $(POWER_WORK)/netlists.part $@.netlists
	mv $@.part $@

# The full load runs first, because the idle case is compared with it.
# Activity simulated on other netlists than the present ones, as when a
# layout lands during the simulation, fails. The clock report document is
# refreshed with the ratio where the clock figures belong to the same
# layout, and a refresh that fails only leaves it as it was.
idle-power: parasitics $(POWER_ACTIVITY)
	$(check_netlists)
	@sha256sum --check --quiet $(POWER_ACTIVITY).netlists \
	    || { echo "idle-power: FAIL $(POWER_ACTIVITY) was simulated on other netlists"; exit 1; }
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/power_full.txt $(REPORTS_DIR)/power_idle.txt $(POWER_RESULT)
	for case in full idle; do \
	    $(REPORT_INPUTS) REPORT_LIBS="$(REPORT_LIBS_SLOW)" REPORT_SDC=$(REPORT_SDC_FUNC) \
	    REPORT_PAIR_SPEF=$(REPORT_PAIR_SPEF_SLOW) REPORT_TOP_SPEF=$(REPORT_TOP_SPEF_SLOW) \
	    POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_CASE=$$case POWER_OUT=$(REPORTS_DIR) \
	    $(REPORT_STA) $(REPO)/scripts/idle_power.tcl > $(REPORTS_DIR)/power_$$case.log 2>&1; \
	    status=$$?; grep '^idle_power\|mW\|^four\|^all' $(REPORTS_DIR)/power_$$case.log; \
	    [ $$status -eq 0 ] || [ -f $(POWER_RESULT) ] || exit $$status; \
	done; \
	if [ ! -f $(CLOCK_RESULTS) ] || ! $(clock_report_doc); then \
	    echo "idle-power: $(CLOCK_REPORT_DOC) not refreshed, run make clock-report to put the ratio into it"; \
	fi; \
	exit $$status

# Static drop of each level
# Sign-off's ir check measures each level against 15 mV. Its figures are
# read from the newest report.json whose ir check judged the present routed
# DEF.
SIGNOFF_REPORTS ?= $(wildcard $(BUILD)/signoff*/report.json)

# Arguments: level, DEF as sign-off names it.
IR_PAIR_DEF ?= $(BUILD_DIR)/ec_pair/ec_pair_final.def
IR_TOP_DEF ?= $(BUILD_DIR)/ec_top/ec_top_final.def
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
	( $(call ir_figure,ec_pair,$(IR_PAIR_DEF)) ) || status=1; \
	( $(call ir_figure,ec_top,$(IR_TOP_DEF)) ) || status=1; \
	exit $$status

# Hand-off views of both levels
# Every view is written from its level's final database or taken from the
# step that writes it from there: ec_pair's LEF and timing views from its
# abstract, the GDS from the final layout and the SPEF from the parasitics
# target. The router writes the rest, one session at a time, into
# HANDOFF_WORK. A session runs again when the database or any of its other
# inputs has changed since its last run.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(REPORTS_WORK)/handoff
HANDOFF_VIEWS = $(REPO)/flow/common/handoff_views.tcl
HANDOFF_CORNERS = slow typ fast
# Each mode's constraints of a level are STEM_MODE.sdc. HANDOFF_ENV is put
# before every session: a grade's views name its SDC_GRADE there.
HANDOFF_PAIR_SDC_STEM ?= $(REPO)/constraints/ec_pair
HANDOFF_TOP_SDC_STEM ?= $(REPO)/constraints/ec_top
HANDOFF_ENV ?=
HANDOFF_RUN = $(PNR_EXE) -exit -threads $(REPORT_THREADS) $(HANDOFF_VIEWS)
TOP_SRAM_TYP := $(SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBS_slow = $(STD_SLOW_LIB) $(PAIR_SRAM_SLOW)
HANDOFF_TOP_LIBS_slow = $(STD_SLOW_LIB) $(TOP_SRAM_SLOW) $(PAIR_ABSTRACT)/ec_pair_slow.lib
HANDOFF_TOP_LIBS_typ = $(STD_TYP_LIB) $(TOP_SRAM_TYP) $(PAIR_ABSTRACT)/ec_pair_typ.lib
HANDOFF_TOP_LIBS_fast = $(STD_FAST_LIB) $(TOP_SRAM_FAST) $(PAIR_ABSTRACT)/ec_pair_fast.lib

# Arguments: level, session, database, outputs, inputs, variables.
define handoff_session
	@folder=$(HANDOFF_WORK)/$(1); outputs="$(addprefix $(HANDOFF_WORK)/$(1)/,$(4))"; \
	for input in $(3) $(5) $(HANDOFF_VIEWS); do \
	    [ -f $$input ] || { echo "handoff: FAIL missing $$input"; exit 1; }; \
	done; \
	stamp="$$(stat -L -c '%n %y %s' $(3) $(5) $(HANDOFF_VIEWS) | md5sum)"; \
	if [ "$$(cat $$folder/$(2).stamp 2>/dev/null)" = "$$stamp" ] && ls $$outputs > /dev/null 2>&1; then \
	    echo "handoff: $(1) $(2) is up to date"; \
	else \
	    mkdir -p $$folder && rm -f $$outputs $$folder/$(2).stamp && echo "handoff: $(1) $(2)" && \
	    VIEWS_DB=$(3) VIEWS_OUT=$$folder $(HANDOFF_ENV) $(6) $(HANDOFF_RUN) > $$folder/$(2).log 2>&1 \
	    || { tail -20 $$folder/$(2).log; echo "handoff: FAIL $(1) $(2), see $$folder/$(2).log"; exit 1; }; \
	    grep -q "^views: $$folder/" $$folder/$(2).log || { echo "handoff: FAIL $(1) $(2) wrote nothing"; exit 1; }; \
	    echo "$$stamp" > $$folder/$(2).stamp; \
	fi
endef

# Views of each level, as source:name in the hand-off folder
HANDOFF_PAIR_GDS ?= $(PAIR_DIR)/ec_pair.gds
HANDOFF_TOP_GDS ?= $(TOP_DIR)/ec_top.gds
HANDOFF_PAIR_VIEWS = $(PAIR_FINAL_DB):ec_pair.odb $(HANDOFF_PAIR_GDS):ec_pair.gds \
	$(PAIR_ABSTRACT)/ec_pair.lef:ec_pair.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(PAIR_ABSTRACT)/ec_pair_$(corner).lib:ec_pair_$(corner).lib) \
	$(HANDOFF_WORK)/ec_pair/ec_pair.v:ec_pair.v $(HANDOFF_WORK)/ec_pair/ec_pair_power.v:ec_pair_power.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(PAIR_PARASITICS)/$(corner).spef:ec_pair_$(corner).spef) \
	$(HANDOFF_WORK)/ec_pair/ec_pair_func.sdc:ec_pair_func.sdc $(HANDOFF_WORK)/ec_pair/ec_pair_shift.sdc:ec_pair_shift.sdc
HANDOFF_TOP_VIEWS = $(TOP_FINAL_DB):ec_top.odb $(HANDOFF_TOP_GDS):ec_top.gds \
	$(HANDOFF_WORK)/ec_top/ec_top.lef:ec_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ec_top/ec_top_$(corner).lib:ec_top_$(corner).lib) \
	$(HANDOFF_WORK)/ec_top/ec_top.v:ec_top.v $(HANDOFF_WORK)/ec_top/ec_top_power.v:ec_top_power.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP_PARASITICS)/$(corner).spef:ec_top_$(corner).spef) \
	$(HANDOFF_WORK)/ec_top/ec_top_func.sdc:ec_top_func.sdc $(HANDOFF_WORK)/ec_top/ec_top_shift.sdc:ec_top_shift.sdc

# Sessions of each level
# Arguments: mode or corner.
pair_constraints = $(call handoff_session,ec_pair,constraints_$(1),$(PAIR_FINAL_DB),ec_pair_$(1).sdc,\
	$(HANDOFF_LIBS_slow) $(PAIR_PARASITICS)/slow.spef $(REPO)/constraints/ec_pair.sdc $(HANDOFF_PAIR_SDC_STEM)_$(1).sdc,\
	VIEWS_STEP=constraints VIEWS_MODE=$(1) VIEWS_LIBS="$(HANDOFF_LIBS_slow)" VIEWS_SPEF=$(PAIR_PARASITICS)/slow.spef \
	VIEWS_SDC=$(HANDOFF_PAIR_SDC_STEM)_$(1).sdc)
top_constraints = $(call handoff_session,ec_top,constraints_$(1),$(TOP_FINAL_DB),ec_top_$(1).sdc,\
	$(HANDOFF_TOP_LIBS_slow) $(TOP_PARASITICS)/slow.spef $(REPO)/constraints/ec_top.sdc $(HANDOFF_TOP_SDC_STEM)_$(1).sdc,\
	VIEWS_STEP=constraints VIEWS_MODE=$(1) VIEWS_LIBS="$(HANDOFF_TOP_LIBS_slow)" VIEWS_SPEF=$(TOP_PARASITICS)/slow.spef \
	VIEWS_SDC=$(HANDOFF_TOP_SDC_STEM)_$(1).sdc)
top_timing = $(call handoff_session,ec_top,timing_$(1),$(TOP_FINAL_DB),ec_top_$(1).lib $(if $(filter slow,$(1)),ec_top.lef),\
	$(HANDOFF_TOP_LIBS_$(1)) $(TOP_PARASITICS)/$(1).spef $(HANDOFF_WORK)/ec_top/ec_top_views.sdc,\
	VIEWS_STEP=timing VIEWS_CORNER=$(1) VIEWS_LIBS="$(HANDOFF_TOP_LIBS_$(1))" VIEWS_SPEF=$(TOP_PARASITICS)/$(1).spef \
	VIEWS_SDC=$(HANDOFF_WORK)/ec_top/ec_top_views.sdc)

.PHONY: handoff-ec_pair handoff-ec_top

handoff-ec_pair: parasitics-ec_pair
	$(call handoff_session,ec_pair,netlist,$(PAIR_FINAL_DB),ec_pair.v ec_pair_power.v,,VIEWS_STEP=netlist)
	$(call pair_constraints,func)
	$(call pair_constraints,shift)

# The top's timing views follow the partition's abstract: the layout mode's
# constraints without set_driving_cell, and one corner a session, because
# with several corners loaded the fast view got the slow delays.
handoff-ec_top: parasitics-ec_top
	mkdir -p $(HANDOFF_WORK)/ec_top
	grep -v set_driving_cell $(REPO)/constraints/ec_top.sdc > $(HANDOFF_WORK)/ec_top/ec_top_views.sdc.part
	cmp -s $(HANDOFF_WORK)/ec_top/ec_top_views.sdc.part $(HANDOFF_WORK)/ec_top/ec_top_views.sdc \
	    || mv $(HANDOFF_WORK)/ec_top/ec_top_views.sdc.part $(HANDOFF_WORK)/ec_top/ec_top_views.sdc
	rm -f $(HANDOFF_WORK)/ec_top/ec_top_views.sdc.part
	$(call handoff_session,ec_top,netlist,$(TOP_FINAL_DB),ec_top.v ec_top_power.v,,VIEWS_STEP=netlist)
	$(call top_timing,slow)
	$(call top_timing,typ)
	$(call top_timing,fast)
	$(call top_constraints,func)
	$(call top_constraints,shift)

# Check and collect the views
# A view that is missing, empty or older than its level's final database
# fails, and nothing is collected. The check runs again after the copy,
# because a layout can land while the views are written or copied. The
# timing views must also keep the corners' order of voltage and clock tree
# delay, which a view written with several corners loaded did not.
define handoff_check
	@failed=0; \
	for entry in $(addprefix ec_pair:$(PAIR_FINAL_DB):,$(HANDOFF_PAIR_VIEWS)) $(addprefix ec_top:$(TOP_FINAL_DB):,$(HANDOFF_TOP_VIEWS)); do \
	    level=$${entry%%:*}; rest=$${entry#*:}; database=$${rest%%:*}; rest=$${rest#*:}; source=$${rest%%:*}; \
	    if [ ! -s $$source ]; then echo "handoff: FAIL $$level missing $$source"; failed=1; \
	    elif [ $$source != $$database ] && [ ! $$source -nt $$database ]; then \
	        echo "handoff: FAIL $$level $$source is older than its final database $$database"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] || rm -rf $(HANDOFF_DIR).part; exit $$failed
endef

handoff: handoff-ec_pair handoff-ec_top
	$(handoff_check)
	$(PYTHON) $(REPO)/scripts/check_timing_views.py \
	    --views ec_pair $(foreach corner,$(HANDOFF_CORNERS),$(PAIR_ABSTRACT)/ec_pair_$(corner).lib) \
	    --views ec_top $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ec_top/ec_top_$(corner).lib)
	rm -rf $(HANDOFF_DIR).part
	mkdir -p $(HANDOFF_DIR).part/ec_pair $(HANDOFF_DIR).part/ec_top
	@for entry in $(addprefix ec_pair:,$(HANDOFF_PAIR_VIEWS)) $(addprefix ec_top:,$(HANDOFF_TOP_VIEWS)); do \
	    level=$${entry%%:*}; rest=$${entry#*:}; source=$${rest%%:*}; name=$${rest#*:}; \
	    cp $$source $(HANDOFF_DIR).part/$$level/$$name || exit 1; \
	done
	$(handoff_check)
	cd $(HANDOFF_DIR).part && find ec_pair ec_top -type f | sort | xargs sha256sum > SHA256SUMS
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_DIR).part $(HANDOFF_DIR)
	@cat $(HANDOFF_DIR)/SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) views in $(HANDOFF_DIR), checksums in $(HANDOFF_DIR)/SHA256SUMS"
