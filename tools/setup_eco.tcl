# ----------------------------------------------------------------
# setup_eco.tcl: laypnr's repair on the routed base's extracted wires
# ----------------------------------------------------------------
# Sourced by flow/eco_setup.tcl when SETUP_ECO_TCL names it (flow.mk,
# plan 1.1). repair_routed_timing repairs setup and hold on extracted
# wires, routes the changed nets again, extracts again, and takes back a
# round that made things worse. The clock trees are held by dont_touch.

repair_routed_timing \
    -setup_margin $::env(SETUP_ECO_MARGIN) \
    -hold_margin $::env(HOLD_ECO_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                      -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                      -output_drc $::env(ECO_DRC)]
