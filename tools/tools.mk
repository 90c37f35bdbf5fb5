# Tool commands

SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
PNR_EXE ?= $(shell command -v laypnr)
PNR_RUN = $(PNR_EXE) -exit -threads $(THREADS)

# The router's own repair option for the timing ECO of each level, which keeps
# setup repair to steps that change a few cells each
export ECO_REPAIR_OPTIONS = -few_cells

# Synthesis
# Arguments: top, sources, constraints, black boxes, macro Liberty, LEFs, folder.
define synthesize
	mkdir -p $(7)
	SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(4)" \
	SYNTH_MACRO_LIBS="$(5)" SYNTH_LEFS="$(6)" SYNTH_OUT=$(7) SYNTH_THREADS=$(THREADS) \
	SYNTH_STD_LIB=$(STD_SLOW_LIB) SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(7)/synth.log 2>&1 || (tail -40 $(7)/synth.log; exit 1)
	grep -E "FLOW-040|SV-276|ERROR" $(7)/synth.log || true
	awk '$$NF ~ /^sg13g2_/ { cells += $$1; if ($$NF ~ /_(buf|tie)/) spare += $$1; if ($$NF ~ /_dfrbp/) flops += $$1 } \
	    END { printf "synth: %d cells, %d without buffers and ties, %d registers\n", cells, cells - spare, flops }' \
	    $(7)/cell_usage.txt | tee $(7)/cell_count.txt
endef

$(PAIR_NETLIST): $(PAIR_RTL) constraints/ec_pair.sdc tools/synth.tcl
	$(call synthesize,ec_pair,$(abspath $(PAIR_RTL)),$(REPO)/constraints/ec_pair.sdc,,$(SRAM_DIR)/lib/$(PAIR_SRAM)_slow_1p08V_125C.lib,$(TECH_LEF) $(STD_LEF) $(PAIR_SRAM_LEF),$(PAIR_DIR)/synth)

# ec_pair stays a black box at the top and is laid out as a macro.
$(TOP_NETLIST): $(TOP_RTL) constraints/ec_top.sdc tools/synth.tcl
	$(call synthesize,ec_top,$(abspath $(TOP_RTL)),$(REPO)/constraints/ec_top.sdc,ec_pair,$(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib,$(TECH_LEF) $(STD_LEF) $(TOP_SRAM_LEF),$(TOP_DIR)/synth)

# Cells per RTL unit
# Each level is synthesized again with its modules kept, in a folder of its
# own, and the table in the design specification is written from the two
# netlists. The level netlists of the flow are left alone.
# The top's constraints name cells by their flattened names, with a dot
# between levels, where the kept modules put a slash. The top therefore
# reads a copy with slashes in its get_cells patterns, because otherwise the
# crossing bounds name nothing and are timed as single-clock paths.
UNIT_AREA_DIR ?= $(BUILD)/unit_area

.PHONY: unit-area
unit-area: SYNTH_SCRIPT = tools/synth_units.tcl
unit-area:
	$(call synthesize,ec_pair,$(abspath $(PAIR_RTL)),$(REPO)/constraints/ec_pair.sdc,,$(SRAM_DIR)/lib/$(PAIR_SRAM)_slow_1p08V_125C.lib,$(TECH_LEF) $(STD_LEF) $(PAIR_SRAM_LEF),$(UNIT_AREA_DIR)/ec_pair)
	mkdir -p $(UNIT_AREA_DIR)
	sed '/get_cells/ s|\.|/|g' constraints/ec_top.sdc > $(UNIT_AREA_DIR)/ec_top_units.sdc
	$(call synthesize,ec_top,$(abspath $(TOP_RTL)),$(UNIT_AREA_DIR)/ec_top_units.sdc,ec_pair,$(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib,$(TECH_LEF) $(STD_LEF) $(TOP_SRAM_LEF),$(UNIT_AREA_DIR)/ec_top)
	$(PYTHON) doc/unit_area.py --liberty $(STD_SLOW_LIB) \
	    --level ec_pair=$(UNIT_AREA_DIR)/ec_pair/ec_pair.v --level ec_top=$(UNIT_AREA_DIR)/ec_top/ec_top.v \
	    --results runs/signoff.csv --document doc/specification.rst

# Layout in the stock flow
# The router runs the flow's scripts on the synthesized netlist. The -o
# words keep make from synthesizing again in every call.
# Arguments: layout settings, work folder, further variables.
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(1) WORK_HOME=$(2) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) REPO=$(REPO) $(3)

# Arguments: work folder, design name.
layout_results = $(1)/results/ihp-sg13g2/$(2)/base

# Arguments: layout settings, work folder, design name, further variables,
# stage, inputs whose change restarts the flow from the netlist.
# A constraint that names nothing only warns in the router, so its log is
# searched for those warnings after the netlist is read.
define layout_stage
	if [ ! -f $(call layout_results,$(2),$(3))/1_synth.odb ] || \
	    [ -n "$$(find $(6) -newer $(call layout_results,$(2),$(3))/1_synth.odb)" ]; then \
	    $(call layout_flow,$(1),$(2),$(4)) synth && \
	    ! grep -H -E "STA-[0-9]+\] .*(not found|does nothing)" $(2)/logs/ihp-sg13g2/$(3)/base/1_synth.log; \
	fi
	$(call layout_flow,$(1),$(2),$(4)) -o $(call layout_results,$(2),$(3))/1_2_yosys.v \
	    -o $(call layout_results,$(2),$(3))/1_2_yosys.sdc $(5)
endef

# Arguments: database, DEF file, Verilog file.
define layout_def
	LAYOUT_DB=$(1) LAYOUT_DEF=$(2) LAYOUT_VERILOG=$(3) $(PNR_RUN) flow/common/write_def.tcl > $(2).log 2>&1 \
	    || (tail -20 $(2).log; exit 1)
endef

# Arguments: database, corner, Liberty files, constraints, folder.
define layout_abstract
	ABSTRACT_DB=$(1) ABSTRACT_CORNER=$(2) ABSTRACT_LIBS="$(3)" ABSTRACT_SDC=$(4) ABSTRACT_OUT=$(5) \
	    $(PNR_RUN) flow/common/abstract.tcl > $(5)/abstract_$(2).log 2>&1 \
	    || (tail -30 $(5)/abstract_$(2).log; exit 1)
endef

# Arguments: database, Liberty files, constraints, report stem.
define layout_timing
	TIMING_DB=$(1) TIMING_LIBS="$(2)" TIMING_SDC=$(3) TIMING_OUT=$(4) \
	    $(PNR_RUN) flow/common/report_timing.tcl > $(4).log 2>&1 \
	    || (tail -30 $(4).log; exit 1)
	cat $(4).summary.txt
endef

# ec_pair
PAIR_WORK = $(PAIR_DIR)/orfs
PAIR_RESULTS = $(call layout_results,$(PAIR_WORK),ec_pair)
PAIR_FLOW_VARIABLES = EC_PAIR_NETLIST=$(PAIR_NETLIST) EC_PAIR_FLOORPLAN=$(PAIR_FLOORPLAN)
pair_layout = $(call layout_stage,$(REPO)/flow/ec_pair/config.mk,$(PAIR_WORK),ec_pair,$(PAIR_FLOW_VARIABLES),$(1),$(PAIR_NETLIST) $(REPO)/constraints/ec_pair.sdc)
