# ----------------------------------------------------------------
# eco_power.tcl: power recovery on the routed base
# ----------------------------------------------------------------
# Runs when POWER_RECOVERY is set: with routed after the clock slew ECO
# (eco_clock_slew.tcl) and the setup stage on routed wires
# (eco_setup.tcl), on 5_4_eco.odb, which it writes again; with grt first
# of the stages on the routed database, on 5_3_fillcell.odb, writing
# 5_4_power.odb for the clock slew ECO. On R93's routed database 21,982
# logic cells and data buffers above their smallest size, off the clock
# nets, had 1.0 ns or more of setup slack and 0.15 ns of hold (R99): the
# repairs before routing size cells on paths met or not. With
# POWER_RECOVERY=routed this stage takes them one size down on the
# extracted wires at both corners (power_recovery.tcl), with revision
# B's port budgets and the base check's margins read on top of the
# functional constraints (base_repair.sdc), and routes the nets of every
# changed cell again. With POWER_RECOVERY=grt the hook of the global
# route stage took them down before detailed routing
# (global_route_repair.tcl), and this stage only reads the cells that it
# changed (5_1_power_cells.txt).
#
# Routed again, some nets come out longer than the stage read them: one
# SRAM write path that it had left at 0.9 ns or more ended at +0.697 ns,
# two of its buffers at 0.40 to 0.42 ns of slew, and sign-off read
# 0.52 ns at an SRAM input (R99, SO39). So each changed cell whose output
# net has a pin over POWER_RECOVERY_SLEW on the routed wires takes its
# size back, and its nets are routed again. Run on routed wires before
# the clock slew ECO, the rerouted nets beside the clock trees left the
# ECO cloning up a gated tree, at 0.249 and 0.166 ns (R107, R108), and
# run after it they left 41 tree pins over its aim (R109); the 1,532
# nets that the slew bound's sizes routed again after it, under grt, left
# the routed tree at 0.152 ns (R112).
#
# Settings come from the environment that the flow exports (RESULTS_DIR,
# PLATFORM_DIR, SLOW_LIB_FILES, FAST_LIB_FILES, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, NUM_CORES, FILL_CELLS, CONSTRAINTS_SDC,
# BASE_REPAIR_SDC) and from POWER_RECOVERY, POWER_RECOVERY_SLACK,
# POWER_RECOVERY_KEEP, POWER_RECOVERY_SLEW, POWER_RECOVERY_HOLD,
# ECO_REPORT, ECO_DRC and ECO_SPEF.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
# With POWER_RECOVERY=grt this stage comes first of those on the routed
# database, on 5_3_fillcell.odb, and writes 5_4_power.odb for the clock
# slew ECO; with routed it follows the setup stage, on 5_4_eco.odb
if {$::env(POWER_RECOVERY) eq "grt"} {
    read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
} else {
    read_db $::env(RESULTS_DIR)/5_4_eco.odb
}
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
read_sdc $::env(BASE_REPAIR_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

set report [open $::env(ECO_REPORT) w]
source [file join [file dirname [info script]] eco_common.tcl]

proc area_um2 {} {
    return [format "%.0f" [expr {[rsz::design_area] * 1e12}]]
}

set block [ord::get_db_block]
extract_wires
note "before: setup [worst max], hold [worst min], cell area [area_um2] um2"
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] global_route.tcl]
source [file join [file dirname [info script]] power_recovery.tcl]

if {$::env(POWER_RECOVERY) eq "routed"} {
    global_route -start_incremental
    set changed [power_recovery]
    note "after resizing: setup [worst max], hold [worst min], cell area [area_um2] um2"
    lassign [route_new_cells [lmap change $changed {lindex $change 0}] $::env(ECO_DRC)] moved nets
    extract_wires
    note "routed again: $nets nets, $moved cells moved by legalization"
} else {
    set changed {}
    set list [open $::env(RESULTS_DIR)/5_1_power_cells.txt]
    foreach line [split [string trim [read $list]] "\n"] {
        lassign $line name before after
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $after} {
            lappend changed $line
        }
    }
    close $list
    note "changed before detailed routing: [llength $changed] cells still at the smaller size"
}

# Each changed cell with a pin of its output net over the slew bound
# takes its size back, and its nets are routed again
set restored {}
foreach change $changed {
    lassign $change name before after
    if {[slew_over $name $::env(POWER_RECOVERY_SLEW)]} {
        lappend restored $name $before
    }
}
set restored_nets 0
if {[llength $restored]} {
    global_route -start_incremental
    foreach {name before} $restored {
        replace_cell [get_cells $name] [get_lib_cells */$before]
    }
    lassign [route_new_cells [dict keys $restored] $::env(ECO_DRC)] moved restored_nets
    extract_wires
}
note "sizes taken back for slew after routing: [dict size $restored] cells, $restored_nets nets routed again"
finish_changes
extract_wires
note "result: setup [worst max], hold [worst min], cell area [area_um2] um2"
close $report
write_db $::env(RESULTS_DIR)/[expr {$::env(POWER_RECOVERY) eq "grt" ? "5_4_power.odb" : "5_4_eco.odb"}]
