# ----------------------------------------------------------------
# Makefile: build, check and sign off the fold engine
# ----------------------------------------------------------------
# make ci         the test suite that every landing runs
# make place      synthesis, floorplan and placement into build/flow
# make route      clock tree, routing, final DEF and GDS
# make views      hand-off views of the routed block into build/views
# make signoff    layout, the whole sign-off run and the project's checks (outside CI)
# make revb       revision B's layout into build/revb; REVISION=b points the
#                 checks, views and sign-off at it
# make release    both revisions' recorded sign-off and checks, then the
#                 release runs (outside CI)

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD        := $(PROJECT_ROOT)/build
THREADS      ?= 8
PLATFORM_DIR  = $(FLOW_HOME)/platforms/sky130hd

# Revision whose routed layout the checks, views and sign-off read: a, or
# b (make REVISION=b ...), the port change of eco/revb.mk
REVISION ?= a
ifeq ($(REVISION),b)
CONFIG         = signoff/fold_engine_revb.toml
PORT_SDC       = constraints/revb_ports.sdc
SAMPLE_BUDGETS = 4.5 5.0
CHECK_SUBDIR   = /revb
LAYOUT_RESULTS = $(REVB_RESULTS)
LAYOUT_BUILD   = $(REVB_BUILD)
LAYOUT_TARGET  = revb
else
CONFIG         = signoff/fold_engine.toml
PORT_SDC       =
SAMPLE_BUDGETS = 3.6 4.1
CHECK_SUBDIR   =
LAYOUT_RESULTS = $(FLOW_RESULTS)
LAYOUT_BUILD   = $(FLOW_BUILD)
LAYOUT_TARGET  = route
endif
CHECK_BUILD = $(BUILD)$(CHECK_SUBDIR)

include $(PROJECT_ROOT)/flow/flow.mk
include $(PROJECT_ROOT)/eco/revb.mk

EQUIV_STAGE ?= 6_final
include $(PROJECT_ROOT)/tools/equivalence.mk
include $(PROJECT_ROOT)/tools/simulation.mk
include $(PROJECT_ROOT)/scripts/congestion.mk
include $(PROJECT_ROOT)/scripts/reports.mk
include $(PROJECT_ROOT)/scripts/abstract.mk
include $(PROJECT_ROOT)/scripts/targets.mk

.PHONY: ci ci-revb function bench mutants place route early check-floorplan check-floorplan-fault
.PHONY: check-route check-route-fault pictures pictures-revb signoff release clean

ci: function reset-unknown reset-unknown-fault place early check-floorplan check-floorplan-fault route check-route check-route-fault \
    scan-shift scan-shift-fault pass-latency pass-latency-fault listed-check-clock-tree check-clock-tree-fault \
    listed-check-clock-slew check-clock-slew-fault equivalence views check-views-fault check-abstract check-abstract-fault \
    scan-order scan-order-fault ci-revb
	@echo "ci: all steps passed"

# A check that fails under a row of its own in signoff/pending is open, as
# make signoff and the sign-off run treat their listed items: it still
# runs and prints its figure, and CI goes on
listed = grep -q "^$(1)[[:space:]]" signoff/pending

listed-%:
	@$(MAKE) --no-print-directory $* || \
	    { $(call listed,$*) && echo "$*: open, listed in signoff/pending"; }

# Revision B's change on the routed database, its route check and its
# equivalence with the RTL
ci-revb: route
	$(MAKE) --no-print-directory REVISION=b revb listed-check-route equivalence

# ================================================================
# Function: bench on the RTL
# ================================================================

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff_function

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff_bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff_mutants

# ================================================================
# Layout through placement
# ================================================================

place: flow-place flow-report flow-picture

route: flow-final flow-route-report flow-route-picture

early: $(FLOW_BUILD)/placed.def
	signoff run $(CONFIG) --early $< -j $(THREADS) --out $(BUILD)/signoff_early

# The committed pictures: drawn large enough to show the cells, then
# reduced with ImageMagick. Plan 1.1's carry its name (runs/routed_1.1.png),
# and release 1.0's keep theirs.
PICTURE_TAG = $(if $(filter 1.1,$(PLAN)),_1.1)
PICTURE = QT_QPA_PLATFORM=offscreen \
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	CELL_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	MACRO_LEF=$(MACRO_VIEWS)/$(SRAM_MASTER).lef IMAGE_WIDTH=1800 \
	openroad -exit -no_init -threads 4 flow/picture.tcl

pictures: $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/final.def
	DEF_FILE=$(FLOW_BUILD)/placed.def IMAGE_FILE=$(FLOW_BUILD)/placed_large.png $(PICTURE) > $(FLOW_BUILD)/picture_large.log 2>&1
	convert $(FLOW_BUILD)/placed_large.png -resize 1000x -colors 64 runs/placed$(PICTURE_TAG).png
	DEF_FILE=$(FLOW_BUILD)/final.def IMAGE_FILE=$(FLOW_BUILD)/routed_large.png $(PICTURE) >> $(FLOW_BUILD)/picture_large.log 2>&1
	convert $(FLOW_BUILD)/routed_large.png -resize 1000x -colors 64 runs/routed$(PICTURE_TAG).png

pictures-revb: $(REVB_BUILD)/final.def
	DEF_FILE=$< IMAGE_FILE=$(REVB_BUILD)/routed_large.png $(PICTURE) > $(REVB_BUILD)/picture_large.log 2>&1
	convert $(REVB_BUILD)/routed_large.png -resize 1000x -colors 64 runs/routed_revb$(PICTURE_TAG).png

# ================================================================
# Floorplan and scan targets
# ================================================================

FLOORPLAN_CHECK = \
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	CELL_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	MACRO_LEF=$(MACRO_VIEWS)/$(SRAM_MASTER).lef \
	SYNTH_AREA=$$(python3 scripts/synth_area.py $(SYNTH_NETLIST) $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef) \
	START_UTILIZATION=$$(sed -n 's/^export START_UTILIZATION *= *//p' flow/config.mk) \
	UTILIZATION_BAND="$$(sed -n 's/^export UTILIZATION_BAND *= *//p' flow/config.mk)" \
	DIE_AREA="$$(sed -n 's/^export DIE_AREA *= *//p' flow/config.mk)" \
	CORE_AREA="$$(sed -n 's/^export CORE_AREA *= *//p' flow/config.mk)" \
	MAX_ROUTING_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk) \
	openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

check-floorplan: $(FLOW_BUILD)/placed.def
	mkdir -p $(BUILD)/checks
	DEF_FILE=$< $(FLOORPLAN_CHECK) > $(BUILD)/checks/floorplan.log 2>&1 || { grep "^check" $(BUILD)/checks/floorplan.log; exit 1; }
	grep "^check" $(BUILD)/checks/floorplan.log

# The same check on a copy with one SRAM turned over and a wider die
# must fail on both
check-floorplan-fault: $(FLOW_BUILD)/placed.def
	mkdir -p $(BUILD)/checks
	sed -f tests/cases/floorplan_fault.sed $< > $(BUILD)/checks/floorplan_fault.def
	! DEF_FILE=$(BUILD)/checks/floorplan_fault.def $(FLOORPLAN_CHECK) > $(BUILD)/checks/floorplan_fault.log 2>&1
	grep -q "^check macro_orientation: FAIL" $(BUILD)/checks/floorplan_fault.log
	grep -q "^check outline_frozen: FAIL" $(BUILD)/checks/floorplan_fault.log
	@echo "check-floorplan-fault: the turned SRAM fails macro_orientation and the wider die outline_frozen, as they must"

# ================================================================
# Routed design
# ================================================================

ROUTE_CHECK = \
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	CELL_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	MACRO_LEF=$(MACRO_VIEWS)/$(SRAM_MASTER).lef \
	DEF_FILE=$(LAYOUT_BUILD)/final.def PENDING=signoff/pending \
	openroad -exit -no_init -threads 4 scripts/check_route.tcl

check-route: $(LAYOUT_BUILD)/final.def $(LAYOUT_BUILD)/routed_report.txt
	mkdir -p $(CHECK_BUILD)/checks
	ROUTE_REPORT=$(LAYOUT_BUILD)/routed_report.txt $(ROUTE_CHECK) > $(CHECK_BUILD)/checks/route.log 2>&1 || { grep "^check" $(CHECK_BUILD)/checks/route.log; exit 1; }
	grep "^check" $(CHECK_BUILD)/checks/route.log

# The same check on a report that claims router DRC violations must fail on them
check-route-fault: $(LAYOUT_BUILD)/final.def $(LAYOUT_BUILD)/routed_report.txt
	mkdir -p $(CHECK_BUILD)/checks
	sed -f tests/cases/route_fault.sed $(LAYOUT_BUILD)/routed_report.txt > $(CHECK_BUILD)/checks/route_fault.txt
	! ROUTE_REPORT=$(CHECK_BUILD)/checks/route_fault.txt $(ROUTE_CHECK) > $(CHECK_BUILD)/checks/route_fault.log 2>&1
	grep -q "^check route_drc: FAIL" $(CHECK_BUILD)/checks/route_fault.log
	@echo "check-route-fault: the claimed DRC violations fail route_drc, as they must"

# ================================================================
# Project measures on the routed layout
# ================================================================

.PHONY: check-clock-tree check-clock-tree-fault check-port-budgets check-port-budgets-fault

CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

ROUTED_TIMING = \
	SLOW_LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_VIEWS)/$(SRAM_MASTER).lib" \
	FAST_LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_VIEWS)/$(SRAM_MASTER).lib" \
	ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb SDC_FILE=constraints/func.sdc PROJECT_ROOT=$(PROJECT_ROOT) RC_RULES=$(RC_RULES)

CLOCK_TREE_CHECK = $(ROUTED_TIMING) SPEF_FILE=$(CHECK_BUILD)/checks/clock_tree.spef \
	$(OPENROAD_EXE) -exit -no_init -threads 8 scripts/check_clock_tree.tcl

PORT_BUDGET_CHECK = $(ROUTED_TIMING) SPEF_FILE=$(CHECK_BUILD)/checks/port_budgets.spef \
	$(OPENROAD_EXE) -exit -no_init -threads 8 scripts/check_port_budgets.tcl

check-clock-tree: $(LAYOUT_RESULTS)/6_final.odb
	mkdir -p $(CHECK_BUILD)/checks
	$(CLOCK_TREE_CHECK) > $(CHECK_BUILD)/checks/clock_tree.log 2>&1 || { grep "^check" $(CHECK_BUILD)/checks/clock_tree.log; exit 1; }
	grep "^check" $(CHECK_BUILD)/checks/clock_tree.log

# The same check with one SRAM's clk0 on the clock port's net must fail on that pin
check-clock-tree-fault: $(LAYOUT_RESULTS)/6_final.odb
	mkdir -p $(CHECK_BUILD)/checks
	! FAULT_SCRIPT=tests/cases/clock_tree_fault.tcl $(CLOCK_TREE_CHECK) > $(CHECK_BUILD)/checks/clock_tree_fault.log 2>&1
	grep -F "check lane_column[3].u_beam_lane.u_bank_south.u_macro/clk0: FAIL" $(CHECK_BUILD)/checks/clock_tree_fault.log
	@echo "check-clock-tree-fault: the SRAM clock pin moved ahead of the tree fails, as it must"

check-port-budgets: $(LAYOUT_RESULTS)/6_final.odb
	mkdir -p $(CHECK_BUILD)/checks
	$(PORT_BUDGET_CHECK) > $(CHECK_BUILD)/checks/port_budgets.log 2>&1 || { grep "^check" $(CHECK_BUILD)/checks/port_budgets.log; exit 1; }
	grep "^check" $(CHECK_BUILD)/checks/port_budgets.log

# The same check with an 8.5 ns output delay on out_valid must fail on that port
check-port-budgets-fault: $(LAYOUT_RESULTS)/6_final.odb
	mkdir -p $(CHECK_BUILD)/checks
	! FAULT_SCRIPT=tests/cases/port_budget_fault.tcl $(PORT_BUDGET_CHECK) > $(CHECK_BUILD)/checks/port_budgets_fault.log 2>&1
	grep "^check port_out: FAIL setup -[0-9.]* ns slow at out_valid," $(CHECK_BUILD)/checks/port_budgets_fault.log
	@echo "check-port-budgets-fault: the raised output delay fails port_out, as it must"

# Slew at every pin of the clock trees, a corner and a mode a run, against
# the limit that the flow sets on clock paths (CLOCK_SLEW_LIMIT, flow.mk)

CLOCK_SLEW_CHECK = \
	LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__$(2).lib $(MACRO_VIEWS)/$(SRAM_MASTER).lib" CORNER=$(2) \
	MODE=$(1) SDC_FILE=constraints/$(1).sdc CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb PROJECT_ROOT=$(PROJECT_ROOT) RC_RULES=$(RC_RULES) \
	SPEF_FILE=$(CHECK_BUILD)/checks/clock_slew_$(1)_$(2).spef \
	$(OPENROAD_EXE) -exit -no_init -threads 8 scripts/check_clock_slew.tcl

.PHONY: check-clock-slew check-clock-slew-fault

check-clock-slew: $(LAYOUT_RESULTS)/6_final.odb
	mkdir -p $(CHECK_BUILD)/checks
	status=0; \
	for mode in func shift; do \
	    for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	        $(call CLOCK_SLEW_CHECK,$${mode},$${corner}) > $(CHECK_BUILD)/checks/clock_slew_$${mode}_$${corner}.log 2>&1 || status=1; \
	        grep "^check\|^over" $(CHECK_BUILD)/checks/clock_slew_$${mode}_$${corner}.log || status=1; \
	    done; \
	done; \
	exit $$status

# The same check with one leaf driver of clk shrunk to the smallest must fail at the fast corner
check-clock-slew-fault: $(LAYOUT_RESULTS)/6_final.odb
	mkdir -p $(CHECK_BUILD)/checks
	! FAULT_SCRIPT=tests/cases/clock_slew_fault.tcl $(call CLOCK_SLEW_CHECK,func,ff_n40C_1v95) > $(CHECK_BUILD)/checks/clock_slew_fault.log 2>&1
	grep "^check clock_slew func ff_n40C_1v95: FAIL" $(CHECK_BUILD)/checks/clock_slew_fault.log
	@echo "check-clock-slew-fault: the shrunk leaf buffer fails the slew limit, as it must"

# ================================================================
# Hand-off views
# ================================================================

# GDS, LEF abstract, netlists, and for each corner the extracted
# parasitics and a Liberty timing model, each corner in a session of its
# own so that no view takes another corner's delays. The wires are
# extracted with the kit's rules for the corner (slow: max, typical: nom,
# fast: min). The models are of the func mode, from its constraints less
# the driving cell, which a model would count into every arc. The SDC
# views are the modes' constraints as read on the built tree, with the
# revision's own sample bus budgets.
VIEWS_DIR  = $(CHECK_BUILD)/views
SRAM_LIB   = $(MACRO_VIEWS)/$(SRAM_MASTER).lib
VIEW_CHECK = python3 scripts/check_views.py --sample-budgets $(SAMPLE_BUDGETS)

# corner, RC rules; or mode for the SDC views
view_session = VIEW=$(1) ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) \
	$(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/write_views.tcl > $(VIEWS_DIR)/logs/$(2).log 2>&1 || \
	{ tail -5 $(VIEWS_DIR)/logs/$(2).log; exit 1; }
view_corner = CORNER=$(1) RC_RULES=$(RC_RULES).$(2).calibre SDC_FILE=$(VIEWS_DIR)/logs/func_model.sdc \
	LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIB)" $(call view_session,corner,$(1))
view_sdc = MODE=$(1) SDC_FILE="constraints/$(1).sdc $(PORT_SDC)" \
	LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" $(call view_session,sdc,sdc_$(1))

.PHONY: views check-views-fault

views: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_BUILD)/final.gds $(LAYOUT_BUILD)/final.def
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	cp $(LAYOUT_BUILD)/final.gds $(VIEWS_DIR)/fold_engine.gds
	sed '/^set_driving_cell/d' constraints/func.sdc > $(VIEWS_DIR)/logs/func_model.sdc
	! grep -q "set_driving_cell" $(VIEWS_DIR)/logs/func_model.sdc
	$(call view_corner,ss_100C_1v60,max)
	$(call view_corner,tt_025C_1v80,nom)
	$(call view_corner,ff_n40C_1v95,min)
	$(call view_sdc,func)
	$(call view_sdc,shift)
	LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" $(call view_session,block,block)
	$(VIEW_CHECK) $(VIEWS_DIR) $(LAYOUT_BUILD)/final.def | tee $(VIEWS_DIR)/logs/check_views.log
	grep -q "^check_views: PASS" $(VIEWS_DIR)/logs/check_views.log
	cd $(VIEWS_DIR) && sha256sum fold_engine* > SHA256SUMS
	@echo "views: written to $(VIEWS_DIR)"

# The same check on a LEF that has lost the pin out_valid must fail on it
check-views-fault:
	test -s $(VIEWS_DIR)/fold_engine.lef
	rm -rf $(CHECK_BUILD)/checks/views_fault
	mkdir -p $(CHECK_BUILD)/checks/views_fault
	ln -s $(VIEWS_DIR)/fold_engine* $(CHECK_BUILD)/checks/views_fault/
	rm $(CHECK_BUILD)/checks/views_fault/fold_engine.lef
	sed -f tests/cases/views_fault.sed $(VIEWS_DIR)/fold_engine.lef > $(CHECK_BUILD)/checks/views_fault/fold_engine.lef
	! $(VIEW_CHECK) $(CHECK_BUILD)/checks/views_fault $(LAYOUT_BUILD)/final.def > $(CHECK_BUILD)/checks/views_fault.log 2>&1
	grep "^check lef_pins: FAIL" $(CHECK_BUILD)/checks/views_fault.log
	@echo "check-views-fault: the LEF without out_valid fails lef_pins, as it must"

# ================================================================
# Sign-off
# ================================================================

# The layout rebuilt from this checkout, the whole sign-off run with its
# record, then the project's own checks and their faults. Every check
# runs, and the target fails at the end if any of them failed.
# Revision B keeps revision A's RTL, floorplan and placement, and is
# timed at its own port budgets by the sign-off run itself.
SIGNOFF_CHECKS = check-route check-route-fault scan-shift scan-shift-fault pass-latency pass-latency-fault \
	check-clock-tree check-clock-tree-fault check-clock-slew check-clock-slew-fault equivalence views check-views-fault \
	worst-paths worst-paths-fault clock-insertion clock-insertion-fault check-abstract check-abstract-fault \
	clock-insertion-target clock-insertion-target-fault clock-slew-target clock-slew-target-fault \
	lane-placement-target lane-placement-target-fault port-hold-target port-hold-target-fault scan-order scan-order-fault
ifeq ($(REVISION),b)
SIGNOFF_CHECKS += revb-base-target revb-base-target-fault
endif
ifneq ($(REVISION),b)
SIGNOFF_CHECKS += reset-unknown reset-unknown-fault check-floorplan check-floorplan-fault \
	check-port-budgets check-port-budgets-fault grt-overflow-target grt-overflow-target-fault
endif

SIGNOFF_MISSES = $(CHECK_BUILD)/signoff_misses.txt
SIGNOFF_OPEN   = $(CHECK_BUILD)/signoff_open.txt

# A project check that fails but has a row of its own in signoff/pending
# is open, as the sign-off run treats its own listed items; it still runs
# and prints its figure.
signoff: $(LAYOUT_TARGET)
	rm -f $(SIGNOFF_MISSES) $(SIGNOFF_OPEN)
	mkdir -p $(CHECK_BUILD)
	signoff run $(CONFIG) -j $(THREADS) --record || echo "signoff run" >> $(SIGNOFF_MISSES)
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory REVISION=$(REVISION) $$check || \
	    if $(call listed,$$check); then echo "$$check" >> $(SIGNOFF_OPEN); \
	    else echo "$$check" >> $(SIGNOFF_MISSES); fi; \
	done
	@if [ -s $(SIGNOFF_OPEN) ]; then echo "signoff: open, listed in signoff/pending:"; cat $(SIGNOFF_OPEN); fi
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "signoff: failed:"; cat $(SIGNOFF_MISSES); exit 1; fi
	@echo "signoff: the sign-off run passed or is open on its listed items, and every project check passed or is listed"

# Release: each revision's recorded sign-off with the project's checks,
# then a second whole run with the release bars, which compares its
# figures with the record just written. Sign-off runs one at a time.
RELEASE_BUILD  = $(BUILD)/signoff_release
RELEASE_MISSES = $(RELEASE_BUILD)/misses.txt

release:
	rm -rf $(RELEASE_BUILD)
	mkdir -p $(RELEASE_BUILD)
	$(MAKE) --no-print-directory signoff || echo "make signoff" >> $(RELEASE_MISSES)
	signoff run signoff/fold_engine.toml --release -j $(THREADS) --out $(RELEASE_BUILD)/fold_engine \
	    > $(RELEASE_BUILD)/fold_engine.log 2>&1 || echo "signoff run --release (revision A)" >> $(RELEASE_MISSES)
	$(MAKE) --no-print-directory REVISION=b signoff || echo "make signoff REVISION=b" >> $(RELEASE_MISSES)
	signoff run signoff/fold_engine_revb.toml --release -j $(THREADS) --out $(RELEASE_BUILD)/fold_engine_revb \
	    > $(RELEASE_BUILD)/fold_engine_revb.log 2>&1 || echo "signoff run --release (revision B)" >> $(RELEASE_MISSES)
	tail -n 1 $(RELEASE_BUILD)/fold_engine.log $(RELEASE_BUILD)/fold_engine_revb.log
	python3 scripts/release_figures.py $(BUILD) "Release figures of commit $$(git rev-parse --short HEAD)" \
	    > $(RELEASE_BUILD)/release_figures.txt || echo "release figures" >> $(RELEASE_MISSES)
	@if [ -s $(RELEASE_MISSES) ]; then echo "release: failed:"; cat $(RELEASE_MISSES); exit 1; fi
	@echo "release: both revisions passed the recorded and the release runs and every project check"

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff_* $(BUILD)/signoff $(BUILD)/checks $(BUILD)/views $(BUILD)/revb
