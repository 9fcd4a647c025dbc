# ----------------------------------------------------------------
# base_repair.sdc: repair budgets of the base for revision B
# ----------------------------------------------------------------
# Read by the layout's repairs after func.sdc when BASE_REPAIR is 1
# (flow/cts_repair.tcl), and by nothing else: sign-off times each
# revision with its own constraints. Revision B can't move the registers
# or the clock of the port paths, so the base must already meet its
# budgets with the base check's margins (plan, section 8): in_ and out_
# at revision B's 4.5 and 5.0 ns with 0.30 ns in hand, and the profile
# ports with 0.15 ns in hand once their pins stand on the south edge.
# The pins don't move in the base, so the profile budgets add what the
# move cost release 1.0's base (0.47 ns: profile +0.572 ns at the east
# pins, +0.098 ns at the south pins, both before repair).

#
# ::base_repair_ports set to "profile" or "sample" leaves the other ports
# at their functional budgets, for a repair that takes the profile ports
# alone (the tree stage's) or in_ and out_ alone (the setup stage's on
# routed wires) under BASE_REPAIR_STAGE=routed (flow/cts_repair.tcl,
# flow/eco_setup.tcl).

set clk_edge [at_mean_arrival clk]
if {[info exists ::base_repair_ports]} {
    set base_ports $::base_repair_ports
} else {
    set base_ports all
}

if {$base_ports ne "profile"} {
    set_input_delay  {*}$clk_edge -max 4.80 [get_ports in_*]
    set_output_delay {*}$clk_edge -max 5.30 [get_ports out_*]
}
if {$base_ports ne "sample"} {
    set_input_delay  {*}$clk_edge -max 5.15 [get_ports profile_ready]
    set_output_delay {*}$clk_edge -max 5.15 [get_ports {profile_valid profile_data* profile_last}]
}
