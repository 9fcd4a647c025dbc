# ----------------------------------------------------------------
# port_budget_fault.tcl: deliberate fault for the port budget check
# ----------------------------------------------------------------
# Raises the output delay of out_valid to 8.5 ns, from the same clock
# reference as the constraints.

set_output_delay {*}[at_mean_arrival clk] -max 8.5 [get_ports out_valid]
