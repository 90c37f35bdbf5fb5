# ec_pair layout settings

export DESIGN_NAME = ec_pair
export DESIGN_NICKNAME = ec_pair
export PLATFORM = ihp-sg13g2

# Inputs
# EC_PAIR_NETLIST and EC_PAIR_FLOORPLAN come from the project's Makefile.
EC_PAIR_FLOW = $(REPO)/flow/ec_pair
export VERILOG_FILES = $(EC_PAIR_NETLIST)
export SYNTH_NETLIST_FILES = $(EC_PAIR_NETLIST)
export SDC_FILE = $(REPO)/constraints/ec_pair.sdc
export FLOORPLAN_PLAN = $(EC_PAIR_FLOORPLAN)/ec_pair_floorplan.tcl

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Wire estimates at each corner
# Placement and routing estimate the wires as sign-off extracts them, with
# the slow corner's capacitance at 1.12 times nominal and the fast corner's
# at 0.88.
export LAYER_PARASITICS_FILE = $(REPO)/flow/common/layer_parasitics.tcl

# Floorplan
include $(EC_PAIR_FLOORPLAN)/ec_pair_floorplan.mk
export MAKE_TRACKS = $(REPO)/flow/common/make_tracks.tcl
export FASTROUTE_TCL = $(REPO)/flow/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(EC_PAIR_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(EC_PAIR_FLOW)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export MACRO_PLACEMENT_TCL = $(EC_PAIR_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 15 15
export PDN_TCL = $(EC_PAIR_FLOW)/pdn.tcl

# Routing layers
# Signals stay at or below Metal5, and TopMetal1 carries only the supply
# pins that the top's TopMetal2 straps cross. Metal1 holds the cells' pins
# and rails, so routing starts at Metal2.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(EC_PAIR_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(REPO)/flow/common/flow_checks.tcl
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Filler without decap cells
# Decap cells next to some cells break rule M1.b of the kit's deck.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Repair
# The flow's estimate before extraction left an output at 329 fF against
# the library's 300 fF, so capacitance and slew are repaired with a margin.
export CAP_MARGIN = 15
export SLEW_MARGIN = 15
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# Clock tree
# The tree is held to 0.3 ns of skew and to clusters of 8 by the fanout
# limit. Timing repair waits for the hook, which reads the constraints again
# with the tree built so that the port budgets count from its mean arrival.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(EC_PAIR_FLOW)/post_cts.tcl
export EC_PAIR_SDC = $(SDC_FILE)
