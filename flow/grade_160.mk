# 160 MHz grade

# Folders of the grade
# Each stage of the flow keeps its database in the work folder, and no
# released folder is written.
PAIR_160_DIR = $(BUILD)/ec_pair_160
PAIR_160_NETLIST = $(PAIR_160_DIR)/synth/ec_pair.v
PAIR_160_FLOORPLAN = $(PAIR_160_DIR)/floorplan
PAIR_160_WORK = $(PAIR_160_DIR)/orfs
PAIR_160_RESULTS = $(call layout_results,$(PAIR_160_WORK),ec_pair)
PAIR_160_LOGS = $(PAIR_160_WORK)/logs/ihp-sg13g2/ec_pair/base
PAIR_160_ABSTRACT = $(PAIR_160_DIR)/abstract
PAIR_160_REPORTS = $(PAIR_160_DIR)/reports
TOP_160_DIR = $(BUILD)/ec_top_160
TOP_160_NETLIST = $(TOP_160_DIR)/synth/ec_top.v
TOP_160_GENERATED = $(TOP_160_DIR)/floorplan
TOP_160_WORK = $(TOP_160_DIR)/orfs
TOP_160_RESULTS = $(call layout_results,$(TOP_160_WORK),ec_top)
TOP_160_LOGS = $(TOP_160_WORK)/logs/ihp-sg13g2/ec_top/base
TOP_160_REPORTS = $(TOP_160_DIR)/reports

# Sources of the grade's top
# The top's own RTL change for the grade is a patch applied to a copy of the
# patched sources. The partition has no change of its own and is built from
# the patched sources, as ec_pair_eco is.
GRADE_160_PATCH := eco/grade_160.patch
GRADE_160_SRC = $(BUILD)/grade_160/src
TOP_160_RTL = $(addprefix $(GRADE_160_SRC)/,$(TOP_RTL))

$(GRADE_160_SRC)/.patched: $(ECO_SRC)/.patched $(GRADE_160_PATCH)
	rm -rf $(GRADE_160_SRC)
	mkdir -p $(GRADE_160_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(GRADE_160_SRC)/
	patch -p1 --fuzz=0 -d $(GRADE_160_SRC) < $(GRADE_160_PATCH)
	touch $@

.PHONY: grade-160-source
grade-160-source: $(GRADE_160_SRC)/.patched

.PHONY: synth-ec_pair_160 floorplan-ec_pair_160 place-ec_pair_160 cts-ec_pair_160 grt-ec_pair_160 abstract-ec_pair_160 \
	timing-ec_pair_160 congestion-ec_pair_160 picture-ec_pair_160 layout-ec_pair_160 \
	synth-ec_top_160 floorplan-ec_top_160 place-ec_top_160 cts-ec_top_160 grt-ec_top_160 \
	timing-ec_top_160 congestion-ec_top_160 picture-ec_top_160 layout-ec_top_160 \
	bench-ec_pair_160 bench-ec_top_160 early-ec_pair_160 early-ec_top_160 mutants-ec_top_160

# Synthesis at 6.25 ns
# The released script and settings read the grade's constraints. The
# grade is exported to these two targets alone, because a target's
# exported variables reach its prerequisites too, and a released netlist
# must never be built with it.
$(PAIR_160_NETLIST) $(TOP_160_NETLIST): export SDC_GRADE = 160

$(PAIR_160_NETLIST): $(ECO_SRC)/.patched constraints/ec_pair.sdc tools/synth.tcl
	$(call synthesize,ec_pair,$(ECO_PAIR_RTL),$(REPO)/constraints/ec_pair.sdc,,$(PAIR_SRAM_SLOW),$(TECH_LEF) $(STD_LEF) $(PAIR_SRAM_LEF),$(PAIR_160_DIR)/synth)

$(TOP_160_NETLIST): $(GRADE_160_SRC)/.patched constraints/ec_top.sdc tools/synth.tcl
	$(call synthesize,ec_top,$(TOP_160_RTL),$(REPO)/constraints/ec_top.sdc,ec_pair,$(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib,$(TECH_LEF) $(STD_LEF) $(TOP_SRAM_LEF),$(TOP_160_DIR)/synth)

synth-ec_pair_160: $(PAIR_160_NETLIST)

synth-ec_top_160: $(TOP_160_NETLIST)

# Outline and SRAM column of release 1.3
# The plan comes from the released netlist, from which release 1.3 took its
# outline. The grade's netlist is sized beside it, so that its log shows
# the outline that the grade would ask for.
PAIR_160_FLOORPLAN_ARGUMENTS = --lef $(TECH_LEF) --lef $(STD_LEF) --lef $(PAIR_SRAM_LEF) --lib $(STD_SLOW_LIB) --lib $(PAIR_SRAM_SLOW)

$(PAIR_160_FLOORPLAN)/ec_pair_floorplan.mk: $(PAIR_NETLIST) $(PAIR_160_NETLIST) flow/floorplan/ec_pair_floorplan.py
	mkdir -p $(PAIR_160_FLOORPLAN)/grade_netlist
	openroad -python -exit -no_splash flow/floorplan/ec_pair_floorplan.py --netlist $(PAIR_NETLIST) $(PAIR_160_FLOORPLAN_ARGUMENTS) \
	    --make-out $@ --tcl-out $(PAIR_160_FLOORPLAN)/ec_pair_floorplan.tcl \
	    > $(PAIR_160_FLOORPLAN)/ec_pair_floorplan.log 2>&1 || (tail -20 $(PAIR_160_FLOORPLAN)/ec_pair_floorplan.log; exit 1)
	openroad -python -exit -no_splash flow/floorplan/ec_pair_floorplan.py --netlist $(PAIR_160_NETLIST) $(PAIR_160_FLOORPLAN_ARGUMENTS) \
	    --make-out $(PAIR_160_FLOORPLAN)/grade_netlist/ec_pair_floorplan.mk --tcl-out $(PAIR_160_FLOORPLAN)/grade_netlist/ec_pair_floorplan.tcl \
	    > $(PAIR_160_FLOORPLAN)/grade_netlist/ec_pair_floorplan.log 2>&1 || (tail -20 $(PAIR_160_FLOORPLAN)/grade_netlist/ec_pair_floorplan.log; exit 1)
	grep "^floorplan:" $(PAIR_160_FLOORPLAN)/ec_pair_floorplan.log
	sed -n 's/^floorplan: /floorplan: grade netlist alone: /p' $(PAIR_160_FLOORPLAN)/grade_netlist/ec_pair_floorplan.log

# ec_pair_160 layout
# The partition's released settings and hooks, on the grade's netlist and
# plan, with the grade in the router's environment. The clock tree hook
# takes the SRAMs' clocks 0.3 ns ahead of the registers, because at 6.25 ns
# the read from A_CLK to A_DOUT leaves the capturing registers too little.
PAIR_160_SRAM_CLOCK_LEAD = 0.3
PAIR_160_FLOW_VARIABLES = EC_PAIR_NETLIST=$(PAIR_160_NETLIST) EC_PAIR_FLOORPLAN=$(PAIR_160_FLOORPLAN) SDC_GRADE=160 \
	EC_PAIR_SRAM_CLOCK_LEAD=$(PAIR_160_SRAM_CLOCK_LEAD)
pair_160_layout = $(call layout_stage,$(REPO)/flow/ec_pair/config.mk,$(PAIR_160_WORK),ec_pair,$(PAIR_160_FLOW_VARIABLES),$(1),$(PAIR_160_NETLIST) $(REPO)/constraints/ec_pair.sdc)

floorplan-ec_pair_160: $(PAIR_160_FLOORPLAN)/ec_pair_floorplan.mk
	$(call pair_160_layout,floorplan)

place-ec_pair_160: floorplan-ec_pair_160
	$(call pair_160_layout,place)
	$(call layout_def,$(PAIR_160_RESULTS)/3_place.odb,$(PAIR_160_DIR)/ec_pair_placed.def,$(PAIR_160_DIR)/ec_pair_placed.v)

cts-ec_pair_160: place-ec_pair_160
	$(call pair_160_layout,cts)

grt-ec_pair_160: cts-ec_pair_160
	$(call pair_160_layout,grt)
	$(call layout_def,$(PAIR_160_RESULTS)/5_1_grt.odb,$(PAIR_160_DIR)/ec_pair_grt.def,$(PAIR_160_DIR)/ec_pair_grt.v)

route-ec_pair_160: grt-ec_pair_160
	$(call pair_160_layout,route)

# Routed, filled and streamed ec_pair_160
# As for the released partition, the timing ECO repairs the routed layout on
# sign-off's wires, and the flow writes the final reports and the GDS from
# its result.
PAIR_160_ECO_RESULTS = $(PAIR_160_WORK)/results/ihp-sg13g2/ec_pair/eco
PAIR_160_FINAL_DB = $(PAIR_160_ECO_RESULTS)/6_final.odb

.PHONY: route-ec_pair_160 eco-ec_pair_160 final-ec_pair_160
eco-ec_pair_160: $(PAIR_160_ECO_RESULTS)/6_1_fill.odb

$(PAIR_160_ECO_RESULTS)/6_1_fill.odb: $(PAIR_160_RESULTS)/6_final.odb flow/common/eco.tcl flow/common/wire_corners.tcl \
    flow/common/extract.tcl
	mkdir -p $(PAIR_160_ECO_RESULTS)
	SDC_GRADE=160 ECO_DB=$(PAIR_160_RESULTS)/6_final.odb ECO_OUT=$@ ECO_OUT_SDC=$(PAIR_160_ECO_RESULTS)/6_1_fill.sdc \
	    ECO_SDC=$(REPO)/constraints/ec_pair.sdc ECO_SLOW_LIBS="$(STD_SLOW_LIB) $(PAIR_SRAM_SLOW)" \
	    ECO_FAST_LIBS="$(STD_FAST_LIB) $(PAIR_SRAM_FAST)" ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    ECO_LEFS="$(TECH_LEF) $(STD_LEF) $(PAIR_SRAM_LEF)" FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	    $(PNR_RUN) flow/common/eco.tcl > $(PAIR_160_ECO_RESULTS)/eco.log 2>&1 \
	    || (tail -30 $(PAIR_160_ECO_RESULTS)/eco.log; exit 1)
	grep -A1 "^eco:\|worst slack" $(PAIR_160_ECO_RESULTS)/eco.log

final-ec_pair_160: route-ec_pair_160
	$(call pair_160_layout,finish)
	$(MAKE) --no-print-directory eco-ec_pair_160
	$(call layout_flow,$(REPO)/flow/ec_pair/config.mk,$(PAIR_160_WORK),$(PAIR_160_FLOW_VARIABLES) FLOW_VARIANT=eco) do-6_report do-gds
	$(call layout_def,$(PAIR_160_FINAL_DB),$(PAIR_160_DIR)/ec_pair_final.def,$(PAIR_160_DIR)/ec_pair_final.v)
	cp $(PAIR_160_ECO_RESULTS)/6_final.gds $(PAIR_160_DIR)/ec_pair.gds

# Views of the routed partition
# Each corner is written in a session of its own, from the grade's
# constraints without set_driving_cell and the final layout's extracted
# wires. The early SRAM clocks set the views' shortest clock path, so the
# registers' mean insertion is measured on the layout for the top's clock
# balance.
PAIR_160_INSERTION = $(PAIR_160_ABSTRACT)/ec_pair_insertion.txt
abstract-ec_pair_160: export ABSTRACT_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
abstract-ec_pair_160: export ABSTRACT_LEFS = $(TECH_LEF) $(STD_LEF) $(PAIR_SRAM_LEF)
abstract-ec_pair_160: export SDC_GRADE = 160
abstract-ec_pair_160:
	test -f $(PAIR_160_FINAL_DB) || $(MAKE) --no-print-directory final-ec_pair_160
	mkdir -p $(PAIR_160_ABSTRACT)
	grep -v set_driving_cell constraints/ec_pair.sdc > $(PAIR_160_ABSTRACT)/ec_pair_abstract.sdc
	$(call layout_abstract,$(PAIR_160_FINAL_DB),slow,$(STD_SLOW_LIB) $(PAIR_SRAM_SLOW),$(PAIR_160_ABSTRACT)/ec_pair_abstract.sdc,$(PAIR_160_ABSTRACT))
	$(call layout_abstract,$(PAIR_160_FINAL_DB),typ,$(STD_TYP_LIB) $(PAIR_SRAM_TYP),$(PAIR_160_ABSTRACT)/ec_pair_abstract.sdc,$(PAIR_160_ABSTRACT))
	$(call layout_abstract,$(PAIR_160_FINAL_DB),fast,$(STD_FAST_LIB) $(PAIR_SRAM_FAST),$(PAIR_160_ABSTRACT)/ec_pair_abstract.sdc,$(PAIR_160_ABSTRACT))
	ls $(PAIR_160_ABSTRACT)/ec_pair.lef $(PAIR_160_ABSTRACT)/ec_pair_slow.lib $(PAIR_160_ABSTRACT)/ec_pair_typ.lib $(PAIR_160_ABSTRACT)/ec_pair_fast.lib
	INSERTION_LIBS="$(STD_SLOW_LIB) $(PAIR_SRAM_SLOW)" INSERTION_DB=$(PAIR_160_FINAL_DB) \
	    INSERTION_SDC=$(PAIR_160_ABSTRACT)/ec_pair_abstract.sdc INSERTION_SPEF=$(PAIR_160_ECO_RESULTS)/6_1_fill.slow.spef \
	    INSERTION_OUT=$(PAIR_160_INSERTION) $(PNR_RUN) flow/common/clock_insertion.tcl \
	    > $(PAIR_160_ABSTRACT)/clock_insertion.log 2>&1 || (tail -20 $(PAIR_160_ABSTRACT)/clock_insertion.log; exit 1)
	grep "^clock insertion:" $(PAIR_160_ABSTRACT)/clock_insertion.log

# Floorplan steps of the grade's top
# The outline, the macro places, the pins and the fence come from the
# released netlist, as in release 1.3. The clock cell steps name the gates'
# enable cells, which synthesis names anew, so they come from the grade's
# netlist. The outline that the grade's netlist alone would ask for is
# kept in grade_netlist/ for comparison.
TOP_160_LEFS = $(TECH_LEF) $(STD_LEF) $(TOP_SRAM_LEF) $(PAIR_160_ABSTRACT)/ec_pair.lef
TOP_160_FLOORPLAN_ARGUMENTS = $(addprefix --lef ,$(TOP_160_LEFS)) --utilization $(EC_TOP_HUB_UTILIZATION) \
	--stack $(EC_TOP_SRAM_STACK) --lower-band $(EC_TOP_LOWER_BAND)

# The grade's own runs of the top's targets name this folder as theirs, and
# there the top's rule for these steps is left alone.
ifneq ($(EC_TOP_GENERATED),$(TOP_160_GENERATED))
$(TOP_160_GENERATED)/ec_top_floorplan.tcl: $(TOP_NETLIST) $(TOP_160_NETLIST) $(PAIR_160_ABSTRACT)/ec_pair.lef \
    flow/floorplan/ec_top_floorplan.py
	mkdir -p $(TOP_160_GENERATED)/grade_netlist
	openroad -python -no_splash -threads $(THREADS) -exit flow/floorplan/ec_top_floorplan.py \
	    --netlist $(TOP_NETLIST) $(TOP_160_FLOORPLAN_ARGUMENTS) --tcl $@ --clock-tcl $(TOP_160_GENERATED)/released_netlist_clock.tcl \
	    --make $(TOP_160_GENERATED)/ec_top_outline.mk --report $(TOP_160_GENERATED)/ec_top_outline.txt \
	    > $(TOP_160_GENERATED)/ec_top_floorplan.log 2>&1 || (tail -20 $(TOP_160_GENERATED)/ec_top_floorplan.log; exit 1)
	openroad -python -no_splash -threads $(THREADS) -exit flow/floorplan/ec_top_floorplan.py \
	    --netlist $(TOP_160_NETLIST) $(TOP_160_FLOORPLAN_ARGUMENTS) --tcl $(TOP_160_GENERATED)/grade_netlist/ec_top_floorplan.tcl \
	    --clock-tcl $(TOP_160_GENERATED)/ec_top_clock.tcl --make $(TOP_160_GENERATED)/grade_netlist/ec_top_outline.mk \
	    --report $(TOP_160_GENERATED)/grade_netlist/ec_top_outline.txt \
	    > $(TOP_160_GENERATED)/grade_netlist/ec_top_floorplan.log 2>&1 || (tail -20 $(TOP_160_GENERATED)/grade_netlist/ec_top_floorplan.log; exit 1)
	grep "^die\|^hub\|^utilization" $(TOP_160_GENERATED)/ec_top_outline.txt
	sed -n 's/^\(hub\|utilization of the hub\)/grade netlist alone, &/p' $(TOP_160_GENERATED)/grade_netlist/ec_top_outline.txt
	# Start the grade's layout again from its floorplan. The top's make takes
	# these steps as old, so it would keep a layout of the last netlist.
	rm -f $(TOP_160_RESULTS)/[2-6]_*
endif

# ec_top_160 layout
# The grade's own steps in the top's hooks: the reset tree is kept as built,
# the capture word is padded for hold ahead of the SRAM write multiplexers,
# and the clk_dsp trees are balanced again on global-route wires and once
# more on the extracted wires of the ECO, which may take up to three rounds.
TOP_160_SETTINGS = EC_TOP_RESET_TREE_KEPT=1 EC_TOP_CAPTURE_HOLD_CELL=sg13g2_dlygate4sd2_1 EC_TOP_ROUTED_BALANCE=extracted ECO_ROUNDS=3
# The top's released targets run on the grade's netlist, views and
# floorplan steps, in the grade's folders. The -o keeps the top's own rule
# from deriving the outline again from the grade's netlist.
TOP_160_VARIABLES = EC_TOP_BUILD=$(TOP_160_DIR) EC_TOP_WORK=$(TOP_160_WORK) EC_TOP_NETLIST=$(TOP_160_NETLIST) \
	EC_TOP_GENERATED=$(TOP_160_GENERATED) EC_PAIR_ABSTRACT=$(PAIR_160_ABSTRACT) EC_PAIR_LEF=$(PAIR_160_ABSTRACT)/ec_pair.lef \
	EC_PAIR_LIB_SLOW=$(PAIR_160_ABSTRACT)/ec_pair_slow.lib EC_PAIR_LIB_TYP=$(PAIR_160_ABSTRACT)/ec_pair_typ.lib \
	EC_PAIR_LIB_FAST=$(PAIR_160_ABSTRACT)/ec_pair_fast.lib EC_TOP_THREADS=$(THREADS) SDC_GRADE=160 \
	EC_PAIR_GDS=$(PAIR_160_DIR)/ec_pair.gds EC_PAIR_INSERTION_FILE=$(PAIR_160_INSERTION) $(TOP_160_SETTINGS) -o $(TOP_160_GENERATED)/ec_top_floorplan.tcl
top_160_layout = $(MAKE) --no-print-directory $(1) $(TOP_160_VARIABLES)

floorplan-ec_top_160: $(TOP_160_GENERATED)/ec_top_floorplan.tcl
	$(call top_160_layout,floorplan-ec_top)

place-ec_top_160: floorplan-ec_top_160
	$(call top_160_layout,place-ec_top)
	$(call layout_def,$(TOP_160_RESULTS)/3_place.odb,$(TOP_160_DIR)/ec_top_placed.def,$(TOP_160_DIR)/ec_top_placed.v)

cts-ec_top_160: place-ec_top_160
	$(call top_160_layout,cts-ec_top)

grt-ec_top_160: cts-ec_top_160
	$(call top_160_layout,grt-ec_top)
	$(call layout_def,$(TOP_160_RESULTS)/5_1_grt.odb,$(TOP_160_DIR)/ec_top_grt.def,$(TOP_160_DIR)/ec_top_grt.v)

# Routed, repaired and streamed ec_top_160
.PHONY: route-ec_top_160 final-ec_top_160
route-ec_top_160: grt-ec_top_160
	$(call top_160_layout,route-ec_top)

final-ec_top_160: route-ec_top_160
	$(call top_160_layout,final-ec_top)

# Timing of the placed and globally routed stages
# One session for each stage, mode and corner, with the wire estimates
# that the flow uses at that stage. The summary collects WNS, TNS and the
# failing endpoints of every session.
GRADE_160_LIBS_ec_pair_slow = $(STD_SLOW_LIB) $(PAIR_SRAM_SLOW)
GRADE_160_LIBS_ec_pair_fast = $(STD_FAST_LIB) $(PAIR_SRAM_FAST)
GRADE_160_LIBS_ec_top_slow = $(STD_SLOW_LIB) $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(PAIR_160_ABSTRACT)/ec_pair_slow.lib
GRADE_160_LIBS_ec_top_fast = $(STD_FAST_LIB) $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(PAIR_160_ABSTRACT)/ec_pair_fast.lib
GRADE_160_STAGE_DB_place = 3_place.odb
GRADE_160_STAGE_DB_grt = 5_1_grt.odb

# Arguments: level, results folder, report folder, stage, mode, corner,
# constraints of the mode without its mode, Liberty files.
define stage_timing
	@echo "timing: $(1) $(4) $(5) $(6)"
	@STAGE_NAME=$(4) STAGE_CORNER=$(6) STAGE_DB=$(2)/$(GRADE_160_STAGE_DB_$(4)) STAGE_LIBS="$(8)" \
	    STAGE_SDC=$(REPO)/constraints/$(7)_$(5).sdc STAGE_OUT=$(3)/$(4)_$(5)_$(6) \
	    $(PNR_RUN) flow/common/stage_timing.tcl > $(3)/$(4)_$(5)_$(6).log 2>&1 \
	    || { tail -20 $(3)/$(4)_$(5)_$(6).log; exit 1; }
	@printf '%-6s %-6s %-5s %s\n' $(4) $(5) $(6) "$$(paste -sd ',' $(3)/$(4)_$(5)_$(6).summary.txt)" | tee -a $(3)/timing_summary.txt

endef
grade_160_timing_all = $(foreach stage,place grt,$(foreach mode,func shift,$(foreach corner,slow fast,\
	$(call stage_timing,$(1),$(2),$(3),$(stage),$(mode),$(corner),$(1)_160,$(GRADE_160_LIBS_$(1)_$(corner))))))

timing-ec_pair_160:
	mkdir -p $(PAIR_160_REPORTS)
	rm -f $(PAIR_160_REPORTS)/timing_summary.txt
	$(call grade_160_timing_all,ec_pair,$(PAIR_160_RESULTS),$(PAIR_160_REPORTS))

timing-ec_top_160:
	mkdir -p $(TOP_160_REPORTS)
	rm -f $(TOP_160_REPORTS)/timing_summary.txt
	$(call grade_160_timing_all,ec_top,$(TOP_160_RESULTS),$(TOP_160_REPORTS))

# The same reports on the stages of a released build
# The released constraints on ROUTED_BUILD's databases of the same stages,
# for comparison with the grade.
RELEASE_TIMING_DIR = $(BUILD)/release_stage_timing
release_timing_all = $(foreach stage,place grt,$(foreach mode,func shift,$(foreach corner,slow fast,\
	$(call stage_timing,$(1),$(ROUTED_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base,$(RELEASE_TIMING_DIR)/$(1),$(stage),$(mode),$(corner),$(1),$(ROUTED_LIBS_$(1)_$(corner))))))

.PHONY: timing-release-ec_pair timing-release-ec_top
timing-release-ec_pair timing-release-ec_top: timing-release-%:
	mkdir -p $(RELEASE_TIMING_DIR)/$*
	rm -f $(RELEASE_TIMING_DIR)/$*/timing_summary.txt
	$(call release_timing_all,$*)

# Global route overflow per layer
# Every congestion table of the global route stage is kept, from the first
# route to the last repair, with the overflow lines before each.
# Arguments: log, report.
grade_160_congestion = sed -n -e '/GRT-9010\|GRT-9011/p' -e '/GRT-0096\] Final congestion report/,/^Total/p' $(1) > $(2) && \
	grep -q "^Total" $(2) && cat $(2)

congestion-ec_pair_160:
	mkdir -p $(PAIR_160_REPORTS)
	$(call grade_160_congestion,$(PAIR_160_LOGS)/5_1_grt.log,$(PAIR_160_REPORTS)/congestion_layers.txt)

congestion-ec_top_160:
	mkdir -p $(TOP_160_REPORTS)
	$(call grade_160_congestion,$(TOP_160_LOGS)/5_1_grt.log,$(TOP_160_REPORTS)/congestion_layers.txt)

# Pictures of the globally routed levels
# The layout alone, and the same with the first route's congested gcells
# marked.
# Arguments: LEFs, DEF, congestion report, picture stem.
define grade_160_pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_OUT=$(4).png \
	    openroad -exit -no_splash flow/common/picture.tcl > $(4).log 2>&1 || (tail -20 $(4).log; exit 1)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_MARKERS=$(strip $(3)) PICTURE_OUT=$(4)_congestion.png \
	    openroad -gui -no_splash -threads $(THREADS) flow/common/congestion_picture.tcl \
	    > $(4)_congestion.log 2>&1 || (tail -20 $(4)_congestion.log; exit 1)
	grep -h "^picture:" $(4).log $(4)_congestion.log
endef

picture-ec_pair_160:
	$(call grade_160_pictures,$(TECH_LEF) $(STD_LEF) $(PAIR_SRAM_LEF),$(PAIR_160_DIR)/ec_pair_grt.def,\
	    $(PAIR_160_WORK)/reports/ihp-sg13g2/ec_pair/base/congestion.rpt,$(PAIR_160_DIR)/ec_pair_160_grt)

picture-ec_top_160:
	$(call grade_160_pictures,$(TOP_160_LEFS),$(TOP_160_DIR)/ec_top_grt.def,\
	    $(TOP_160_WORK)/reports/ihp-sg13g2/ec_top/base/congestion.rpt,$(TOP_160_DIR)/ec_top_160_grt)

# Every stage and report of a level, one after the other
layout-ec_pair_160:
	$(MAKE) --no-print-directory final-ec_pair_160
	$(MAKE) --no-print-directory abstract-ec_pair_160
	$(MAKE) --no-print-directory timing-ec_pair_160
	$(MAKE) --no-print-directory congestion-ec_pair_160
	$(MAKE) --no-print-directory picture-ec_pair_160

layout-ec_top_160:
	$(MAKE) --no-print-directory grt-ec_top_160
	$(MAKE) --no-print-directory timing-ec_top_160
	$(MAKE) --no-print-directory congestion-ec_top_160
	$(MAKE) --no-print-directory picture-ec_top_160

# Sign-off checks of the grade that need no layout
# The testbench runs at 6.25 ns, and the constraints on the synthesized
# netlists.
GRADE_160_SIGNOFF_JOBS ?= 3

bench-ec_pair_160: $(ECO_SRC)/.patched
	signoff run signoff/ec_pair_160.toml --only lock,design,bench -j $(GRADE_160_SIGNOFF_JOBS) --out $(BUILD)/bench_pair_160

bench-ec_top_160: $(GRADE_160_SRC)/.patched
	signoff run signoff/ec_top_160.toml --only lock,design,bench -j $(GRADE_160_SIGNOFF_JOBS) --out $(BUILD)/bench_top_160

# The top's testbench and mutants, with its extra testbenches
# The grade's top has RTL of its own, so its mutants are not those of the
# patched top. CI empties GRADE_160_MUTANT_JOBS, so that the run takes the
# sign-off command's own number of jobs as the top's does, because the
# mutants take several thousand CPU seconds.
GRADE_160_MUTANT_JOBS ?= $(GRADE_160_SIGNOFF_JOBS)

mutants-ec_top_160: $(GRADE_160_SRC)/.patched
	signoff run signoff/ec_top_160.toml --only lock,design,bench,coverage,mutants $(addprefix -j ,$(GRADE_160_MUTANT_JOBS)) \
	    --out $(BUILD)/ci_top_160

early-ec_pair_160: $(PAIR_160_NETLIST)
	signoff run signoff/ec_pair_160.toml --early $(PAIR_160_NETLIST) -j $(GRADE_160_SIGNOFF_JOBS) --out $(BUILD)/early_pair_160

early-ec_top_160: $(TOP_160_NETLIST)
	signoff run signoff/ec_top_160.toml --early $(TOP_160_NETLIST) -j $(GRADE_160_SIGNOFF_JOBS) --out $(BUILD)/early_top_160

# Converter phase runs of the top
# The sign-off command runs an extra testbench only for coverage and
# mutants, so the phase runs of signoff/ec_top_160.toml also run here at
# RTL, one after the other, each with clk_dsp at the grade's period.
GRADE_160_PHASE_LIST = $(BUILD)/phase_ec_top_160/runs.txt

.PHONY: phase-ec_top_160
phase-ec_top_160: $(GRADE_160_SRC)/.patched
	mkdir -p $(dir $(GRADE_160_PHASE_LIST))
	$(PYTHON) -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
	    runs = [run for bench in config.get("extra_bench", []) for run in bench["plusargs"] if "+phase_walk" in run]; \
	    runs or sys.exit("phase-ec_top_160: FAIL, no +phase_walk run in " + sys.argv[1]); print("\n".join(runs))' \
	    signoff/ec_top_160.toml > $(GRADE_160_PHASE_LIST)
	@echo "phase-ec_top_160: $$(wc -l < $(GRADE_160_PHASE_LIST)) runs"
	@status=0; failed=0; \
	while read -r run; do \
	    $(MAKE) --no-print-directory bench-rtl BENCH_DESIGN=designs/ec_top_160.json BENCH_RUN="$$run" < /dev/null \
	        || { status=1; failed=$$((failed + 1)); }; \
	done < $(GRADE_160_PHASE_LIST); \
	if [ $$status -eq 0 ]; then echo "phase-ec_top_160: PASS"; else echo "phase-ec_top_160: FAIL, $$failed runs failed"; fi; \
	exit $$status

# The grade's testbench at 140 MHz
# Every run of the grade's description runs again on the grade's sources at
# 7.142 ns, through the same simulator rule as a single run. The entry's own
# period is taken out, because the simulator keeps the first one given, and
# each log must show that the run took 7.142 ns.
GRADE_160_SLOW_NS = 7.142
GRADE_160_SLOW_DIR = $(BUILD)/bench_ec_top_160_140

.PHONY: bench-ec_top_160-140
bench-ec_top_160-140: $(GRADE_160_SRC)/.patched
	mkdir -p $(GRADE_160_SLOW_DIR)
	$(PYTHON) -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	    runs or sys.exit("bench-ec_top_160-140: FAIL, no run in " + sys.argv[1]); \
	    print("\n".join(" ".join(word for word in run.split() if not word.startswith("+period_ns=")) for run in runs))' \
	    designs/ec_top_160.json > $(GRADE_160_SLOW_DIR)/runs.txt
	@echo "bench-ec_top_160-140: $$(wc -l < $(GRADE_160_SLOW_DIR)/runs.txt) runs at $(GRADE_160_SLOW_NS) ns"
	@status=0; failed=0; \
	while read -r run; do \
	    log=$(GRADE_160_SLOW_DIR)/ec_top_160_$(GRADE_160_SLOW_NS)ns/$$(echo "$$run" | sed -e 's/^+//' -e 's/ +/,/g').log; \
	    if $(MAKE) --no-print-directory bench-rtl BENCH_DESIGN=designs/ec_top_160.json BENCH_RUN="$$run" \
	        BENCH_PERIOD_NS=$(GRADE_160_SLOW_NS) BENCH_DIR=$(GRADE_160_SLOW_DIR) < /dev/null; then \
	        head -n 1 $$log | grep -q "clk_dsp $(GRADE_160_SLOW_NS) ns" \
	            || { echo "bench-ec_top_160-140: FAIL $$run did not run at $(GRADE_160_SLOW_NS) ns"; status=1; failed=$$((failed + 1)); }; \
	    else status=1; failed=$$((failed + 1)); fi; \
	done < $(GRADE_160_SLOW_DIR)/runs.txt; \
	if [ $$status -eq 0 ]; then echo "bench-ec_top_160-140: PASS"; else echo "bench-ec_top_160-140: FAIL, $$failed runs failed"; fi; \
	exit $$status

# Trained results of the grade against the patched sources
# The trainer alone runs on both copies with the same capture and the same
# load handshake, once for each column count, and every load transfer and
# every SRAM word after done must be the same. The lines that give cycle
# counts are left out of the comparison and printed. TRAINER_EXACT_GRADE may
# name another copy of the grade's sources.
TRAINER_EXACT_DIR = $(BUILD)/trainer_exact
TRAINER_EXACT_GRADE ?= $(GRADE_160_SRC)
TRAINER_EXACT_RTL = rtl/common/ec_sram_1p256x64.sv $(sort $(wildcard rtl/trainer/*.sv))
TRAINER_EXACT_RUNS = 1:+window=512 2:+window=200,+seed=2 3:+window=64,+spacing=4000,+seed=3

# Arguments: copy of the sources, run folder, column count, plusargs.
trainer_exact_run = mkdir -p $(2) && \
	printf '%s\n' -DFUNCTIONAL $(addprefix -v ,$(SRAM_MODELS)) $(addprefix $(1)/,$(TRAINER_EXACT_RTL)) \
	    $(REPO)/tests/trainer_exact/ec_trainer_exact_tb.sv > $(2)/files.f && \
	$(SIM_RUN) -f $(2)/files.f --top ec_trainer_exact_tb --timescale 1ns/1ps -G COLUMNS=$(3) $(4) > $(2)/sim.log 2>&1 && \
	grep -q "^trainer_exact: done" $(2)/sim.log && ! grep -q "FAIL" $(2)/sim.log

.PHONY: trainer-exact-160
trainer-exact-160: $(GRADE_160_SRC)/.patched
	@test -f $(TRAINER_EXACT_GRADE)/rtl/trainer/ec_trainer.sv || { echo "trainer-exact-160: FAIL, no trainer in $(TRAINER_EXACT_GRADE)"; false; }
	@rm -rf $(TRAINER_EXACT_DIR)
	@status=0; for run in $(TRAINER_EXACT_RUNS); do \
	    columns=$${run%%:*}; plusargs=$$(echo $${run#*:} | tr ',' ' '); name=$$(echo $$run | tr ':,+=' '____'); \
	    folder=$(TRAINER_EXACT_DIR)/$$name; \
	    ( $(call trainer_exact_run,$(ECO_SRC),$$folder/patched,$$columns,$$plusargs) ) & patched=$$!; \
	    ( $(call trainer_exact_run,$(TRAINER_EXACT_GRADE),$$folder/grade,$$columns,$$plusargs) ) & grade=$$!; \
	    wait $$patched && wait $$grade || { echo "trainer-exact-160: FAIL $$columns columns $$plusargs, a run did not finish, see $$folder"; status=1; continue; }; \
	    for side in patched grade; do grep -v "^figure" $$folder/$$side/sim.log | grep -E "^(load|sram|progress) " > $$folder/$$side.txt; done; \
	    lines=$$(wc -l < $$folder/grade.txt); \
	    cycles="$$(sed -n 's/^figure cycles \([0-9]*\) .*/\1/p' $$folder/patched/sim.log) and $$(sed -n 's/^figure cycles \([0-9]*\) .*/\1/p' $$folder/grade/sim.log)"; \
	    if [ $$lines -ne 1985 ]; then \
	        echo "trainer-exact-160: FAIL $$columns columns $$plusargs, $$lines lines listed instead of 1985"; status=1; \
	    elif cmp -s $$folder/patched.txt $$folder/grade.txt; then \
	        echo "trainer-exact-160: $$columns columns $$plusargs, $$lines lines the same, cycles a capture symbol $$cycles"; \
	    else \
	        echo "trainer-exact-160: FAIL $$columns columns $$plusargs, $$(diff $$folder/patched.txt $$folder/grade.txt | grep -c '^>') lines differ"; \
	        diff $$folder/patched.txt $$folder/grade.txt | head -6; status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "trainer-exact-160: PASS"; else echo "trainer-exact-160: FAIL"; fi; \
	exit $$status

# Error pairing of the grade against the patched sources
# Both modules run side by side on the same random inputs, with the link
# state registered from its next value as the link control does, and every
# output and count must be the same at every edge out of reset. ERROR_EQUIV_GRADE may
# name another copy of the grade's module.
ERROR_EQUIV_DIR = $(BUILD)/error_equiv
ERROR_EQUIV_GRADE ?= $(GRADE_160_SRC)/rtl/top/ec_hub_error.sv

.PHONY: error-equiv-160
error-equiv-160: $(GRADE_160_SRC)/.patched
	@mkdir -p $(ERROR_EQUIV_DIR)
	@sed 's/^module ec_hub_error (/module ec_hub_error_released (/' $(ECO_SRC)/rtl/top/ec_hub_error.sv \
	    > $(ERROR_EQUIV_DIR)/ec_hub_error_released.sv
	@grep -q "^module ec_hub_error_released (" $(ERROR_EQUIV_DIR)/ec_hub_error_released.sv \
	    || { echo "error-equiv-160: FAIL, the released module was not renamed"; false; }
	@printf '%s\n' $(ERROR_EQUIV_DIR)/ec_hub_error_released.sv $(abspath $(ERROR_EQUIV_GRADE)) \
	    $(REPO)/tests/error_equiv/ec_hub_error_miter.sv $(REPO)/tests/error_equiv/ec_hub_error_equiv_tb.sv \
	    > $(ERROR_EQUIV_DIR)/files.f
	@echo "error-equiv-160: $(ERROR_EQUIV_GRADE) against the patched sources"
	@$(SIM_RUN) -f $(ERROR_EQUIV_DIR)/files.f --top ec_hub_error_equiv_tb --timescale 1ns/1ps \
	    > $(ERROR_EQUIV_DIR)/sim.log 2>&1; status=$$?; \
	grep -E "^error_equiv" $(ERROR_EQUIV_DIR)/sim.log; grep -m 3 "ERROR" $(ERROR_EQUIV_DIR)/sim.log; \
	if [ $$status -eq 0 ] && grep -q "^error_equiv: PASS" $(ERROR_EQUIV_DIR)/sim.log && ! grep -q "ERROR" $(ERROR_EQUIV_DIR)/sim.log; then \
	    echo "error-equiv-160: PASS"; \
	else echo "error-equiv-160: FAIL, exit $$status, see $(ERROR_EQUIV_DIR)/sim.log"; false; fi

# Pictures of the run record
# The top's globally routed pictures, scaled down for the document.
GRADE_160_IMAGES = runs/images/grade_160_ec_top_grt.png runs/images/grade_160_ec_top_congestion.png

.PHONY: images-ec_top_160
images-ec_top_160:
	convert $(TOP_160_DIR)/ec_top_160_grt.png -resize 640x -colors 64 runs/images/grade_160_ec_top_grt.png
	convert $(TOP_160_DIR)/ec_top_160_grt_congestion.png -resize 640x -colors 64 runs/images/grade_160_ec_top_congestion.png
	ls -l $(GRADE_160_IMAGES)

# Sign-off runs of the grade
# The partition is signed off at the release bars and plainly, the top
# plainly, and the top's release run is kept for its mutant lines. Each run
# has a folder of its own, and a top run reads the partition's release
# report, so the partition's runs come first.
.PHONY: signoff-ec_pair_160 signoff-plain-ec_pair_160 signoff-ec_top_160 signoff-plain-ec_top_160
signoff-ec_pair_160:
	signoff run signoff/ec_pair_160.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_pair_160

signoff-plain-ec_pair_160:
	signoff run signoff/ec_pair_160.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_plain_pair_160

signoff-ec_top_160:
	signoff run signoff/ec_top_160.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_top_160

signoff-plain-ec_top_160:
	signoff run signoff/ec_top_160.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_plain_top_160

# Reports across the grade's levels
# The clock report, flat timing and idle power of the release run on the
# grade's routed levels, with its constraints and the workload at 6.25 ns,
# in folders of their own. The clock report page is written there too.
TOP_160_FINAL_DB = $(TOP_160_DIR)/orfs/results/ihp-sg13g2/ec_top/eco/6_final.odb
GRADE_160_REPORT_VARIABLES = PAIR_FINAL_DB=$(PAIR_160_FINAL_DB) TOP_FINAL_DB=$(TOP_160_FINAL_DB) \
	PAIR_PARASITICS=$(PAIR_160_DIR)/parasitics TOP_PARASITICS=$(TOP_160_DIR)/parasitics \
	REPORT_PAIR_NETLIST=$(PAIR_160_DIR)/ec_pair_final.v REPORT_TOP_NETLIST=$(TOP_160_DIR)/ec_top_final.v \
	PAIR_ABSTRACT=$(PAIR_160_ABSTRACT) REPORT_SDC_STEM=$(REPO)/constraints/ec_top_160 \
	POWER_SIM_ARGS=+period_ns=6.25 REPORTS_DIR=$(BUILD)/reports_160 REPORTS_WORK=$(BUILD)/reports_work_160 \
	CLOCK_REPORT_DOC=$(BUILD)/reports_160/clock_report.rst

# The static drop is read from the grade's own sign-off runs.
GRADE_160_REPORT_VARIABLES += IR_PAIR_DEF=$(PAIR_160_DIR)/ec_pair_final.def IR_TOP_DEF=$(TOP_160_DIR)/ec_top_final.def

.PHONY: reports-ec_top_160
reports-ec_top_160:
	status=0; \
	$(MAKE) --no-print-directory clock-report $(GRADE_160_REPORT_VARIABLES) || status=1; \
	$(MAKE) --no-print-directory flat-timing $(GRADE_160_REPORT_VARIABLES) || status=1; \
	$(MAKE) --no-print-directory idle-power $(GRADE_160_REPORT_VARIABLES) || status=1; \
	exit $$status

# Track use in the channels of the grade's placed top
.PHONY: channels-ec_top_160
channels-ec_top_160:
	$(call top_160_layout,route-estimate-ec_top)
	$(call top_160_layout,channels-ec_top)

# Pictures of the routed grade for its run record
# The final top, and the congestion of its global route.
.PHONY: images-routed-ec_top_160
images-routed-ec_top_160:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_160_LEFS)" PICTURE_DEF=$(TOP_160_DIR)/ec_top_final.def \
	    PICTURE_OUT=$(TOP_160_DIR)/ec_top_160_final.png openroad -exit -no_splash flow/common/picture.tcl \
	    > $(TOP_160_DIR)/ec_top_160_final.log 2>&1 || (tail -20 $(TOP_160_DIR)/ec_top_160_final.log; exit 1)
	convert $(TOP_160_DIR)/ec_top_160_final.png -resize 640x -colors 64 runs/images/grade_160_routed_ec_top.png
	convert $(TOP_160_DIR)/ec_top_160_grt_congestion.png -resize 640x -colors 64 runs/images/grade_160_routed_ec_top_congestion.png
	ls -l runs/images/grade_160_routed_ec_top.png runs/images/grade_160_routed_ec_top_congestion.png

# Scan shift and four-state reset on the grade's routed netlists
GRADE_160_SIM_VARIABLES = SIM_DIR=$(BUILD)/dft_160 SCAN_PAIR_NETLIST=$(PAIR_160_DIR)/ec_pair_final.v \
	SCAN_TOP_NETLIST=$(TOP_160_DIR)/ec_top_final.v

.PHONY: sim-ec_top_160
sim-ec_top_160:
	status=0; \
	$(MAKE) --no-print-directory scan-sim-ec_pair $(GRADE_160_SIM_VARIABLES) || status=1; \
	$(MAKE) --no-print-directory scan-sim-ec_top $(GRADE_160_SIM_VARIABLES) || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist $(GRADE_160_SIM_VARIABLES) || status=1; \
	exit $$status

# DRC of the grade's partition with the kit's extra rules
.PHONY: drc-extra-ec_pair_160
drc-extra-ec_pair_160:
	signoff run signoff/ec_pair_160_extra_rules.toml --only drc --out $(BUILD)/drc_extra_pair_160

# DRC of the grade's top with the kit's extra rules
.PHONY: drc-extra-ec_top_160
drc-extra-ec_top_160:
	signoff run signoff/ec_top_160_extra_rules.toml --only drc --out $(BUILD)/drc_extra_top_160

# Hand-off views of the grade
# The views that make handoff gives the released levels, from the grade's
# signed-off layouts, the partition's abstract written from its routed
# layout and the grade's constraints, into a folder of its own with its
# checksums. The levels keep their names, ec_pair and ec_top.
GRADE_160_HANDOFF_VARIABLES = $(GRADE_160_REPORT_VARIABLES) \
	HANDOFF_DIR=$(BUILD)/handoff_160 HANDOFF_WORK=$(BUILD)/reports_work_160/handoff \
	HANDOFF_PAIR_GDS=$(PAIR_160_DIR)/ec_pair.gds HANDOFF_TOP_GDS=$(TOP_160_DIR)/ec_top.gds \
	HANDOFF_PAIR_SDC_STEM=$(REPO)/constraints/ec_pair_160 HANDOFF_TOP_SDC_STEM=$(REPO)/constraints/ec_top_160 \
	HANDOFF_ENV=SDC_GRADE=160

.PHONY: handoff-160
handoff-160:
	$(MAKE) --no-print-directory handoff $(GRADE_160_HANDOFF_VARIABLES)
