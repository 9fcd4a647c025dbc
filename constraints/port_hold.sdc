# ----------------------------------------------------------------
# port_hold.sdc: hold floors of the port groups for the layout's repair
# ----------------------------------------------------------------
# Read by the setup stage on routed wires (flow/eco_setup.tcl) after the
# functional constraints when PORT_HOLD_FLOOR is 1, and by nothing else:
# sign-off times each revision with its own constraints. Release 1.1
# must keep the hold at ff of each port group at least at release 1.0's
# (Fold engine: design review, case L2; those figures are in
# tests/cases/port_hold_release_1.0.txt). A minimum delay of -x at a
# port asks its paths for x of hold slack, so that the stage's hold
# repair, at no margin, pads only the port paths below their group's
# figure; at the end, two registers' clock pins take a hold uncertainty
# of their own for the paths into them that revision B or sign-off read
# below release 1.0's figures. The layout's timer and sign-off's read
# the groups at ff differently, so each floor is release 1.0's figure
# less what sign-off read above the layout's timer on run R93's layout
# (SO34), plus 0.01 ns:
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
set profile_ready_floor 0.322
set_input_delay  {*}$clk_edge -min -$profile_ready_floor [get_ports profile_ready]
set_output_delay {*}$clk_edge -min -0.128 [get_ports {profile_valid profile_data* profile_last}]
set_input_delay  {*}$cfg_edge -min -0.154 [get_ports {cfg_req cfg_write cfg_address* cfg_write_data*}]
set_output_delay {*}$cfg_edge -min -0.326 [get_ports {cfg_ack cfg_read_data*}]

# Revision B's change routes profile_ready to its south-edge pin with
# buffers of its own, and on run R119 it added 0.192 ns at ff to the path
# into u_profile_output.read_pointer[0], the one path from the port that
# revision B then read under release 1.0's +0.692 ns: +0.641 ns, with
# +0.691 ns of setup (SO43). That register's clock pin takes a hold
# uncertainty that asks the layout's timer for 0.535 ns of hold on the
# path in revision A, 0.061 ns more than R119's +0.474 ns (sign-off read
# +0.449 ns there, SO42). A pin's uncertainty takes the place of the
# clock's 0.05 ns, and the port's floor above already asks for
# profile_ready_floor.
set read_pointer_floor 0.535
set_clock_uncertainty -hold [expr {0.05 + $read_pointer_floor - $profile_ready_floor}] \
    [get_pins {u_profile_output.read_pointer[0]$_DFFE_PP0P_/CLK}]

# Sign-off read R119's worst hold at ff, +0.1222 ns, under release 1.0's
# +0.1229 ns, on one path from a register's output straight to a
# register's input, which the layout's timer read at +0.140 ns (SO42).
# The capturing register's clock pin takes a hold uncertainty that asks
# the layout's timer for +0.150 ns on the paths into it.
set_clock_uncertainty -hold [expr {0.05 + 0.150}] \
    [get_pins {lane_column[1].u_beam_lane.u_predictor.g_slot[0].derivative[28]$_DFF_P_/CLK}]
