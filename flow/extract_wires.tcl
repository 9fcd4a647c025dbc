# ----------------------------------------------------------------
# extract_wires.tcl: extraction with each corner's own wire rules
# ----------------------------------------------------------------
# RC_RULES names the kit's rules without their ending (.max.calibre and
# the like).

# Each timing corner gets the rules of its own wires, as sign-off reads
# them: maximum at the slow corner, nominal at the typical one, minimum at
# the fast one. A session with a single corner takes single_rules.
proc write_corner_spefs {spef_base {single_rules max}} {
    set corners [sta::corners]
    set files {}
    foreach corner $corners {
        set name [$corner name]
        if {[llength $corners] == 1} {
            set rules $single_rules
        } else {
            set rules [dict get {slow max typical nom fast min} $name]
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RC_RULES).$rules.calibre
        write_spef $spef_base.$rules
        lappend files $name $spef_base.$rules
    }
    return $files
}

proc read_corner_spefs {files {keep 0}} {
    foreach {name file} $files {
        if {[llength $files] == 2} {
            read_spef $file
        } else {
            read_spef -corner $name $file
        }
        if {!$keep} {
            file delete $file
        }
    }
}

proc extract_corners {spef_base {single_rules max}} {
    read_corner_spefs [write_corner_spefs $spef_base $single_rules]
}
