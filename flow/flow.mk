# ----------------------------------------------------------------
# flow.mk: layout flow from synthesis to GDS into build/flow
# ----------------------------------------------------------------
# make -f flow/flow.mk flow-place      (also flow-synth, flow-floorplan,
#                                      flow-picture, flow-report)
# make -f flow/flow.mk flow-final      (also flow-cts, flow-grt, flow-grt-report,
#                                      flow-route, flow-eco, flow-route-picture,
#                                      flow-route-report)

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Layout plan: release 1.1's by default (the base repair split between
# the tree stage and the setup stage on routed wires, the reset line, the
# tree's rule where routing needs it, power recovery before detailed
# routing, the port hold floors and the clock slew ECO's further steps;
# run R136), into build/flow. PLAN=1.0 builds release 1.0's plan into a
# folder of its own (release 1.0's own layout rebuilds from its commit,
# 8afde6a), and PLAN=1.1 LANE_FENCES=1 the lane fences and designed clk
# trunk of plan sections 4.6 and 5.5 into another (runs R25 to R60).
export PLAN        ?= 1.1
export LANE_FENCES ?= 0
FLOW_BUILD   ?= $(PROJECT_ROOT)/build/flow$(if $(filter 1.0,$(PLAN)),_1.0)$(if $(filter 1,$(LANE_FENCES)),_1.1_fenced)
NUM_CORES    ?= 8

# The kit's wire rules for extraction, less their ending (.max.calibre,
# .nom.calibre, .min.calibre): each corner is extracted with its own
export RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
SDC          ?= $(PROJECT_ROOT)/constraints/func.sdc
PYTHON       ?= python3

# Power recovery (POWER_RECOVERY: grt before detailed routing, routed on
# the routed database, or 0), and the clock slew ECO again after the
# stages that follow it: its rounds (CLOCK_SLEW_REPEAT=1) and its rounds
# with the metal fill (CLOCK_SLEW_FILL_CHECK=1). Plan 1.1 takes run R125's
# choice; config.mk holds the stages' other settings.
# Revision B's change holds its electrical repair before routing to the
# nets of the moved pins under plan 1.1 (REVB_REPAIR_SCOPE=moved,
# eco/revb.tcl).
# HOLD_GUARD_MIN above 0 puts a delay cell beside each register whose data
# or scan data input has less hold than that at ff (ns), where its setup
# at ss keeps HOLD_GUARD_SETUP (ns), as the last change on the routed
# base (eco_hold.tcl). Sign-off read R136's worst hold at +0.090 ns
# (SO53), under release 1.1's goal of 0.10 ns, where the layout's timer
# read +0.099 ns.
ifeq ($(PLAN),1.1)
export POWER_RECOVERY        ?= grt
export CLOCK_SLEW_FILL_CHECK ?= 1
export REVB_REPAIR_SCOPE     ?= moved
export HOLD_GUARD_MIN        ?= 0.12
else
export POWER_RECOVERY        ?= 0
export CLOCK_SLEW_FILL_CHECK ?= 0
export HOLD_GUARD_MIN        ?= 0
export REVB_REPAIR_SCOPE     ?= all
endif
export CLOCK_SLEW_REPEAT     ?= 0
export HOLD_GUARD_SETUP      ?= 1.0

RTL_FILES := $(addprefix $(PROJECT_ROOT)/, $(shell cd $(PROJECT_ROOT) && $(PYTHON) -c \
    'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# ================================================================
# Content stamps
# ================================================================

# Stages depend on a stamp of each source file, which is rewritten only
# when the file's checksum changes. A fresh checkout or a touched file
# with the same content then redoes no stage.
STAMPS  = $(FLOW_BUILD)/stamps
content = $(patsubst $(PROJECT_ROOT)/%,$(STAMPS)/%.sha1,$(1))

$(STAMPS)/%.sha1: FORCE
	@mkdir -p $(@D)
	@sha1sum < $(PROJECT_ROOT)/$* | cmp -s - $@ 2>/dev/null || sha1sum < $(PROJECT_ROOT)/$* > $@

.PHONY: FORCE
FORCE:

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
.PHONY: flow-cts flow-grt flow-grt-report flow-route flow-eco flow-final flow-route-picture flow-route-report

flow-synth:     $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place:     $(FLOW_BUILD)/placed.def
flow-picture:   $(FLOW_BUILD)/placed.png
flow-report:    $(FLOW_BUILD)/placed_report.txt

flow-cts:           $(FLOW_RESULTS)/4_cts.odb
flow-grt:           $(FLOW_RESULTS)/5_1_grt.odb
flow-grt-report:    $(FLOW_BUILD)/grt_report.txt
flow-route:         $(FLOW_RESULTS)/5_3_fillcell.odb
flow-eco:           $(FLOW_RESULTS)/5_route.odb
flow-final:         $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds
flow-route-picture: $(FLOW_BUILD)/routed.png
flow-route-report:  $(FLOW_BUILD)/routed_report.txt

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

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(call content,$(SDC)) $(MACRO_FILES)
	$(ORFS) do-yosys do-1_synth

FLOORPLAN_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/, \
    config.mk floorplan.tcl scan_replace.tcl macro_place.tcl pin_place.tcl pdn.tcl)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(call content,$(FLOORPLAN_SCRIPTS))
	$(ORFS) do-floorplan
	$(call write_def,2_floorplan)

PLACE_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/, lane_regions.tcl lane_groups.tcl scan_stitch.tcl global_place.tcl \
    global_place_post.tcl port_registers.tcl detail_place.tcl) \
    $(POST_RESIZE_TCL)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(call content,$(PLACE_SCRIPTS))
	$(ORFS) do-place
	$(call write_def,3_place)

$(FLOW_BUILD)/placed.def: $(FLOW_RESULTS)/3_place.odb
	cp $(FLOW_RESULTS)/3_place.def $@

# ================================================================
# Picture and report of the placed design
# ================================================================

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed.def $(call content,$(PROJECT_ROOT)/flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen \
	TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	CELL_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	MACRO_LEF=$(MACRO_VIEWS)/$(SRAM_MASTER).lef \
	DEF_FILE=$< IMAGE_FILE=$@ \
	    openroad -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/picture.tcl \
	    > $(FLOW_LOGS)/picture.log 2>&1

$(FLOW_BUILD)/placed_report.txt: $(FLOW_RESULTS)/3_place.odb $(call content,$(PROJECT_ROOT)/flow/place_report.tcl)
	cd $(FLOW_RESULTS) && \
	SLOW_LIB_FILES="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_VIEWS)/$(SRAM_MASTER).lib" \
	ODB_FILE=$< SDC_FILE=$(FLOW_RESULTS)/3_place.sdc \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	    $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/place_report.tcl \
	    > $@.log 2>&1
	grep -h "^Report:\|GRT-904" $@.log > $@
	cat $@

# ================================================================
# Clock tree and timing repair
# ================================================================

CTS_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/, cts_setup.tcl clock_trunk.tcl lane_groups.tcl lane_regions.tcl cts_repair.tcl \
    clock_summary.tcl sram_clock.tcl reset_line.tcl test_net_repair.tcl) $(PROJECT_ROOT)/tools/flow.mk \
    $(PROJECT_ROOT)/constraints/base_repair.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(call content,$(CTS_SCRIPTS) $(SDC))
	$(ORFS) do-cts
	$(call write_def,4_cts)

# ================================================================
# Global and detailed routing
# ================================================================

ROUTE_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/, global_route.tcl global_route_repair.tcl clock_rule_relief.tcl lane_groups.tcl) \
    $(CLOCK_LAYERS_TCL)
ROUTE_SCRIPTS += $(if $(filter grt,$(POWER_RECOVERY)),$(PROJECT_ROOT)/flow/power_recovery.tcl $(PROJECT_ROOT)/flow/eco_common.tcl $(PROJECT_ROOT)/flow/extract_wires.tcl)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(call content,$(ROUTE_SCRIPTS))
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# ================================================================
# Clock slew ECO on the routed database
# ================================================================

# Routing adds slew to the trees' upper nets, which the tree builder
# sized on its own estimate. The ECO sizes up (or, at the largest size,
# clones) the driver of every tree net over the clock-path limit at the
# slow corner, on the extracted wires, and reroutes the nets it touches,
# in rounds until none is over (runs/clock_slew.rst). It aims 3 ps under
# the limit (eco_clock_slew.tcl), for the coupling of the metal fill that
# follows.
CLOCK_SLEW_LIMIT = $(shell sed -n 's/^set_max_transition \([0-9.]*\) -clock_path.*/\1/p' $(PROJECT_ROOT)/flow/cts_setup.tcl)
ECO_DRC     = $(FLOW_REPORTS)/5_4_eco_drc.rpt
ECO_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/, eco_clock_slew.tcl eco_common.tcl extract_wires.tcl test_trees.tcl global_route.tcl \
    cts_setup.tcl lane_groups.tcl) $(CLOCK_LAYERS_TCL) $(if $(ROUTED_REPAIR_TCL),$(PROJECT_ROOT)/flow/eco_setup.tcl $(PROJECT_ROOT)/flow/port_trees.tcl $(ROUTED_REPAIR_TCL) \
    $(PROJECT_ROOT)/constraints/base_repair.sdc $(PROJECT_ROOT)/constraints/port_hold.sdc)
ECO_SCRIPTS += $(if $(filter-out 0,$(POWER_RECOVERY)),$(PROJECT_ROOT)/flow/eco_power.tcl $(PROJECT_ROOT)/flow/power_recovery.tcl)
ECO_SCRIPTS += $(if $(filter-out 0,$(HOLD_GUARD_MIN)),$(PROJECT_ROOT)/flow/eco_hold.tcl)

CLOCK_SLEW_LAST_PASS = $(if $(filter 1,$(CLOCK_SLEW_REPEAT)),$(if $(filter 1,$(CLOCK_SLEW_FILL_CHECK)),both,main),$(if $(filter 1,$(CLOCK_SLEW_FILL_CHECK)),fill))

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(call content,$(ECO_SCRIPTS))
	rm -f $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_power.odb $(ECO_DRC)
	mkdir -p $(FLOW_REPORTS)
	$(if $(filter grt,$(POWER_RECOVERY)),ECO_REPORT=$(FLOW_REPORTS)/5_4_power_eco.txt ECO_DRC=$(FLOW_REPORTS)/5_4_power_eco_drc.rpt \
	ECO_SPEF=$(FLOW_RESULTS)/5_4_eco_scratch.spef \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_power.tcl RUN_LOG_NAME_STEM=5_4_power_eco > /dev/null)
	$(if $(filter grt,$(POWER_RECOVERY)),grep "^before:\|^result:" $(FLOW_REPORTS)/5_4_power_eco.txt)
	ECO_START=$(if $(filter grt,$(POWER_RECOVERY)),5_4_power.odb,5_3_fillcell.odb) CLOCK_SLEW_PASS=main \
	CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) ECO_REPORT=$(FLOW_REPORTS)/5_4_eco.txt \
	ECO_SPEF=$(FLOW_RESULTS)/5_4_eco_scratch.spef \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_clock_slew.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	$(if $(ROUTED_REPAIR_TCL),ECO_REPORT=$(FLOW_REPORTS)/5_4_setup_eco.txt ECO_DRC=$(FLOW_REPORTS)/5_4_setup_eco_drc.rpt \
	ECO_SPEF=$(FLOW_RESULTS)/5_4_eco_scratch.spef \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_setup.tcl RUN_LOG_NAME_STEM=5_4_setup_eco > /dev/null)
	$(if $(ROUTED_REPAIR_TCL),grep "^before:\|^result:" $(FLOW_REPORTS)/5_4_setup_eco.txt)
	$(if $(filter routed,$(POWER_RECOVERY)),ECO_REPORT=$(FLOW_REPORTS)/5_4_power_eco.txt ECO_DRC=$(FLOW_REPORTS)/5_4_power_eco_drc.rpt \
	ECO_SPEF=$(FLOW_RESULTS)/5_4_eco_scratch.spef \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_power.tcl RUN_LOG_NAME_STEM=5_4_power_eco > /dev/null)
	$(if $(filter routed,$(POWER_RECOVERY)),grep "^before:\|^result:" $(FLOW_REPORTS)/5_4_power_eco.txt)
	$(if $(CLOCK_SLEW_LAST_PASS),ECO_START=5_4_eco.odb CLOCK_SLEW_PASS=$(CLOCK_SLEW_LAST_PASS) \
	CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) ECO_REPORT=$(FLOW_REPORTS)/5_4_last_eco.txt \
	ECO_SPEF=$(FLOW_RESULTS)/5_4_eco_scratch.spef \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_clock_slew.tcl RUN_LOG_NAME_STEM=5_4_last_eco > /dev/null)
	$(if $(CLOCK_SLEW_LAST_PASS),grep "^fill round\|^result:" $(FLOW_REPORTS)/5_4_last_eco.txt)
	$(if $(filter-out 0,$(HOLD_GUARD_MIN)),ECO_REPORT=$(FLOW_REPORTS)/5_4_hold_eco.txt ECO_DRC=$(FLOW_REPORTS)/5_4_hold_eco_drc.rpt \
	ECO_SPEF=$(FLOW_RESULTS)/5_4_eco_scratch.spef \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_hold_eco > /dev/null)
	$(if $(filter-out 0,$(HOLD_GUARD_MIN)),grep "^hold guards:\|^result:" $(FLOW_REPORTS)/5_4_hold_eco.txt)
	cp $(FLOW_RESULTS)/5_4_eco.odb $@
	$(ORFS) do-5_route.sdc
	grep "^result:" $(FLOW_REPORTS)/5_4_eco.txt

# ================================================================
# Metal fill, final database and GDS
# ================================================================

# The platform's layer table streams the fill under each metal's own
# number, where neither the kit's decks nor its extraction see it, and
# the placement blockages onto a made-up layer. The run-time copy maps
# the fill to the kit's fill layers (datatype 28) and leaves the
# blockages out.
KLAYOUT_TECH = $(FLOW_BUILD)/objects/sky130hd_fill.lyt
FILL_LAYERS  = 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'

$(KLAYOUT_TECH): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(@D)
	sed -e "s|layer_map(|layer_map($(FILL_LAYERS);|" \
	    -e "s|<produce-placement-blockages>true|<produce-placement-blockages>false|" $< > $@

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish

# The flow streams the ports' shapes as pin purpose (datatype 16) alone,
# so the wires of the next level can stop short of the metal. They are
# copied to the drawing purpose (datatype 20).
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def $(KLAYOUT_TECH) $(call content,$(PROJECT_ROOT)/flow/gds_pins.py)
	$(ORFS) KLAYOUT_TECH_FILE=$(KLAYOUT_TECH) do-gds
	klayout -zz -rd gds_file=$@ -r $(PROJECT_ROOT)/flow/gds_pins.py > $(FLOW_LOGS)/6_gds_pins.log 2>&1
	grep "^GDS pins:" $(FLOW_LOGS)/6_gds_pins.log

$(FLOW_BUILD)/final.def: $(FLOW_RESULTS)/6_final.def
	cp $< $@

$(FLOW_BUILD)/final.gds: $(FLOW_RESULTS)/6_final.gds
	cp $< $@

# ================================================================
# Picture and report of the routed design
# ================================================================

$(FLOW_BUILD)/routed.png: $(FLOW_BUILD)/final.def $(call content,$(PROJECT_ROOT)/flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen \
	TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	CELL_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	MACRO_LEF=$(MACRO_VIEWS)/$(SRAM_MASTER).lef \
	DEF_FILE=$< IMAGE_FILE=$@ \
	    openroad -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/picture.tcl \
	    > $(FLOW_LOGS)/routed_picture.log 2>&1

FLOW_REPORTS = $(FLOW_BUILD)/reports/sky130hd/fold_engine/base

# Stage database, extra variables for route_report.tcl, and optionally
# the results folder and the constraints, for another flow variant
define route_report
	mkdir -p $(@D) && cd $(or $(3),$(FLOW_RESULTS)) && \
	SLOW_LIB_FILES="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_VIEWS)/$(SRAM_MASTER).lib" \
	FAST_LIB_FILES="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_VIEWS)/$(SRAM_MASTER).lib" \
	ODB_FILE=$(or $(3),$(FLOW_RESULTS))/$(1).odb SDC_FILE=$(or $(4),$(SDC)) $(2) \
	CONGESTION_REPORT=$(FLOW_REPORTS)/congestion_post_slew_repair.rpt \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	    $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/route_report.tcl \
	    > $@.log 2>&1
	grep -h "^Report:" $@.log > $@
	cat $@
endef

REPORT_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/, route_report.tcl extract_wires.tcl clock_summary.tcl test_trees.tcl)

$(FLOW_BUILD)/grt_report.txt: $(FLOW_RESULTS)/5_1_grt.odb $(call content,$(REPORT_SCRIPTS))
	$(call route_report,5_1_grt,)

$(FLOW_BUILD)/routed_report.txt: $(FLOW_RESULTS)/6_final.def $(call content,$(REPORT_SCRIPTS))
	$(call route_report,6_final,SPEF_FILE=$(FLOW_RESULTS)/6_final_report.spef \
	    DRC_REPORT="$(FLOW_REPORTS)/5_route_drc.rpt $$(test -e $(ECO_DRC) && echo $(ECO_DRC))")
