# ----------------------------------------------------------------
# signoff_session.tcl: a sign-off run's layout, corner and constraints
# ----------------------------------------------------------------
# Sourced by worst_paths.tcl and port_hold.tcl, which time paths again on
# a sign-off run's own data. Settings come from the environment:
# LEF_FILES, LIB_FILES (one corner), and the run's DEF_FILE, SDC_FILE (its
# effective constraints at that corner) and SPEF_FILE.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

# The sign-off run writes its effective constraints in fF, with no unit
# line, so the loads would read as pF without this
set_cmd_units -time ns -capacitance fF
read_sdc $::env(SDC_FILE)

# Analysis settings of the sign-off run
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

read_spef $::env(SPEF_FILE)
