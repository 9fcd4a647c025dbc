# ----------------------------------------------------------------
# port_registers.tcl: port registers beside their pins (plan 5.4)
# ----------------------------------------------------------------
# Sourced after global placement when PORT_REGISTERS is 1, a trial that
# is off by default (flow/config.mk, runs R52 and R53). The plan puts
# each port's register beside its pin, but global placement draws the
# registers toward their other loads: in release 1.0 the median S1
# register stood 2.6 mm east of the in_ pins, and in run R43 one S1
# register of beam 5 stood 20 buffers from its pin. This script moves
#
#   - every register that an in_ port reaches through buffers and
#     inverters alone to the west edge, in the pin's row,
#   - every register that drives an out_ port through buffers and
#     inverters alone to the east edge, in the pin's row,
#   - every register that profile_ready reaches within PORT_REGISTER_DEPTH
#     cells of logic (buffers and inverters not counted) to the south-east
#     corner of the channel, between the
#     profile pins of revision A (east edge) and revision B (south edge),
#     since revision B can't move it after routing (plan 8).
#
# Registers are stacked in columns from the edge inward; the detailed
# placement that follows legalizes them. Buffers and the logic in between
# stay where global placement put them, and the repair that follows
# buffers the nets anew. Clock gates are not moved.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc port_reg_is_buffer {inst} {
    return [regexp {__(buf|clkbuf|inv|clkinv|bufinv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc port_reg_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![string match "*dlclkp*" [$master getName]]}]
}

# Registers whose D input the net reaches forward: through buffers and
# inverters while buffers last, and through other cells while depth lasts
proc port_reg_loads {net depth buffers} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[port_reg_is_register $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
            continue
        }
        if {[[$inst getMaster] isBlock] || [string match "*dlclkp*" [[$inst getMaster] getName]]} {
            continue
        }
        if {[port_reg_is_buffer $inst]} {
            if {$buffers <= 0} {
                continue
            }
            set next [list $depth [expr {$buffers - 1}]]
        } else {
            if {$depth <= 0} {
                continue
            }
            set next [list [expr {$depth - 1}] $buffers]
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[port_reg_loads [$output getNet] {*}$next]
            }
        }
    }
    return $found
}

# Register that drives the net, backward through buffers and inverters
proc port_reg_driver {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[port_reg_is_register $inst]} {
            return $inst
        }
        if {$depth <= 0 || ![port_reg_is_buffer $inst]} {
            return {}
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                return [port_reg_driver [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return {}
}

proc port_reg_pin_y {bterm} {
    set box [$bterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Places a register with its left edge at x (database units), centred on y
proc port_reg_place {inst x y} {
    set height [[$inst getMaster] getHeight]
    $inst setLocation $x [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
}

set depth_buffers 16
set column_pitch  [expr {round(25.0 * $dbu)}]
set edge_gap      [expr {round(4.0 * $dbu)}]

# ================================================================
# Sample input and pass-through
# ================================================================

set moved [dict create west 0 east 0 corner 0]
set seen  [dict create]
foreach side {west east} {
    set pattern [expr {$side eq "west" ? "in_*" : "out_*"}]
    set rows [dict create]
    foreach bterm [lsort -command {apply {{a b} {expr {[port_reg_pin_y $a] - [port_reg_pin_y $b]}}}} \
                       [$block getBTerms]] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        if {$side eq "west"} {
            set registers [port_reg_loads [$bterm getNet] 0 $depth_buffers]
        } else {
            set registers [port_reg_driver [$bterm getNet] $depth_buffers]
        }
        set y [port_reg_pin_y $bterm]
        foreach inst $registers {
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            # The next free column in this pin's row band
            set band [expr {$y / round(2.72 * $dbu)}]
            dict incr rows $band
            set column [expr {[dict get $rows $band] - 1}]
            if {$side eq "west"} {
                set x [expr {[$core xMin] + $edge_gap + $column * $column_pitch}]
            } else {
                set x [expr {[$core xMax] - $edge_gap - ($column + 1) * $column_pitch}]
            }
            port_reg_place $inst $x $y
            dict incr moved $side
        }
    }
}

# ================================================================
# Profile flow control
# ================================================================

# The corner of the channel nearest both revisions' profile pins: the
# east end of the channel's south edge, just above the south SRAM row
set sram_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
        set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
    }
}
set corner_x [expr {[$core xMax] - $edge_gap - $column_pitch}]
set corner_y [expr {$sram_top + round(20.0 * $dbu)}]
set index 0
foreach name {profile_ready} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port_registers.tcl: no port $name"
    }
    foreach inst [lsort -unique [port_reg_loads [$bterm getNet] $::env(PORT_REGISTER_DEPTH) $depth_buffers]] {
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        port_reg_place $inst [expr {$corner_x - ($index % 4) * $column_pitch}] \
            [expr {$corner_y + ($index / 4) * round(5.44 * $dbu)}]
        incr index
        dict incr moved corner
    }
}

puts [format "Port registers: %d moved to the west edge, %d to the east edge, %d to the south-east corner" \
    [dict get $moved west] [dict get $moved east] [dict get $moved corner]]
