# ----------------------------------------------------------------
# clock_insertion_fault.sed: deliberate fault for the clock insertion excerpt
# ----------------------------------------------------------------
# Drops the reference latency of clk.
/^reference\tclk\t/d
