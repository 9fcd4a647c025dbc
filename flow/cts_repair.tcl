# ----------------------------------------------------------------
# cts_repair.tcl: constraints on the built tree, then timing repair
# ----------------------------------------------------------------

source [file join [file dirname [info script]] clock_summary.tcl]

# ================================================================
# Constraints on the built tree
# ================================================================

# The port budgets count from the mean clock arrival at the registers,
# which the constraints find only once the tree stands. The flow has
# dropped SDC_FILE by this stage, so the path comes in CONSTRAINTS_SDC.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# Under BASE_REPAIR the repairs from here on, those after global routing
# too, aim at revision B's port budgets with the base check's margins
# (constraints/base_repair.sdc, plan 8). With BASE_REPAIR_STAGE=routed
# only the profile ports take them here; in_ and out_ take theirs in the
# setup stage on routed wires (eco_setup.tcl).
if {$::env(BASE_REPAIR)} {
    if {$::env(BASE_REPAIR_STAGE) eq "routed"} {
        set ::base_repair_ports profile
    }
    read_sdc $::env(BASE_REPAIR_SDC)
    unset -nocomplain ::base_repair_ports
    puts "Clock tree: port budgets of the base repair read"
}
estimate_parasitics -placement

clock_summary "Clock tree built:"

# ================================================================
# Lane fences
# ================================================================

# Set again after the tree stage lifted them (cts_setup.tcl); the cells
# that the tree stage added join their lanes at the next legalization
if {$::env(LANE_FENCES)} {
    source [file join [file dirname [info script]] lane_regions.tcl]
}

# ================================================================
# SRAM clock pins
# ================================================================

source [file join [file dirname [info script]] sram_clock.tcl]

# ================================================================
# Reset lines
# ================================================================

if {$::env(RESET_LINE)} {
    source [file join [file dirname [info script]] reset_line.tcl]
}

# conb_1 beside some cells (o21ai_0, and3_1) breaks npc.2, so tie cells
# keep one site clear on either side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

clock_summary "Clock tree balanced:"
report_tns
report_wns
report_worst_slack -min

# ================================================================
# Setup and hold repair
# ================================================================

source [file join [file dirname [info script]] test_net_repair.tcl]
repair_timing_helper {*}$::env(CTS_REPAIR_ARGS)

# ================================================================
# Legalization
# ================================================================

detailed_placement
check_placement -verbose

estimate_parasitics -placement
clock_summary "Clock tree repaired:"
report_tns
report_wns
report_worst_slack -min
