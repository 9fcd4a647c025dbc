# ----------------------------------------------------------------
# port_hold.tcl: worst hold slack of each port group, from a sign-off run
# ----------------------------------------------------------------
# Settings come from the environment: LEF_FILES, LIB_FILES (the fast
# corner's), and a sign-off run's DEF_FILE, SDC_FILE (its effective
# constraints at ff_n40C_1v95 in the functional mode) and SPEF_FILE at the
# same corner, and OUTPUT_FILE.
#
# The sign-off run's slack table gives each endpoint's worst path only,
# so a port whose hold paths all end where another start is worse has no
# row there. This script times every path from each input group and to
# each output group on the run's own layout, parasitics and constraints,
# with the timer that the run used, and writes one line per group:
#   port_hold <tab> group <tab> in|out <tab> slack (ns) <tab> port

source [file join [file dirname [info script]] signoff_session.tcl]

set output [open $::env(OUTPUT_FILE) w]
foreach group {in_ out_ profile_ cfg_} {
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" ${group}*]
        if {![llength $ports]} {
            continue
        }
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $ports -path_delay min -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $ports -path_delay min -group_path_count 1]
        }
        if {![llength $paths]} {
            puts "port_hold: no hold path for the $direction ports $group"
            exit 1
        }
        set path [lindex $paths 0]
        if {$direction eq "input"} {
            set port [get_full_name [get_property $path startpoint]]
        } else {
            set port [get_full_name [get_property $path endpoint]]
        }
        set line [format "port_hold\t%s\t%s\t%.6f\t%s" $group [string range $direction 0 end-3] \
            [get_property $path slack] $port]
        puts $output $line
        puts $line
    }
}
close $output
