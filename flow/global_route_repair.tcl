# ----------------------------------------------------------------
# global_route_repair.tcl: slew repair and antenna diodes after global route
# ----------------------------------------------------------------

# ================================================================
# The tree's rule where routing has no room
# ================================================================

if {$::env(CLOCK_RULE_RELIEF)} {
    source [file join [file dirname [info script]] clock_rule_relief.tcl]
}

# ================================================================
# Slew and capacitance
# ================================================================

# Setup repair upsizes gates after the flow's own slew repair, and can
# leave a small driver on a large input. One more pass, on the global
# routes, ends the stage inside the limits.
global_route -start_incremental
repair_design_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

# ================================================================
# Power recovery
# ================================================================

# With POWER_RECOVERY=grt, cells with setup slack to spare go one size
# down on the global routes (power_recovery.tcl), before detailed
# routing, so that the router lays every net once around them; the
# routed stage (eco_power.tcl) reads the list of changed cells and gives
# back the size of any whose net the router made too slow. Taken down on
# routed wires instead, the nets routed again beside the clock trees
# left the clock slew ECO with 41 tree pins over its aim (R109).
if {$::env(POWER_RECOVERY) eq "grt"} {
    source [file join [file dirname [info script]] power_recovery.tcl]
    set ::report [open $::env(REPORTS_DIR)/5_1_power.txt w]
    estimate_parasitics -global_routing
    note [format "before: setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
        [expr {[sta::worst_slack_cmd min] * 1e9}]]
    global_route -start_incremental
    set changed [power_recovery]
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_power.rpt
    estimate_parasitics -global_routing
    note [format "result: setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
        [expr {[sta::worst_slack_cmd min] * 1e9}]]
    set list [open $::env(RESULTS_DIR)/5_1_power_cells.txt w]
    foreach change $changed {
        puts $list $change
    }
    close $list
    close $::report
}

# ================================================================
# Antenna diodes
# ================================================================

# The detailed routes differ from the guides, so diodes go in wherever a
# net comes within 30% of its allowed ratio. The SRAM inputs count too,
# through the gate areas of the run-time LEF.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
