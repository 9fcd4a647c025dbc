# ----------------------------------------------------------------
# clock_summary.tcl: clock arrival and slew at the tree's pins
# ----------------------------------------------------------------
# Defines clock_summary, which prints one line for each group of clock
# pins: register clock pins, SRAM clock pins, clock gate inputs and the
# inputs of the tree's own cells (slew only, since an inverted branch
# counts from the falling edge). Arrival and slew are the largest over
# the loaded corners, which are the slow corner's. Lines begin with the
# prefix given.

proc clock_summary {prefix} {
    # Clock pins of registers and SRAMs, by clock
    foreach clock {clk cfg_clk} {
        set groups [dict create registers {} sram {}]
        foreach pin [all_registers -clock $clock -clock_pins] {
            set master [get_property [$pin instance] ref_name]
            set group [expr {[string match "sky130_sram_*" $master] ? "sram" : "registers"}]
            dict lappend groups $group [list \
                [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
        }
        dict for {group values} $groups {
            clock_summary_line $prefix "$clock $group" $values
        }
    }

    # Clock gates and the tree's buffers and inverters
    set gates {}
    set tree  {}
    foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] {
        set pin [get_pins [get_full_name $cell]/CLK]
        lappend gates [list [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
    foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__*buf_* || ref_name =~ sky130_fd_sc_hd__*inv_*" *] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {![sta::is_clock $output]} {
            continue
        }
        lappend tree [get_property [get_pins [get_full_name $cell]/A] slew_max]
    }
    clock_summary_line $prefix "gate inputs" $gates
    puts [format "%s %-22s %6d pins, slew up to %.3f ns" $prefix "tree cell inputs" \
        [llength $tree] [tcl::mathfunc::max 0 {*}$tree]]
}

# One line: count, arrival range and mean, largest slew
proc clock_summary_line {prefix label values} {
    if {[llength $values] == 0} {
        puts [format "%s %-22s none" $prefix $label]
        return
    }
    set arrivals [lsort -real [lmap value $values {lindex $value 0}]]
    set slews    [lsort -real [lmap value $values {lindex $value 1}]]
    set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%s %-22s %6d pins, arrival %.3f to %.3f ns (mean %.3f), slew up to %.3f ns" \
        $prefix $label [llength $values] [lindex $arrivals 0] [lindex $arrivals end] $mean \
        [lindex $slews end]]
}
