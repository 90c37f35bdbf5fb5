# ec_top layout settings

EC_TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
EC_TOP_ROOT := $(abspath $(EC_TOP_FLOW_DIR)/../..)

export DESIGN_NAME = ec_top
export DESIGN_NICKNAME = ec_top
export PLATFORM = ihp-sg13g2

# Inputs
# The netlist comes from synthesis with ec_pair as a black box, and the
# partition's views from the ec_pair flow.
export EC_TOP_NETLIST ?= $(EC_TOP_ROOT)/build/ec_top/synth/ec_top.v
export EC_TOP_SDC ?= $(EC_TOP_ROOT)/constraints/ec_top.sdc
export EC_PAIR_LEF ?= $(EC_TOP_ROOT)/build/ec_pair/abstract/ec_pair.lef
export EC_PAIR_LIB_SLOW ?= $(EC_TOP_ROOT)/build/ec_pair/abstract/ec_pair_slow.lib
export EC_PAIR_LIB_FAST ?= $(EC_TOP_ROOT)/build/ec_pair/abstract/ec_pair_fast.lib
export EC_PAIR_LIB_TYP ?= $(EC_TOP_ROOT)/build/ec_pair/abstract/ec_pair_typ.lib
export EC_TOP_GENERATED ?= $(EC_TOP_ROOT)/build/ec_top/floorplan

export SYNTH_NETLIST_FILES = $(EC_TOP_NETLIST)
export SDC_FILE = $(EC_TOP_SDC)

TRAINER_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
TRAINER_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(TRAINER_SRAM_DIR)/lef/$(TRAINER_SRAM).lef $(EC_PAIR_LEF)
export EC_PAIR_GDS ?= $(EC_TOP_ROOT)/build/ec_pair/ec_pair.gds
export ADDITIONAL_GDS = $(TRAINER_SRAM_DIR)/gds/$(TRAINER_SRAM).gds $(EC_PAIR_GDS)
export ADDITIONAL_SLOW_LIBS = $(TRAINER_SRAM_DIR)/lib/$(TRAINER_SRAM)_slow_1p08V_125C.lib $(EC_PAIR_LIB_SLOW)
export ADDITIONAL_FAST_LIBS = $(TRAINER_SRAM_DIR)/lib/$(TRAINER_SRAM)_fast_1p32V_m55C.lib $(EC_PAIR_LIB_FAST)
export ADDITIONAL_TYP_LIBS = $(TRAINER_SRAM_DIR)/lib/$(TRAINER_SRAM)_typ_1p20V_25C.lib $(EC_PAIR_LIB_TYP)
export CORNERS = slow fast

# Wire estimates at each corner
# Placement and routing estimate the wires as sign-off extracts them, with
# the slow corner's capacitance at 1.12 times nominal and the fast corner's
# at 0.88.
export LAYER_PARASITICS_FILE = $(EC_TOP_ROOT)/flow/common/layer_parasitics.tcl

# Floorplan
# The outline is derived from the partition and the netlist by the floorplan
# generator, which writes the die and core boxes and the placement steps.
-include $(EC_TOP_GENERATED)/ec_top_outline.mk
export POST_FLOORPLAN_TCL = $(EC_TOP_FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(EC_TOP_FLOW_DIR)/tapcell.tcl
export MAKE_TRACKS = $(EC_TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(EC_TOP_FLOW_DIR)/routing_layers.tcl
export PDN_TCL = $(EC_TOP_FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 5 5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
# Port buffers are added by the placement hook, so that they join the hub.
export PRE_GLOBAL_PLACE_TCL = $(EC_TOP_FLOW_DIR)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(EC_TOP_FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(EC_TOP_FLOW_DIR)/detail_place.tcl
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Clock tree
# The hook builds the pre-gate trunk, the trees below the trainer's gate,
# the ungated tap and the other clocks, and pads the trees to the
# partitions' latency. The flow's own step then keeps that tree. Timing
# repair waits for the post hook, which reads the constraints again with the
# tree built.
export PRE_CTS_TCL = $(EC_TOP_FLOW_DIR)/cts.tcl
export CTS_ARGS = -keep_tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(EC_TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export CAP_MARGIN = 15
export SLEW_MARGIN = 15

# Routing
# Repair after global routing fixes the SRAM input slews and the setup and
# hold that the routed wires move. Its buffers join their driver's group.
export PRE_GLOBAL_ROUTE_TCL = $(EC_TOP_FLOW_DIR)/partition_antennas.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
