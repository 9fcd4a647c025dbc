# ----------------------------------------------------------------
# clock_tree_fault.tcl: deliberate fault for the clock tree check
# ----------------------------------------------------------------
# Moves clk0 of one SRAM off its leaf of the tree onto the net of the
# clk port, ahead of every buffer.

set block [ord::get_db_block]
set sram  [$block findInst {lane_column[3].u_beam_lane.u_bank_south.u_macro}]
set root  [[$block findBTerm clk] getNet]
set pin   [$sram findITerm clk0]
set leaf  [$pin getNet]

$pin disconnect
$pin connect $root
puts "fault: clk0 of [$sram getName] moved from net [$leaf getName] to net [$root getName]"
