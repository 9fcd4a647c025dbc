# ----------------------------------------------------------------
# place_report.tcl: outline, timing and congestion at placement
# ----------------------------------------------------------------
# Times the placed design at the slow corner alone (ss_100C_1v60) on
# wires estimated from the placement. Summary lines begin with "Report:".

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ================================================================
# Outline and utilization
# ================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set cell_area 0.0
set tap_area  0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

puts [format "Report: die            %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
puts [format "Report: core           %.2f x %.2f um, %.3f mm2, ratio %.2f" \
    [microns [$core dx]] [microns [$core dy]] [expr {$core_area / 1e6}] \
    [expr {double([$core dx]) / [$core dy]}]]
puts [format "Report: cells          %.0f um2, taps %.0f um2, SRAMs %.0f um2" $cell_area $tap_area $sram_area]
puts [format "Report: utilization    %.1f%% (cells, taps and SRAMs over the core)" \
    [expr {100.0 * ($cell_area + $tap_area + $sram_area) / $core_area}]]
puts [format "Report: cell density   %.1f%% (cells and taps over the core less the SRAMs)" \
    [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $sram_area)}]]

set scan  [llength [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__s*df*"]]
set gates [llength [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]]
set plain [llength [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__df*"]]
puts "Report: registers      $scan scan flip-flops, $plain plain flip-flops, $gates clock gates"

# A scan input that still reads its own flip-flop's output is off every chain
set unstitched 0
foreach inst [$block getInsts] {
    set input [$inst findITerm SCD]
    if {$input ne "NULL" && [$input getNet] eq [[$inst findITerm Q] getNet]} {
        incr unstitched
    }
}
puts "Report: scan chains    $unstitched scan flip-flops off the chains"

# ================================================================
# Setup timing at the slow corner
# ================================================================

proc worst_slack {delay} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    return [get_property $path slack]
}

puts [format "Report: setup WNS      %.3f ns" [worst_slack max]]
puts [format "Report: setup TNS      %.3f ns" [sta::total_negative_slack_cmd max]]
puts "Report: setup failing  [sta::endpoint_violation_count max] ends"
puts [format "Report: hold WNS       %.3f ns (ideal clocks, slow corner)" [worst_slack min]]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3
report_failing_paths -format tsv -max_count 40

# ================================================================
# Congestion estimate
# ================================================================

check_placement
puts "Report: placement      legal"

set clean [check_routability -report_file $::env(ODB_FILE).congestion.rpt]
puts "Report: routability    [expr {$clean ? {clean} : {congested}}] by a trial global route"
