# ec_top layout targets

EC_TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
EC_TOP_ROOT := $(abspath $(EC_TOP_FLOW_DIR)/../..)
EC_TOP_CONFIG := $(EC_TOP_FLOW_DIR)/config.mk
EC_TOP_THREADS ?= 3
EC_TOP_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
EC_TOP_SRAM_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Inputs and folders
# The root Makefile names the netlist and the partition's abstract. These
# defaults serve when this file is used alone.
EC_TOP_BUILD ?= $(or $(TOP_DIR),$(EC_TOP_ROOT)/build/ec_top)
EC_TOP_WORK ?= $(EC_TOP_BUILD)/orfs
export EC_TOP_NETLIST ?= $(or $(TOP_NETLIST),$(EC_TOP_BUILD)/synth/ec_top.v)
export EC_TOP_SDC ?= $(EC_TOP_ROOT)/constraints/ec_top.sdc
EC_PAIR_ABSTRACT ?= $(or $(PAIR_ABSTRACT),$(EC_TOP_ROOT)/build/ec_pair/abstract)
export EC_PAIR_LEF ?= $(EC_PAIR_ABSTRACT)/ec_pair.lef
export EC_PAIR_LIB_SLOW ?= $(EC_PAIR_ABSTRACT)/ec_pair_slow.lib
export EC_PAIR_LIB_TYP ?= $(EC_PAIR_ABSTRACT)/ec_pair_typ.lib
export EC_PAIR_LIB_FAST ?= $(EC_PAIR_ABSTRACT)/ec_pair_fast.lib
export EC_TOP_GENERATED ?= $(EC_TOP_BUILD)/floorplan

EC_TOP_RESULTS = $(EC_TOP_WORK)/results/ihp-sg13g2/ec_top/base
EC_TOP_REPORTS = $(EC_TOP_WORK)/reports/ihp-sg13g2/ec_top/base
EC_TOP_LEFS = $(EC_TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(EC_TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(EC_TOP_SRAM_LEF) $(EC_PAIR_LEF)

# PNR_EXE names the layout tool and is set with the other tools.
EC_TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(EC_TOP_CONFIG) WORK_HOME=$(EC_TOP_WORK) \
  NUM_CORES=$(EC_TOP_THREADS) $(if $(PNR_EXE),OPENROAD_EXE=$(PNR_EXE))

EC_TOP_STEPS = $(EC_TOP_GENERATED)/ec_top_floorplan.tcl
EC_TOP_HUB_UTILIZATION ?= 0.52
EC_TOP_SRAM_STACK ?= right
# The lower datapath band faces g_sram[0] and g_sram[1], which hold A, B and
# both halves of w, and its left end overflowed global routing at an even
# split. It takes 62% of the bands' height.
EC_TOP_LOWER_BAND ?= 0.62

.PHONY: floorplan-ec_top place-ec_top route-estimate-ec_top channels-ec_top picture-ec_top

# Derive the outline
$(EC_TOP_STEPS): $(EC_TOP_ROOT)/flow/floorplan/ec_top_floorplan.py $(EC_TOP_NETLIST) $(EC_PAIR_LEF) $(EC_TOP_FLOW_DIR)/ec_top.mk
	mkdir -p $(EC_TOP_GENERATED)
	openroad -python -no_splash -threads $(EC_TOP_THREADS) -exit \
	  $(EC_TOP_ROOT)/flow/floorplan/ec_top_floorplan.py \
	  $(foreach lef,$(EC_TOP_LEFS),--lef $(lef)) \
	  --netlist $(EC_TOP_NETLIST) \
	  --utilization $(EC_TOP_HUB_UTILIZATION) \
	  --stack $(EC_TOP_SRAM_STACK) \
	  --lower-band $(EC_TOP_LOWER_BAND) \
	  --tcl $@ \
	  --clock-tcl $(EC_TOP_GENERATED)/ec_top_clock.tcl \
	  --make $(EC_TOP_GENERATED)/ec_top_outline.mk \
	  --report $(EC_TOP_GENERATED)/ec_top_outline.txt

# Floorplan, macros, pins, fence and grid
# Each stage's database depends on the one before and on its own hooks, so
# a change of a hook redoes the flow from that stage.
EC_TOP_HOOKS = $(EC_TOP_FLOW_DIR)
EC_TOP_FLOORPLAN_HOOKS = $(EC_TOP_STEPS) $(EC_TOP_CONFIG) $(EC_TOP_SDC) $(EC_PAIR_LIB_SLOW) \
  $(addprefix $(EC_TOP_HOOKS)/,floorplan.tcl tapcell.tcl sram_registers.tcl tracks.tcl pdn.tcl clock_trunks.tcl clock_trunk_trim.tcl) \
  $(EC_TOP_ROOT)/flow/ec_pair/scan_swap.tcl $(EC_TOP_ROOT)/flow/common/layer_parasitics.tcl \
  $(EC_TOP_ROOT)/flow/common/wire_corners.tcl
EC_TOP_PLACE_HOOKS = $(addprefix $(EC_TOP_HOOKS)/,global_place.tcl post_global_place.tcl scan_stitch.tcl reset_tree.tcl detail_place.tcl hub_cells.tcl)
EC_TOP_CTS_HOOKS = $(addprefix $(EC_TOP_HOOKS)/,cts.tcl clock_tree.tcl clock_cells.tcl clock_balance.tcl post_cts.tcl capture_hold.tcl)
EC_TOP_ROUTE_HOOKS = $(addprefix $(EC_TOP_HOOKS)/,partition_antennas.tcl routing_layers.tcl clock_rebalance.tcl)

$(EC_TOP_RESULTS)/2_floorplan.odb: $(EC_TOP_FLOORPLAN_HOOKS)
	mkdir -p $(EC_TOP_RESULTS)
	rm -f $(EC_TOP_RESULTS)/[2-6]_*
	cp $(EC_TOP_NETLIST) $(EC_TOP_RESULTS)/1_2_yosys.v
	cp $(EC_TOP_SDC) $(EC_TOP_RESULTS)/1_2_yosys.sdc
	$(EC_TOP_FLOW) do-1_synth do-floorplan

# Global and detailed placement
$(EC_TOP_RESULTS)/3_place.odb: $(EC_TOP_RESULTS)/2_floorplan.odb $(EC_TOP_PLACE_HOOKS)
	$(EC_TOP_FLOW) do-place

floorplan-ec_top: $(EC_TOP_RESULTS)/2_floorplan.odb

place-ec_top: $(EC_TOP_RESULTS)/3_place.odb

# Global route of the placed top
route-estimate-ec_top: $(EC_TOP_RESULTS)/3_place.odb
	$(EC_TOP_FLOW) run RUN_SCRIPT=$(EC_TOP_FLOW_DIR)/route_estimate.tcl \
	  RUN_LOG_NAME_STEM=3_route_estimate

# Track use in the channels next to the hub
channels-ec_top:
	openroad -python -no_splash -threads $(EC_TOP_THREADS) -exit \
	  $(EC_TOP_FLOW_DIR)/channel_usage.py \
	  $(foreach lef,$(EC_TOP_LEFS),--lef $(lef)) \
	  --def $(EC_TOP_RESULTS)/3_route_estimate.def \
	  --guide $(EC_TOP_RESULTS)/ec_top_route.guide \
	  --report $(EC_TOP_REPORTS)/ec_top_channels.txt

# Pictures of the placed top and of its congestion
picture-ec_top:
	QT_QPA_PLATFORM=offscreen EC_TOP_PICTURE_LEFS="$(EC_TOP_LEFS)" \
	  EC_TOP_PICTURE_DEF=$(EC_TOP_RESULTS)/3_place.def \
	  EC_TOP_PICTURE_PNG=$(EC_TOP_BUILD)/ec_top_placed.png \
	  openroad -gui -no_splash -threads $(EC_TOP_THREADS) $(EC_TOP_FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen EC_TOP_PICTURE_LEFS="$(EC_TOP_LEFS)" \
	  EC_TOP_PICTURE_DEF=$(EC_TOP_RESULTS)/3_route_estimate.def \
	  EC_TOP_PICTURE_MARKERS=$(EC_TOP_REPORTS)/ec_top_congestion.rpt \
	  EC_TOP_PICTURE_PNG=$(EC_TOP_BUILD)/ec_top_congestion.png \
	  openroad -gui -no_splash -threads $(EC_TOP_THREADS) $(EC_TOP_FLOW_DIR)/picture.tcl

.PHONY: cts-ec_top grt-ec_top route-ec_top eco-ec_top final-ec_top

# Clock tree, global and detailed routing
$(EC_TOP_RESULTS)/4_cts.odb: $(EC_TOP_RESULTS)/3_place.odb $(EC_TOP_CTS_HOOKS)
	$(EC_TOP_FLOW) do-cts

$(EC_TOP_RESULTS)/5_1_grt.odb: $(EC_TOP_RESULTS)/4_cts.odb $(EC_TOP_ROUTE_HOOKS)
	$(EC_TOP_FLOW) do-grt

$(EC_TOP_RESULTS)/5_route.odb: $(EC_TOP_RESULTS)/5_1_grt.odb
	$(EC_TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Filled top
$(EC_TOP_RESULTS)/6_final.odb: $(EC_TOP_RESULTS)/5_route.odb
	$(EC_TOP_FLOW) do-finish

# Timing ECO on the routed top
# The misses that routing leaves are repaired on the filled database with
# extracted wires, and only the nets that it touches are routed again. The
# result is the fill step of a variant, from which the flow writes the final
# reports and the GDS.
EC_TOP_ECO_RESULTS = $(EC_TOP_WORK)/results/ihp-sg13g2/ec_top/eco
# The ECO balances the clk_dsp trees with the partitions' trunks on its
# extracted wires, in up to three rounds. The placement estimates that the
# trees were padded on put the partitions' registers 0.3 ns later than
# extraction does, which left the skew over both levels at 0.67 ns.
EC_TOP_ROUTED_BALANCE ?= extracted
ECO_ROUNDS ?= 3
EC_TOP_LIB_DIR = $(EC_TOP_PLATFORM_DIR)/lib
EC_TOP_SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
$(EC_TOP_ECO_RESULTS)/6_1_fill.odb: $(EC_TOP_RESULTS)/6_final.odb $(EC_TOP_ROOT)/flow/common/eco.tcl \
  $(EC_TOP_ROOT)/flow/common/wire_corners.tcl $(EC_TOP_ROOT)/flow/common/extract.tcl \
  $(addprefix $(EC_TOP_HOOKS)/,eco_trunks.tcl eco_reset.tcl eco_hub.tcl clock_rebalance.tcl)
	mkdir -p $(EC_TOP_ECO_RESULTS)
	ECO_DB=$(EC_TOP_RESULTS)/6_final.odb ECO_OUT=$@ ECO_OUT_SDC=$(EC_TOP_ECO_RESULTS)/6_1_fill.sdc ECO_SDC=$(EC_TOP_SDC) \
	  ECO_SLOW_LIBS="$(EC_TOP_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(EC_TOP_SRAM_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $(EC_PAIR_LIB_SLOW)" \
	  ECO_FAST_LIBS="$(EC_TOP_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(EC_TOP_SRAM_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib $(EC_PAIR_LIB_FAST)" \
	  ECO_RCX_RULES=$(EC_TOP_PLATFORM_DIR)/rcx_patterns.rules ECO_LEFS="$(EC_TOP_LEFS)" \
	  ECO_BEFORE_REPAIR=$(EC_TOP_HOOKS)/eco_trunks.tcl ECO_AFTER_REPAIR=$(EC_TOP_HOOKS)/eco_hub.tcl \
	  EC_TOP_FLOW_DIR=$(EC_TOP_FLOW_DIR) FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  EC_TOP_ROUTED_BALANCE="$(EC_TOP_ROUTED_BALANCE)" ECO_ROUNDS=$(ECO_ROUNDS) \
	  $(PNR_RUN) $(EC_TOP_ROOT)/flow/common/eco.tcl > $(EC_TOP_ECO_RESULTS)/eco.log 2>&1 \
	  || (tail -30 $(EC_TOP_ECO_RESULTS)/eco.log; exit 1)
	grep -A1 "^eco:\|worst slack" $(EC_TOP_ECO_RESULTS)/eco.log

# Streamed top, with its DEF for sign-off
$(EC_TOP_BUILD)/ec_top_final.def: $(EC_TOP_ECO_RESULTS)/6_1_fill.odb
	$(EC_TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	$(call layout_def,$(EC_TOP_ECO_RESULTS)/6_final.odb,$(EC_TOP_BUILD)/ec_top_final.def,$(EC_TOP_BUILD)/ec_top_final.v)
	cp $(EC_TOP_ECO_RESULTS)/6_final.gds $(EC_TOP_BUILD)/ec_top.gds

cts-ec_top: $(EC_TOP_RESULTS)/4_cts.odb

grt-ec_top: $(EC_TOP_RESULTS)/5_1_grt.odb

route-ec_top: $(EC_TOP_RESULTS)/5_route.odb

eco-ec_top: $(EC_TOP_ECO_RESULTS)/6_1_fill.odb

final-ec_top: $(EC_TOP_BUILD)/ec_top_final.def
