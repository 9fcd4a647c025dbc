# ----------------------------------------------------------------
# revb.mk: revision B on revision A's routed database
# ----------------------------------------------------------------

# Revision B moves the profile pins to the south edge and tightens the
# sample bus budgets. eco/revb.tcl changes revision A's routed database
# (5_route.odb of build/flow) and leaves it as the routed database of the
# flow variant revb, which the flow's own stages fill and stream.

REVB_RESULTS = $(FLOW_BUILD)/results/sky130hd/fold_engine/revb
REVB_REPORTS = $(FLOW_BUILD)/reports/sky130hd/fold_engine/revb
REVB_LOGS    = $(FLOW_BUILD)/logs/sky130hd/fold_engine/revb
# Each plan's revision B has a folder of its own, as its revision A has, so
# that the copies below never stand in for the other plan's: the default
# plan's in build/revb, which sign-off reads, and PLAN=1.0's in
# build/revb_1.0.
REVB_BUILD   = $(BUILD)/revb$(if $(filter 1.0,$(PLAN)),_1.0)
REVB_ORFS    = $(ORFS) FLOW_VARIANT=revb
REVB_SCRIPTS = $(PROJECT_ROOT)/eco/revb.tcl $(PROJECT_ROOT)/flow/eco_common.tcl $(PROJECT_ROOT)/flow/extract_wires.tcl $(PROJECT_ROOT)/flow/global_route.tcl \
               $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/constraints/revb_ports.sdc \
               $(ROUTED_REPAIR_TCL) $(CLOCK_LAYERS_TCL)

.PHONY: revb

revb: $(REVB_BUILD)/final.def $(REVB_BUILD)/final.gds $(REVB_BUILD)/start.def

$(REVB_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.odb $(call content,$(REVB_SCRIPTS))
	rm -f $@
	mkdir -p $(REVB_RESULTS) $(REVB_REPORTS) $(REVB_LOGS)
	BASE_ODB=$(FLOW_RESULTS)/5_route.odb \
	SDC_FILE=$(PROJECT_ROOT)/constraints/func.sdc REVB_SDC=$(PROJECT_ROOT)/constraints/revb_ports.sdc \
	REVB_ODB=$@ REVB_SDC_OUT=$(REVB_RESULTS)/5_route.sdc \
	ECO_REPORT=$(REVB_REPORTS)/5_5_revb.txt ECO_DRC=$(REVB_REPORTS)/5_5_revb_drc.rpt \
	ECO_SPEF=$(REVB_RESULTS)/5_5_revb_scratch.spef \
	    $(REVB_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/revb.tcl RUN_LOG_NAME_STEM=5_5_revb > /dev/null
	test -s $@
	grep "^cells:\|^result:" $(REVB_REPORTS)/5_5_revb.txt

$(REVB_RESULTS)/6_final.def: $(REVB_RESULTS)/5_route.odb
	$(REVB_ORFS) do-finish

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.def $(KLAYOUT_TECH) $(call content,$(PROJECT_ROOT)/flow/gds_pins.py)
	$(REVB_ORFS) KLAYOUT_TECH_FILE=$(KLAYOUT_TECH) do-gds
	klayout -zz -rd gds_file=$@ -r $(PROJECT_ROOT)/flow/gds_pins.py > $(REVB_LOGS)/6_gds_pins.log 2>&1
	grep "^GDS pins:" $(REVB_LOGS)/6_gds_pins.log

$(REVB_BUILD)/final.def: $(REVB_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(REVB_BUILD)/final.gds: $(REVB_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Revision A's final layout, against which sign-off holds revision B
$(REVB_BUILD)/start.def: $(FLOW_BUILD)/final.def
	mkdir -p $(@D)
	cp $< $@

# ================================================================
# Route report
# ================================================================

# Revision B is timed with its own constraints as the change script wrote
# them. Its global-route overflow is revision A's, and its router reports
# are revision A's two and the change's own.
$(REVB_BUILD)/routed_report.txt: $(REVB_RESULTS)/6_final.def $(call content,$(REPORT_SCRIPTS))
	$(call route_report,6_final,SPEF_FILE=$(REVB_RESULTS)/6_final_report.spef \
	    DRC_REPORT="$(FLOW_REPORTS)/5_route_drc.rpt $$(test -e $(ECO_DRC) && echo $(ECO_DRC)) $(REVB_REPORTS)/5_5_revb_drc.rpt",$(REVB_RESULTS),$(REVB_RESULTS)/5_route.sdc)
