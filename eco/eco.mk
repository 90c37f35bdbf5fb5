# Functional ECO of ec_pair

ECO_PATCH := eco/ec_pair_frame_spacing.patch
ECO_SRC = $(BUILD)/eco/src
ECO_PAIR_DIR = $(BUILD)/ec_pair_eco
ECO_PAIR_RTL = $(addprefix $(ECO_SRC)/,$(PAIR_RTL))
ECO_PAIR_NETLIST = $(ECO_PAIR_DIR)/synth/ec_pair.v

.PHONY: eco-source synth-ec_pair_eco

# Patched copy of the sources
# The released RTL and testbenches stay as they are, so that the released
# databases still rebuild from them.
$(ECO_SRC)/.patched: $(ECO_PATCH) $(TOP_RTL) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-source: $(ECO_SRC)/.patched

# Synthesis of the patched partition, with the released script and settings
$(ECO_PAIR_NETLIST): $(ECO_SRC)/.patched constraints/ec_pair.sdc tools/synth.tcl
	$(call synthesize,ec_pair,$(ECO_PAIR_RTL),$(REPO)/constraints/ec_pair.sdc,,$(PAIR_SRAM_SLOW),$(TECH_LEF) $(STD_LEF) $(PAIR_SRAM_LEF),$(ECO_PAIR_DIR)/synth)

synth-ec_pair_eco: $(ECO_PAIR_NETLIST)

# Cones of the registers that the patch changes
# The released netlists come with the released layout, which is built
# first where it is missing. Where they exist they are prerequisites, so
# that a rebuilt release is patched again.
ECO_CONES = $(ECO_PAIR_DIR)/cones
$(ECO_CONES)/cones.tcl: $(ECO_PAIR_NETLIST) scripts/eco_cones.py $(wildcard $(PAIR_DIR)/ec_pair_final.v)
	test -f $(PAIR_DIR)/ec_pair_final.v || $(MAKE) --no-print-directory final-ec_pair
	mkdir -p $(ECO_CONES)
	$(PYTHON) scripts/eco_cones.py --liberty $(STD_SLOW_LIB) --liberty $(PAIR_SRAM_SLOW) \
	    --released $(PAIR_NETLIST) --patched $(ECO_PAIR_NETLIST) --layout $(PAIR_DIR)/ec_pair_final.v \
	    --tcl $@ --report $(ECO_CONES)/cones.txt

# Functional ECO on the released routed partition
# The cones are copied into the routed database, and only the nets that
# they touch are routed again. The result is the fill step of a variant of
# its own, from which the flow writes the final reports and the GDS.
ECO_FUNCTION_RESULTS = $(PAIR_WORK)/results/ihp-sg13g2/ec_pair/eco_function
$(ECO_FUNCTION_RESULTS)/6_1_fill.odb: $(ECO_CONES)/cones.tcl flow/ec_pair/eco_function.tcl \
    $(wildcard $(PAIR_ECO_RESULTS)/6_final.odb)
	test -f $(PAIR_ECO_RESULTS)/6_final.odb || $(MAKE) --no-print-directory final-ec_pair
	mkdir -p $(ECO_FUNCTION_RESULTS)
	ECO_DB=$(PAIR_ECO_RESULTS)/6_final.odb ECO_CONES=$(ECO_CONES)/cones.tcl ECO_OUT=$@ \
	    ECO_OUT_SDC=$(ECO_FUNCTION_RESULTS)/6_1_fill.sdc ECO_REPORT=$(ECO_PAIR_DIR)/eco_function.txt \
	    ECO_SDC=$(REPO)/constraints/ec_pair.sdc ECO_SLOW_LIBS="$(STD_SLOW_LIB) $(PAIR_SRAM_SLOW)" \
	    ECO_FAST_LIBS="$(STD_FAST_LIB) $(PAIR_SRAM_FAST)" ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    ECO_LEFS="$(TECH_LEF) $(STD_LEF) $(PAIR_SRAM_LEF)" FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	    $(PNR_RUN) flow/ec_pair/eco_function.tcl > $(ECO_FUNCTION_RESULTS)/eco.log 2>&1 \
	    || (tail -30 $(ECO_FUNCTION_RESULTS)/eco.log; exit 1)
	grep -A1 "^eco:\|worst slack" $(ECO_FUNCTION_RESULTS)/eco.log

.PHONY: eco-function-ec_pair
eco-function-ec_pair: $(ECO_FUNCTION_RESULTS)/6_1_fill.odb
	$(call layout_flow,$(REPO)/flow/ec_pair/config.mk,$(PAIR_WORK),$(PAIR_FLOW_VARIABLES) FLOW_VARIANT=eco_function) do-6_report do-gds
	$(call layout_def,$(ECO_FUNCTION_RESULTS)/6_final.odb,$(ECO_PAIR_DIR)/ec_pair_final.def,$(ECO_PAIR_DIR)/ec_pair_final.v)
	cp $(ECO_FUNCTION_RESULTS)/6_final.gds $(ECO_PAIR_DIR)/ec_pair.gds

# Views of the patched partition for the top
# As for the released partition, each corner's timing view is written in a
# session of its own from the constraints without set_driving_cell.
ECO_PAIR_ABSTRACT = $(ECO_PAIR_DIR)/abstract

.PHONY: abstract-ec_pair_eco
abstract-ec_pair_eco: export ABSTRACT_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
abstract-ec_pair_eco: export ABSTRACT_LEFS = $(TECH_LEF) $(STD_LEF) $(PAIR_SRAM_LEF)
abstract-ec_pair_eco:
	mkdir -p $(ECO_PAIR_ABSTRACT)
	test -f $(ECO_FUNCTION_RESULTS)/6_final.odb || $(MAKE) --no-print-directory eco-function-ec_pair
	grep -v set_driving_cell constraints/ec_pair.sdc > $(ECO_PAIR_ABSTRACT)/ec_pair_abstract.sdc
	$(call layout_abstract,$(ECO_FUNCTION_RESULTS)/6_final.odb,slow,$(STD_SLOW_LIB) $(PAIR_SRAM_SLOW),$(ECO_PAIR_ABSTRACT)/ec_pair_abstract.sdc,$(ECO_PAIR_ABSTRACT))
	$(call layout_abstract,$(ECO_FUNCTION_RESULTS)/6_final.odb,typ,$(STD_TYP_LIB) $(PAIR_SRAM_TYP),$(ECO_PAIR_ABSTRACT)/ec_pair_abstract.sdc,$(ECO_PAIR_ABSTRACT))
	$(call layout_abstract,$(ECO_FUNCTION_RESULTS)/6_final.odb,fast,$(STD_FAST_LIB) $(PAIR_SRAM_FAST),$(ECO_PAIR_ABSTRACT)/ec_pair_abstract.sdc,$(ECO_PAIR_ABSTRACT))
	ls $(ECO_PAIR_ABSTRACT)/ec_pair.lef $(ECO_PAIR_ABSTRACT)/ec_pair_slow.lib $(ECO_PAIR_ABSTRACT)/ec_pair_typ.lib $(ECO_PAIR_ABSTRACT)/ec_pair_fast.lib

# Top with the patched partition
# The top's routed layout stays as released. Only its GDS is merged again,
# in a variant of its own, with the patched partition's GDS and LEF.
ECO_TOP_DIR = $(BUILD)/ec_top_eco
ECO_TOP_RESULTS = $(EC_TOP_WORK)/results/ihp-sg13g2/ec_top/eco_pair
ECO_TOP_VARIABLES = FLOW_VARIANT=eco_pair EC_PAIR_GDS=$(ECO_PAIR_DIR)/ec_pair.gds EC_PAIR_LEF=$(ECO_PAIR_ABSTRACT)/ec_pair.lef \
	EC_PAIR_LIB_SLOW=$(ECO_PAIR_ABSTRACT)/ec_pair_slow.lib EC_PAIR_LIB_TYP=$(ECO_PAIR_ABSTRACT)/ec_pair_typ.lib \
	EC_PAIR_LIB_FAST=$(ECO_PAIR_ABSTRACT)/ec_pair_fast.lib

.PHONY: gds-ec_top_eco
gds-ec_top_eco:
	test -f $(EC_TOP_ECO_RESULTS)/6_final.def || $(MAKE) --no-print-directory final-ec_top
	test -f $(ECO_PAIR_ABSTRACT)/ec_pair.lef || $(MAKE) --no-print-directory abstract-ec_pair_eco
	mkdir -p $(ECO_TOP_RESULTS) $(EC_TOP_WORK)/logs/ihp-sg13g2/ec_top/eco_pair $(ECO_TOP_DIR)
	cp $(EC_TOP_ECO_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/6_final.def
	$(EC_TOP_FLOW) $(ECO_TOP_VARIABLES) do-gds
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_DIR)/ec_top.gds

# Reports across the levels with the patched partition
# The reports of the release run again with the ECO's layout, netlist and
# parasitics in place of the released partition's, in folders of their own.
# The clock report page is written there too, and the committed one stays
# with the released layout.
ECO_REPORT_VARIABLES = PAIR_FINAL_DB=$(ECO_FUNCTION_RESULTS)/6_final.odb PAIR_PARASITICS=$(ECO_PAIR_DIR)/parasitics \
	REPORT_PAIR_NETLIST=$(ECO_PAIR_DIR)/ec_pair_final.v PAIR_ABSTRACT=$(ECO_PAIR_ABSTRACT) \
	REPORTS_DIR=$(BUILD)/reports_eco REPORTS_WORK=$(BUILD)/reports_work_eco \
	CLOCK_REPORT_DOC=$(BUILD)/reports_eco/clock_report.rst

.PHONY: reports-ec_pair_eco
reports-ec_pair_eco:
	status=0; \
	$(MAKE) --no-print-directory clock-report $(ECO_REPORT_VARIABLES) || status=1; \
	$(MAKE) --no-print-directory flat-timing $(ECO_REPORT_VARIABLES) || status=1; \
	$(MAKE) --no-print-directory idle-power $(ECO_REPORT_VARIABLES) || status=1; \
	exit $$status

# Hand-off views with the patched partition
# ec_pair's views come from the ECO's layout, ec_top's GDS is merged with it
# and ec_top's timing views are written with its views. The rest of ec_top
# is as released. A note in the folder names the patched views.
ECO_HANDOFF_DIR = $(BUILD)/handoff_eco

.PHONY: handoff-ec_pair_eco
handoff-ec_pair_eco:
	$(MAKE) --no-print-directory handoff $(ECO_REPORT_VARIABLES) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	    HANDOFF_PAIR_GDS=$(ECO_PAIR_DIR)/ec_pair.gds HANDOFF_TOP_GDS=$(ECO_TOP_DIR)/ec_top.gds
	printf '%s\n' "Release 1.2: ec_pair with the functional ECO of the frame spacing" \
	    "Patched: every view in ec_pair/, written from $(ECO_FUNCTION_RESULTS)/6_final.odb" \
	    "Patched: ec_top/ec_top.gds, the released top merged with the patched ec_pair" \
	    "Patched: ec_top/ec_top_*.lib, timed with the patched ec_pair's views" \
	    "As released: every other view in ec_top/" > $(ECO_HANDOFF_DIR)/PATCHED
	cat $(ECO_HANDOFF_DIR)/PATCHED

# Scan shift, four-state reset and testbench runs on the patched netlist
.PHONY: sim-ec_pair_eco
sim-ec_pair_eco:
	status=0; \
	$(MAKE) --no-print-directory scan-sim-ec_pair SIM_DIR=$(BUILD)/dft_eco SCAN_PAIR_NETLIST=$(ECO_PAIR_DIR)/ec_pair_final.v || status=1; \
	$(MAKE) --no-print-directory scan-sim-ec_top SIM_DIR=$(BUILD)/dft_eco SCAN_PAIR_NETLIST=$(ECO_PAIR_DIR)/ec_pair_final.v \
	    SCAN_TOP_NETLIST=$(FINAL_TOP_NETLIST) || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist SIM_DIR=$(BUILD)/dft_eco SCAN_PAIR_NETLIST=$(ECO_PAIR_DIR)/ec_pair_final.v \
	    SCAN_TOP_NETLIST=$(FINAL_TOP_NETLIST) || status=1; \
	$(MAKE) --no-print-directory bench-ec_pair_eco || status=1; \
	exit $$status

# Release 1.2 on top of the released build
# Every step runs, and the target fails at the end if any of them failed.
.PHONY: signoff-eco
signoff-eco:
	$(MAKE) --no-print-directory eco-function-ec_pair
	$(MAKE) --no-print-directory abstract-ec_pair_eco
	$(MAKE) --no-print-directory gds-ec_top_eco
	status=0; \
	$(MAKE) --no-print-directory -j2 --output-sync=target signoff-ec_pair_eco signoff-plain-ec_pair_eco SIGNOFF_JOBS=7 || status=1; \
	$(MAKE) --no-print-directory -j3 --output-sync=target signoff-ec_top_eco signoff-plain-ec_top_eco project-checks-eco || status=1; \
	exit $$status

# Sign-off runs of the patched levels
# As for the released levels, at the release bars and plain.
.PHONY: signoff-ec_pair_eco signoff-plain-ec_pair_eco signoff-ec_top_eco signoff-plain-ec_top_eco project-checks-eco
signoff-ec_pair_eco:
	signoff run signoff/ec_pair_eco.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_pair_eco

signoff-plain-ec_pair_eco:
	signoff run signoff/ec_pair_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_plain_pair_eco

signoff-ec_top_eco:
	signoff run signoff/ec_top_eco.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_top_eco

signoff-plain-ec_top_eco:
	signoff run signoff/ec_top_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_plain_top_eco

# Project checks on the patched netlists
project-checks-eco:
	status=0; \
	$(MAKE) --no-print-directory sim-ec_pair_eco || status=1; \
	$(MAKE) --no-print-directory reports-ec_pair_eco || status=1; \
	$(MAKE) --no-print-directory handoff-ec_pair_eco || status=1; \
	exit $$status

# Picture of the new cells and the nets routed again
.PHONY: picture-ec_pair_eco
picture-ec_pair_eco:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(STD_LEF) $(PAIR_SRAM_LEF)" \
	    PICTURE_DEF=$(ECO_PAIR_DIR)/ec_pair_final.def PICTURE_OUT=$(ECO_PAIR_DIR)/ec_pair_eco.png \
	    PICTURE_CELLS="$$(sed -n '/^cells added/,/^cells removed/ s/^  \([^ ]*\) .*/\1/p' $(ECO_PAIR_DIR)/eco_function.txt)" \
	    PICTURE_NETS="$$(sed -n '/^nets rerouted/,$$ s/^  //p' $(ECO_PAIR_DIR)/eco_function.txt)" \
	    openroad -gui -no_splash -threads 4 flow/ec_pair/eco_picture.tcl > $(ECO_PAIR_DIR)/picture.log 2>&1 \
	    || (tail -20 $(ECO_PAIR_DIR)/picture.log; exit 1)
	grep "^picture:" $(ECO_PAIR_DIR)/picture.log

# The partition's testbench on the patched and the released routed netlists
# Every run must pass on the patched netlist, and the spacing run must fail
# on the released one, which shows that it sees the fault.
ECO_BENCH = $(ECO_SRC)/tb/ec_pair_tb.sv
ECO_BENCH_RUNS = +test=registers +test=frames +test=loads +test=loads,+seed=2 +test=saturation +test=traffic +test=traffic,+seed=2 +test=spacing

.PHONY: bench-ec_pair_eco
bench-ec_pair_eco: $(ECO_SRC)/.patched
	@$(call pair_netlist_bench,$(ECO_PAIR_DIR)/ec_pair_final.v,$(BUILD)/bench_eco/patched,$(ECO_BENCH),$(ECO_BENCH_RUNS))
	@! ( $(call pair_netlist_bench,$(FINAL_PAIR_NETLIST),$(BUILD)/bench_eco/released,$(ECO_BENCH),+test=spacing) )
	@echo "bench-ec_pair_eco: every run passes on the patched netlist, and the spacing run fails on the released one"
