# ----------------------------------------------------------------
# global_place_post.tcl: placer's own buffers out of the lanes
# ----------------------------------------------------------------

source [file join [file dirname [info script]] lane_groups.tcl]

# Timing-driven global placement buffers nets as it goes, and its buffers
# join no group, so the fences pushed them into the corridor and the
# strips (run R26). They are taken out again here; the repair that
# follows buffers the nets anew, and its buffers join their lanes before
# legalization. The placement keeps the placer's timing weights.
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[lane_added_cell $inst] && [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
    }
}
puts "Global placement: [llength $buffers] buffers of the placer removed"
if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
}

# The port registers beside their pins (plan 5.4), outside every fence
if {$::env(PORT_REGISTERS)} {
    source [file join [file dirname [info script]] port_registers.tcl]
}
