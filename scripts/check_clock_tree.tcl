# ----------------------------------------------------------------
# check_clock_tree.tcl: SRAM clock pins against the flops, routed
# ----------------------------------------------------------------
# Settings come from the environment: SLOW_LIB_FILES, FAST_LIB_FILES,
# ODB_FILE, SDC_FILE, PROJECT_ROOT, RC_RULES, SPEF_FILE (scratch) and, for the
# deliberate fault, FAULT_SCRIPT.

set offset_limit     [expr {[info exists ::env(SRAM_CLOCK_OFFSET)] ? $::env(SRAM_CLOCK_OFFSET) : 0.30}]
set sram_pins_wanted 24
set flops_wanted     20000

# ================================================================
# Routed database, extraction and constraints
# ================================================================

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB_FILE)

source $::env(PROJECT_ROOT)/flow/extract_wires.tcl
set spef_files [write_corner_spefs $::env(SPEF_FILE)]

# A deliberate fault in the netlist goes in after the extraction, which
# refuses a net whose metal no longer reaches its pins. The timer still
# sees the changed connection.
if {[info exists ::env(FAULT_SCRIPT)]} {
    source $::env(FAULT_SCRIPT)
}

read_corner_spefs $spef_files

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ================================================================
# Clock arrivals
# ================================================================

set failed 0

proc verdict {name ok detail} {
    global failed
    if {$ok} {
        puts "check $name: PASS $detail"
    } else {
        puts "check $name: FAIL $detail"
        set failed 1
    }
}

# Late arrival of the clock's rising edge at a pin, or "" where the
# timer gives none. The edge is at 0 ns, so the arrival is the latency
# from the clock port.
proc rise_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp -line "^\\s*\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
        && [string is double -strict $late]} {
        return $late
    }
    return ""
}

proc median {values} {
    set sorted [lsort -real $values]
    set count  [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

proc spread {values} {
    if {![llength $values]} {
        return "none"
    }
    set sorted [lsort -real $values]
    format "%.3f / %.3f / %.3f ns" [lindex $sorted 0] [median $sorted] [lindex $sorted end]
}

# Rising-edge flops of a clock: macros and cells that drive a clock
# (gates, dividers) are left out
proc clock_flops {clock} {
    set flops {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            lappend flops $pin
        }
    }
    return $flops
}

# Arrivals at each corner, {corner {values}}, and the count of pins
# without one
proc corner_arrivals {pins clock} {
    set arrivals [dict create slow {} fast {}]
    set missing 0
    foreach pin $pins {
        foreach corner {slow fast} {
            set time [rise_arrival $pin $corner $clock]
            if {$time eq ""} {
                incr missing
            } else {
                dict lappend arrivals $corner $time
            }
        }
    }
    return [list $arrivals $missing]
}

# SRAM clock pins
set block     [ord::get_db_block]
set sram_pins {}
set absent    {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name {clk0 clk1} {
        set pin [get_pins -quiet "[$inst getName]/$name"]
        if {[llength $pin] == 1} {
            lappend sram_pins $pin
        } else {
            lappend absent "[$inst getName]/$name"
        }
    }
}

set clk_flops  [clock_flops clk]
set port_flops [clock_flops cfg_clk]
lassign [corner_arrivals $clk_flops clk] flop_arrivals flops_missing
lassign [corner_arrivals $port_flops cfg_clk] port_arrivals port_missing

# ================================================================
# Flops and SRAM pins at each corner
# ================================================================

set offsets [dict create]
foreach corner {slow fast} {
    set flop_times     [dict get $flop_arrivals $corner]
    set center         [expr {[llength $flop_times] ? [median $flop_times] : ""}]
    set sram_times     {}
    set corner_offsets {}
    set unread         {}
    foreach pin $sram_pins {
        set name [get_full_name $pin]
        set time [rise_arrival $pin $corner clk]
        if {$time eq "" || $center eq ""} {
            lappend unread $name
            dict set offsets $name $corner ""
            continue
        }
        set offset [expr {$time - $center}]
        lappend sram_times $time
        lappend corner_offsets $offset
        dict set offsets $name $corner $offset
    }

    set worst [tcl::mathfunc::max 0.0 {*}[lmap offset $corner_offsets {expr {abs($offset)}}]]
    set ok [expr {[llength $flop_times] >= $flops_wanted && $flops_missing == 0
        && [llength $sram_times] == $sram_pins_wanted && ![llength $absent] && ![llength $unread]
        && $worst <= $offset_limit}]
    set detail [format "%d clk flops %s, %d SRAM clock pins %s (min / median / max, late arrival)" \
        [llength $flop_times] [spread $flop_times] [llength $sram_times] [spread $sram_times]]
    if {[llength $corner_offsets]} {
        append detail [format ", offset from the flops' median %+.3f to %+.3f ns (limit %.2f ns)" \
            [tcl::mathfunc::min {*}$corner_offsets] [tcl::mathfunc::max {*}$corner_offsets] $offset_limit]
    }
    if {$flops_missing} {
        append detail ", $flops_missing flop arrivals unread"
    }
    if {[llength $absent] || [llength $unread]} {
        append detail ", SRAM pins absent or unread: [concat $absent $unread]"
    }
    verdict clock_$corner $ok $detail
}

set ok [expr {[llength $port_flops] > 0 && $port_missing == 0}]
verdict cfg_clock $ok [format "%d cfg_clk flops, slow %s, fast %s (min / median / max, late arrival)%s" \
    [llength $port_flops] [spread [dict get $port_arrivals slow]] [spread [dict get $port_arrivals fast]] \
    [expr {$port_missing ? ", $port_missing arrivals unread" : ""}]]

# ================================================================
# Each SRAM clock pin
# ================================================================

dict for {name by_corner} $offsets {
    set ok   1
    set text {}
    foreach corner {slow fast} {
        set offset [dict get $by_corner $corner]
        if {$offset eq ""} {
            set ok 0
            lappend text "unread $corner"
        } else {
            set ok [expr {$ok && abs($offset) <= $offset_limit}]
            lappend text [format "%+.3f ns %s" $offset $corner]
        }
    }
    verdict $name $ok "offset [join $text {, }]"
}

if {$failed} {
    puts "check_clock_tree: FAIL"
    exit 1
}
puts "check_clock_tree: PASS"
