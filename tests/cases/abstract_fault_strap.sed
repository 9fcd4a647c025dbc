# ----------------------------------------------------------------
# abstract_fault_strap.sed: one met5 strap shortened
# ----------------------------------------------------------------
# Cuts the east end of the first met5 strap in SPECIALNETS back to a whole
# micron (4508.92 to 4508.00 um in release 1.0), which the abstract
# compare must report.
0,/\(NEW met5 [0-9]* + SHAPE STRIPE ( [0-9]* [0-9]* ) ( [0-9]*\)[1-9][0-9][0-9] \([0-9]*\) )/s//\1000 \2 )/
