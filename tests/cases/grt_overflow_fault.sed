# ----------------------------------------------------------------
# grt_overflow_fault.sed: deliberate fault for the overflow bound
# ----------------------------------------------------------------
# Appends one gcell edge that is one track over its capacity.
$a\
violation type: Horizontal congestion\
srcs: net:clk\
comment: capacity:16 usage:17 congestion:1\
bbox = (1483.5000, 669.3000) - (1490.4000, 676.2000) on Layer -
