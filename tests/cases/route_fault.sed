# ----------------------------------------------------------------
# route_fault.sed: deliberate fault for the route check
# ----------------------------------------------------------------
# Claims three router DRC violations in the route report.
s/^Report: router DRC .*/Report: router DRC     3 violations/
