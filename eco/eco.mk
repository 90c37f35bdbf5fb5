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
