# ----------------------------------------------------------------
# config.mk: layout flow settings of the fold engine
# ----------------------------------------------------------------

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME     = fold_engine
export DESIGN_NICKNAME = fold_engine
export PLATFORM        = sky130hd

# ================================================================
# Sources and constraints
# ================================================================

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE     ?= $(PROJECT_DIR)/constraints/func.sdc

# ================================================================
# Libraries and corners
# ================================================================

# The SRAM has a typical view only, and it serves both corners. Its
# Liberty and LEF are run-time copies: the Liberty without the 0.04 ns
# slew limit on address and mask pins that stops repair, the LEF with
# antenna gate areas on its inputs.
export SRAM_MASTER     = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT               = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACRO_VIEWS            = $(WORK_HOME)/macros
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/$(SRAM_MASTER).lib
export ADDITIONAL_GDS  = $(SRAM_KIT)/gds/$(SRAM_MASTER).gds

CELL_LIBS             = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ================================================================
# Floorplan
# ================================================================

# Outline frozen with the RTL (plan, section 10). It was derived from the
# synthesized cell area at a starting utilization of 0.55 (floorplan.tcl),
# and the floorplan now reports the utilization that this outline gives.
# Outside the band the outline no longer suits the netlist: above it the
# tree and repairs would take the final utilization past what routed clean.
export DIE_AREA          = 0 0 4519.04 1738.08
export CORE_AREA         = 10.12 10.88 4508.92 1727.20
export START_UTILIZATION = 0.55
export UTILIZATION_BAND  = 0.52 0.58
export WEST_CLEARANCE    = 50
export EAST_CORRIDOR     = 50
export SRAM_GAP          = 60
export SRAM_STRIP        = 40

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_place.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# Signals stay on met1 to met4, met5 carries supply only
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H       = met3
export IO_PLACER_V       = met2

# ================================================================
# Placement
# ================================================================

# The cells fill under a third of the rows. At a target density of 0.60
# the lanes drew toward the middle of the channel, up to 1.1 mm from their
# own SRAMs; at 0.30 global routing overflowed at the mouths of the SRAM
# gaps. At 0.45, with soft blockages in those mouths, the design routes
# and most lanes sit within 0.3 mm of their own column, though the two
# easternmost are still drawn west.
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GAP_BLOCKAGE_DEPTH     = 100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Plan 1.1 with LANE_FENCES=1: each lane is a group fenced to its column of the channel
# (plan 5.5). The corridor band along the channel's middle, the west end,
# the east edge and the south-east corner stay outside every fence, for
# the shared units; widths in microns. Lane 0 and the west end hold about
# 50% of their area, so the target density is 0.50. The buffers that
# timing-driven global placement puts in are taken out after it
# (global_place_post.tcl).
export LANE_CORRIDOR_HEIGHT   = 180
export LANE_WEST_END          = 180
export LANE_EAST_EDGE         = 60
export LANE_SOUTH_EAST_CORNER = 300

# CLOCK_TRUNK=0 leaves plan 1.1's trunk out, so that the fenced lanes can
# be compared under the tree builder's own tree (run R41)
export CLOCK_TRUNK ?= 1

# PORT_REGISTERS=1 moves the port registers beside their pins after
# global placement (port_registers.tcl), in either plan. It is a trial
# and off by default: on release 1.0's flow it cost 0.15 ns of setup and
# took revision B's out_ ports to -0.058 ns at their budgets (run R52,
# trial B8), and under plan 1.1 global routing stopped at the north SRAM
# row (run R53). PORT_REGISTER_DEPTH is how many cells of logic, buffers
# and inverters not counted, profile_ready may pass before the registers
# that move with it: at 2 the flow-control register credit_return alone.
export PORT_REGISTERS ?= 0
export PORT_REGISTER_DEPTH ?= 2

# BASE_REPAIR=1 has the repairs after the tree aim at revision B's port
# budgets with the base check's margins (constraints/base_repair.sdc);
# the flow's own timing reports then read those budgets too. Plan 1.1
# repairs its base so; plan 1.0 builds release 1.0's layout without it.
ifeq ($(PLAN),1.1)
export BASE_REPAIR ?= 1
else
export BASE_REPAIR ?= 0
endif
export BASE_REPAIR_SDC = $(PROJECT_DIR)/constraints/base_repair.sdc
# BASE_REPAIR_STAGE is where those budgets are first repaired: cts, all
# of them in the tree stage's repair (cts_repair.tcl), or routed, the
# profile ports' there and those of in_ and out_ in the setup stage on
# routed wires (eco_setup.tcl), at BASE_REPAIR_MARGIN (ns) beyond the
# budgets, before that stage repairs the functional budgets at
# SETUP_ECO_MARGIN. Plan 1.1 takes routed (runs R92, R93): with cts the tree
# stage's repair sized 26,876 cells against release 1.0's 20,837 and cost
# 1.4 mW (R75), with routed 23,043 (R81).
ifeq ($(PLAN),1.1)
export BASE_REPAIR_STAGE  ?= routed
else
export BASE_REPAIR_STAGE  ?= cts
endif
export BASE_REPAIR_MARGIN ?= 0.20
# PORT_HOLD_FLOOR=1 has the same stage repair each port group's hold at
# ff up to release 1.0's figures (constraints/port_hold.sdc)
# HOLD_ECO_FLOOR (ns) above 0 has that stage repair hold at that margin
# once more, after the floors; a trial setting, off in both plans (runs
# R123, R124)
ifeq ($(PLAN),1.1)
export PORT_HOLD_FLOOR ?= 1
export HOLD_ECO_FLOOR  ?= 0
else
export PORT_HOLD_FLOOR ?= 0
export HOLD_ECO_FLOOR  ?= 0
endif
export PORT_HOLD_SDC    = $(PROJECT_DIR)/constraints/port_hold.sdc
# POWER_RECOVERY takes logic cells and data buffers with
# POWER_RECOVERY_SLACK (ns) of setup slack or more one size down, where
# the setup slack stays at POWER_RECOVERY_KEEP or more, the slew of the
# output net at POWER_RECOVERY_SLEW or under, and the hold slack through
# the cell and its drivers at POWER_RECOVERY_HOLD or more
# (power_recovery.tcl): grt on the global routes, before detailed
# routing (global_route_repair.tcl), routed on the routed database
# (eco_power.tcl), or 0 for neither
# (the flow's make file, flow.mk, sets it for each plan)
export POWER_RECOVERY       ?= 0
export POWER_RECOVERY_SLACK ?= 1.0
export POWER_RECOVERY_KEEP  ?= 0.9
export POWER_RECOVERY_SLEW  ?= 0.36
export POWER_RECOVERY_HOLD  ?= 0.15

# The lane fences belong to plan 1.1 alone (flow.mk sets LANE_FENCES)
ifneq ($(PLAN),1.1)
override LANE_FENCES := 0
endif
export LANE_FENCES

ifeq ($(LANE_FENCES),1)
export PLACE_DENSITY          = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/lane_regions.tcl
export POST_GLOBAL_PLACE_TCL        = $(FLOW_DIR)/global_place_post.tcl
else ifeq ($(PORT_REGISTERS),1)
export POST_GLOBAL_PLACE_TCL        = $(FLOW_DIR)/port_registers.tcl
endif

export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/detail_place.tcl

# ================================================================
# Clock tree
# ================================================================

# The stage's own repair would time the port budgets from an ideal clock.
# Repair runs in cts_repair.tcl instead, after the constraints are read
# again on the built tree; the flow drops SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC        = $(SDC_FILE)
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl

# RESET_LINE=1 gives each clock gate whose enable takes the reset more
# than RESET_LINE_MIN um from the reset tree's root a buffered line of its
# own, at a pitch of RESET_LINE_PITCH um (reset_line.tcl). CLOCK_GATE_BUFFER=1
# lets the clock slew ECO put a buffer after a clock gate at its largest
# size that is over the limit, and CLOCK_SLEW_RULE=1 gives the tree's rule
# to a tree net over the limit that lacks it (eco_clock_slew.tcl). The ECO
# aims CLOCK_SLEW_MARGIN (ns) under the clock-path limit and stops after
# CLOCK_SLEW_ROUNDS rounds of sizing and rerouting; CLOCK_SLEW_CLONE_CHAIN=1
# lets it clone a cell whose driver is at its largest size as well, with
# that driver cloned or given a gate buffer in turn, and grow an inv_16
# into a clkinv_16. TEST_SLEW_REPAIR=1 has the same ECO hold the scan_en
# and test_mode trees under 0.45 ns of slew, read with their case analysis
# lifted. CLOCK_TRUNK_GROW=1 grows the cells from the clk port to the
# tree's first split to their largest size; CLOCK_SLEW_CLONE_AT_DRIVER=1
# places a copy beside the cell that it copies, and CLOCK_SLEW_REPEATER=1
# puts a buffer halfway along a net of up to four loads whose driver can
# neither grow nor be cloned (flow.mk sets whether the
# ECO runs again after the stages that follow it). Plan 1.0 keeps release
# 1.0's values; plan 1.1 takes run R125's.
ifeq ($(PLAN),1.1)
export RESET_LINE             ?= 1
export CLOCK_GATE_BUFFER      ?= 1
export CLOCK_SLEW_RULE        ?= 1
export CLOCK_SLEW_ROUNDS      ?= 12
export CLOCK_SLEW_CLONE_CHAIN ?= 1
export CLOCK_TRUNK_GROW       ?= 1
export CLOCK_SLEW_CLONE_AT_DRIVER ?= 1
export CLOCK_SLEW_REPEATER    ?= 1
export TEST_SLEW_REPAIR       ?= 1
else
export RESET_LINE             ?= 0
export CLOCK_GATE_BUFFER      ?= 0
export CLOCK_SLEW_RULE        ?= 0
export CLOCK_SLEW_ROUNDS      ?= 6
export CLOCK_SLEW_CLONE_CHAIN ?= 0
export CLOCK_TRUNK_GROW       ?= 0
export CLOCK_SLEW_CLONE_AT_DRIVER ?= 0
export CLOCK_SLEW_REPEATER    ?= 0
export TEST_SLEW_REPAIR       ?= 0
endif
export CLOCK_SLEW_MARGIN ?= 0.003
export RESET_LINE_PITCH   = 800
export RESET_LINE_MIN     = 1000

# SCAN_HOLD_MIN above 0 has the base's setup stage on routed wires put a
# delay cell on each scan input that a register drives directly with less
# than that hold slack at ff, in ns (eco_setup.tcl), and
# SETUP_ECO_FUNCTIONAL=1 has that stage repair against the functional
# port budgets in place of BASE_REPAIR's tighter ones. Plan 1.1 takes
# run R75's values; the stage does not run in plan 1.0.
ifeq ($(PLAN),1.1)
export SCAN_HOLD_MIN        ?= 0.14
export SETUP_ECO_FUNCTIONAL ?= 1
else
export SCAN_HOLD_MIN        ?= 0
export SETUP_ECO_FUNCTIONAL ?= 0
endif

# PORT_TREE_SHORTCUTS=1 has that stage move each sink of an in_ port's
# buffer tree that a shorter way through the tree would bring more than
# PORT_TREE_SAVING (um of weighted wire) nearer the pin onto a buffer of
# its own there (port_trees.tcl). On R136 five sinks of in_valid hung
# 4.7 mm of chain behind their pin and missed revision B's budget (SO54).
ifeq ($(PLAN),1.1)
export PORT_TREE_SHORTCUTS ?= 1
else
export PORT_TREE_SHORTCUTS ?= 0
endif
export PORT_TREE_SAVING ?= 500

# ================================================================
# Timing repair
# ================================================================

# Hold is repaired at both corners. The margin covers the fast corner's
# shorter paths after extraction, which the estimates before routing miss.
export HOLD_SLACK_MARGIN = 0.15

# ================================================================
# Routing
# ================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_repair.tcl

# CLOCK_RULE_RELIEF=1 takes the tree's rule off the clock nets that pass
# a gcell over capacity after global routing, and routes again, in up to
# CLOCK_RULE_RELIEF_ROUNDS rounds (clock_rule_relief.tcl). A trial
# setting, off in both plans: with the rule on every level it ended at 8
# and 108 tracks in two runs (R83, R89), against 41 to 55 with the rule
# on the upper half and given where the ECO needs it.
export CLOCK_RULE_RELIEF        ?= 0
export CLOCK_RULE_RELIEF_ROUNDS ?= 3

# The stock antenna repair after global routing has no ratio margin;
# global_route_repair.tcl runs it with one
export SKIP_ANTENNA_REPAIR = 1

# ================================================================
# Finishing
# ================================================================

export USE_FILL = 1
