# ----------------------------------------------------------------
# worst_paths.tcl: full timing paths to chosen endpoints, routed
# ----------------------------------------------------------------
# Settings come from the environment: LEF_FILES, LIB_FILES (one corner),
# DEF_FILE, SDC_FILE and SPEF_FILE of a sign-off run, and ENDPOINT_FILE,
# with one "max|min <tab> endpoint <tab> 1 if a port" a line, or
# "max|min <tab> input|output:PATTERN <tab> 2" for the worst path from or
# to a group of ports.

source [file join [file dirname [info script]] signoff_session.tcl]

# ================================================================
# Paths
# ================================================================

set requests [open $::env(ENDPOINT_FILE)]
foreach line [split [string trim [read $requests]] "\n"] {
    lassign [split $line "\t"] delay endpoint port
    # 2: the worst path from the input ports, or to the output ports, of a
    # pattern, given as DIRECTION:PATTERN
    if {$port == 2} {
        lassign [split $endpoint ":"] direction pattern
        set ports [get_ports -quiet -filter "direction == $direction" $pattern]
        if {![llength $ports]} {
            puts "path unknown $delay $endpoint"
            continue
        }
        puts "path begin $delay $endpoint"
        if {$direction eq "input"} {
            report_checks -path_delay $delay -from $ports -format full_clock_expanded -fields {slew cap fanout} -digits 4
        } else {
            report_checks -path_delay $delay -to $ports -format full_clock_expanded -fields {slew cap fanout} -digits 4
        }
        puts "path end"
        continue
    }
    if {$port} {
        set pins [get_ports -quiet $endpoint]
    } else {
        set pins [get_pins -quiet $endpoint]
    }
    if {[llength $pins] != 1} {
        puts "path unknown $delay $endpoint"
        continue
    }
    puts "path begin $delay $endpoint"
    report_checks -path_delay $delay -to $pins -format full_clock_expanded -fields {slew cap fanout} -digits 4
    puts "path end"
}
close $requests
puts "paths: done"
