# ----------------------------------------------------------------
# clock_slew_fault.tcl: deliberate fault for the clock slew check
# ----------------------------------------------------------------
# Shrinks the first leaf driver of the clk tree to the smallest clock
# cell of its kind, so that its registers see a slow edge.

set leaf   [lindex [get_cells clkbuf_leaf_*_clk] 0]
set master [get_property $leaf ref_name]
set small  [expr {[string match "*inv*" $master] ? "sky130_fd_sc_hd__clkinv_1" : "sky130_fd_sc_hd__clkbuf_1"}]
puts "fault: [get_full_name $leaf] from $master to $small"
if {![replace_cell [get_full_name $leaf] $small]} {
    puts "fault: the cell was not replaced"
    exit 2
}
