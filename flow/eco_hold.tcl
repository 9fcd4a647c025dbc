# ----------------------------------------------------------------
# eco_hold.tcl: delay cells on the last short hold paths of the routed base
# ----------------------------------------------------------------
# Runs after the clock slew ECO's last pass when HOLD_GUARD_MIN is above
# 0 (plan 1.1), as the last change on the routed base. Reads 5_4_eco.odb
# at both corners with the functional constraints, and puts a delay cell
# (dlygate4sd1_1) beside each register whose data or scan data input has less than
# HOLD_GUARD_MIN (ns) of hold at the fast corner and at least
# HOLD_GUARD_SETUP (ns) of setup at the slow corner, then routes the
# changed nets and writes 5_4_eco.odb again.
#
# The clock slew ECO's last pass resizes tree cells after the setup
# stage's hold repair, so that the hold it leaves is the layout's last
# word. R136 left five register-to-register paths at ff between +0.090
# and +0.093 ns in sign-off (SO53), under release 1.1's goal of 0.10 ns,
# where the layout's timer read +0.099 ns; a hold repair at a margin on
# the whole base had cost setup and the tree's slew (R123, R124).
#
# Settings come from the environment that the flow exports (RESULTS_DIR,
# PLATFORM_DIR, SLOW_LIB_FILES, FAST_LIB_FILES, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, NUM_CORES, FILL_CELLS, CONSTRAINTS_SDC) and from
# HOLD_GUARD_MIN, HOLD_GUARD_SETUP, ECO_REPORT, ECO_DRC and ECO_SPEF.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_4_eco.odb
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

set report [open $::env(ECO_REPORT) w]
source [file join [file dirname [info script]] eco_common.tcl]

extract_wires
note "before: setup [worst max], hold [worst min]"

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set hold_min  $::env(HOLD_GUARD_MIN)
set setup_min $::env(HOLD_GUARD_SETUP)

# The register data inputs under the hold bound, with their setup
set candidates {}
set short_setup 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $hold_min] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        continue
    }
    # Flops' data and scan data inputs only, not their resets
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential] || [get_property $pin lib_pin_name] ni {D SCD}} {
        continue
    }
    set setup_paths [find_timing_paths -path_delay max -scenes slow -to $pin -endpoint_path_count 1]
    set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
    if {$setup < $setup_min} {
        incr short_setup
        note [format "hold guard: %s left, hold %.3f ns, setup %.3f ns" [get_full_name $pin] \
                  [get_property $path slack] $setup]
        continue
    }
    lappend candidates [list $pin [get_property $path slack] $setup]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental
set guards {}
foreach candidate $candidates {
    lassign $candidate pin hold setup
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    lappend guards [get_full_name [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins $pin \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_hold_guard -net_name eco_hold_guard]]
    note [format "hold guard: %s, hold %.3f ns, setup %.3f ns" [get_full_name $pin] $hold $setup]
}
lassign [route_new_cells $guards $::env(ECO_DRC)] moved rerouted
finish_changes
extract_wires
note "hold guards: [llength $guards] delay cells under $hold_min ns of hold, $short_setup left for setup under $setup_min ns, $moved cells moved, $rerouted nets rerouted"
note "result: setup [worst max], hold [worst min]"
close $report
write_db $::env(RESULTS_DIR)/5_4_eco.odb
