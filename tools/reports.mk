# Reports across the levels

REPORTS_DIR ?= $(BUILD)/reports
REPORT_PAIR_DEF ?= $(PAIR_PLACED_DEF)
REPORT_PAIR_NETLIST ?= $(PAIR_DIR)/ec_pair_placed.v
REPORT_TOP_DEF ?= $(TOP_DIR)/orfs/results/ihp-sg13g2/ec_top/base/3_place.def
REPORT_TOP_NETLIST ?= $(REPORTS_DIR)/ec_top_placed.v
REPORT_PAIR_SPEF_SLOW ?= $(PAIR_DIR)/parasitics/slow.spef
REPORT_PAIR_SPEF_FAST ?= $(PAIR_DIR)/parasitics/fast.spef
REPORT_TOP_SPEF_SLOW ?= $(TOP_DIR)/parasitics/slow.spef
REPORT_TOP_SPEF_FAST ?= $(TOP_DIR)/parasitics/fast.spef
REPORT_PAIR_LEF ?= $(PAIR_ABSTRACT)/ec_pair.lef
POWER_ACTIVITY ?=
TOP_SRAM_SLOW := $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib
TOP_SRAM_FAST := $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib
REPORT_LIBS_SLOW = $(STD_SLOW_LIB) $(PAIR_SRAM_SLOW) $(TOP_SRAM_SLOW)
REPORT_LIBS_FAST = $(STD_FAST_LIB) $(PAIR_SRAM_FAST) $(TOP_SRAM_FAST)

# The timer runs the reports. The router writes the top's netlist from its
# DEF when the layout gives none, and can run flat timing in its place.
REPORT_STA ?= sta -no_splash -exit
REPORT_INPUTS = REPORT_PAIR_NETLIST=$(REPORT_PAIR_NETLIST) REPORT_TOP_NETLIST=$(REPORT_TOP_NETLIST)

.PHONY: clock-report flat-timing idle-power

$(REPORTS_DIR)/ec_top_placed.v: $(REPORT_TOP_DEF)
	mkdir -p $(REPORTS_DIR)
	printf 'read_lef %s\n' $(TECH_LEF) $(STD_LEF) $(TOP_SRAM_LEF) $(REPORT_PAIR_LEF) > $(REPORTS_DIR)/write_top_netlist.tcl
	printf 'read_def %s\nwrite_verilog %s\n' $(REPORT_TOP_DEF) $@ >> $(REPORTS_DIR)/write_top_netlist.tcl
	openroad -exit -no_splash -threads 3 $(REPORTS_DIR)/write_top_netlist.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

clock-report: $(REPORT_TOP_NETLIST)
	mkdir -p $(REPORTS_DIR)
	$(REPORT_INPUTS) REPORT_LIBS="$(REPORT_LIBS_SLOW)" REPORT_SDC=$(REPO)/constraints/ec_top_func.sdc \
	    REPORT_PAIR_SPEF=$(REPORT_PAIR_SPEF_SLOW) REPORT_TOP_SPEF=$(REPORT_TOP_SPEF_SLOW) \
	    $(REPORT_STA) $(REPO)/scripts/clock_report.tcl > $(REPORTS_DIR)/clock_report.log 2>&1; \
	    status=$$?; grep -v '^Warning' $(REPORTS_DIR)/clock_report.log | sed -n '/^Registers/,$$p'; exit $$status

# One session for each mode and corner
flat-timing: $(REPORT_TOP_NETLIST)
	mkdir -p $(REPORTS_DIR)
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(REPORT_LIBS_SLOW)"; pair=$(REPORT_PAIR_SPEF_SLOW); top=$(REPORT_TOP_SPEF_SLOW); \
	    else libs="$(REPORT_LIBS_FAST)"; pair=$(REPORT_PAIR_SPEF_FAST); top=$(REPORT_TOP_SPEF_FAST); fi; \
	    $(REPORT_INPUTS) REPORT_LIBS="$$libs" REPORT_SDC=$(REPO)/constraints/ec_top_$$mode.sdc \
	    REPORT_PAIR_SPEF=$$pair REPORT_TOP_SPEF=$$top FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_SUMMARY=$(REPORTS_DIR)/flat_$${mode}_$${corner}.txt \
	    $(REPORT_STA) $(REPO)/scripts/flat_timing.tcl > $(REPORTS_DIR)/flat_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -h '^flat_timing: FAIL missing' $(REPORTS_DIR)/flat_$${mode}_$${corner}.log; \
	    cat $(REPORTS_DIR)/flat_$${mode}_$${corner}.txt 2>/dev/null || { echo "flat_timing $$mode $$corner: no result"; status=1; }; \
	done; done; exit $$status

# The full load runs first, because the idle case is compared with it.
idle-power: $(REPORT_TOP_NETLIST)
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/power_full.txt $(REPORTS_DIR)/power_idle.txt
	for case in full idle; do \
	    $(REPORT_INPUTS) REPORT_LIBS="$(REPORT_LIBS_SLOW)" REPORT_SDC=$(REPO)/constraints/ec_top_func.sdc \
	    REPORT_PAIR_SPEF=$(REPORT_PAIR_SPEF_SLOW) REPORT_TOP_SPEF=$(REPORT_TOP_SPEF_SLOW) \
	    POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_CASE=$$case POWER_OUT=$(REPORTS_DIR) \
	    $(REPORT_STA) $(REPO)/scripts/idle_power.tcl > $(REPORTS_DIR)/power_$$case.log 2>&1; \
	    status=$$?; grep '^idle_power\|mW\|^four\|^all' $(REPORTS_DIR)/power_$$case.log; \
	    [ $$status -eq 0 ] || exit $$status; \
	done
