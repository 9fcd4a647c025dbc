# ----------------------------------------------------------------
# func.sdc: functional mode constraints of the fold engine
# ----------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ================================================================
# Clocks
# ================================================================

set clk_period     9.09
set cfg_clk_period 40.0

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

set_clock_uncertainty -setup 0.27 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk cfg_clk}]
}

# ================================================================
# Derates and electrical limits
# ================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays take twice the derate
if {[llength [info commands get_lib_cells]]} {
    set sram [get_lib_cells -quiet */sky130_sram_2kbyte_1rw1r_32x512_8]
    if {[llength $sram]} {
        set_timing_derate -early 0.90 -cell_delay $sram
        set_timing_derate -late  1.10 -cell_delay $sram
    }
}

# The SRAM's address and mask pins carry a 0.04 ns Liberty limit that no
# cell meets. This design limit replaces it, at the 0.5 ns that the macro
# gives its other inputs, and binds every other net as well.
set_max_transition 0.5 [current_design]

# ================================================================
# Drivers and loads
# ================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ================================================================
# Test controls
# ================================================================

# Functional mode: scan multiplexers select the functional data
set_case_analysis 0 [get_ports scan_en]

# Functional mode: clock gates follow their enables and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

# ================================================================
# clk: sample input, pass-through and profile bus
# ================================================================

set clk_edge [at_mean_arrival clk]

set sample_inputs   [get_ports in_*]
set sample_outputs  [get_ports out_*]
set profile_inputs  [get_ports profile_ready]
set profile_outputs [get_ports {profile_valid profile_data* profile_last}]

set_input_delay  {*}$clk_edge -max 3.6 $sample_inputs
set_input_delay  {*}$clk_edge -min 0.0 $sample_inputs
set_output_delay {*}$clk_edge -max 4.1 $sample_outputs
set_output_delay {*}$clk_edge -min 0.0 $sample_outputs

set_input_delay  {*}$clk_edge -max 4.5 $profile_inputs
set_input_delay  {*}$clk_edge -min 0.0 $profile_inputs
set_output_delay {*}$clk_edge -max 4.5 $profile_outputs
set_output_delay {*}$clk_edge -min 0.0 $profile_outputs

# ================================================================
# cfg_clk: register port
# ================================================================

set cfg_edge [at_mean_arrival cfg_clk]

set port_inputs  [get_ports {cfg_req cfg_write cfg_address* cfg_write_data*}]
set port_outputs [get_ports {cfg_ack cfg_read_data*}]

set_input_delay  {*}$cfg_edge -max 20.0 $port_inputs
set_input_delay  {*}$cfg_edge -min 0.0  $port_inputs
set_output_delay {*}$cfg_edge -max 20.0 $port_outputs
set_output_delay {*}$cfg_edge -min 0.0  $port_outputs

# ================================================================
# Resets
# ================================================================

# rst_n asserts asynchronously at the two flops of each of its
# synchronizers, which release it on clk and, for the register port's
# acknowledge synchronizer, on cfg_clk. Assertion is bounded to one sample
# clock period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# No hold check on rst_n, because its release is resynchronized
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n asserts asynchronously at the two flops of each of its
# synchronizers, which release it on cfg_clk and, for the register port's
# request synchronizer, on clk. Assertion is bounded to one port clock period.
set_max_delay $cfg_clk_period -ignore_clock_latency -from [get_ports cfg_rst_n]

# No hold check on cfg_rst_n, because its release is resynchronized
set_false_path -hold -from [get_ports cfg_rst_n]

# ================================================================
# Crossings between clk and cfg_clk
# ================================================================

# The clocks are asynchronous. Every path between them ends at a two-flop
# synchronizer (request, acknowledge) or at a register that samples words
# held stable while the synchronized level is high (address, write data,
# read data). Each path is bounded to one sample clock period, which is
# shorter than the synchronizer's latency, and not checked for hold.
set crossing_bound 9.09

# Request level, address and write data into the sample domain
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# Acknowledge level and read data into the port domain
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]

# No hold check into the sample domain, because the clocks are asynchronous
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# No hold check into the port domain, because the clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# ================================================================
# Scan ports
# ================================================================

# Before the chains are stitched the scan inputs drive nothing and the scan
# outputs are tied low, so there is nothing to constrain
set scan_in_net     [get_nets -quiet {scan_in[0]}]
set chains_stitched [expr {[llength $scan_in_net] && [llength [get_pins -quiet -of_objects $scan_in_net]]}]

if {$chains_stitched} {
    set clk_scan_inputs  {}
    set clk_scan_outputs {}
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend clk_scan_inputs  "scan_in\[$chain\]"
        lappend clk_scan_outputs "scan_out\[$chain\]"
    }

    # Shift budgets. Setup is cut below, hold stays so that repair in the
    # flow also covers the scan ports, whose hold does not depend on the period.
    set_input_delay  {*}$clk_edge -max 10.0 [get_ports $clk_scan_inputs]
    set_input_delay  {*}$clk_edge -min 0.0  [get_ports $clk_scan_inputs]
    set_output_delay {*}$clk_edge -max 10.0 [get_ports $clk_scan_outputs]
    set_output_delay {*}$clk_edge -min 0.0  [get_ports $clk_scan_outputs]

    set_input_delay  {*}$cfg_edge -max 10.0 [get_ports {scan_in[15]}]
    set_input_delay  {*}$cfg_edge -min 0.0  [get_ports {scan_in[15]}]
    set_output_delay {*}$cfg_edge -max 10.0 [get_ports {scan_out[15]}]
    set_output_delay {*}$cfg_edge -min 0.0  [get_ports {scan_out[15]}]

    # The scan inputs reach only the scan data pins, which the scan
    # multiplexers ignore while scan_en is low. Setup is timed in shift mode.
    set_false_path -setup -from [get_ports scan_in*]

    # The scan outputs carry register values that nothing samples while
    # scan_en is low. Setup is timed in shift mode.
    set_false_path -setup -to [get_ports scan_out*]
}
