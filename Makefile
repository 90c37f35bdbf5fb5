# gaylord-ec build

BUILD_DIR ?= build
THREADS ?= 5
REPO := $(abspath .)
BUILD := $(abspath $(BUILD_DIR))
PYTHON ?= python3

# Installed flow and kit
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STD_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STD_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STD_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
PAIR_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
PAIR_SRAM_LEF := $(SRAM_DIR)/lef/$(PAIR_SRAM).lef
TOP_SRAM_LEF := $(SRAM_DIR)/lef/$(TOP_SRAM).lef
PAIR_SRAM_SLOW := $(SRAM_DIR)/lib/$(PAIR_SRAM)_slow_1p08V_125C.lib
PAIR_SRAM_TYP := $(SRAM_DIR)/lib/$(PAIR_SRAM)_typ_1p20V_25C.lib
PAIR_SRAM_FAST := $(SRAM_DIR)/lib/$(PAIR_SRAM)_fast_1p32V_m55C.lib

# Cells that synthesis leaves alone
# Scan flops are placed by the scan swap after the floorplan, clock gates
# only where the RTL instantiates them, and sg13g2_dfrbp_2 is barred by the
# platform.
DONT_USE_CELLS := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
PAIR_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/pair/*.sv))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/trainer/*.sv rtl/top/*.sv rtl/pair/*.sv))

# Build folders
PAIR_DIR := $(BUILD)/ec_pair
TOP_DIR := $(BUILD)/ec_top
PAIR_NETLIST := $(PAIR_DIR)/synth/ec_pair.v
TOP_NETLIST := $(TOP_DIR)/synth/ec_top.v
PAIR_FLOORPLAN := $(PAIR_DIR)/floorplan
PAIR_PLACED_DEF := $(PAIR_DIR)/ec_pair_placed.def
PAIR_ABSTRACT := $(PAIR_DIR)/abstract

.PHONY: all ci ci-pair-grade ci-layout ci-function drc-extra drc-extra-ec_pair drc-extra-ec_top ci-function-pair ci-function-top signoff synth-ec_pair synth-ec_top floorplan-ec_pair place-ec_pair cts-ec_pair timing-ec_pair \
	route-ec_pair final-ec_pair eco-ec_pair abstract-ec_pair picture-ec_pair check-floorplan early-ec_pair ci-function early-ec_top model

all: place-ec_pair abstract-ec_pair synth-ec_top

# Checks run on every landing
# Four lanes run side by side: the top's testbench and mutants, which take
# most of the time, the same for the 160 MHz grade's top, the partition's and
# then the grade's other steps, and the layout checks. The layout flow's own
# make is not safe in parallel, so the layout checks run one job at a time.
# Every step runs whatever the steps before it gave, and writes its verdict
# to a file of its own as it ends. The counts are taken from those files,
# and a step that left none counts as failed. Both patched copies of the
# sources are written before the lanes start, because several lanes read
# them.
# The layout lane also runs the top's testbench at one, two and three
# trainer columns on a training ended by a converter reset (make
# train-abort) and on starts written across the end of a training, which
# also runs at one column on the 160 MHz grade's sources (make train-end),
# and its adapt_load, pattern_slip and held_reset runs at both clock grades
# (make race-runs).
# The grade's partition has the patched partition's RTL, so CI runs only its
# testbench and its early sign-off. The grade's top has RTL of its own, and
# its mutant step also runs its testbench.
CI_VERDICTS = $(BUILD)/ci_verdicts
CI_FUNCTION_STEPS = ci-function-pair ci-function-top
CI_GRADE_MUTANT_STEPS = mutants-ec_top_160
CI_GRADE_STEPS = bench-ec_pair_160 early-ec_pair_160 phase-ec_top_160 bench-ec_top_160-140 trainer-exact-160 error-equiv-160 \
	early-ec_top_160
CI_LAYOUT_STEPS = place-ec_pair equiv-ec_pair early-ec_pair synth-ec_top check-floorplan check-floorplan-faults \
	early-ec_top scan-sim-ec_pair xcheck train-abort train-end race-runs sram-ports

ci:
	rm -rf $(CI_VERDICTS)
	mkdir -p $(CI_VERDICTS)
	$(MAKE) --no-print-directory grade-160-source
	$(MAKE) --no-print-directory -j4 ci-step-ci-function-top $(addprefix ci-step-,$(CI_GRADE_MUTANT_STEPS)) ci-pair-grade ci-layout \
	    GRADE_160_MUTANT_JOBS=
	@passed=0; failed=0; \
	for step in $(CI_FUNCTION_STEPS) $(CI_GRADE_MUTANT_STEPS) $(CI_GRADE_STEPS) $(CI_LAYOUT_STEPS); do \
	    verdict=$$(cat $(CI_VERDICTS)/$$step 2>/dev/null || echo "no verdict"); \
	    echo "ci: $$step $$verdict"; \
	    case "$$verdict" in pass*) passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-pair-grade:
	for step in ci-function-pair $(CI_GRADE_STEPS); do $(MAKE) --no-print-directory ci-step-$$step; done

ci-layout:
	for step in $(CI_LAYOUT_STEPS); do $(MAKE) --no-print-directory ci-step-$$step; done

ci-step-%:
	@mkdir -p $(CI_VERDICTS)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 $*; then verdict=pass; else verdict=fail; fi; \
	echo "$$verdict after $$(( $$(date +%s) - start )) s" > $(CI_VERDICTS)/$*; \
	echo "ci: $* $$verdict after $$(( $$(date +%s) - start )) s"

# Full build and sign-off of both grades
# Every step runs, and the target fails at the end if any of them failed.
# The released levels are built, the functional ECO of ec_pair is applied,
# and the sign-off runs of six configurations go in three rounds, each run
# with a pinned job count, so that a round keeps about 12 to 15 of the 15
# cores busy:
# - the four partition runs of the 140 MHz grade (two jobs each), beside
#   the 160 MHz grade's layout to GDS (five threads), its checks that need
#   no routed layout and then its two partition runs (three jobs each);
# - the four top runs of the 140 MHz grade (three jobs each), beside the
#   project's own checks on the released and patched netlists;
# - the 160 MHz grade's two top runs (six jobs each), then its reports,
#   scan and reset runs and hand-off views.
# No round holds more than four top runs, because a top run's sign-off
# process holds about 5.5 GB: six of them side by side exhausted the 47 GB
# of this machine and one was killed.
# The grade's mutants are judged by its own sign-off runs, so its CI mutant
# step is not repeated here.
FINAL_PAIR_NETLIST = $(PAIR_DIR)/ec_pair_final.v
FINAL_TOP_NETLIST = $(TOP_DIR)/ec_top_final.v
signoff:
	$(MAKE) --no-print-directory final-ec_pair
	$(MAKE) --no-print-directory abstract-ec_pair
	$(MAKE) --no-print-directory final-ec_top
	$(MAKE) --no-print-directory eco-function-ec_pair
	$(MAKE) --no-print-directory abstract-ec_pair_eco
	$(MAKE) --no-print-directory gds-ec_top_eco
	status=0; \
	$(MAKE) --no-print-directory -j5 --output-sync=target SIGNOFF_JOBS=2 \
	    signoff-ec_pair signoff-plain-ec_pair signoff-ec_pair_eco signoff-plain-ec_pair_eco grade-160-layout-partitions || status=1; \
	$(MAKE) --no-print-directory -j5 --output-sync=target SIGNOFF_JOBS=3 \
	    signoff-ec_top signoff-plain-ec_top signoff-ec_top_eco signoff-plain-ec_top_eco project-checks-all || status=1; \
	$(MAKE) --no-print-directory grade-160-tops GRADE_160_TOP_JOBS=6 || status=1; \
	exit $$status

# The 160 MHz grade to GDS, with its timing at each stage, and the checks
# of the grade that need no routed layout
.PHONY: grade-160 grade-160-layout grade-160-signoff
grade-160:
	status=0; \
	$(MAKE) --no-print-directory grade-160-layout || status=1; \
	for step in $(CI_GRADE_MUTANT_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	exit $$status

# The layout steps run with -j1 even inside a parallel make: the layout
# flow's own makefile, given make's job server, looked for a floorplan's
# SDC before the step that writes it had ended, and stopped.
grade-160-layout:
	status=0; \
	$(MAKE) --no-print-directory -j1 layout-ec_pair_160 || status=1; \
	$(MAKE) --no-print-directory -j1 layout-ec_top_160 || status=1; \
	$(MAKE) --no-print-directory -j1 final-ec_top_160 || status=1; \
	for step in $(CI_GRADE_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	exit $$status

# Sign-off of the 160 MHz grade and its own checks on the routed levels
# A top run reads its partition's report, and the reports, scan and reset
# runs and hand-off views read the grade's sign-off reports.
.PHONY: grade-160-partitions grade-160-tops grade-160-layout-partitions
GRADE_160_PAIR_JOBS ?= 3
GRADE_160_TOP_JOBS ?= 3

grade-160-signoff:
	status=0; \
	$(MAKE) --no-print-directory grade-160-partitions || status=1; \
	$(MAKE) --no-print-directory grade-160-tops || status=1; \
	exit $$status

grade-160-partitions:
	$(MAKE) --no-print-directory -j2 --output-sync=target SIGNOFF_JOBS=$(GRADE_160_PAIR_JOBS) \
	    signoff-ec_pair_160 signoff-plain-ec_pair_160

grade-160-tops:
	status=0; \
	$(MAKE) --no-print-directory -j2 --output-sync=target SIGNOFF_JOBS=$(GRADE_160_TOP_JOBS) \
	    signoff-ec_top_160 signoff-plain-ec_top_160 || status=1; \
	$(MAKE) --no-print-directory reports-ec_top_160 || status=1; \
	$(MAKE) --no-print-directory sim-ec_top_160 || status=1; \
	$(MAKE) --no-print-directory handoff-160 || status=1; \
	exit $$status

# The grade's layout, then its partition runs, as one step of a round
grade-160-layout-partitions:
	status=0; \
	$(MAKE) --no-print-directory grade-160-layout || status=1; \
	$(MAKE) --no-print-directory grade-160-partitions || status=1; \
	exit $$status

# The project's own checks on the released and the patched netlists, one
# after the other, since they share folders of the build
.PHONY: project-checks-all
project-checks-all:
	status=0; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	$(MAKE) --no-print-directory project-checks-eco || status=1; \
	exit $$status

# Sign-off runs
# Each level is signed off at the release bars, where only its own
# testbench counts for mutants and coverage, and by the plain run of
# release 1.2, where the extra testbenches count too. Both runs of a level
# go side by side, each into its own folder.
SIGNOFF_JOBS ?= 5

.PHONY: signoff-ec_pair signoff-plain-ec_pair signoff-ec_top signoff-plain-ec_top project-checks
signoff-ec_pair:
	signoff run signoff/ec_pair.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_pair

signoff-plain-ec_pair:
	signoff run signoff/ec_pair.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_plain_pair

signoff-ec_top:
	signoff run signoff/ec_top.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_top

signoff-plain-ec_top:
	signoff run signoff/ec_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_plain_top

# Project checks on the released netlists
project-checks:
	status=0; \
	$(MAKE) --no-print-directory scan-sim-ec_pair SCAN_PAIR_NETLIST=$(FINAL_PAIR_NETLIST) || status=1; \
	$(MAKE) --no-print-directory scan-sim-ec_top SCAN_PAIR_NETLIST=$(FINAL_PAIR_NETLIST) \
	    SCAN_TOP_NETLIST=$(FINAL_TOP_NETLIST) || status=1; \
	$(MAKE) --no-print-directory xcheck xcheck-netlist SCAN_PAIR_NETLIST=$(FINAL_PAIR_NETLIST) \
	    SCAN_TOP_NETLIST=$(FINAL_TOP_NETLIST) || status=1; \
	$(MAKE) --no-print-directory checkers || status=1; \
	$(MAKE) --no-print-directory sram-ports || status=1; \
	$(MAKE) --no-print-directory clock-report flat-timing idle-power || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# DRC with the kit's extra rules
# Sign-off leaves the extra rules out of a release of over 10,000 cells. The
# final GDS of every delivered level gets them once, from a configuration
# that differs from its sign-off configuration only there, into a folder of
# its own: the patched levels at 140 MHz and both levels of the 160 MHz
# grade. The tops take over an hour each on one core, so the four runs go
# side by side (make -j4 drc-extra) and are not part of make signoff. The
# targets of the unpatched levels stay for the released configurations.
.PHONY: drc-extra-ec_pair_eco drc-extra-ec_top_eco
drc-extra: drc-extra-ec_pair_eco drc-extra-ec_top_eco drc-extra-ec_pair_160 drc-extra-ec_top_160

drc-extra-ec_pair_eco:
	signoff run signoff/ec_pair_eco_extra_rules.toml --only drc --out $(BUILD)/drc_extra_pair_eco

drc-extra-ec_top_eco:
	signoff run signoff/ec_top_eco_extra_rules.toml --only drc --out $(BUILD)/drc_extra_top_eco

drc-extra-ec_pair:
	signoff run signoff/ec_pair_extra_rules.toml --only drc --out $(BUILD)/drc_extra_pair

drc-extra-ec_top:
	signoff run signoff/ec_top_extra_rules.toml --only drc --out $(BUILD)/drc_extra_top

# Testbench and mutants at both levels
ci-function: ci-function-pair ci-function-top

ci-function-pair:
	signoff run signoff/ec_pair.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci_pair

ci-function-top:
	signoff run signoff/ec_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci_top

# Early sign-off of the top on its synthesized netlist
early-ec_top: $(TOP_NETLIST)
	signoff run signoff/ec_top.toml --early $(TOP_NETLIST) --out $(BUILD)/early_top

# Reference models
model:
	$(PYTHON) model/run_model.py

synth-ec_pair: $(PAIR_NETLIST)

synth-ec_top: $(TOP_NETLIST)

# ec_pair outline and SRAM column from the synthesized netlist
$(PAIR_FLOORPLAN)/ec_pair_floorplan.mk: $(PAIR_NETLIST) flow/floorplan/ec_pair_floorplan.py
	mkdir -p $(PAIR_FLOORPLAN)
	openroad -python -exit -no_splash flow/floorplan/ec_pair_floorplan.py \
	    --netlist $(PAIR_NETLIST) \
	    --lef $(TECH_LEF) --lef $(STD_LEF) --lef $(PAIR_SRAM_LEF) \
	    --lib $(STD_SLOW_LIB) --lib $(PAIR_SRAM_SLOW) \
	    --make-out $@ --tcl-out $(PAIR_FLOORPLAN)/ec_pair_floorplan.tcl \
	    > $(PAIR_FLOORPLAN)/ec_pair_floorplan.log 2>&1 || (tail -20 $(PAIR_FLOORPLAN)/ec_pair_floorplan.log; exit 1)
	grep "^floorplan:" $(PAIR_FLOORPLAN)/ec_pair_floorplan.log

floorplan-ec_pair: $(PAIR_FLOORPLAN)/ec_pair_floorplan.mk
	$(call pair_layout,floorplan)

place-ec_pair: $(PAIR_FLOORPLAN)/ec_pair_floorplan.mk
	$(call pair_layout,place)
	$(call layout_def,$(PAIR_RESULTS)/3_place.odb,$(PAIR_PLACED_DEF),$(PAIR_DIR)/ec_pair_placed.v)
	$(MAKE) --no-print-directory picture-ec_pair

cts-ec_pair: place-ec_pair
	$(call pair_layout,cts)

route-ec_pair: cts-ec_pair
	$(call pair_layout,route)

# Routed, filled and streamed ec_pair
# The timing ECO repairs the routed partition on sign-off's wires, and the
# flow writes the final reports and the GDS from its result.
final-ec_pair: route-ec_pair
	$(call pair_layout,finish)
	$(MAKE) --no-print-directory eco-ec_pair
	$(call layout_flow,$(REPO)/flow/ec_pair/config.mk,$(PAIR_WORK),$(PAIR_FLOW_VARIABLES) FLOW_VARIANT=eco) do-6_report do-gds
	$(call layout_def,$(PAIR_ECO_RESULTS)/6_final.odb,$(PAIR_DIR)/ec_pair_final.def,$(PAIR_DIR)/ec_pair_final.v)
	cp $(PAIR_ECO_RESULTS)/6_final.gds $(PAIR_DIR)/ec_pair.gds

# Layout picture
picture-ec_pair:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(STD_LEF) $(PAIR_SRAM_LEF)" \
	    PICTURE_DEF=$(PAIR_PLACED_DEF) PICTURE_OUT=$(PAIR_DIR)/ec_pair_placed.png \
	    openroad -exit -no_splash flow/common/picture.tcl > $(PAIR_DIR)/picture.log 2>&1 \
	    || (tail -20 $(PAIR_DIR)/picture.log; exit 1)

# Placed timing of ec_pair at the slow corner in both modes
timing-ec_pair:
	mkdir -p $(PAIR_DIR)/timing
	$(call layout_timing,$(PAIR_RESULTS)/3_place.odb,$(STD_SLOW_LIB) $(PAIR_SRAM_SLOW),$(REPO)/constraints/ec_pair_func.sdc,$(PAIR_DIR)/timing/func_slow)
	$(call layout_timing,$(PAIR_RESULTS)/3_place.odb,$(STD_SLOW_LIB) $(PAIR_SRAM_SLOW),$(REPO)/constraints/ec_pair_shift.sdc,$(PAIR_DIR)/timing/shift_slow)

# ec_pair abstract
# Each corner's timing view is written in a session of its own, from a copy
# of the constraints without set_driving_cell, which would put the slow
# library's driver into every arc.
abstract-ec_pair: export ABSTRACT_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
abstract-ec_pair: export ABSTRACT_LEFS = $(TECH_LEF) $(STD_LEF) $(PAIR_SRAM_LEF)
abstract-ec_pair:
	mkdir -p $(PAIR_ABSTRACT)
	test -f $(PAIR_ECO_RESULTS)/6_final.odb || $(MAKE) --no-print-directory final-ec_pair
	grep -v set_driving_cell constraints/ec_pair.sdc > $(PAIR_ABSTRACT)/ec_pair_abstract.sdc
	$(call layout_abstract,$(PAIR_ECO_RESULTS)/6_final.odb,slow,$(STD_SLOW_LIB) $(PAIR_SRAM_SLOW),$(PAIR_ABSTRACT)/ec_pair_abstract.sdc,$(PAIR_ABSTRACT))
	$(call layout_abstract,$(PAIR_ECO_RESULTS)/6_final.odb,typ,$(STD_TYP_LIB) $(PAIR_SRAM_TYP),$(PAIR_ABSTRACT)/ec_pair_abstract.sdc,$(PAIR_ABSTRACT))
	$(call layout_abstract,$(PAIR_ECO_RESULTS)/6_final.odb,fast,$(STD_FAST_LIB) $(PAIR_SRAM_FAST),$(PAIR_ABSTRACT)/ec_pair_abstract.sdc,$(PAIR_ABSTRACT))
	ls $(PAIR_ABSTRACT)/ec_pair.lef $(PAIR_ABSTRACT)/ec_pair_slow.lib $(PAIR_ABSTRACT)/ec_pair_typ.lib $(PAIR_ABSTRACT)/ec_pair_fast.lib

$(PAIR_ABSTRACT)/ec_pair.lef $(PAIR_ABSTRACT)/ec_pair_slow.lib:
	$(MAKE) --no-print-directory abstract-ec_pair

# Floorplans of both levels against the specification
# Both checks run, and the target fails if either failed.
check-floorplan:
	status=0; \
	$(MAKE) --no-print-directory check-floorplan-ec_pair || status=1; \
	$(MAKE) --no-print-directory check-floorplan-ec_top || status=1; \
	exit $$status

.PHONY: check-floorplan-ec_pair check-floorplan-ec_top check-floorplan-faults floorplan-check-ec_top

check-floorplan-ec_pair:
	$(PYTHON) scripts/check_floorplan.py --level ec_pair --def $(PAIR_PLACED_DEF) \
	    --config flow/ec_pair/config.mk --lef $(TECH_LEF) --lef $(STD_LEF) --lef $(PAIR_SRAM_LEF)

# ec_top floorplan for the check
# The top's floorplan stage runs in a folder of its own, on an abstract of
# the placed partition with estimated wires, so that the check needs
# neither the routed partition nor the main top build. The placed partition
# has no clock tree yet, so the trunk trim of this floorplan means nothing.
CHECK_DIR = $(BUILD)/floorplan_check
CHECK_ABSTRACT = $(CHECK_DIR)/ec_pair_abstract
CHECK_TOP_DIR = $(CHECK_DIR)/ec_top
CHECK_TOP_DEF = $(CHECK_TOP_DIR)/ec_top_floorplan.def
# This make exports the main build's paths, so each is set again on the
# command line, which the environment cannot override.
CHECK_TOP_VARIABLES = EC_TOP_BUILD=$(CHECK_TOP_DIR) EC_TOP_WORK=$(CHECK_TOP_DIR)/orfs \
	EC_TOP_GENERATED=$(CHECK_TOP_DIR)/floorplan EC_PAIR_ABSTRACT=$(CHECK_ABSTRACT) \
	EC_PAIR_LEF=$(CHECK_ABSTRACT)/ec_pair.lef EC_PAIR_LIB_SLOW=$(CHECK_ABSTRACT)/ec_pair_slow.lib \
	EC_PAIR_LIB_TYP=$(CHECK_ABSTRACT)/ec_pair_typ.lib EC_PAIR_LIB_FAST=$(CHECK_ABSTRACT)/ec_pair_fast.lib
CHECK_TOP = $(PYTHON) scripts/check_floorplan.py --level ec_top --config flow/ec_top/config.mk \
	$(addprefix --lef ,$(TECH_LEF) $(STD_LEF) $(TOP_SRAM_LEF) $(CHECK_ABSTRACT)/ec_pair.lef)

floorplan-check-ec_top: $(TOP_NETLIST)
	test -f $(PAIR_RESULTS)/3_place.odb || $(MAKE) --no-print-directory place-ec_pair
	mkdir -p $(CHECK_ABSTRACT) $(CHECK_TOP_DIR)
	grep -v set_driving_cell constraints/ec_pair.sdc > $(CHECK_ABSTRACT)/ec_pair_abstract.sdc
	unset ABSTRACT_RCX_RULES; \
	$(call layout_abstract,$(PAIR_RESULTS)/3_place.odb,slow,$(STD_SLOW_LIB) $(PAIR_SRAM_SLOW),$(CHECK_ABSTRACT)/ec_pair_abstract.sdc,$(CHECK_ABSTRACT))
	unset ABSTRACT_RCX_RULES; \
	$(call layout_abstract,$(PAIR_RESULTS)/3_place.odb,typ,$(STD_TYP_LIB) $(PAIR_SRAM_TYP),$(CHECK_ABSTRACT)/ec_pair_abstract.sdc,$(CHECK_ABSTRACT))
	unset ABSTRACT_RCX_RULES; \
	$(call layout_abstract,$(PAIR_RESULTS)/3_place.odb,fast,$(STD_FAST_LIB) $(PAIR_SRAM_FAST),$(CHECK_ABSTRACT)/ec_pair_abstract.sdc,$(CHECK_ABSTRACT))
	$(MAKE) --no-print-directory floorplan-ec_top $(CHECK_TOP_VARIABLES) \
	    > $(CHECK_TOP_DIR)/floorplan.log 2>&1 || (tail -30 $(CHECK_TOP_DIR)/floorplan.log; exit 1)
	$(call layout_def,$(call layout_results,$(CHECK_TOP_DIR)/orfs,ec_top)/2_floorplan.odb,$(CHECK_TOP_DEF),$(CHECK_TOP_DIR)/ec_top_floorplan.v)

check-floorplan-ec_top: floorplan-check-ec_top
	$(CHECK_TOP) --def $(CHECK_TOP_DEF)

# Broken copies of the top's floorplan, each of which the check must fail
# Arguments: case, break_def.py options, line that the check must fail.
floorplan_fault = echo "check-floorplan-faults: $(1)" && \
	$(PYTHON) tests/floorplan/break_def.py $(CHECK_TOP_DEF) $(CHECK_DIR)/faults/$(1).def $(2) && \
	{ ! $(CHECK_TOP) --def $(CHECK_DIR)/faults/$(1).def > $(CHECK_DIR)/faults/$(1).log 2>&1; } && \
	grep -E "^FAIL $(3)" $(CHECK_DIR)/faults/$(1).log

check-floorplan-faults:
	test -f $(CHECK_TOP_DEF) || $(MAKE) --no-print-directory floorplan-check-ec_top
	mkdir -p $(CHECK_DIR)/faults
	@$(call floorplan_fault,rotated_sram,--rotate $(TOP_SRAM),no macro is rotated)
	@$(call floorplan_fault,moved_pin,--move-pin clk_dsp,[0-9]+ ports on the left edge beside the hub .*clk_dsp)
	@$(call floorplan_fault,wide_channel,--shift u_pair1 20,channel u_pair0 to u_pair1 )
	@echo "check-floorplan-faults: all three faults found"

# Regional clock gates against the interface specification
# One run of the top's testbench with the gate checker bound in, on the RTL,
# for example make check-gates GATE_RUN='+test=pair_updown'.
GATE_RUN ?= +test=regs
GATE_DIR = $(BUILD)/gates

.PHONY: check-gates
check-gates:
	@$(call gate_sim,$(GATE_RUN),$(GATE_DIR))

# Early sign-off of the placed partition
early-ec_pair:
	signoff run signoff/ec_pair.toml --early $(PAIR_PLACED_DEF) --out $(BUILD)/early_pair

# Routed levels that the reports below read
# ROUTED_BUILD may name another build folder, which is only read.
ROUTED_BUILD ?= $(BUILD)
ROUTED_SRAM_LIBS = $(SRAM_DIR)/lib
ROUTED_DB_ec_pair = $(ROUTED_BUILD)/ec_pair/orfs/results/ihp-sg13g2/ec_pair/eco/6_final.odb
ROUTED_DB_ec_top = $(ROUTED_BUILD)/ec_top/orfs/results/ihp-sg13g2/ec_top/eco/6_final.odb
ROUTED_SPEF_ec_pair = $(ROUTED_BUILD)/ec_pair/orfs/results/ihp-sg13g2/ec_pair/eco/6_1_fill
ROUTED_SPEF_ec_top = $(ROUTED_BUILD)/ec_top/orfs/results/ihp-sg13g2/ec_top/eco/6_1_fill
ROUTED_LIBS_ec_pair_slow = $(STD_SLOW_LIB) $(PAIR_SRAM_SLOW)
ROUTED_LIBS_ec_pair_fast = $(STD_FAST_LIB) $(PAIR_SRAM_FAST)
ROUTED_LIBS_ec_top_slow = $(STD_SLOW_LIB) $(ROUTED_SRAM_LIBS)/$(TOP_SRAM)_slow_1p08V_125C.lib \
	$(ROUTED_BUILD)/ec_pair/abstract/ec_pair_slow.lib
ROUTED_LIBS_ec_top_fast = $(STD_FAST_LIB) $(ROUTED_SRAM_LIBS)/$(TOP_SRAM)_fast_1p32V_m55C.lib \
	$(ROUTED_BUILD)/ec_pair/abstract/ec_pair_fast.lib

# Released constraints before and after a change of the constraint files
# The constraints of CONSTRAINTS_BASE and those of CONSTRAINTS_AFTER are
# timed on the routed levels of ROUTED_BUILD in the two sign-off modes and
# the layout flow's mode, at the slow and fast corners. The target fails
# unless every report is the same.
CONSTRAINTS_BASE ?= c52cf4d
CONSTRAINTS_AFTER ?= constraints
COMPARE_DIR = $(BUILD)/constraints_compare
COMPARE_MODES = func shift layout
COMPARE_CASES = $(foreach level,ec_pair ec_top,$(foreach mode,$(COMPARE_MODES),$(foreach corner,slow fast,$(level)_$(mode)_$(corner))))

# Arguments: before or after, level, mode, corner.
define compare_case
	@echo "compare-constraints: $(1) $(2) $(3) $(4)"
	@env -u SDC_GRADE -u SDC_MODE -u SIGNOFF_MODE \
	    CONSTRAINT_TIMING_DB=$(ROUTED_DB_$(2)) CONSTRAINT_TIMING_LIBS="$(ROUTED_LIBS_$(2)_$(4))" \
	    CONSTRAINT_TIMING_SDC=$(COMPARE_DIR)/$(1)/constraints/$(2)$(if $(filter layout,$(3)),,_$(3)).sdc \
	    CONSTRAINT_TIMING_SPEF=$(ROUTED_SPEF_$(2)).$(4).spef CONSTRAINT_TIMING_OUT=$(COMPARE_DIR)/$(1)/$(2)_$(3)_$(4).txt \
	    $(PNR_RUN) scripts/constraint_timing.tcl > $(COMPARE_DIR)/$(1)/$(2)_$(3)_$(4).log 2>&1 \
	    || { tail -20 $(COMPARE_DIR)/$(1)/$(2)_$(3)_$(4).log; exit 1; }

endef

.PHONY: compare-constraints
compare-constraints:
	rm -rf $(COMPARE_DIR)
	mkdir -p $(COMPARE_DIR)/before $(COMPARE_DIR)/after
	git archive $(CONSTRAINTS_BASE) constraints | tar -x -C $(COMPARE_DIR)/before
	cp -r $(CONSTRAINTS_AFTER)/. $(COMPARE_DIR)/after/constraints
	$(foreach version,before after,$(foreach level,ec_pair ec_top,$(foreach mode,$(COMPARE_MODES),$(foreach corner,slow fast,$(call compare_case,$(version),$(level),$(mode),$(corner))))))
	@status=0; for case in $(COMPARE_CASES); do \
	    if cmp -s $(COMPARE_DIR)/before/$$case.txt $(COMPARE_DIR)/after/$$case.txt; then \
	        echo "compare-constraints: $$case same"; \
	    else \
	        echo "compare-constraints: FAIL $$case differs"; \
	        diff $(COMPARE_DIR)/before/$$case.txt $(COMPARE_DIR)/after/$$case.txt | head -20; status=1; \
	    fi; \
	done; exit $$status

# Partition port budgets measured on the routed levels
# The partition's side of each budget is read from the routed partition in
# the layout flow's mode, where the scan inputs are timed too, and the
# top's side from the routed top in func mode through the partition's slow
# view, both at the slow corner.
BUDGET_DIR = $(BUILD)/port_budgets

.PHONY: port-budgets
port-budgets:
	mkdir -p $(BUDGET_DIR)
	env -u SDC_GRADE -u SDC_MODE -u SIGNOFF_MODE BUDGET_LEVEL=ec_pair BUDGET_OUT=$(BUDGET_DIR)/ec_pair.txt \
	    BUDGET_DB=$(ROUTED_DB_ec_pair) BUDGET_LIBS="$(ROUTED_LIBS_ec_pair_slow)" BUDGET_SDC=$(REPO)/constraints/ec_pair.sdc \
	    BUDGET_SPEF=$(ROUTED_SPEF_ec_pair).slow.spef \
	    $(PNR_RUN) scripts/port_budgets.tcl > $(BUDGET_DIR)/ec_pair.log 2>&1 || { tail -20 $(BUDGET_DIR)/ec_pair.log; exit 1; }
	grep "^port_budgets: partition" $(BUDGET_DIR)/ec_pair.log
	env -u SDC_GRADE BUDGET_LEVEL=ec_top BUDGET_OUT=$(BUDGET_DIR)/ec_top.txt BUDGET_DB=$(ROUTED_DB_ec_top) \
	    BUDGET_INSERTION=$$(awk '$$1 == "insertion" { print $$2 }' $(BUDGET_DIR)/ec_pair.txt) \
	    BUDGET_LIBS="$(ROUTED_LIBS_ec_top_slow)" BUDGET_SDC=$(REPO)/constraints/ec_top_func.sdc \
	    BUDGET_SPEF=$(ROUTED_SPEF_ec_top).slow.spef \
	    $(PNR_RUN) scripts/port_budgets.tcl > $(BUDGET_DIR)/ec_top.log 2>&1 || { tail -20 $(BUDGET_DIR)/ec_top.log; exit 1; }
	grep "^port_budgets: top" $(BUDGET_DIR)/ec_top.log

include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk
include tools/checkers.mk
-include tools/reports.mk
-include flow/ec_top/ec_top.mk

# Timing ECO on the routed partition
# The rule follows the includes, which name the partition's work folder.
PAIR_ECO_RESULTS = $(PAIR_WORK)/results/ihp-sg13g2/ec_pair/eco
eco-ec_pair: $(PAIR_ECO_RESULTS)/6_1_fill.odb

$(PAIR_ECO_RESULTS)/6_1_fill.odb: $(PAIR_RESULTS)/6_final.odb flow/common/eco.tcl flow/common/wire_corners.tcl \
    flow/common/extract.tcl
	mkdir -p $(PAIR_ECO_RESULTS)
	ECO_DB=$(PAIR_RESULTS)/6_final.odb ECO_OUT=$@ ECO_OUT_SDC=$(PAIR_ECO_RESULTS)/6_1_fill.sdc \
	    ECO_SDC=$(REPO)/constraints/ec_pair.sdc ECO_SLOW_LIBS="$(STD_SLOW_LIB) $(PAIR_SRAM_SLOW)" \
	    ECO_FAST_LIBS="$(STD_FAST_LIB) $(PAIR_SRAM_FAST)" ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    ECO_LEFS="$(TECH_LEF) $(STD_LEF) $(PAIR_SRAM_LEF)" FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	    $(PNR_RUN) flow/common/eco.tcl > $(PAIR_ECO_RESULTS)/eco.log 2>&1 \
	    || (tail -30 $(PAIR_ECO_RESULTS)/eco.log; exit 1)
	grep -A1 "^eco:\|worst slack" $(PAIR_ECO_RESULTS)/eco.log

# Functional ECO of ec_pair, on a patched copy of the sources
include eco/eco.mk

# 160 MHz grade
include flow/grade_160.mk
