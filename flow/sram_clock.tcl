# ----------------------------------------------------------------
# sram_clock.tcl: SRAM clock pins delayed to the registers' arrival
# ----------------------------------------------------------------
# The tree builder leaves the SRAMs' clk0 and clk1 up to 0.7 ns ahead of
# the registers, which takes that much from the write port's setup (din0
# through the accumulator's add). Each pin that arrives early gets clock
# buffers in front of it, next to the pin, one at a time until it lies
# within half a buffer's delay of the registers' mean arrival at the slow
# corner. The buffers are kept out of later repairs.

set sram_clock_cell  sky130_fd_sc_hd__clkbuf_2
set sram_clock_step  0.08
set sram_clock_limit 4

set block [ord::get_db_block]

proc sram_clock_microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Mean arrival at the registers of clk, macros left out
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match "sky130_sram_*" [get_property [$pin instance] ref_name]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "SRAM clock: registers' mean arrival %.3f ns" $target]

set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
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
