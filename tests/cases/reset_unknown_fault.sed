# ----------------------------------------------------------------
# reset_unknown_fault.sed: deliberate fault for the reset simulation
# ----------------------------------------------------------------
# The feed stages' valid bits reset to an unknown value instead of 0.
s/^\(        valid  <= \)1'b0;/\11'bx;/
