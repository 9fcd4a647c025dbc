# ----------------------------------------------------------------
# test_net_repair.tcl: buffer trees on scan_en and test_mode
# ----------------------------------------------------------------
# Under case analysis the timer gives the test control nets no slew, so
# repair leaves them with all their loads and timing repair strips the
# buffers that they have, while sign-off holds their slew to the limit
# in every mode. Case analysis is lifted for one repair on placement
# estimates, and set again to the functional mode's values, as the
# flow's constraints give them. No later repair sees these nets, so this
# one keeps 30% of the limit in hand and cuts wires over 600 um, against
# the detours of routing round the SRAM rows, and the trees' buffers are
# kept from later repairs. Timing repair must follow, because the lifted
# case also puts the reset inputs' paths back into the repair's view of
# the reset trees, and the wire limit buffers other long nets too.

set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -slew_margin 30 -max_wire_length 600
set_case_analysis 0 $test_ports
estimate_parasitics -placement

# Buffers and inverters from the test ports to the test pins
set nets  [get_nets -of_objects $test_ports]
set cells {}
while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {__(clk)?(buf|inv)} [get_property $cell ref_name]] && [lsearch -exact $cells $cell] < 0} {
            lappend cells $cell
            lappend next {*}[get_nets -quiet -of_objects \
                [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    set nets $next
}
set_dont_touch $cells
puts "Test nets: [llength $cells] buffers and inverters kept"
