# ----------------------------------------------------------------
# targets.mk: release 1.1 targets that sign-off does not measure
# ----------------------------------------------------------------

# Included by the Makefile after reports.mk and congestion.mk, which set
# SIGNOFF_RUN, CONGESTION_RPT and the layout folders. Each check reads its
# input where make signoff leaves it, and writes only below TARGETS_WORK.

TARGETS_WORK ?= $(CHECK_BUILD)/checks/targets

INSERTION_MEDIAN_MAX = 3.9
CLOCK_SLEW_TARGET    = 0.14
OVERFLOW_MAX         = 0
LANE_REGISTERS_MIN   = 80
PORT_HOLD_REFERENCE  = tests/cases/port_hold_release_1.0.txt

# A missing input fails the check by name
require = test -s $(1) || { echo "$@: FAIL missing $(1)"; exit 1; }

.PHONY: clock-insertion-target clock-insertion-target-fault clock-slew-target clock-slew-target-fault
.PHONY: grt-overflow-target grt-overflow-target-fault lane-placement-target lane-placement-target-fault
.PHONY: port-hold-target port-hold-target-fault

# ================================================================
# Median clock insertion at the slow corner
# ================================================================

clock-insertion-target:
	mkdir -p $(TARGETS_WORK)
	python3 scripts/clock_insertion.py $(SIGNOFF_RUN) --max-median $(INSERTION_MEDIAN_MAX) \
	    --output $(TARGETS_WORK)/clock_insertion.txt

# The same bound on a copy of the run whose clk registers are 10 ns later
# at the slow corner must fail
CLOCK_INSERTION_TARGET_FAULT = $(TARGETS_WORK)/clock_insertion_fault

clock-insertion-target-fault:
	$(call require,$(SIGNOFF_RUN)/timing/func/ss_100C_1v60/sta.tsv)
	$(call faulted_timing,$(CLOCK_INSERTION_TARGET_FAULT),ss_100C_1v60,tests/cases/clock_insertion_target_fault.sed)
	! python3 scripts/clock_insertion.py $(CLOCK_INSERTION_TARGET_FAULT) --max-median $(INSERTION_MEDIAN_MAX) \
	    --output $(CLOCK_INSERTION_TARGET_FAULT)/excerpt.txt > $(CLOCK_INSERTION_TARGET_FAULT)/log.txt 2>&1
	grep "^clock_insertion: FAIL median clk insertion at ss_100C_1v60 1[0-9.]* ns .*above" \
	    $(CLOCK_INSERTION_TARGET_FAULT)/log.txt
	@echo "clock-insertion-target-fault: the delayed registers fail the median bound, as they must"

# ================================================================
# Clock tree slew at the slow corner, routed
# ================================================================

# The flow's clock-path limit stays at 0.15 ns, which check-clock-slew
# holds at every corner; release 1.1 bounds the slow corner to 0.14 ns.
CLOCK_SLEW_TARGET_CHECK = \
	LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_VIEWS)/$(SRAM_MASTER).lib" \
	CORNER=ss_100C_1v60 MODE=$(1) SDC_FILE=constraints/$(1).sdc CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_TARGET) \
	ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb PROJECT_ROOT=$(PROJECT_ROOT) RC_RULES=$(RC_RULES) SPEF_FILE=$(TARGETS_WORK)/clock_slew_$(1).spef \
	$(OPENROAD_EXE) -exit -no_init -threads 4 scripts/check_clock_slew.tcl

clock-slew-target:
	$(call require,$(LAYOUT_RESULTS)/6_final.odb)
	mkdir -p $(TARGETS_WORK)
	status=0; \
	for mode in func shift; do \
	    $(call CLOCK_SLEW_TARGET_CHECK,$${mode}) > $(TARGETS_WORK)/clock_slew_$${mode}.log 2>&1 || status=1; \
	    grep "^check\|^over" $(TARGETS_WORK)/clock_slew_$${mode}.log || status=1; \
	done; \
	exit $$status

# The same check with one leaf driver of clk shrunk to the smallest must fail
clock-slew-target-fault:
	$(call require,$(LAYOUT_RESULTS)/6_final.odb)
	mkdir -p $(TARGETS_WORK)
	! FAULT_SCRIPT=tests/cases/clock_slew_fault.tcl $(call CLOCK_SLEW_TARGET_CHECK,func) \
	    > $(TARGETS_WORK)/clock_slew_fault.log 2>&1
	grep "^check clock_slew func ss_100C_1v60: FAIL" $(TARGETS_WORK)/clock_slew_fault.log
	@echo "clock-slew-target-fault: the shrunk leaf buffer fails the slow-corner bound, as it must"

# ================================================================
# Global-route overflow of the layout build
# ================================================================

# The report of the last global route, written in the stage that leaves
# 5_1_grt.odb
grt-overflow-target:
	$(call require,$(FLOW_RESULTS)/5_1_grt.odb)
	test -f $(CONGESTION_RPT) || { echo "$@: FAIL missing $(CONGESTION_RPT)"; exit 1; }
	python3 scripts/congestion_classes.py --congestion $(CONGESTION_RPT) --max-overflow $(OVERFLOW_MAX)

# The same bound on a copy of the report with one more track over capacity
# must fail
grt-overflow-target-fault:
	test -f $(CONGESTION_RPT) || { echo "$@: FAIL missing $(CONGESTION_RPT)"; exit 1; }
	mkdir -p $(TARGETS_WORK)
	{ cat $(CONGESTION_RPT); echo; } | sed -f tests/cases/grt_overflow_fault.sed > $(TARGETS_WORK)/grt_overflow_fault.rpt
	! python3 scripts/congestion_classes.py --congestion $(TARGETS_WORK)/grt_overflow_fault.rpt \
	    --max-overflow $(OVERFLOW_MAX) > $(TARGETS_WORK)/grt_overflow_fault.log 2>&1
	grep "^congestion_classes: FAIL global-route overflow [1-9][0-9]* tracks" $(TARGETS_WORK)/grt_overflow_fault.log
	@echo "grt-overflow-target-fault: the added overflow fails the bound, as it must"

# ================================================================
# Lane registers in their own columns
# ================================================================

LANE_PLACEMENT_TARGET = python3 scripts/lane_placement.py --registers --min-in-column $(LANE_REGISTERS_MIN) \
	"Lane registers against their SRAM columns" $(MACRO_VIEWS)/$(SRAM_MASTER).lef

lane-placement-target:
	$(call require,$(LAYOUT_BUILD)/final.def)
	mkdir -p $(TARGETS_WORK)
	$(LANE_PLACEMENT_TARGET) $(LAYOUT_BUILD)/final.def > $(TARGETS_WORK)/lane_placement.txt; \
	    status=$$?; grep "^lane_placement:" $(TARGETS_WORK)/lane_placement.txt; exit $$status

# The same bound on a copy of the layout with lanes 0 and 5 swapped must fail
lane-placement-target-fault:
	$(call require,$(LAYOUT_BUILD)/final.def)
	mkdir -p $(TARGETS_WORK)
	sed -f tests/cases/lane_placement_fault.sed $(LAYOUT_BUILD)/final.def > $(TARGETS_WORK)/lane_placement_fault.def
	! $(LANE_PLACEMENT_TARGET) $(TARGETS_WORK)/lane_placement_fault.def > $(TARGETS_WORK)/lane_placement_fault.txt 2>&1
	grep "^lane_placement: FAIL .*lane 0 .*lane 5 " $(TARGETS_WORK)/lane_placement_fault.txt
	rm $(TARGETS_WORK)/lane_placement_fault.def
	@echo "lane-placement-target-fault: the swapped lanes fail the bound, as they must"

# ================================================================
# Port group hold at the fast corner against release 1.0
# ================================================================

# scripts/port_hold.tcl times every hold path of each port group on the
# sign-off run's own layout, fast-corner parasitics and effective
# constraints, with the timer that the run used (PATH_TIMER, reports.mk).
PORT_HOLD_TABLE = $(TARGETS_WORK)/port_hold.tsv
PORT_HOLD_FAST  = $(SIGNOFF_RUN)/timing/func/ff_n40C_1v95

port-hold-target:
	$(call require,$(SIGNOFF_RUN)/layout/final.def)
	$(call require,$(SIGNOFF_RUN)/parasitics/ff_n40C_1v95.spef)
	$(call require,$(PORT_HOLD_FAST)/effective.sdc)
	mkdir -p $(TARGETS_WORK)
	rm -f $(PORT_HOLD_TABLE)
	LEF_FILES="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	           $(MACRO_VIEWS)/$(SRAM_MASTER).lef" \
	LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_KIT)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib" \
	DEF_FILE=$(SIGNOFF_RUN)/layout/final.def SDC_FILE=$(PORT_HOLD_FAST)/effective.sdc \
	SPEF_FILE=$(SIGNOFF_RUN)/parasitics/ff_n40C_1v95.spef OUTPUT_FILE=$(PORT_HOLD_TABLE) \
	    $(PATH_TIMER) -exit -no_init -threads 4 scripts/port_hold.tcl > $(TARGETS_WORK)/port_hold.log 2>&1 || \
	    { tail -n 5 $(TARGETS_WORK)/port_hold.log; echo "port-hold-target: FAIL the timer did not finish"; exit 1; }
	python3 scripts/release_figures.py --port-hold $(PORT_HOLD_REFERENCE) $(REVISION) $(PORT_HOLD_TABLE)

# The same check on a copy of the table whose in_ hold slack reads
# negative must fail on that group
PORT_HOLD_FAULT = $(TARGETS_WORK)/port_hold_fault

port-hold-target-fault:
	$(call require,$(PORT_HOLD_TABLE))
	rm -rf $(PORT_HOLD_FAULT)
	mkdir -p $(PORT_HOLD_FAULT)
	sed -f tests/cases/port_hold_fault.sed $(PORT_HOLD_TABLE) > $(PORT_HOLD_FAULT)/port_hold.tsv
	! python3 scripts/release_figures.py --port-hold $(PORT_HOLD_REFERENCE) $(REVISION) $(PORT_HOLD_FAULT)/port_hold.tsv \
	    > $(PORT_HOLD_FAULT)/log.txt 2>&1
	grep "^release_figures: FAIL hold at ff_n40C_1v95 below the reference .*in_ inputs -" $(PORT_HOLD_FAULT)/log.txt
	@echo "port-hold-target-fault: the lowered in_ hold fails against release 1.0, as it must"

# ================================================================
# Revision B's budgets on the base
# ================================================================

# The revision B change times the base with revision B's port constraints
# once the profile pins stand on the south edge, before it repairs
# anything (the "pins moved" line of its report, the layout tool's timer). The base
# must give in_ and out_ 0.30 ns and the profile ports 0.15 ns there.
REVB_BASE_REPORT      = $(REVB_REPORTS)/5_5_revb.txt
REVB_BASE_SAMPLE_MIN  = 0.30
REVB_BASE_PROFILE_MIN = 0.15
REVB_BASE_BOUNDS      = --sample-min $(REVB_BASE_SAMPLE_MIN) --profile-min $(REVB_BASE_PROFILE_MIN)

.PHONY: revb-base-target revb-base-target-fault

revb-base-target:
	python3 scripts/revb_base.py $(REVB_BASE_REPORT) $(REVB_BASE_BOUNDS)

revb-base-target-fault:
	$(call require,$(REVB_BASE_REPORT))
	mkdir -p $(TARGETS_WORK)
	sed -f tests/cases/revb_base_fault.sed $(REVB_BASE_REPORT) > $(TARGETS_WORK)/revb_base_fault.txt
	! python3 scripts/revb_base.py $(TARGETS_WORK)/revb_base_fault.txt $(REVB_BASE_BOUNDS) \
	    > $(TARGETS_WORK)/revb_base_fault.log
	grep "^revb_base: FAIL .*in_ -0.500 ns" $(TARGETS_WORK)/revb_base_fault.log
	@echo "revb-base-target-fault: the base under revision B's input budget fails, as it must"
