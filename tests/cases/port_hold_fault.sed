# ----------------------------------------------------------------
# port_hold_fault.sed: deliberate fault for the port group hold check
# ----------------------------------------------------------------
# Turns the hold slack of the in_ group negative in the table that
# scripts/port_hold.tcl writes.
s/^\(port_hold\tin_\tin\t\)\([0-9]\)/\1-\2/
