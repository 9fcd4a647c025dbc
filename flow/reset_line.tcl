# ----------------------------------------------------------------
# reset_line.tcl: buffered lines from the reset tree's root to far clock gates
# ----------------------------------------------------------------
# Sourced by cts_repair.tcl when RESET_LINE is 1, on the built tree and
# before the repairs. The synchronized reset reaches some 23,000 reset pins
# through the buffer tree that repair builds along the channel. A clock
# gate whose enable logic takes the reset at the far end of the channel is
# reached through that tree's chain, where each buffer also drives its
# branches: 20 buffers and 5.6 ns at ss from the reset mux to the profile
# output's gate in run R62, whose clock gating check, against the gate's
# early clock, was revision A's worst setup path (SO20). Here each reset
# input of the logic in front of a clock gate's enable that lies farther
# than RESET_LINE_MIN um from the tree's root gets a line of its own:
# buffers at a pitch of RESET_LINE_PITCH um along the straight way from
# the root (the first cell after the synchronizer that is not a buffer) to
# that input, held with dont_touch against later repairs.

set reset_line_cell  sky130_fd_sc_hd__buf_16
set reset_line_pitch $::env(RESET_LINE_PITCH)
set reset_line_min   $::env(RESET_LINE_MIN)

proc reset_line_microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc reset_line_is_buffer {cell} {
    return [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [get_property $cell ref_name]]
}

proc reset_line_place {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box  [$inst getBBox]
    return [list [reset_line_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [reset_line_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set reset_line_q [get_pins -quiet u_reset_sync.second_stage*/Q]
if {[llength $reset_line_q] != 1} {
    error "reset_line: no single output of the reset synchronizer's second stage"
}
set reset_line_gates [get_pins -quiet -of_objects \
    [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] -filter "name == GATE"]
if {![llength $reset_line_gates]} {
    error "reset_line: no clock gate enable pins"
}

# The worst path from the synchronizer into each gate's enable
set reset_line_targets [dict create]
foreach path [find_timing_paths -path_delay max -through $reset_line_q -to $reset_line_gates \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    # The root: the first cell after the synchronizer that is not a buffer
    set root {}
    set buffers 0
    set target {}
    foreach pin [lrange $pins 1 end] {
        set cell [get_cells -of_objects $pin]
        if {$root eq {}} {
            if {[get_property $pin direction] eq "output" && ![reset_line_is_buffer $cell]} {
                set root $pin
            }
            continue
        }
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        if {[reset_line_is_buffer $cell]} {
            incr buffers
            continue
        }
        set target $pin
        break
    }
    if {$root eq {} || $target eq {} || $buffers == 0} {
        continue
    }
    set from [reset_line_place $root]
    set to   [reset_line_place $target]
    set distance [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    puts [format "Reset line: %s <- %s, %d buffers, %.0f um, slack %.3f ns" [get_full_name $target] \
        [get_full_name $root] $buffers $distance [get_property $path slack]]
    if {$distance >= $reset_line_min} {
        dict set reset_line_targets [get_full_name $target] [list $root $from $to $distance]
    }
}

# Macros the line must not cross
set reset_line_macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend reset_line_macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            {reset_line_microns $value}]
    }
}

set reset_line_count 0
set reset_line_buffers {}
dict for {name item} $reset_line_targets {
    lassign $item root from to distance
    set root_net [get_nets -of_objects $root]
    set stages [expr {int(ceil($distance / $reset_line_pitch))}]
    # From the target back to the root: each buffer drives the one after it
    set load [get_pins $name]
    for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
        set fraction [expr {double($stage) / $stages}]
        set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
        foreach box $reset_line_macros {
            if {$x > [lindex $box 0] && $x < [lindex $box 2] && $y > [lindex $box 1] && $y < [lindex $box 3]} {
                error [format "reset_line: a buffer for %s would stand on a macro at (%.0f, %.0f)" $name $x $y]
            }
        }
        set buffer [insert_buffer -buffer_cell $reset_line_cell -load_pins $load \
            -location [list $x $y] -buffer_name reset_line -net_name reset_line]
        lappend reset_line_buffers $buffer
        set load [get_pins -of_objects $buffer -filter "direction == input"]
        incr reset_line_count
    }
    # The first buffer takes the root's net
    set old_net [get_nets -of_objects $load]
    disconnect_pin $old_net $load
    connect_pin $root_net $load
    puts [format "Reset line: %s, %d buffers" $name $stages]
}
# Held once the lines stand: insertion refuses a load under dont_touch
foreach buffer $reset_line_buffers {
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
estimate_parasitics -placement
puts "Reset line: $reset_line_count buffers on [dict size $reset_line_targets] lines"
