# Functional ECO of ec_pair

ECO_PATCH := eco/ec_pair_frame_spacing.patch
ECO_SRC = $(BUILD)/eco/src
ECO_PAIR_DIR = $(BUILD)/ec_pair_eco
ECO_PAIR_RTL = $(addprefix $(ECO_SRC)/,$(PAIR_RTL))
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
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
# first where it is missing.
ECO_CONES = $(ECO_PAIR_DIR)/cones
$(ECO_CONES)/cones.tcl: $(ECO_PAIR_NETLIST) scripts/eco_cones.py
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
$(ECO_FUNCTION_RESULTS)/6_1_fill.odb: $(ECO_CONES)/cones.tcl flow/ec_pair/eco_function.tcl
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
