# ----------------------------------------------------------------
# slack_paths.tcl: worst setup path of one stage's database
# ----------------------------------------------------------------
# Settings come from the environment: SLOW_LIB_FILES, FAST_LIB_FILES,
# ODB_FILE, SDC_FILE, PLATFORM_DIR, SPEF_FILE (else the global routes are
# estimated), STAGE (a label) and ENDPOINTS (data pins also to report).

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
    set parasitics "extracted ([file tail $::env(SPEF_FILE)])"
} else {
    estimate_parasitics -global_routing
    set parasitics "global routes"
}

# ================================================================
# Paths
# ================================================================

proc report_path {path what} {
    set end [get_full_name [get_property $path endpoint]]
    puts [format "path: %s %s slack %.3f ns start %s end %s" $::env(STAGE) $what \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] $end]
    foreach point [get_property $path points] {
        puts [format "point: %s %s %.4f" $::env(STAGE) [get_full_name [get_property $point pin]] \
            [get_property $point arrival]]
    }
    puts "report: begin $::env(STAGE) $what"
    report_checks -path_delay max -scenes slow -to [get_pins $end] -format full_clock_expanded \
        -fields {input_pin slew cap} -digits 3
    puts "report: end"
}

puts "stage: $::env(STAGE) [file tail $::env(ODB_FILE)], $parasitics, ss_100C_1v60"

set worst [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
report_path $worst worst

set endpoints [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : {}}]
foreach pin $endpoints {
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
        puts "error: endpoint $pin not in [file tail $::env(ODB_FILE)]"
        exit 1
    }
    report_path [lindex [find_timing_paths -path_delay max -scenes slow -to $found] 0] endpoint
}
