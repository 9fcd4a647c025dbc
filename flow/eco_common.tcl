# ----------------------------------------------------------------
# eco_common.tcl: procedures of the changes on routed databases
# ----------------------------------------------------------------
# Sourced by flow/eco_clock_slew.tcl, eco_setup.tcl, eco_power.tcl,
# power_recovery.tcl and eco/revb.tcl. Settings come from
# the environment: PLATFORM_DIR, RC_RULES, ECO_SPEF (scratch),
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER and FILL_CELLS.

# ================================================================
# Report
# ================================================================

# A note goes to the caller's report (::report, open on ECO_REPORT) and
# to the log
proc note {text} {
    puts $::report $text
    puts "ECO: $text"
}

# The worst setup (max) or hold (min) slack, in ns
proc worst {kind} {
    return [format "%.3f ns" [expr {[sta::worst_slack_cmd $kind] * 1e9}]]
}

# ================================================================
# Parasitics of the routed wires
# ================================================================

source [file join [file dirname [info script]] extract_wires.tcl]

proc extract_wires {} {
    extract_corners $::env(ECO_SPEF)
}

# ================================================================
# Sizes
# ================================================================

# The nearest drive strength of the same cell above (direction 1) or
# below (direction -1) its own, or empty at that end of the family
proc step_size {master direction} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
        return {}
    }
    set best {}
    set best_size 0
    foreach lib_cell [get_lib_cells */${family}_*] {
        set name [get_name $lib_cell]
        if {![regexp "^${family}_(\[0-9\]+)\$" $name -> other]} {
            continue
        }
        if {$direction * ($other - $size) > 0
            && ($best eq {} || $direction * ($other - $best_size) < 0)} {
            set best      $name
            set best_size $other
        }
    }
    return $best
}

# The next drive strength of the same cell, or empty at the largest
proc next_size {master} {
    return [step_size $master 1]
}

# The next smaller drive strength, or empty at the smallest
proc smaller_size {master} {
    return [step_size $master -1]
}

# ================================================================
# Routing and finishing
# ================================================================

# Routes every net without wires along its global route, then repairs
# antennas that the new wires break, routing again each time
proc route_changed_nets {drc_report} {
    set route_args [list \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $drc_report \
        -verbose 1]
    detailed_route {*}$route_args
    for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
        repair_antennas
        detailed_route {*}$route_args
    }
}

# Legalizes the named new or changed cells, reroutes every net on them and
# on any cell that legalization moved, and repairs antennas that the new
# wires break. A caller's ::check_legalized, where defined, may take cells
# back after legalization and returns the names that stay. Legalization may shift a cell's neighbours by a few sites,
# and each cell that moves joins the named ones; holding the other cells
# LOCKED instead left a grown clock gate overlapping its neighbour.
# Incremental global routing must have been started before the changes.
# Returns the count of cells that legalization moved and of nets rerouted.
proc route_new_cells {names drc_report} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set before [$inst getName] [$inst getLocation]
        }
    }
    global_connect
    detailed_placement
    if {[llength [info procs ::check_legalized]]} {
        set names [::check_legalized $names]
    }
    check_placement -verbose
    set touched [dict create]
    foreach name $names {
        dict set touched $name 1
    }
    set moved 0
    dict for {name location} $before {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getLocation] ne $location} {
            incr moved
            dict set touched $name 1
        }
    }

    set nets [dict create]
    foreach name [dict keys $touched] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    route_changed_nets $drc_report
    return [list $moved [dict size $nets]]
}

# Puts the fillers back, joins the supplies, and fails on any signal net
# left without wires
proc finish_changes {} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    if {$unrouted} {
        error "ECO: $unrouted nets left unrouted"
    }
}
