# ----------------------------------------------------------------
# clock_layers.tcl: upper clock tree nets on met3 and met4
# ----------------------------------------------------------------
# Sourced by flow/global_route.tcl (CLOCK_LAYERS_TCL, tools/flow.mk), in
# the global route stage and in the changes on the routed database.
# The nets of the trees above their leaves drive only buffers and
# inverters of the trees. On met1 and met2 their wire has about seven
# times the resistance of met3 and met4 at the slow corner, and a few
# hundred microns there put the slew at the next cell over the limit.
# laypnr's set_net_routing holds them to met3 and met4, with only the
# ways into pins below.

set upper_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    set tree_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            incr tree_loads
        }
    }
    if {$loads > 0 && $loads == $tree_loads} {
        lappend upper_nets [$net getName]
    }
}
if {[llength $upper_nets]} {
    set_net_routing -layers met3-met4 [get_nets $upper_nets]
}
puts "Clock layers: [llength $upper_nets] tree nets above the leaves held to met3 and met4"
