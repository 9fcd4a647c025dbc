# ----------------------------------------------------------------
# worst_paths_absent_fault.sed: deliberate fault for the worst path
# excerpt's port kinds that have no row in the run's table
# ----------------------------------------------------------------
# Takes every hold row from profile_ready out of the fast corner's table,
# so that the profile_in kind is timed from the port, and raises every
# hold slack at the profile output unit's pins by 90 ns, so that the
# table's worst at the end of that path reads higher than the path.
/^slack\tmin\thold\t[01]\t[^\t]*\t[^\t]*\tprofile_ready$/d
s/^\(slack\tmin\thold\t0\t\)\([0-9-][^\t]*\tu_profile_output\)/\19\2/
