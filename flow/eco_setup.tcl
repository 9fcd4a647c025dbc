# ----------------------------------------------------------------
# eco_setup.tcl: setup repair of the routed base on extracted wires
# ----------------------------------------------------------------
# Runs after the clock slew ECO when the flow names the routed repair in
# ROUTED_REPAIR_TCL (plan 1.1). Reads 5_4_eco.odb at both corners with the
# flow's constraints, which under BASE_REPAIR carry revision B's port
# budgets with the base check's margins, holds every clock net and clock
# tree cell (and under a hold margin every port's net) with dont_touch,
# repairs at SETUP_ECO_MARGIN and HOLD_ECO_MARGIN, and writes 5_4_eco.odb
# again. The repairs before routing work on estimates, and
# the internal paths of release 1.0's flow land within about 0.2 ns of
# each other from run to run (R51, R52, R54); this stage aims at the
# setup margin on the routed wires themselves.
#
# Settings come from the environment that the flow exports (RESULTS_DIR,
# PLATFORM_DIR, SLOW_LIB_FILES, FAST_LIB_FILES, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, NUM_CORES, FILL_CELLS) and from ROUTED_REPAIR_TCL,
# SETUP_ECO_MARGIN, HOLD_ECO_MARGIN, SETUP_ECO_OPTIONS, SETUP_ECO_FUNCTIONAL,
# PORT_TREE_SHORTCUTS, PORT_TREE_SAVING,
# BASE_REPAIR, BASE_REPAIR_STAGE, BASE_REPAIR_SDC, BASE_REPAIR_MARGIN,
# PORT_HOLD_FLOOR, PORT_HOLD_SDC, HOLD_ECO_FLOOR, SCAN_HOLD_MIN,
# CONSTRAINTS_SDC, ECO_REPORT, ECO_DRC and ECO_SPEF.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_4_eco.odb
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
# SETUP_ECO_FUNCTIONAL=1 reads the functional constraints again on top,
# which give the ports back their own budgets: under the base's tighter
# ones the stage stopped at out_data[1], +0.37 ns on a path that it could
# not shorten, and never reached the internal paths at +0.44 to +0.46 ns
# under its 0.60 ns aim (R71, R72). The base's budgets were met before
# routing, and the base check reads them after this stage.
if {$::env(SETUP_ECO_FUNCTIONAL)} {
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS_SDC)
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

set report [open $::env(ECO_REPORT) w]
source [file join [file dirname [info script]] eco_common.tcl]

# Clock nets and the cells that drive them stay as the tree and the slew
# ECO left them
set block [ord::get_db_block]
set held_nets  {}
set held_insts {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
            [$iterm getInst] setDoNotTouch 1
            lappend held_insts [$iterm getInst]
        }
    }
}
set held [llength $held_insts]

# Under a hold margin the nets on the ports keep their wires and drivers
# as well: hold repair at a margin padded a profile output with a buf_1
# beside its east pin, which then could not drive revision B's wire to the
# south edge (R61). Without one they stay open to the setup repair, which
# held ports kept at +0.37 ns on out_data[1] against the base's budgets
# (R71).
# With BASE_REPAIR_STAGE=routed the profile ports' nets are held in any
# case: their hold repair here put buf_2 and clkbuf_2 cells on profile
# outputs beside the east pins, and the base check read the profile ports
# at -0.498 ns once the pins moved south (R91 with B19).
set port_nets 0
set hold_profile [expr {$::env(BASE_REPAIR) && $::env(BASE_REPAIR_STAGE) eq "routed"}]
if {$::env(HOLD_ECO_MARGIN) > 0 || $hold_profile} {
    foreach bterm [$block getBTerms] {
        if {$::env(HOLD_ECO_MARGIN) <= 0 && ![string match "profile_*" [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
            incr port_nets
        }
    }
}

extract_wires
note "held: $held clock tree cells, $port_nets port nets"
note "before: setup [worst max], hold [worst min]"
remove_fillers

# Scan inputs that a register's output drives directly, with less than
# SCAN_HOLD_MIN of hold at the fast corner, get a delay cell beside their
# register. The clocks of neighbouring gated registers differ by up to
# 0.2 ns at ff, and those scan inputs were sign-off's worst hold (SO23,
# 0.115 ns); the repair below pads them poorly: for four of them it put in
# over 5,000 hold buffers and left them short (R66 to R68). Scan data is
# set up in the shift mode's 40 ns period and unused in the functional
# mode. SCAN_HOLD_MIN of 0 leaves them to the repair.
if {$::env(SCAN_HOLD_MIN) > 0} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    source [file join [file dirname [info script]] global_route.tcl]
    global_route -start_incremental
    set scan_pins [get_pins -quiet -of_objects [all_registers] -filter "name == SCD"]
    set guards {}
    foreach path [find_timing_paths -path_delay min -scenes fast -to $scan_pins -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $::env(SCAN_HOLD_MIN)] {
        # Only a scan input whose net a register drives, with nothing between
        set pin [get_property $path endpoint]
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1 || ![get_property [get_cells -of_objects $drivers] is_sequential]} {
            continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        lassign [$inst getLocation] x y
        lappend guards [get_full_name [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins $pin \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name eco_scan_hold -net_name eco_scan_hold]]
    }
    set moved [lindex [route_new_cells $guards $::env(ECO_DRC)] 0]
    extract_wires
    note "scan inputs: [llength $guards] delay cells under $::env(SCAN_HOLD_MIN) ns of hold, $moved cells moved"
    note "after them: setup [worst max], hold [worst min]"
}

# PORT_TREE_SHORTCUTS=1 gives the sinks of the sample inputs' buffer
# trees that hang behind a detour a buffer of their own nearer the pin
# (port_trees.tcl), before the port budgets are repaired
if {$::env(PORT_TREE_SHORTCUTS)} {
    source [file join [file dirname [info script]] port_trees.tcl]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    source [file join [file dirname [info script]] global_route.tcl]
    global_route -start_incremental
    set inputs {}
    foreach port [get_ports in_*] {
        lappend inputs [get_full_name $port]
    }
    set shortcuts [port_tree_shortcuts [lsort $inputs] $::env(PORT_TREE_SAVING)]
    lassign [route_new_cells $shortcuts $::env(ECO_DRC)] moved rerouted
    extract_wires
    note "port trees: $moved cells moved, $rerouted nets rerouted"
    note "after them: setup [worst max], hold [worst min]"
}

source $::env(ROUTED_REPAIR_TCL)

# Repairs at setup_margin, and hold at hold_margin (where it fails, by
# default), with overlays of constraints read on top of the functional
# ones, then reads the functional ones again
proc repair_under {label overlays setup_margin {hold_margin 0}} {
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS_SDC)
    foreach overlay $overlays {
        read_sdc $overlay
    }
    note "$label: setup [worst max], hold [worst min]"
    routed_repair $setup_margin $hold_margin {} {}
    extract_wires
    note "after them: setup [worst max], hold [worst min]"
    read_sdc $::env(CONSTRAINTS_SDC)
}

# With BASE_REPAIR_STAGE=routed the tree stage repaired the profile ports'
# budgets alone, and revision B's budgets of in_ and out_ with the base
# check's margins are repaired here first, at BASE_REPAIR_MARGIN, so that
# only the port paths near them change. The functional budgets follow.
# With no further margin the change's own timer read the base's in_ and
# out_ at +0.235 and +0.145 ns (R81 with B17); with the profile ports'
# budgets repaired here as well, the profile ports read -0.498 ns once
# their pins moved south, against R81's +0.707 ns (R90 with B18).
if {$::env(BASE_REPAIR) && $::env(BASE_REPAIR_STAGE) eq "routed"} {
    set ::base_repair_ports sample
    repair_under "base budgets" $::env(BASE_REPAIR_SDC) $::env(BASE_REPAIR_MARGIN)
    unset ::base_repair_ports
}
routed_repair $::env(SETUP_ECO_MARGIN) $::env(HOLD_ECO_MARGIN) {} $::env(SETUP_ECO_OPTIONS)

# With PORT_HOLD_FLOOR=1 the port groups' hold at ff is repaired up to
# release 1.0's figures (constraints/port_hold.sdc), on top of the
# functional constraints, at no setup or hold margin; the functional
# constraints are read again after it. R93 read three groups below them
# in sign-off: cfg_ inputs, out_ outputs and profile_ready (SO34).
# With the base repair here, the floors are read over revision B's
# budgets with the base check's margins, so that the hold repair keeps
# them: over the functional budgets alone it sized the input buffer of
# in_valid down from a buf_12 to a buf_2, and the base check read in_ at
# +0.223 ns (R115 with B115).
if {$::env(PORT_HOLD_FLOOR)} {
    extract_wires
    set overlays [list $::env(PORT_HOLD_SDC)]
    if {$::env(BASE_REPAIR) && $::env(BASE_REPAIR_STAGE) eq "routed"} {
        set overlays [list $::env(BASE_REPAIR_SDC) $::env(PORT_HOLD_SDC)]
    }
    repair_under "port hold floors" $overlays 0
}

# HOLD_ECO_FLOOR above 0 repairs hold once more at that margin, over
# revision B's budgets with the base check's margins where the base is
# repaired here, and keeps SETUP_ECO_MARGIN of setup. Sign-off read
# R119's worst hold at ff at +0.122 ns, on a register-to-register path
# that the layout's timer read at +0.14 ns, under release 1.0's
# +0.1229 ns (SO42); 53 endpoints had less than 0.145 ns on the layout's
# timer. At no setup margin the repair took the functional setup from
# +0.770 to +0.528 ns (R123); keeping the setup margin, the cells that it
# added left the clock slew ECO's last rounds with the routed tree at
# 0.163 ns and hold at +0.098 ns on the layout's timer (R124).
if {$::env(HOLD_ECO_FLOOR) > 0} {
    extract_wires
    set overlays {}
    if {$::env(BASE_REPAIR) && $::env(BASE_REPAIR_STAGE) eq "routed"} {
        set overlays [list $::env(BASE_REPAIR_SDC)]
    }
    repair_under "hold floor" $overlays $::env(SETUP_ECO_MARGIN) $::env(HOLD_ECO_FLOOR)
}
finish_changes
extract_wires
note "result: setup [worst max], hold [worst min]"

# The database leaves with the marks it came with
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
close $report
write_db $::env(RESULTS_DIR)/5_4_eco.odb
