# ----------------------------------------------------------------
# eco_setup.tcl: setup repair of the routed base on extracted wires
# ----------------------------------------------------------------
# Runs after the clock slew ECO when the flow names the routed repair in
# ROUTED_REPAIR_TCL (plan 1.1). Reads 5_4_eco.odb at both corners with the
# flow's constraints, which under BASE_REPAIR carry revision B's port
# budgets with the base check's margins, holds every clock net and clock
# tree cell with dont_touch, repairs at SETUP_ECO_MARGIN and
# HOLD_ECO_MARGIN, and writes
# 5_4_eco.odb again. The repairs before routing work on estimates, and
# the internal paths of release 1.0's flow land within about 0.2 ns of
# each other from run to run (R51, R52, R54); this stage aims at the
# setup margin on the routed wires themselves.
#
# Settings come from the environment that the flow exports (RESULTS_DIR,
# PLATFORM_DIR, SLOW_LIB_FILES, FAST_LIB_FILES, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, NUM_CORES, FILL_CELLS) and from ROUTED_REPAIR_TCL,
# SETUP_ECO_MARGIN, HOLD_ECO_MARGIN, ECO_REPORT, ECO_DRC and ECO_SPEF.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_4_eco.odb
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts $::report $text
    puts "ECO: $text"
}

source [file join [file dirname [info script]] eco_common.tcl]

# Clock nets and the cells that drive them stay as the tree and the slew
# ECO left them
set block [ord::get_db_block]
set held_nets  {}
set held_insts {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
            [$iterm getInst] setDoNotTouch 1
            lappend held_insts [$iterm getInst]
        }
    }
}
set held [llength $held_insts]

proc worst {kind} {
    return [format "%.3f ns" [expr {[sta::worst_slack_cmd $kind] * 1e9}]]
}

extract_wires
note "held: $held clock tree cells"
note "before: setup [worst max], hold [worst min]"
remove_fillers
source $::env(ROUTED_REPAIR_TCL)
routed_repair $::env(SETUP_ECO_MARGIN) $::env(HOLD_ECO_MARGIN) {}
finish_changes
extract_wires
note "result: setup [worst max], hold [worst min]"

# The database leaves with the marks it came with
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
close $report
write_db $::env(RESULTS_DIR)/5_4_eco.odb
