# ----------------------------------------------------------------
# routed_repair.tcl: timing repair on a routed database's extracted wires
# ----------------------------------------------------------------
# Defines routed_repair, which the changes on routed databases call when
# ROUTED_REPAIR_TCL names this file (tools/flow.mk, plan 1.1): the
# revision B change after its detailed routing (eco/revb.tcl), and the
# base's setup stage after the clock slew ECO (flow/eco_setup.tcl).
# laypnr's repair_routed_timing repairs on extracted wires, routes the
# changed nets again, extracts again, and takes back a round that made
# things worse. Every cell that the caller marked dont_touch is locked in
# place while it runs: its legalization otherwise moved a register and a
# clock buffer that revision B's change had frozen.
#
# repair_routed_timing extracts one set of wires for every corner. It
# takes the kit's maximum rules, those of the slow corner, where its setup
# repair binds. The fast corner's hold is timed on them too inside the
# command, and on the kit's minimum rules by the caller after it.
#
# setup_margin and hold_margin in ns; repair_args go to its setup repair,
# and options to repair_routed_timing itself (the base's setup stage
# passes SETUP_ECO_OPTIONS, tools/flow.mk).

proc routed_repair {setup_margin hold_margin repair_args {options {}}} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    repair_routed_timing \
        -setup_margin $setup_margin \
        -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(RC_RULES).max.calibre] \
        -repair_args $repair_args \
        {*}$options \
        -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                          -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                          -output_drc $::env(ECO_DRC)]
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
