# ----------------------------------------------------------------
# resize_case_ports.tcl: buffer trees on the test control nets
# ----------------------------------------------------------------

repair_design -case_ports
