# ----------------------------------------------------------------
# revb_ports.sdc: revision B budgets of the sample bus
# ----------------------------------------------------------------

# Read after func.sdc, whose input and output delays on these ports it
# replaces. The profile and register ports keep their budgets.

set clk_edge [at_mean_arrival clk]

set_input_delay  {*}$clk_edge -max 4.5 [get_ports in_*]
set_output_delay {*}$clk_edge -max 5.0 [get_ports out_*]
