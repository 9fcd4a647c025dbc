# ----------------------------------------------------------------
# port_hold_fault.sed: deliberate fault for the port group hold check
# ----------------------------------------------------------------
# Turns the hold slack of every path from an in_ port negative.
/\tin_[^\t]*$/s/^\(slack\tmin\thold\t[01]\t\)\([0-9]\)/\1-\2/
