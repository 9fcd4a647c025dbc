# ----------------------------------------------------------------
# sram_clock.tcl: SRAM clock pins delayed to the registers' arrival
# ----------------------------------------------------------------
# The tree builder leaves the SRAMs' clk0 and clk1 up to 0.7 ns ahead of
# the registers, which takes that much from the write port's setup (din0
# through the accumulator's add). Each pin that arrives early gets clock
# buffers in front of it, next to the pin, one at a time until it lies
# within half a buffer's delay of its column registers' mean arrival at
# the slow corner. The buffers are kept out of later repairs.

set sram_clock_cell  sky130_fd_sc_hd__clkbuf_2
set sram_clock_step  0.08
set sram_clock_limit 4

set block [ord::get_db_block]

proc sram_clock_microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Mean arrival at the registers of clk, macros left out. Under the lane
# fences each column hangs from its own tap of the trunk (clock_trunk.tcl), so an
# SRAM is aimed at the registers of its column; otherwise all of them.
source [file join [file dirname [info script]] lane_groups.tcl]
set sram_clock_plan [lane_floorplan]
if {!$::env(LANE_FENCES)} {
    dict set sram_clock_plan midlines {}
}
set sums   [lrepeat [expr {[llength [dict get $sram_clock_plan midlines]] + 1}] 0.0]
set counts [lrepeat [expr {[llength [dict get $sram_clock_plan midlines]] + 1}] 0]
foreach pin [all_registers -clock clk -clock_pins] {
    set inst [$pin instance]
    if {[string match "sky130_sram_*" [get_property $inst ref_name]]} {
        continue
    }
    set box    [[sta::sta_to_db_inst $inst] getBBox]
    set column [lane_column_of $sram_clock_plan [sram_clock_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    lset sums   $column [expr {[lindex $sums $column] + [get_property $pin arrival_max_rise]}]
    lset counts $column [expr {[lindex $counts $column] + 1}]
}
set targets {}
foreach sum $sums count $counts {
    if {$count == 0} {
        error "sram_clock: a column has no registers on clk"
    }
    lappend targets [expr {$sum / $count}]
}
puts "SRAM clock: mean arrival [lmap target $targets {format %.3f $target}] ns"

set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set box    [$inst getBBox]
    set target [lindex $targets [lane_column_of $sram_clock_plan [sram_clock_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]]
    foreach port {clk0 clk1} {
        set name  "[$inst getName]/$port"
        set first [get_property [get_pins $name] arrival_max_rise]
        set box   [[$inst findITerm $port] getBBox]
        set x     [sram_clock_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y     [sram_clock_microns [expr {([$box yMin] + [$box yMax]) / 2}]]

        for {set count 0} {$count < $sram_clock_limit} {incr count} {
            set arrival [get_property [get_pins $name] arrival_max_rise]
            if {$target - $arrival < $sram_clock_step} {
                break
            }
            set buffer [insert_buffer -buffer_cell $sram_clock_cell -load_pins [get_pins $name] \
                -location [list $x $y] -buffer_name sram_clock_delay -net_name sram_clock_delay]
            set_dont_touch $buffer
            estimate_parasitics -placement
            incr added
        }
        puts [format "SRAM clock: %-60s %.3f -> %.3f ns, %d buffers" [string map {\\ {}} $name] $first \
            [get_property [get_pins $name] arrival_max_rise] $count]
    }
}
puts "SRAM clock: $added buffers"
