# ----------------------------------------------------------------
# flow.mk: gatesyn and laypnr in the layout flow
# ----------------------------------------------------------------
# Included by flow/flow.mk, which sets PROJECT_ROOT, FLOW_BUILD, SDC,
# NUM_CORES and RTL_FILES.

# ================================================================
# Place and route
# ================================================================

export OPENROAD_EXE ?= $(shell command -v laypnr)

# laypnr's repair_design leaves the nets of ports under set_case_analysis
# (scan_en, test_mode) unbuffered unless told; a second pass after the
# stock repair gives them their buffer trees.
export POST_RESIZE_TCL = $(PROJECT_ROOT)/tools/resize_case_ports.tcl

# The trees' nets above their leaves keep to met3 and met4 from global
# routing on (flow/global_route.tcl)
export CLOCK_LAYERS_TCL = $(PROJECT_ROOT)/tools/clock_layers.tcl

# ================================================================
# Synthesis
# ================================================================

SYNTH_DIR     = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(FLOW_BUILD)/synth.v
SYNTH_KIT     = $(PDK_ROOT)/sky130A/libs.ref
SYNTH_PLATFORM = $(FLOW_HOME)/platforms/sky130hd

export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call content,$(RTL_FILES) $(SDC) $(PROJECT_ROOT)/tools/synth.tcl)
	mkdir -p $(SYNTH_DIR)
	cd $(PROJECT_ROOT) && \
	SYNTH_TOP=fold_engine \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(SDC) \
	SYNTH_LIBS="$(SYNTH_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SYNTH_KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" \
	SYNTH_LEFS="$(SYNTH_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(SYNTH_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SYNTH_KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
	SYNTH_NETLIST=$@ \
	SYNTH_MODULE_PATHS=$(if $(filter 1.11,$(PLAN)$(LANE_FENCES)),1,0) \
	SYNTH_REPORTS=$(SYNTH_DIR) \
	NUM_CORES=$(NUM_CORES) \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(SYNTH_DIR)/synth.log

# ================================================================
# Clock tree
# ================================================================

# laypnr's tree builder aims at the libraries' own slew and may spend
# skew on timing. The leaves aim at 0.13 ns, under the 0.15 ns that the
# layout holds every clock pin to at the slow corner (cts_setup.tcl), and
# the skew bound keeps the port registers near the mean arrival that the
# port budgets count from. The nets above the leaves take the tree's
# non-default rule (double spacing), which halves their coupling and with
# it most of the slew that routing adds there (runs/clock_slew.rst, R19).
# Under plan 1.1 the trees below the column taps keep the rule as well:
# without it, 9,422 tree pins ended over the slew ECO's aim after routing
# and the ECO could not bring them back (run R35). The trunk above the
# taps carries its own rule (flow/clock_trunk.tcl). There the skew bound
# raised the registers' median arrival from 5.70 to 6.27 ns in a trial on
# run R29's placement, with the arrivals spread over 0.54 ns without it.
# Plan 1.1 puts the rule on the upper half of the levels only, and the
# clock slew ECO gives it after routing to each tree net that needs it
# (CLOCK_SLEW_RULE): global routing then left 41 tracks over capacity
# against 158, with the routed tree inside its limit (runs R65, R75).
ifeq ($(PLAN)$(LANE_FENCES),1.11)
export CTS_ARGS = -max_slew 0.13 -apply_ndr full
else ifeq ($(PLAN),1.1)
export CTS_ARGS = -max_slew 0.13 -max_skew 0.3 -apply_ndr half
else
export CTS_ARGS = -max_slew 0.13 -max_skew 0.3 -apply_ndr full
endif

# ================================================================
# Revision B change
# ================================================================

# Before detailed routing laypnr's setup repair resizes cells on every
# path, met or not, unless told to keep to failing paths; the revision B
# change keeps to them (eco/revb.tcl).
export ECO_REPAIR_TIMING_ARGS = -few_cells

# Under plan 1.1 two changes on routed databases repair timing once more
# on extracted wires (tools/routed_repair.tcl): the revision B change
# after its detailed routing, at the 0.25 ns setup margin of its repair
# before routing, and the base after the clock slew ECO
# (flow/eco_setup.tcl). The base aims at 0.45 ns of setup on the layout's
# timer, which read about 0.05 ns under sign-off on release 1.0 (R23
# against SO5). Hold is only repaired where it fails: with 0.10 ns of
# hold margin the repair put buf_1 hold buffers at profile output pins,
# which then could not drive revision B's south-edge wires (R61), and a
# setup margin of 0.60 ns gained nothing over 0.45 ns (R63). Plan 1.0
# leaves both out and builds release 1.0's layout and revision B as
# they were.
# Plan 1.1 without the fences reads the functional budgets at that stage
# (SETUP_ECO_FUNCTIONAL) and aims at 0.75 ns with rounds for any gain
# (-all_gains), since sign-off read the SRAM write paths about 0.1 ns
# below the layout's timer (runs R73, R75).
ifeq ($(PLAN)$(LANE_FENCES),1.11)
export ROUTED_REPAIR_TCL = $(PROJECT_ROOT)/tools/routed_repair.tcl
export SETUP_ECO_MARGIN  = 0.45
export HOLD_ECO_MARGIN   = 0.0
else ifeq ($(PLAN),1.1)
export ROUTED_REPAIR_TCL = $(PROJECT_ROOT)/tools/routed_repair.tcl
export SETUP_ECO_MARGIN  = 0.75
export HOLD_ECO_MARGIN   = 0.0
export SETUP_ECO_OPTIONS ?= -all_gains
endif
# Options of repair_routed_timing for the base's setup stage
export SETUP_ECO_OPTIONS ?=

# Further arguments of the tree stage's timing repair (cts_repair.tcl),
# none by default; run R77 gave it -few_cells, which keeps the repair to
# the cells of failing paths
export CTS_REPAIR_ARGS ?=
