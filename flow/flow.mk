# ----------------------------------------------------------------
# flow.mk: synthesis, floorplan and placement into build/flow
# ----------------------------------------------------------------
# make -f flow/flow.mk flow-place      (also flow-synth, flow-floorplan,
#                                      flow-picture, flow-report)

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD   ?= $(PROJECT_ROOT)/build/flow
NUM_CORES    ?= 8
SDC          ?= $(PROJECT_ROOT)/constraints/func.sdc
PYTHON       ?= python3

RTL_FILES := $(addprefix $(PROJECT_ROOT)/, $(shell cd $(PROJECT_ROOT) && $(PYTHON) -c \
    'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

include $(PROJECT_ROOT)/tools/flow.mk

FLOW_RESULTS = $(FLOW_BUILD)/results/sky130hd/fold_engine/base
FLOW_LOGS    = $(FLOW_BUILD)/logs/sky130hd/fold_engine/base
MACRO_VIEWS  = $(FLOW_BUILD)/macros
SRAM_MASTER  = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT     = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
       WORK_HOME=$(FLOW_BUILD) \
       SDC_FILE=$(SDC) \
       NUM_CORES=$(NUM_CORES)

# DEF beside each stage's database, for the tools that can't read it
define write_def
	ODB_FILE=$(FLOW_RESULTS)/$(1).odb DEF_FILE=$(FLOW_RESULTS)/$(1).def \
	    $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_HOME)/scripts/write_def.tcl \
	    > $(FLOW_LOGS)/$(1)_def.log 2>&1
endef

.PHONY: flow-synth flow-floorplan flow-place flow-picture flow-report

flow-synth:     $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place:     $(FLOW_BUILD)/placed.def
flow-picture:   $(FLOW_BUILD)/placed.png
flow-report:    $(FLOW_BUILD)/placed_report.txt

# ================================================================
# Run-time copies of the SRAM views
# ================================================================

# No cell meets the 0.04 ns slew limit on the address and mask pins,
# which stops repair; the constraints set the limit on those pins instead.
$(MACRO_VIEWS)/$(SRAM_MASTER).lib: $(SRAM_KIT)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# The LEF gives no antenna gate area, so nets into the SRAM would escape
# the antenna check
$(MACRO_VIEWS)/$(SRAM_MASTER).lef: $(SRAM_KIT)/lef/$(SRAM_MASTER).lef
	mkdir -p $(@D)
	sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' \
	    -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

MACRO_FILES = $(MACRO_VIEWS)/$(SRAM_MASTER).lib $(MACRO_VIEWS)/$(SRAM_MASTER).lef

# ================================================================
# Stages
# ================================================================

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(SDC) $(MACRO_FILES)
	$(ORFS) do-yosys do-1_synth

FLOORPLAN_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/, \
    config.mk floorplan.tcl scan_replace.tcl macro_place.tcl pin_place.tcl pdn.tcl)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(ORFS) do-floorplan
	$(call write_def,2_floorplan)

PLACE_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/, scan_stitch.tcl global_place.tcl detail_place.tcl) \
    $(POST_RESIZE_TCL)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) do-place
	$(call write_def,3_place)

$(FLOW_BUILD)/placed.def: $(FLOW_RESULTS)/3_place.odb
	cp $(FLOW_RESULTS)/3_place.def $@

# ================================================================
# Picture and report of the placed design
# ================================================================

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed.def $(PROJECT_ROOT)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen \
	TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	CELL_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	MACRO_LEF=$(MACRO_VIEWS)/$(SRAM_MASTER).lef \
	DEF_FILE=$< IMAGE_FILE=$@ \
	    openroad -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/picture.tcl \
	    > $(FLOW_LOGS)/picture.log 2>&1

$(FLOW_BUILD)/placed_report.txt: $(FLOW_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/place_report.tcl
	cd $(FLOW_RESULTS) && \
	SLOW_LIB_FILES="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_VIEWS)/$(SRAM_MASTER).lib" \
	ODB_FILE=$< SDC_FILE=$(FLOW_RESULTS)/3_place.sdc \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	    $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/place_report.tcl \
	    > $@.log 2>&1
	grep -h "^Report:\|GRT-904" $@.log > $@
	cat $@
