# ----------------------------------------------------------------
# port_trees.tcl: shortcuts in the buffer trees of input ports
# ----------------------------------------------------------------
# Defines port_tree_shortcuts, which the base's setup stage on the routed
# database calls before it repairs the port budgets (eco_setup.tcl,
# PORT_TREE_SHORTCUTS). Sourced after eco_common.tcl, whose note it uses.
#
# Timing repair grows an input's buffer tree a chain at a time, and a
# sink near the pin can end up at the far end of a chain. The tree stage
# of R136 took in_valid 2.4 mm east along the chain that feeds the east
# beams and then 2.3 mm back west, to the clock gate of beam 0 that
# stands 0.7 mm from the input's own buffer: 3.3 ns from the pin at ss,
# and the five sinks behind that turn missed revision B's 4.5 ns budget
# by up to 0.554 ns (SO54).
#
# For each sink of an input's tree, the cost of a tree cell that could
# drive it is the tree's wire length from the pin to that cell plus twice
# the distance from the cell to the sink (a branch wire, slower than the
# chain's repeated one). Where the cell of the same polarity with the
# lowest cost saves more than PORT_TREE_SAVING (um) against the sink's own
# driver, the sink moves to a buffer of its own beside that cell; the
# pin itself is no candidate, so that the input buffer stays its only
# load. Tree
# cells left without a load are then taken out, back towards the pin.
# The caller starts incremental global routing before and routes after.

# Buffers and inverters by cell name: 1 inverts, 0 doesn't, empty for
# any other cell
proc port_tree_polarity {master} {
    if {[regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
        return 1
    }
    if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
        return 0
    }
    return {}
}

# The net on a cell's output, or empty
proc port_tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return {}
}

proc port_tree_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_tree_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Walks the tree of a port's net. Returns a list of two lists: the tree
# cells {inst location length parity output_net} and the sinks
# {iterm location driver_index}, where the root (index 0) is the pin
# itself with no inst
proc port_tree_walk {bterm} {
    set box [$bterm getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nodes [list [list {} $pin 0 0 [$bterm getNet]]]
    set sinks {}
    set seen [dict create]
    for {set index 0} {$index < [llength $nodes]} {incr index} {
        lassign [lindex $nodes $index] - location length parity net
        if {[dict exists $seen [$net getName]]} {
            error "port trees: [$net getName] reached twice from [$bterm getName]"
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set centre [port_tree_centre $inst]
            set turn [port_tree_polarity [[$inst getMaster] getName]]
            set out [port_tree_output $inst]
            if {$turn ne {} && ![$inst isDoNotTouch] && $out ne {} && $out ne "NULL"} {
                lappend nodes [list $inst $centre [expr {$length + [port_tree_distance $location $centre]}] \
                                   [expr {$parity ^ $turn}] $out]
            } else {
                lappend sinks [list $iterm $centre $index]
            }
        }
    }
    return [list $nodes $sinks]
}

# The input nets that the shortcuts changed, for the caller to reroute
set port_tree_nets [dict create]

proc port_tree_touch {net} {
    if {$net ne "NULL" && $net ne {}} {
        dict set ::port_tree_nets [$net getName] 1
    }
}

# Shortcuts on the named input ports; returns the names of the new
# buffers. saving in um.
proc port_tree_shortcuts {ports saving} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set limit [expr {$saving * $units}]
    set new_buffers {}
    set moved_total 0
    set removed_total 0
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "port trees: no input $port"
        }
        lassign [port_tree_walk $bterm] nodes sinks
        # Chosen cell for each sink that gains
        set groups [dict create]
        foreach sink $sinks {
            lassign $sink iterm centre driver
            lassign [lindex $nodes $driver] - location length parity
            set own [expr {$length + 2 * [port_tree_distance $location $centre]}]
            set best_cost $own
            set best $driver
            for {set index 1} {$index < [llength $nodes]} {incr index} {
                lassign [lindex $nodes $index] - location_n length_n parity_n
                if {$parity_n != $parity} {
                    continue
                }
                set cost [expr {$length_n + 2 * [port_tree_distance $location_n $centre]}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best $index
                }
            }
            if {$best != $driver && $own - $best_cost > $limit} {
                dict lappend groups $best [list $iterm $own $best_cost]
            }
        }
        # Each group goes to a buffer of its own beside its cell
        dict for {index group} $groups {
            lassign [lindex $nodes $index] node location - - net
            set load_pins {}
            set held {}
            foreach entry $group {
                lassign $entry iterm own cost
                set inst [$iterm getInst]
                # Clock gates are held as cells of the clock tree; their
                # enable input moves all the same
                if {[$inst isDoNotTouch]} {
                    $inst setDoNotTouch 0
                    lappend held $inst
                }
                set old [$iterm getNet]
                port_tree_touch $old
                $iterm disconnect
                $iterm connect $net
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {[llength $pin] != 1} {
                    error "port trees: no pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                lappend load_pins $pin
                note [format "port tree %s: %s/%s from %s to %s, %.0f um to %.0f um" $port [$inst getName] \
                          [[$iterm getMTerm] getName] [$old getName] [$net getName] \
                          [expr {double($own) / $units}] [expr {double($cost) / $units}]]
                incr moved_total
            }
            port_tree_touch $net
            set name [get_full_name [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $load_pins \
                -location [list [expr {double([lindex $location 0]) / $units}] [expr {double([lindex $location 1]) / $units}]] \
                -buffer_name port_tree_ -net_name port_tree_net_]]
            lappend new_buffers $name
            foreach inst $held {
                $inst setDoNotTouch 1
            }
        }
        # Tree cells without a load go, back towards the pin
        set removed 1
        while {$removed} {
            set removed 0
            foreach node [lrange $nodes 1 end] {
                set inst [lindex $node 0]
                set out [port_tree_output $inst]
                set loads [llength [$out getBTerms]]
                foreach iterm [$out getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    }
                }
                if {$loads} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        port_tree_touch [$iterm getNet]
                    }
                }
                dict unset ::port_tree_nets [$out getName]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $out
                set nodes [lsearch -all -inline -not -exact -index 0 $nodes $inst]
                incr removed
                incr removed_total
            }
        }
    }
    # The wires of every changed net go, for the caller's routing
    foreach name [dict keys $::port_tree_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    note "port trees: $moved_total sinks moved to [llength $new_buffers] buffers, $removed_total tree cells taken out"
    return $new_buffers
}
