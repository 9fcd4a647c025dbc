# ----------------------------------------------------------------
# synth.tcl: gatesyn synthesis of the fold engine for layout
# ----------------------------------------------------------------
# Inputs and outputs come from the variables that tools/flow.mk sets.

set_thread_count $::env(NUM_CORES)

# ================================================================
# Libraries
# ================================================================

# Slow corner first, since the first file sets the units; the SRAM's view last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

set lefs $::env(SYNTH_LEFS)
read_lef -tech [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] {
    read_lef -library $lef
}

# Probe and power-domain cells are not for logic. Scan and enable
# flip-flops are left to the scan swap after the floorplan, and clock
# gates come only from the RTL's own wrapper.
set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp_*
}

set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port
set_port_buffer sky130_fd_sc_hd__buf_4

# ================================================================
# Design
# ================================================================

# Registers pair by name with the RTL for the sign-off checks, and the
# flops keep the polarity of the source for equivalence.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Under plan 1.1 every cell's name begins with its module path, so that
# layout can find a whole lane by name. Logic is still optimized across
# the borders.
set module_paths [expr {$::env(SYNTH_MODULE_PATHS) eq "1"}]
if {$module_paths} {
    set_keep_hierarchy -all -across
}

read_rtl -top $::env(SYNTH_TOP) -ignore_assertions $::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ================================================================
# Synthesis and results
# ================================================================

synthesize -stages $::env(SYNTH_REPORTS)/stages

set reports $::env(SYNTH_REPORTS)
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_stat.txt
write_register_record -flat $reports/synth_registers.tsv
if {$module_paths} {
    write_netlist -flat -paths $::env(SYNTH_NETLIST)
} else {
    write_netlist -flat $::env(SYNTH_NETLIST)
}
