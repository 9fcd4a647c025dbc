# ----------------------------------------------------------------
# clock_insertion_target_fault.sed: deliberate fault, clock insertion bound
# ----------------------------------------------------------------
# Adds 10 ns to the insertion of every clk register.
s/^\(sink\tclk\t[^\t]*\t\)\([0-9]\)/\11\2/
