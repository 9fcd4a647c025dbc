# ----------------------------------------------------------------
# worst_paths_fault.sed: deliberate fault for the worst path excerpt
# ----------------------------------------------------------------
# Turns every setup slack of the sign-off run below 1 ns negative.
s/^\(slack\tmax\t[^\t]*\t[01]\t\)0\./\1-0./
