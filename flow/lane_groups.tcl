# ----------------------------------------------------------------
# lane_groups.tcl: lane columns, their regions and group joining
# ----------------------------------------------------------------
# Sourced by every stage that places or legalizes cells. The procedures
# live in the global namespace, since the flow sources hooks inside one.

# ================================================================
# Channel geometry
# ================================================================

proc ::lane_microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ::lane_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Core, channel, corridor band, gap midlines and column centres, in
# microns, from the SRAM rows of the database
proc ::lane_floorplan {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set plan [dict create \
        core_lx [lane_microns [$core xMin]] core_ly [lane_microns [$core yMin]] \
        core_ux [lane_microns [$core xMax]] core_uy [lane_microns [$core yMax]]]

    set south {}
    set north {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
            continue
        }
        set box [$inst getBBox]
        set entry [list [lane_microns [$box xMin]] [lane_microns [$box yMin]] \
            [lane_microns [$box xMax]] [lane_microns [$box yMax]]]
        if {[$inst getOrient] eq "R0"} {
            lappend south $entry
        } else {
            lappend north $entry
        }
    }
    set south [lsort -real -index 0 $south]
    set north [lsort -real -index 0 $north]
    if {[llength $south] == 0 || [llength $south] != [llength $north]} {
        error "lane_floorplan: SRAM rows not found ([llength $south] south, [llength $north] north)"
    }

    set channel_ly [lindex $south 0 3]
    set channel_uy [lindex $north 0 1]
    set middle [expr {($channel_ly + $channel_uy) / 2.0}]
    set half   [expr {$::env(LANE_CORRIDOR_HEIGHT) / 2.0}]

    set midlines {}
    set centres {}
    for {set i 0} {$i < [llength $south]} {incr i} {
        lassign [lindex $south $i] lx ly ux uy
        lappend centres [expr {($lx + $ux) / 2.0}]
        if {$i > 0} {
            lappend midlines [expr {([lindex $south [expr {$i - 1}] 2] + $lx) / 2.0}]
        }
    }

    set core_lx [dict get $plan core_lx]
    set core_ux [dict get $plan core_ux]
    dict set plan channel_ly  $channel_ly
    dict set plan channel_uy  $channel_uy
    dict set plan middle      $middle
    dict set plan corridor_ly [expr {$middle - $half}]
    dict set plan corridor_uy [expr {$middle + $half}]
    dict set plan midlines    $midlines
    dict set plan centres     $centres
    dict set plan west_x      [expr {$core_lx + $::env(LANE_WEST_END)}]
    dict set plan east_x      [expr {$core_ux - $::env(LANE_EAST_EDGE)}]
    dict set plan corner_x    [expr {$core_ux - $::env(LANE_SOUTH_EAST_CORNER)}]
    return $plan
}

# Column of a point: the number of gap midlines west of it
proc ::lane_column_of {plan x} {
    set column 0
    foreach midline [dict get $plan midlines] {
        if {$x >= $midline} {
            incr column
        }
    }
    return $column
}

# Lane number from an instance name, or -1 for the shared units and the
# cells that later stages add
proc ::lane_of_name {name} {
    if {[regexp {^lane_column\[([0-9]+)\]\.} [string map {\\ {}} $name] -> lane]} {
        return $lane
    }
    return -1
}

# ================================================================
# Joining added cells to groups
# ================================================================

# A cell lies in a lane's column when its centre is within 10 um of the
# x span of the lane's region, at any height: a buffer that the repair
# puts at an SRAM's read pins, in the corridor or in a strip of the
# column then joins, and one on a net that runs through from another
# column does not
proc ::lane_inside {group inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set margin [lane_dbu 10]
    set west {}
    set east {}
    foreach region_box [[$group getRegion] getBoundaries] {
        lappend west [$region_box xMin]
        lappend east [$region_box xMax]
    }
    return [expr {$x >= [tcl::mathfunc::min {*}$west] - $margin && $x <= [tcl::mathfunc::max {*}$east] + $margin}]
}

# A cell that a stage after synthesis added: movable, in no group, named
# by no shared unit, and at none of the block's ports, whose buffers stay
# beside their pins
proc ::lane_added_cell {inst} {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        return 0
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "u_*" $name] || [regexp {^_[0-9]+_$} $name]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
            return 0
        }
    }
    return 1
}

# Every cell outside a group that no synthesis name places in a shared
# unit joins a lane when its loads lie there and it stands in the lane's
# column: the group of all its loads, or its driver's group when some of
# its loads are in it. A cell whose loads all lie outside the lanes, such
# as a buffer on the way round an SRAM to its write port or on a net into
# a shared unit, stays outside, and so does a buffer in another column on
# a net that runs there from afar. Passes repeat until nothing changes,
# since added buffers often drive other added buffers; cells still open
# then stay outside.
proc ::lane_join_groups {} {
    set candidates [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lane_added_cell $inst]} {
            dict set candidates [$inst getName] $inst
        }
    }

    set joined 0
    set outside 0
    while {[dict size $candidates] > 0} {
        set decided 0
        dict for {name inst} $candidates {
            set driver_group ""
            set load_groups [dict create]
            set open 0
            set beyond 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal] && [[$other getInst] getGroup] ne "NULL"} {
                            set driver_group [[[$other getInst] getGroup] getName]
                        }
                    }
                    continue
                }
                foreach other [$net getITerms] {
                    if {![$other isInputSignal]} {
                        continue
                    }
                    set load  [$other getInst]
                    set group [$load getGroup]
                    if {$group ne "NULL"} {
                        dict set load_groups [$group getName] $group
                    } elseif {[dict exists $candidates [$load getName]]} {
                        set open 1
                    } else {
                        set beyond 1
                    }
                }
                if {[llength [$net getBTerms]] > 0} {
                    set beyond 1
                }
            }
            if {$open} {
                continue
            }
            set group "NULL"
            if {!$beyond && [dict size $load_groups] == 1} {
                set group [lindex [dict values $load_groups] 0]
            } elseif {$driver_group ne "" && [dict exists $load_groups $driver_group]} {
                set group [dict get $load_groups $driver_group]
            }
            if {$group ne "NULL" && [lane_inside $group $inst]} {
                $group addInst $inst
                incr joined
            } else {
                incr outside
            }
            dict unset candidates $name
            incr decided
        }
        if {$decided == 0} {
            break
        }
    }
    puts "Lane groups: $joined added cells joined a lane, [expr {$outside + [dict size $candidates]}] stay outside"
}

# ================================================================
# Legalization joins first
# ================================================================

# Each stage of the flow legalizes with detailed_placement. The command is
# wrapped once per session so that cells added since the last stage join
# their groups before they are legalized.
if {[info commands ::lane_detailed_placement] eq ""} {
    rename ::detailed_placement ::lane_detailed_placement
    proc ::detailed_placement {args} {
        if {[llength [[ord::get_db_block] getRegions]] > 0} {
            lane_join_groups
        }
        return [uplevel 1 [list ::lane_detailed_placement {*}$args]]
    }
}
