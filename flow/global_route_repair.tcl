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
# Antenna diodes
# ================================================================

# The detailed routes differ from the guides, so diodes go in wherever a
# net comes within 30% of its allowed ratio. The SRAM inputs count too,
# through the gate areas of the run-time LEF.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
