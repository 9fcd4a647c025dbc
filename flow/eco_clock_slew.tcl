# ----------------------------------------------------------------
# eco_clock_slew.tcl: post-route ECO on the clock trees' slew
# ----------------------------------------------------------------
# Reads the routed and filled database (ECO_START: 5_3_fillcell.odb,
# 5_4_power.odb after the power recovery stage, or 5_4_eco.odb when it
# runs again after the later stages), extracts its
# wires, and sizes up the driver of every clock tree net whose slew at
# the slow corner is over the flow's clock-path limit, one size a pass,
# until no pin is over or no driver can grow. The resized cells alone
# are legalized, their nets rerouted, and the fillers put back. Writes
# 5_4_eco.odb and a report of every change to ECO_REPORT.
#
# Settings come from the environment that the flow exports (RESULTS_DIR,
# REPORTS_DIR, PLATFORM_DIR, SLOW_LIB_FILES, FILL_CELLS, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, NUM_CORES, FILL_CONFIG) and from CLOCK_SLEW_LIMIT,
# CLOCK_SLEW_MARGIN, CLOCK_SLEW_ROUNDS, CLOCK_SLEW_CLONE_CHAIN,
# CLOCK_SLEW_CLONE_AT_DRIVER, CLOCK_SLEW_PASS, CLOCK_TRUNK_GROW, CLOCK_GATE_BUFFER, CLOCK_SLEW_REPEATER,
# CLOCK_SLEW_RULE, TEST_SLEW_REPAIR, ECO_START, ECO_REPORT and ECO_SPEF
# (scratch file). Only the slow corner is loaded, where the limit binds,
# as in the clock slew check of the routed layout.

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ECO_START)
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# The metal fill that follows the ECO adds coupling to the trees' wires
# (up to 1 ps on R22's layout, runs/clock_slew.rst), so the ECO aims
# CLOCK_SLEW_MARGIN under the limit (3 ps in plan 1.0). Each round sizes
# in up to six passes, then legalizes and reroutes what it changed;
# CLOCK_SLEW_ROUNDS bounds the rounds (six in plan 1.0).
set slew_margin $::env(CLOCK_SLEW_MARGIN)
set slew_limit  [expr {$::env(CLOCK_SLEW_LIMIT) - $slew_margin}]
set max_passes 6
set max_rounds $::env(CLOCK_SLEW_ROUNDS)
# CLOCK_SLEW_PASS is main for the trunk, the rounds and the test control
# trees, fill for the rounds with the metal fill alone (see there), and
# both for all of them; the flow runs fill or both again on the database
# that the stages after this ECO left
set pass_kind  $::env(CLOCK_SLEW_PASS)
set main_pass  [expr {$pass_kind in {main both}}]
set fill_pass  [expr {$pass_kind in {fill both}}]
set report     [open $::env(ECO_REPORT) w]

# ================================================================
# Parasitics of the routed wires
# ================================================================

# The same extraction as the clock slew check of the routed layout
source [file join [file dirname [info script]] eco_common.tcl]
extract_wires
set_propagated_clock [all_clocks]

# ================================================================
# Pins of the trees
# ================================================================

# Clock pins of registers, clock gates and SRAMs, then every pin of the
# buffers and inverters that drive a clock, as the check reads them
proc tree_pins {} {
    set pins [all_registers -clock_pins]
    foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] {
        lappend pins {*}[get_pins [get_full_name $cell]/CLK] {*}[get_pins [get_full_name $cell]/GCLK]
    }
    foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__*buf_* || ref_name =~ sky130_fd_sc_hd__*inv_*" *] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {![sta::is_clock $output]} {
            continue
        }
        lappend pins {*}[get_pins -of_objects $cell]
    }
    return $pins
}

# Pins over the aim as {slew name} pairs, worst first
proc pins_over {pins} {
    set over {}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "no slew at [get_full_name $pin]"
        }
        if {$slew > $::slew_limit} {
            lappend over [list $slew [get_full_name $pin]]
        }
    }
    return [lsort -real -decreasing -index 0 $over]
}

# The cell that drives a pin's net: the pin's own cell for an output,
# else the net's driver; empty where a port drives it
proc driver_of {pin_name} {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] == "output"} {
        return [get_cells -of_objects $pin]
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return {}
    }
    return [get_cells -of_objects $drivers]
}

# ================================================================
# Sizing passes
# ================================================================

# A buffer or inverter already at the largest size may be cloned: the copy
# takes the same input, and the half of the loads that lies farther along
# the net's longer side moves to a net of its own, with the clock rule of
# the old one. The copy is placed amid its loads and legalized with the
# resized cells. Under CLOCK_SLEW_CLONE_AT_DRIVER=1 it is placed beside
# the cell that it copies instead, so that the net above gains a pin and
# not a wire: placed amid its loads, a copy of a clkinv_16 took the net
# above it from under 0.15 to 0.522 ns, and the rounds then cloned up the
# tree behind it (R107).
# The copies are numbered on from those of an earlier run of this ECO on
# the same database: the flow runs it again after the setup stage, and a
# copy made there under a name already taken moved the earlier copy 1 mm
# away from its loads instead (R131, R132)
proc last_number {prefix} {
    set last 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${prefix}(\\d+)\$" [$inst getName] -> number] && $number > $last} {
            set last $number
        }
    }
    return $last
}
set clones [last_number eco_clock_slew_]
proc clone_driver {name} {
    set block  [ord::get_db_block]
    set inst   [$block findInst $name]
    set master [$inst getMaster]
    set net    [output_net $inst]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
        }
    }
    if {[llength $loads] < 2} {
        return {}
    }
    set box [$net getTermBBox]
    set axis [expr {[$box getDX] >= [$box getDY] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]

    incr ::clones
    set copy_name "eco_clock_slew_$::clones"
    make_instance $copy_name [get_lib_cells */[$master getName]]
    set copy [$block findInst $copy_name]
    make_net "${copy_name}_net"
    set copy_net [$block findNet "${copy_name}_net"]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach iterm [$inst getITerms] {
        set mterm [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            connect_pin [get_nets [[$iterm getNet] getName]] [get_pins $copy_name/$mterm]
        } elseif {[$iterm isOutputSignal]} {
            connect_pin [get_nets "${copy_name}_net"] [get_pins $copy_name/$mterm]
        }
    }
    set sx 0
    set sy 0
    foreach item $moved {
        set iterm [lindex $item 2]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        disconnect_pin [get_nets [$net getName]] $pin
        connect_pin [get_nets "${copy_name}_net"] $pin
        incr sx [lindex $item 0]
        incr sy [lindex $item 1]
    }
    if {$::env(CLOCK_SLEW_CLONE_AT_DRIVER)} {
        $copy setLocation {*}[$inst getLocation]
    } else {
        $copy setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
    }
    $copy setPlacementStatus PLACED
    dict set ::clone_source $copy_name $name
    return $copy_name
}

# A copy that legalization puts far from the cell that it copies lengthens
# the nets on both sides of it, so a copy over 20 um away is taken back
# after legalization and its loads return to the cell that it copied
set clone_source  [dict create]
set clone_refused [dict create]
set clone_reach   20.0
proc check_legalized {names} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set kept {}
    foreach name $names {
        if {![dict exists $::clone_source $name] || [$block findInst $name] eq "NULL"} {
            lappend kept $name
            continue
        }
        set source [dict get $::clone_source $name]
        lassign [[$block findInst $name] getLocation] x y
        lassign [[$block findInst $source] getLocation] source_x source_y
        set distance [expr {(abs($x - $source_x) + abs($y - $source_y)) / double($units)}]
        if {$distance <= $::clone_reach} {
            lappend kept $name
            continue
        }
        set source_net [get_nets -of_objects [get_pins -of_objects [get_cells $source] -filter "direction == output"]]
        set copy_output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set copy_net [get_nets -of_objects $copy_output]
        foreach pin [get_pins -of_objects $copy_net -filter "direction == input"] {
            disconnect_pin $copy_net $pin
            connect_pin $source_net $pin
        }
        foreach pin [get_pins -of_objects [get_cells $name]] {
            disconnect_pin [get_nets -of_objects $pin] $pin
        }
        delete_instance [get_cells $name]
        delete_net $copy_net
        dict unset ::clone_source $name
        dict unset ::all_resized $name
        dict set ::clone_refused $source 1
        note [format "    %s: legalized %.0f um from %s, taken back" $name $distance $source]
    }
    return $kept
}

# The net that a cell's output drives
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return {}
}

# A clkbuf_16 at location (um) that takes load_pins off net and drives
# them on a clock net of its own with net's rule; returns its name, which
# is the given one with a number after it
proc clock_buffer {net load_pins location name} {
    set name [get_full_name [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -load_pins $load_pins -location $location -buffer_name $name -net_name "${name}_net"]]
    set new_net [output_net [[ord::get_db_block] findInst $name]]
    $new_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $new_net setNonDefaultRule [$net getNonDefaultRule]
    }
    return $name
}

# A clock gate at its largest size can't be sized or cloned. Where it is
# over the limit into the single buffer or inverter that starts the tree
# behind it, which the passes may have sized up for that tree's own
# slew, CLOCK_GATE_BUFFER=1 puts a clkbuf_16 beside the gate, whose
# input takes a fraction of that load, to drive that first cell. The
# gates' first tree cells were the pins left over the limit after the ECO
# (R54, R62, R64: 0.195 ns into an inv_16 beside its sdlclkp_4).
set gate_buffers [last_number eco_clock_gate_]
proc gate_buffer {name} {
    set block [ord::get_db_block]
    set inst  [$block findInst $name]
    if {![string match "sky130_fd_sc_hd__sdlclkp_*" [[$inst getMaster] getName]]} {
        return {}
    }
    set net [output_net $inst]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    # One load, or under CLOCK_SLEW_CLONE_CHAIN that load and its copies
    if {[llength $loads] < 1 || ([llength $loads] > 1 && !$::env(CLOCK_SLEW_CLONE_CHAIN))} {
        return {}
    }
    set load_pins {}
    foreach iterm $loads {
        set load [$iterm getInst]
        if {![regexp {__(clk)?(buf|inv)_} [[$load getMaster] getName]] || [string match "eco_clock_gate_*" [$load getName]]} {
            return {}
        }
        lappend load_pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    }
    incr ::gate_buffers
    set units [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [clock_buffer $net $load_pins [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        "eco_clock_gate_$::gate_buffers"]
}

# A driver at its largest size that can't be cloned, whose net over the
# limit runs to four loads at most, gets a clkbuf_16 halfway between
# itself and its loads under CLOCK_SLEW_REPEATER=1, which then drives
# them all. On the slow corner's wires such nets of a few hundred microns
# read up to 0.201 ns at their loads behind a clkinv_16 (R131), where the
# wire, not the driver, sets the slew. Once a net.
set repeaters [last_number eco_clock_repeat_]
set repeated  [dict create]
proc wire_repeater {name} {
    set block [ord::get_db_block]
    set inst  [$block findInst $name]
    if {[dict exists $::repeated $name] || ![regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
        return {}
    }
    set net [output_net $inst]
    set load_pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $load_pins]
    if {$count < 1 || $count > 4} {
        return {}
    }
    dict set ::repeated $name 1
    incr ::repeaters
    set units [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set middle_x [expr {($x + double($sum_x) / $count) / 2.0 / $units}]
    set middle_y [expr {($y + double($sum_y) / $count) / 2.0 / $units}]
    return [clock_buffer $net $load_pins [list $middle_x $middle_y] "eco_clock_repeat_$::repeaters"]
}

# Under CLOCK_SLEW_RULE=1 a tree net over the limit that has no
# non-default rule takes the tree's own rule (the one its other nets
# carry) before its driver is sized, and is routed again with it in the
# round's routing; the passes leave it alone until then. The tree builder
# then puts the rule on the upper half of its levels only, and the ECO
# adds it where the routed wires show the need. A net that took the rule
# here and is still over the limit after routing, with a driver that can
# neither grow nor be cloned, gives the rule back and is routed again
# without it, once: with the rule a trunk net of R80's layout came out
# 422 um long against 303 um without it in R75, at 0.167 ns (R85).
set ruled [dict create]
set rule_given [dict create]
set rule_taken_back [dict create]
proc tree_rule {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
            return [$net getNonDefaultRule]
        }
    }
    error "eco_clock_slew: no clock net carries a non-default rule to copy"
}
proc give_rule {name} {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {[$net getNonDefaultRule] ne "NULL" || [dict exists $::rule_taken_back $name]} {
                return 0
            }
            $net setNonDefaultRule [tree_rule]
            dict set ::ruled $name 1
            dict set ::rule_given $name 1
            return 1
        }
    }
    return 0
}

# The next size of a tree cell: next_size's, and under
# CLOCK_SLEW_CLONE_CHAIN a clkinv_16 after an inv_16, which drives about
# 30% more load: a trunk inverter of R81's tree with one load 300 um away
# stayed at 0.151 ns as an inv_16 (R88, R92)
proc grow_size {master} {
    set larger [next_size $master]
    if {$larger eq {} && $::env(CLOCK_SLEW_CLONE_CHAIN) && $master eq "sky130_fd_sc_hd__inv_16"} {
        set larger sky130_fd_sc_hd__clkinv_16
    }
    return $larger
}

# The largest size that grow_size reaches from a master
proc largest_size {master} {
    while {[set larger [grow_size $master]] ne {}} {
        set master $larger
    }
    return $master
}

# Sets a cell's master, dont_touch or not; the cell keeps its mark
proc set_master {name master} {
    set inst [[ord::get_db_block] findInst $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $name $master
    $inst setDoNotTouch $held
}

# Adds a round's changed cells to all_resized, each with its first master
proc merge_resized {resized} {
    dict for {name master} $resized {
        if {![dict exists $::all_resized $name]} {
            dict set ::all_resized $name $master
        }
    }
}

# A clone doubles the load on the net above, so it is made only for a
# buffer or inverter whose net is over the limit itself (not only over
# the ECO's aim), and whose own driver can still grow. With
# CLOCK_SLEW_CLONE_CHAIN=1 that driver may instead be a buffer or
# inverter at its largest size that can be cloned in turn, or a clock
# gate at its largest size, which then gets a buffer for both copies
# (gate_buffer): in two trials an inverter at the largest size stayed at
# 0.176 and 0.194 ns because the cell above it was at its largest size
# too (R80, R81). The buffers put in after clock gates and the copies
# themselves are not cloned: a copy of a copy took its net to 0.33 ns
# (R83).
proc clone_allowed {name slew} {
    if {[dict exists $::clone_refused $name]} {
        return 0
    }
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {__(clk)?(buf|inv)_} $master] || $slew <= $::env(CLOCK_SLEW_LIMIT)} {
        return 0
    }
    if {$::env(CLOCK_SLEW_CLONE_CHAIN) && [regexp {^eco_clock_(gate|slew)_} $name]} {
        return 0
    }
    return [takes_copy $name [expr {$::env(CLOCK_SLEW_CLONE_CHAIN) ? 3 : 0}]]
}

# Whether the driver above a cell can take the load of a copy of it:
# it can grow, or, up to depth cells up, is itself a copy's candidate
proc takes_copy {name depth} {
    set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set above [driver_of [get_full_name [lindex $input 0]]]
    if {$above eq {}} {
        return 0
    }
    set above_master [get_property $above ref_name]
    if {[grow_size $above_master] ne {}} {
        return 1
    }
    if {$depth <= 0} {
        return 0
    }
    if {[string match "sky130_fd_sc_hd__sdlclkp_*" $above_master]} {
        return $::env(CLOCK_GATE_BUFFER)
    }
    set above_name [get_full_name $above]
    if {[regexp {__(clk)?(buf|inv)_} $above_master] && ![regexp {^eco_clock_(gate|slew)_} $above_name]} {
        return [takes_copy $above_name [expr {$depth - 1}]]
    }
    return 0
}

# Each pass sizes up, by one step, the driver of every tree pin over the
# limit. A larger cell loads the net above it more, so the passes go on
# until no pin is over or no driver can grow. Returns the cells resized,
# with their masters before the round.
proc size_round {max_passes} {
    set resized [dict create]
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
        set over [pins_over [tree_pins]]
        note [format "  pass %d: %d pins over, worst %s" $pass [llength $over] [worst_of $over]]
        if {![llength $over]} {
            break
        }
        if {![fix_pass $over resized]} {
            break
        }
    }
    return $resized
}

# One pass over the drivers of the pins in over ({slew name} pairs):
# each takes the rule, grows, is cloned or gets a buffer, as above. Adds
# the cells changed to the dict in resized_name, with their masters
# before, and returns the count of changes.
# The driving cells of the pins in over ({slew name} pairs), each with
# the worst slew of its pins
proc over_drivers {over} {
    set drivers [dict create]
    foreach item $over {
        set cell [driver_of [lindex $item 1]]
        if {$cell eq {}} {
            note "    no single driving cell for [lindex $item 1]"
            continue
        }
        set name [get_full_name $cell]
        if {![dict exists $drivers $name] || [dict get $drivers $name] < [lindex $item 0]} {
            dict set drivers $name [lindex $item 0]
        }
    }
    return $drivers
}

proc fix_pass {over resized_name} {
    upvar 1 $resized_name resized
    set block [ord::get_db_block]
    set drivers [over_drivers $over]
    set changed 0
    foreach name [dict keys $drivers] {
        set cell   [get_cells $name]
        set master [get_property $cell ref_name]
        set larger [grow_size $master]
        if {$::env(CLOCK_SLEW_RULE)} {
            if {[dict exists $::ruled $name]} {
                continue
            }
            if {[give_rule $name]} {
                if {![dict exists $resized $name]} {
                    dict set resized $name $master
                }
                note "    $name: its net takes the tree's rule"
                incr changed
                continue
            }
        }
        if {$larger eq {} && [clone_allowed $name [dict get $drivers $name]]} {
            set copy [clone_driver $name]
            if {$copy ne {}} {
                dict set resized $copy new
                note "    $name: $master cloned as $copy"
                incr changed
                continue
            }
        }
        if {$larger eq {} && $::env(CLOCK_GATE_BUFFER)} {
            set buffer [gate_buffer $name]
            if {$buffer ne {}} {
                dict set resized $buffer new
                note "    $name: $master has no larger size; $buffer put in after it"
                incr changed
                continue
            }
        }
        if {$larger eq {} && $::env(CLOCK_SLEW_REPEATER) && [dict get $drivers $name] > $::env(CLOCK_SLEW_LIMIT)} {
            set buffer [wire_repeater $name]
            if {$buffer ne {}} {
                dict set resized $buffer new
                note "    $name: $master has no larger size; $buffer put in halfway along its net"
                incr changed
                continue
            }
        }
        if {$larger eq {} && $::env(CLOCK_SLEW_RULE) && [dict exists $::rule_given $name]
            && ![dict exists $::rule_taken_back $name]
            && [dict get $drivers $name] > $::env(CLOCK_SLEW_LIMIT)} {
            foreach iterm [[$block findInst $name] getITerms] {
                if {[$iterm isOutputSignal]} {
                    [$iterm getNet] setNonDefaultRule NULL
                }
            }
            dict set ::rule_taken_back $name 1
            dict set ::ruled $name 1
            if {![dict exists $resized $name]} {
                dict set resized $name $master
            }
            note "    $name: $master has no larger size; its net gives the tree's rule back"
            incr changed
            continue
        }
        if {$larger eq {}} {
            note "    $name: $master has no larger size"
            continue
        }
        # The SRAM clock buffers are dont_touch against repair's
        # removal; a larger size keeps their place in the tree
        set_master $name $larger
        if {![dict exists $resized $name]} {
            dict set resized $name $master
        }
        note "    $name: $master -> $larger"
        incr changed
    }
    return $changed
}

proc worst_of {over} {
    if {![llength $over]} {
        return "none"
    }
    return [format "%.3f ns at %s" {*}[lindex $over 0]]
}

proc setup_slack {} {
    return [format "%.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
}

# ================================================================
# Legalization and routing of the resized cells
# ================================================================

# Legalizes the round's resized and added cells and reroutes their nets
# (route_new_cells, eco_common.tcl)
proc route_round {resized} {
    # The copies' new nets keep to the upper trees' layers as well
    if {[info exists ::env(CLOCK_LAYERS_TCL)] && $::env(CLOCK_LAYERS_TCL) ne ""} {
        source $::env(CLOCK_LAYERS_TCL)
    }
    lassign [route_new_cells [dict keys $resized] $::env(REPORTS_DIR)/5_4_eco_drc.rpt] moved nets
    note [format "  legalization moved %d cells; %d nets rerouted" $moved $nets]
}

# ================================================================
# Rounds
# ================================================================

set block [ord::get_db_block]
note [format "aim %.3f ns, %d tree pins" $slew_limit [llength [tree_pins]]]
note "before: [llength [pins_over [tree_pins]]] pins over, setup [setup_slack] at the slow corner"

# Fillers come out once; the routes of each round are read again from
# their own wires before the next
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] global_route.tcl]

set all_resized [dict create]

# ================================================================
# The trunk that every register's clock passes
# ================================================================

# Under CLOCK_TRUNK_GROW=1 each buffer or inverter from the clk port down
# to the tree's first split, which every register's clock passes, grows
# to its family's largest size before the rounds: a ps saved there comes
# off every register's insertion and changes no skew. In R93's tree the
# fourth of those nine cells was a clkinv_8 at 0.133 ns, inside the
# limit; as a clkinv_16 it took the registers' median arrival at the slow
# corner 32 ps earlier on the layout's timer before routing again.
proc trunk_cells {} {
    set block [ord::get_db_block]
    set net [$block findNet clk]
    set cells {}
    while {$net ne "NULL" && [llength $cells] < 64} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [lindex $loads 0]
        if {![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
            break
        }
        lappend cells $inst
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return $cells
}

if {$::env(CLOCK_TRUNK_GROW) && $main_pass} {
    global_route -start_incremental
    set grown [dict create]
    set trunk [trunk_cells]
    foreach inst $trunk {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        set size   [largest_size $master]
        if {$size ne $master} {
            replace_cell $name $size
            dict set grown $name $master
            dict set all_resized $name $master
            note "  trunk $name: $master -> $size"
        }
    }
    note "trunk: [llength $trunk] cells before the first split, [dict size $grown] grown"
    if {[dict size $grown]} {
        route_round $grown
        extract_wires
    } else {
        global_route -end_incremental
    }
}

for {set round 1} {$main_pass && $round <= $max_rounds} {incr round} {
    note "round $round:"
    set ruled [dict create]
    global_route -start_incremental
    set resized [size_round $max_passes]
    if {![dict size $resized]} {
        global_route -end_incremental
        break
    }
    merge_resized $resized
    route_round $resized
    extract_wires
    set over [pins_over [tree_pins]]
    note "  routed: [llength $over] pins over, worst [worst_of $over], setup [setup_slack]"
    if {![llength $over]} {
        break
    }
}

# ================================================================
# Rounds with the metal fill in place
# ================================================================

# The metal fill that the flow adds after this stage adds slew to some
# tree nets: on R101's layout clknet_24_8__f_clk, 474 um from a buf_16
# without the tree's rule, went from 0.146 ns, under the aim, to
# 0.151 ns. Under CLOCK_SLEW_FILL_CHECK=1 the flow runs this script once
# more after the setup stage and the power recovery stage, with
# CLOCK_SLEW_PASS fill or both, and it then puts in the fill with the
# flow's own rules (FILL_CONFIG) and reads the tree on the extracted
# wires. The driver of each pin over the aim takes the tree's
# rule, or else the next size where the net above it stays within the
# aim with the fill; then the fill comes out again and the changed nets
# are routed again. Up to five times, until the fill leaves no pin over.
# A cell at its largest size over the limit is cloned only where its
# driver can grow, and that driver grows to its largest size in the same
# pass: a clkinv_16 cloned for 0.151 ns with the fill, its inv_8 driver
# left as it was, took the net above it to 0.288 ns (R103). A cell grows
# only where the net above it stays within the aim with the fill, its
# driver growing too where needed: a clkinv_4 grown to a clkinv_8 took
# the net above it to 0.216 ns (R104), and without the driver's growth
# an inv_6 stayed over the aim, its inv_8 blocked at 0.155 ns (R106).

# The worst slew on any pin of the nets on a cell's inputs
proc input_nets_slew {name} {
    set worst 0.0
    foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        foreach pin [get_pins -of_objects [get_nets -of_objects $input]] {
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        }
    }
    return $worst
}

proc fill_pass {over resized_name} {
    upvar 1 $resized_name resized
    set drivers [over_drivers $over]
    foreach name [dict keys $drivers] {
        set master [get_property [get_cells $name] ref_name]
        if {$::env(CLOCK_SLEW_RULE) && ![dict exists $::ruled $name] && [give_rule $name]} {
            dict set resized $name $master
            note "    $name: its net takes the tree's rule"
            continue
        }
        set larger [grow_size $master]
        if {$larger eq {}} {
            # At its largest size and over the limit with the fill, a cell
            # whose driver can grow is cloned, and that driver grows to its
            # largest size at once for the copy's load
            set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
            set above [driver_of [get_full_name [lindex $input 0]]]
            if {$above ne {} && [dict get $drivers $name] > $::env(CLOCK_SLEW_LIMIT)
                && [regexp {__(clk)?(buf|inv)_} $master] && ![regexp {^eco_clock_(gate|slew)_} $name]
                && [grow_size [get_property $above ref_name]] ne {}} {
                set copy [clone_driver $name]
                if {$copy ne {}} {
                    set above_name   [get_full_name $above]
                    set above_master [get_property $above ref_name]
                    set size [largest_size $above_master]
                    set_master $above_name $size
                    dict set resized $copy new
                    if {![dict exists $resized $above_name]} {
                        dict set resized $above_name $above_master
                    }
                    note "    $name: $master cloned as $copy; $above_name: $above_master -> $size"
                    continue
                }
            }
            note "    $name: $master has no larger size"
            continue
        }
        set changes [grow_with_room $name 2]
        if {[llength $changes]} {
            foreach change $changes {
                lassign $change cell before
                if {![dict exists $resized $cell]} {
                    dict set resized $cell $before
                }
                note "    $cell: $before -> [get_property [get_cells $cell] ref_name]"
            }
        } else {
            note [format "    %s: %s stays; as %s the net above it reads over the aim" $name $master $larger]
        }
    }
}

# Grows a buffer or inverter one size where the nets on its inputs stay
# within the aim, growing the driver above it as well, up to depth cells
# up, where they would not. Returns the changes as {cell master-before}
# pairs, or none, with every change taken back.
proc grow_with_room {name depth} {
    set master [get_property [get_cells $name] ref_name]
    set larger [grow_size $master]
    if {$larger eq {}} {
        return {}
    }
    set changes [list [list $name $master]]
    set_master $name $larger
    for {set step 0} {$step < 3 && [input_nets_slew $name] > $::slew_limit && $depth > 0} {incr step} {
        set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        set above [driver_of [get_full_name [lindex $input 0]]]
        if {$above eq {} || ![regexp {__(clk)?(buf|inv)_} [get_property $above ref_name]]} {
            break
        }
        set more [grow_with_room [get_full_name $above] [expr {$depth - 1}]]
        if {![llength $more]} {
            break
        }
        lappend changes {*}$more
    }
    if {[input_nets_slew $name] > $::slew_limit} {
        foreach change [lreverse $changes] {
            set_master {*}$change
        }
        return {}
    }
    return $changes
}

if {$fill_pass} {
    for {set round 1} {$round <= 5} {incr round} {
        density_fill -rules $::env(FILL_CONFIG)
        extract_wires
        set over [pins_over [tree_pins]]
        note "fill round $round: [llength $over] pins over with the fill, worst [worst_of $over]"
        set resized [dict create]
        if {[llength $over]} {
            global_route -start_incremental
            fill_pass $over resized
        }
        foreach fill [$block getFills] {
            odb::dbFill_destroy $fill
        }
        if {![dict size $resized]} {
            if {[llength $over]} {
                global_route -end_incremental
            }
            break
        }
        merge_resized $resized
        route_round $resized
        extract_wires
    }
}

# ================================================================
# Test control trees
# ================================================================

# Under TEST_SLEW_REPAIR=1 the buffer trees of scan_en and test_mode,
# which the functional constraints hold constant and the timer's checks
# leave out, are read with that case analysis lifted. The driver of each
# of their nets with a pin over 0.45 ns (90% of the 0.5 ns limit) grows
# one size a round, and its nets are routed again: in two trials detailed
# routing took one net of the scan_en tree 2 mm round to the west edge,
# at 1.37 ns behind its buf_4 (R80, R83).
source [file join [file dirname [info script]] test_trees.tcl]
proc test_pins_over {aim} {
    set over {}
    foreach name [test_tree_pins] {
        set slew [get_property [test_tree_pin $name] slew_max]
        if {$slew > $aim} {
            lappend over [list $slew $name]
        }
    }
    return [lsort -real -decreasing -index 0 $over]
}

if {$::env(TEST_SLEW_REPAIR) && $main_pass} {
    set test_aim 0.45
    unset_case_analysis [get_ports {scan_en test_mode}]
    for {set round 1} {$round <= 5} {incr round} {
        set over [test_pins_over $test_aim]
        note [format "test round %d: %d pins over %.2f ns, worst %s" $round [llength $over] $test_aim [worst_of $over]]
        if {![llength $over] || $round == 5} {
            break
        }
        global_route -start_incremental
        set changed [dict create]
        foreach item $over {
            set cell [driver_of [lindex $item 1]]
            if {$cell eq {}} {
                continue
            }
            set name   [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {[dict exists $changed $name]} {
                continue
            }
            set larger [next_size $master]
            if {$larger ne {}} {
                # The test trees' buffers are dont_touch against the
                # repairs (test_net_repair.tcl); they keep the mark
                set_master $name $larger
                note "    $name: $master -> $larger"
            } else {
                note "    $name: $master has no larger size; its nets are routed again"
            }
            dict set changed $name $master
            if {![dict exists $all_resized $name]} {
                dict set all_resized $name $master
            }
        }
        route_round $changed
        extract_wires
    }
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
finish_changes

set over [pins_over [tree_pins]]
set over_limit 0
foreach item $over {
    if {[lindex $item 0] > $::env(CLOCK_SLEW_LIMIT)} {
        incr over_limit
    }
}
note [format "result: %d cells resized or added, %d pins over the aim of %.3f ns, %d over the limit of %.3f ns, worst %s, setup %s" \
    [dict size $all_resized] [llength $over] $slew_limit $over_limit $::env(CLOCK_SLEW_LIMIT) [worst_of $over] [setup_slack]]
dict for {name master} $all_resized {
    note "  $name: $master -> [[[$block findInst $name] getMaster] getName]"
}

close $report
write_db $::env(RESULTS_DIR)/5_4_eco.odb
