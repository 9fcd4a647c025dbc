# ----------------------------------------------------------------
# scan_shift_fault.sed: deliberate fault for the scan shift simulation
# ----------------------------------------------------------------
# Ties the scan enable of the first scan flop in the netlist low, so
# that its chain captures functional data instead of shifting.
0,/\.SCE(net[0-9]*)/s//.SCE(1'b0)/
