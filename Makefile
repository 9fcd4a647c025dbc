# ----------------------------------------------------------------
# Makefile: build, check and sign off the fold engine
# ----------------------------------------------------------------
# make ci         the test suite that every landing runs
# make place      synthesis, floorplan and placement into build/flow
# make route      clock tree, routing, final DEF and GDS
# make signoff    the whole sign-off run (outside CI)

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD        := $(PROJECT_ROOT)/build
THREADS      ?= 8
CONFIG        = signoff/fold_engine.toml
PLATFORM_DIR  = $(FLOW_HOME)/platforms/sky130hd

include $(PROJECT_ROOT)/flow/flow.mk

EQUIV_STAGE ?= 6_final
include $(PROJECT_ROOT)/tools/equivalence.mk
include $(PROJECT_ROOT)/tools/simulation.mk

.PHONY: ci function bench mutants place route early check-floorplan check-floorplan-fault
.PHONY: check-route check-route-fault pictures signoff clean

ci: function reset-unknown reset-unknown-fault place early check-floorplan check-floorplan-fault route check-route check-route-fault scan-shift scan-shift-fault equivalence
	@echo "ci: all steps passed"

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
# reduced with ImageMagick
PICTURE = QT_QPA_PLATFORM=offscreen \
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	CELL_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	MACRO_LEF=$(MACRO_VIEWS)/$(SRAM_MASTER).lef IMAGE_WIDTH=1800 \
	openroad -exit -no_init -threads 4 flow/picture.tcl

pictures: $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/final.def
	DEF_FILE=$(FLOW_BUILD)/placed.def IMAGE_FILE=$(FLOW_BUILD)/placed_large.png $(PICTURE) > $(FLOW_BUILD)/picture_large.log 2>&1
	convert $(FLOW_BUILD)/placed_large.png -resize 1000x -colors 64 runs/placed.png
	DEF_FILE=$(FLOW_BUILD)/final.def IMAGE_FILE=$(FLOW_BUILD)/routed_large.png $(PICTURE) >> $(FLOW_BUILD)/picture_large.log 2>&1
	convert $(FLOW_BUILD)/routed_large.png -resize 1000x -colors 64 runs/routed.png

# ================================================================
# Floorplan and scan targets
# ================================================================

FLOORPLAN_CHECK = \
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	CELL_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	MACRO_LEF=$(MACRO_VIEWS)/$(SRAM_MASTER).lef \
	SYNTH_AREA=$$(python3 scripts/synth_area.py $(SYNTH_NETLIST) $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef) \
	START_UTILIZATION=$$(sed -n 's/^export START_UTILIZATION *= *//p' flow/config.mk) \
	MAX_ROUTING_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk) \
	openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

check-floorplan: $(FLOW_BUILD)/placed.def
	mkdir -p $(BUILD)/checks
	DEF_FILE=$< $(FLOORPLAN_CHECK) > $(BUILD)/checks/floorplan.log 2>&1 || { grep "^check" $(BUILD)/checks/floorplan.log; exit 1; }
	grep "^check" $(BUILD)/checks/floorplan.log

# The same check on a copy with one SRAM turned over must fail on it
check-floorplan-fault: $(FLOW_BUILD)/placed.def
	mkdir -p $(BUILD)/checks
	sed -f tests/cases/floorplan_fault.sed $< > $(BUILD)/checks/floorplan_fault.def
	! DEF_FILE=$(BUILD)/checks/floorplan_fault.def $(FLOORPLAN_CHECK) > $(BUILD)/checks/floorplan_fault.log 2>&1
	grep -q "^check macro_orientation: FAIL" $(BUILD)/checks/floorplan_fault.log
	@echo "check-floorplan-fault: the turned SRAM fails macro_orientation, as it must"

# ================================================================
# Routed design
# ================================================================

ROUTE_CHECK = \
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	CELL_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	MACRO_LEF=$(MACRO_VIEWS)/$(SRAM_MASTER).lef \
	DEF_FILE=$(FLOW_BUILD)/final.def PENDING=signoff/pending \
	openroad -exit -no_init -threads 4 scripts/check_route.tcl

check-route: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/routed_report.txt
	mkdir -p $(BUILD)/checks
	ROUTE_REPORT=$(FLOW_BUILD)/routed_report.txt $(ROUTE_CHECK) > $(BUILD)/checks/route.log 2>&1 || { grep "^check" $(BUILD)/checks/route.log; exit 1; }
	grep "^check" $(BUILD)/checks/route.log

# The same check on a report that claims router DRC violations must fail on them
check-route-fault: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/routed_report.txt
	mkdir -p $(BUILD)/checks
	sed -f tests/cases/route_fault.sed $(FLOW_BUILD)/routed_report.txt > $(BUILD)/checks/route_fault.txt
	! ROUTE_REPORT=$(BUILD)/checks/route_fault.txt $(ROUTE_CHECK) > $(BUILD)/checks/route_fault.log 2>&1
	grep -q "^check route_drc: FAIL" $(BUILD)/checks/route_fault.log
	@echo "check-route-fault: the claimed DRC violations fail route_drc, as they must"

# ================================================================
# Sign-off
# ================================================================

signoff:
	signoff run $(CONFIG) -j $(THREADS)

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff_* $(BUILD)/checks
