# ----------------------------------------------------------------
# congestion.mk: global-route overflow, stage slack and lane placement
# ----------------------------------------------------------------
# Included by the Makefile, which sets PROJECT_ROOT, BUILD, FLOW_BUILD,
# FLOW_RESULTS, FLOW_REPORTS, REVB_BUILD, MACRO_VIEWS, SRAM_MASTER,
# CELL_LIBS, PLATFORM_DIR and OPENROAD_EXE.

.PHONY: grt-overflow grt-slack lane-placement

CONGESTION_BUILD ?= $(BUILD)/congestion
CONGESTION_RPT   ?= $(FLOW_REPORTS)/congestion_post_slew_repair.rpt

# ================================================================
# Global-route overflow by place, layer and clock net
# ================================================================

# The flow keeps the detailed router's violations of its last iteration
# only. Reports of single iterations, given as ITERATION=FILE, are put in
# the same classes.
DRT_ITERATION_REPORTS ?=

grt-overflow: $(FLOW_RESULTS)/5_1_grt.odb $(CONGESTION_RPT)
	mkdir -p $(CONGESTION_BUILD)
	ODB_FILE=$(FLOW_RESULTS)/5_1_grt.odb GEOMETRY_FILE=$(CONGESTION_BUILD)/geometry.txt \
	GUIDE_FILE=$(CONGESTION_BUILD)/guides.txt \
	    $(OPENROAD_EXE) -exit -no_init -threads 4 scripts/congestion_geometry.tcl \
	    > $(CONGESTION_BUILD)/geometry.log 2>&1 || { tail -5 $(CONGESTION_BUILD)/geometry.log; exit 1; }
	python3 scripts/congestion_classes.py \
	    --title "Global-route overflow of R23 (5_1_grt.odb) by place, layer and clock net" \
	    --congestion $(CONGESTION_RPT) --geometry $(CONGESTION_BUILD)/geometry.txt \
	    --guides $(CONGESTION_BUILD)/guides.txt --svg $(CONGESTION_BUILD)/grt_overflow.svg \
	    $(addprefix --drc ,$(DRT_ITERATION_REPORTS)) > $(CONGESTION_BUILD)/grt_overflow.txt
	cp $(CONGESTION_BUILD)/grt_overflow.txt runs/excerpts/grt_overflow.txt
	convert $(CONGESTION_BUILD)/grt_overflow.svg -colors 128 runs/grt_overflow.png
	sed -n '/^1 By place/,/^2 By place/p' runs/excerpts/grt_overflow.txt

# ================================================================
# Worst setup paths at the global route and on the final layout
# ================================================================

SIGNOFF_SETUP ?= $(BUILD)/signoff/fold_engine/timing/func/ss_100C_1v60/setup.rpt
SLACK_ENDPOINTS = lane_column[2].u_beam_lane.u_predictor.g_slot[1].frequency[62]$$_DFF_P_/D \
	lane_column[4].u_beam_lane.u_detector.g_component[0].square_value[14]$$_DFF_P_/D

SLACK_TIMING = \
	SLOW_LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_VIEWS)/$(SRAM_MASTER).lib" \
	FAST_LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_VIEWS)/$(SRAM_MASTER).lib" \
	SDC_FILE=constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) ENDPOINTS='$(SLACK_ENDPOINTS)'

grt-slack: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef
	mkdir -p $(CONGESTION_BUILD)
	$(SLACK_TIMING) STAGE=grt ODB_FILE=$(FLOW_RESULTS)/5_1_grt.odb \
	    $(OPENROAD_EXE) -exit -no_init -threads 4 scripts/slack_paths.tcl > $(CONGESTION_BUILD)/slack_grt.log 2>&1
	$(SLACK_TIMING) STAGE=final ODB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$(FLOW_RESULTS)/6_final.spef \
	    $(OPENROAD_EXE) -exit -no_init -threads 4 scripts/slack_paths.tcl > $(CONGESTION_BUILD)/slack_final.log 2>&1
	python3 scripts/slack_compare.py "Setup slack of R23 at the global route and on the final layout" \
	    $(CONGESTION_BUILD)/slack_grt.log $(CONGESTION_BUILD)/slack_final.log \
	    $(wildcard $(SIGNOFF_SETUP)) > runs/excerpts/grt_vs_final_slack.txt
	grep "^====" runs/excerpts/grt_vs_final_slack.txt

# ================================================================
# Lane cells against their SRAM columns
# ================================================================

lane-placement: $(FLOW_BUILD)/final.def
	python3 scripts/lane_placement.py "Lane cells against their SRAM columns: R23 (rev. A) and B5 (rev. B)" \
	    $(MACRO_VIEWS)/$(SRAM_MASTER).lef $< $(wildcard $(REVB_BUILD)/final.def) > runs/excerpts/lane_placement.txt
	cat runs/excerpts/lane_placement.txt
