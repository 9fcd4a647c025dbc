# ----------------------------------------------------------------
# port_hold.sdc: hold floors of the port groups for the layout's repair
# ----------------------------------------------------------------
# Read by the setup stage on routed wires (flow/eco_setup.tcl) after the
# functional constraints when PORT_HOLD_FLOOR is 1, and by nothing else:
# sign-off times each revision with its own constraints. Release 1.1 must
# keep the hold at ff of each port group at least at release 1.0's
# (Fold engine: design review, case L2; those figures are in
# tests/cases/port_hold_release_1.0.txt). A minimum delay of -x at a port
# asks its paths for x of hold slack, so that the stage's hold repair, at
# no margin, pads only the port paths below their group's figure. The
# layout's timer and sign-off's read the groups at ff differently, so each
# floor is release 1.0's figure less what sign-off read above the layout's
# timer on run R93's layout (SO34), plus 0.01 ns:
#
#   group            release 1.0   R93 sign-off   R93 layout   floor
#   in_ inputs       +0.145        +0.145         +0.166       0.176
#   out_ outputs     +0.363        +0.354         +0.260       0.279
#   profile_ready    +0.298        +0.206         +0.220       0.322
#   profile outputs  +0.224        +0.277         +0.171       0.128
#   cfg_ inputs      +0.138        +0.127         +0.133       0.154
#   cfg_ outputs     +0.323        +0.402         +0.395       0.326
#
# With release 1.0's figures and 0.03 ns on the layout's timer alone, the
# out_ paths took so much delay that the base check read out_ at +0.236 ns
# (R96 with B22).

set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

set_input_delay  {*}$clk_edge -min -0.176 [get_ports in_*]
set_output_delay {*}$clk_edge -min -0.279 [get_ports out_*]
set_input_delay  {*}$clk_edge -min -0.322 [get_ports profile_ready]
set_output_delay {*}$clk_edge -min -0.128 [get_ports {profile_valid profile_data* profile_last}]
set_input_delay  {*}$cfg_edge -min -0.154 [get_ports {cfg_req cfg_write cfg_address* cfg_write_data*}]
set_output_delay {*}$cfg_edge -min -0.326 [get_ports {cfg_ack cfg_read_data*}]
