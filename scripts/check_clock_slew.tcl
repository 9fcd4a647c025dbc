# ----------------------------------------------------------------
# check_clock_slew.tcl: slew at every clock tree pin, routed
# ----------------------------------------------------------------
# Settings come from the environment: LIB_FILES and CORNER (one corner a
# run), ODB_FILE, SDC_FILE, MODE, PROJECT_ROOT, RC_RULES,
# SPEF_FILE (scratch),
# CLOCK_SLEW_LIMIT and, for the deliberate fault, FAULT_SCRIPT.

set slew_limit $::env(CLOCK_SLEW_LIMIT)
set label      "$::env(MODE) $::env(CORNER)"

# ================================================================
# Routed database, extraction and constraints
# ================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)

# The corner's own wires: maximum at ss, nominal at tt, minimum at ff
source $::env(PROJECT_ROOT)/flow/extract_wires.tcl
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $::env(CORNER)]
extract_corners $::env(SPEF_FILE) $rules

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

if {[info exists ::env(FAULT_SCRIPT)]} {
    source $::env(FAULT_SCRIPT)
}

# ================================================================
# Pins of the trees
# ================================================================

# Clock pins of registers, clock gates and SRAMs, then every pin of the
# buffers and inverters that drive a clock
set pins [all_registers -clock_pins]
foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] {
    lappend pins {*}[get_pins [get_full_name $cell]/CLK] {*}[get_pins [get_full_name $cell]/GCLK]
}
set tree_cells 0
foreach cell [get_cells -filter "ref_name =~ sky130_fd_sc_hd__*buf_* || ref_name =~ sky130_fd_sc_hd__*inv_*" *] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {![sta::is_clock $output]} {
        continue
    }
    incr tree_cells
    lappend pins {*}[get_pins -of_objects $cell]
}

# ================================================================
# Slews against the limit
# ================================================================

set worst      0.0
set worst_pin  ""
set over       {}
set unread     0
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        incr unread
        continue
    }
    if {$slew > $worst} {
        set worst     $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
        lappend over [list $slew [get_full_name $pin]]
    }
}

foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "over: %.3f ns at %s" {*}$item]
}

set ok [expr {[llength $pins] > 20000 && $tree_cells > 0 && $unread == 0 && [llength $over] == 0}]
puts [format "check clock_slew %s: %s %d pins (%d tree cells), worst %.3f ns at %s, %d over %.3f ns%s" \
    $label [expr {$ok ? "PASS" : "FAIL"}] [llength $pins] $tree_cells $worst $worst_pin [llength $over] \
    $slew_limit [expr {$unread ? ", $unread slews unread" : ""}]]
if {!$ok} {
    exit 1
}
