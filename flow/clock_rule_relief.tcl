# ----------------------------------------------------------------
# clock_rule_relief.tcl: the tree's rule given up where routing has no room
# ----------------------------------------------------------------
# Sourced at the start of global_route_repair.tcl when CLOCK_RULE_RELIEF
# is 1. The tree builder puts its non-default rule (double spacing) on
# every level above the registers, which keeps the routed tree's slew and
# insertion down but takes two tracks a wire. Where global routing leaves
# a gcell over capacity, each clock net that its congestion report names
# there gives the rule up, and global routing runs again, in up to
# CLOCK_RULE_RELIEF_ROUNDS rounds, until no gcell over capacity holds a
# net with the rule. The clock slew ECO after detailed routing gives the
# rule back to any tree net that routing then leaves over its slew limit
# (CLOCK_SLEW_RULE, eco_clock_slew.tcl).
#
# Settings from the environment: REPORTS_DIR, CLOCK_RULE_RELIEF_ROUNDS.

# Names of the nets that a congestion report gives as sources of its
# overflowing gcells
proc congested_nets {report} {
    set names [dict create]
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        foreach source [split [string trim $sources] " "] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                dict set names [string map {\\ ""} $name] 1
            }
        }
    }
    close $file
    return [dict keys $names]
}

proc overflow_of {report} {
    set total 0
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {[regexp {congestion:([0-9]+)} $line -> over]} {
            incr total $over
        }
    }
    close $file
    return $total
}

set relief_block  [ord::get_db_block]
set relief_report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {![file exists $relief_report]} {
    set relief_report $::env(REPORTS_DIR)/congestion.rpt
}
if {![file exists $relief_report]} {
    error "clock_rule_relief: no congestion report from global routing"
}
set relieved 0
for {set round 1} {$round <= $::env(CLOCK_RULE_RELIEF_ROUNDS)} {incr round} {
    set freed 0
    foreach name [congested_nets $relief_report] {
        set net [$relief_block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
            continue
        }
        $net setNonDefaultRule NULL
        incr freed
    }
    puts [format "Clock rule relief: round %d, %d tracks over capacity, %d clock nets give up the rule" \
        $round [overflow_of $relief_report] $freed]
    if {!$freed} {
        break
    }
    incr relieved $freed
    set relief_report $::env(REPORTS_DIR)/congestion_relief_$round.rpt
    global_route -congestion_iterations 30 -congestion_report_file $relief_report
}
puts [format "Clock rule relief: %d clock nets without the rule, %d tracks over capacity" \
    $relieved [overflow_of $relief_report]]
