# ----------------------------------------------------------------
# revb_routed_repair.tcl: setup repair of revision B on routed wires
# ----------------------------------------------------------------
# Sourced by eco/revb.tcl after the change's detailed routing, when
# REVB_ROUTED_REPAIR_TCL names it (tools/flow.mk). laypnr's
# repair_routed_timing repairs on extracted wires, routes the changed nets
# again, extracts again, and takes back a round that made things worse.
# Registers, clock gates and the clock trees keep the dont_touch marks
# that the change script set, and are locked in place while it runs: its
# legalization otherwise moved a register and a clock buffer.
#
# The change's own repair works on global routes, and in release 1.0's
# revision B (B6) the ports went from +0.306 ns there to +0.121 ns after
# detailed routing. The margin here is the one that the change script
# aims at before routing.

set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

repair_routed_timing \
    -setup_margin 0.25 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -repair_args $::env(ECO_REPAIR_TIMING_ARGS) \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                      -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                      -output_drc $::env(ECO_DRC)]

foreach inst $held {
    $inst setPlacementStatus PLACED
}
