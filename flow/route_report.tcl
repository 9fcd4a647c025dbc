# ----------------------------------------------------------------
# route_report.tcl: timing, routing and area after global or detailed route
# ----------------------------------------------------------------
# Times a routed database at the slow (ss_100C_1v60) and fast
# (ff_n40C_1v95) corners, with the constraints read again on the built
# tree: on its wires extracted with each corner's rules where SPEF_FILE
# names a scratch file, else on the global routes. Summary lines begin
# with "Report:".

source [file join [file dirname [info script]] clock_summary.tcl]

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
    source [file join [file dirname [info script]] extract_wires.tcl]
    set spef_files [write_corner_spefs $::env(SPEF_FILE)]
    read_corner_spefs $spef_files 1
    set parasitics "extracted"
} else {
    estimate_parasitics -global_routing
    set parasitics "global routes"
}

set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ================================================================
# Outline and utilization
# ================================================================

set core      [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set cell_area 0.0
set tap_area  0.0
set fill_area 0.0
set sram_area 0.0
set counts    [dict create cells 0 buffers 0 diodes 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set name   [$master getName]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master isFiller] || [string match "sky130_fd_sc_hd__decap_*" $name]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        dict incr counts cells
        if {[regexp {__(clk)?buf_} $name]} {
            dict incr counts buffers
        } elseif {[string match "sky130_fd_sc_hd__diode_*" $name]} {
            dict incr counts diodes
        }
    }
}

puts [format "Report: core           %.2f x %.2f um, %.3f mm2" \
    [microns [$core dx]] [microns [$core dy]] [expr {$core_area / 1e6}]]
puts [format "Report: cells          %d, %.0f um2 (%d buffers, %d antenna diodes)" \
    [dict get $counts cells] $cell_area [dict get $counts buffers] [dict get $counts diodes]]
puts [format "Report: taps, fill     %.0f um2, %.0f um2" $tap_area $fill_area]
puts [format "Report: utilization    %.1f%% (cells, taps and SRAMs over the core)" \
    [expr {100.0 * ($cell_area + $tap_area + $sram_area) / $core_area}]]
puts [format "Report: cell density   %.1f%% (cells and taps over the core less the SRAMs)" \
    [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $sram_area)}]]

# ================================================================
# Timing
# ================================================================

proc worst_slack {delay corner} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 \
        -sort_by_slack] 0]
    return [get_property $path slack]
}

puts "Report: parasitics     $parasitics"
puts [format "Report: setup WNS      %.3f ns (slow)" [worst_slack max slow]]
puts [format "Report: setup TNS      %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "Report: hold WNS       %.3f ns (slow), %.3f ns (fast)" \
    [worst_slack min slow] [worst_slack min fast]]
puts [format "Report: hold TNS       %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

clock_summary "Report: clock"

# Slew on the test control nets and their buffer trees, with case
# analysis lifted, which the timer's own checks leave out
unset_case_analysis [get_ports {scan_en test_mode}]
if {$parasitics eq "extracted"} {
    read_corner_spefs $spef_files
} else {
    estimate_parasitics -global_routing
}
source [file join [file dirname [info script]] test_trees.tcl]
set pins  0
set worst 0.0
set over  0
foreach name [test_tree_pins] {
    set slew [get_property [test_tree_pin $name] slew_max]
    set worst [expr {max($worst, $slew)}]
    incr pins
    if {$slew > 0.5} {
        incr over
    }
}
puts [format "Report: test nets      %d pins, slew up to %.3f ns, %d over 0.5 ns" $pins $worst $over]

# ================================================================
# Routing
# ================================================================

# Overflow of the last global route, from its congestion report
set edges    0
set overflow 0
set report   [open $::env(CONGESTION_REPORT)]
foreach line [split [read $report] "\n"] {
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
        incr edges
        incr overflow $tracks
    }
}
close $report
puts "Report: overflow       $overflow tracks over capacity in $edges gcells (global route)"

# Violations left by the detailed router
# DRC_REPORT lists the router's reports, of the routing stage and of the
# clock slew ECO where it routed; their counts are added, so a violation
# left in both counts twice
if {[info exists ::env(DRC_REPORT)]} {
    set violations 0
    foreach file $::env(DRC_REPORT) {
        set report [open $file]
        foreach line [split [read $report] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr violations
            }
        }
        close $report
    }
    puts "Report: router DRC     $violations violations ([llength $::env(DRC_REPORT)] reports)"
}

check_antennas
puts "Report: antennas       [ant::antenna_violation_count] nets over the ratio"
