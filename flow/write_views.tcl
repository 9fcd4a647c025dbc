# ----------------------------------------------------------------
# write_views.tcl: hand-off views of the routed block
# ----------------------------------------------------------------
# One session writes one kind of view, so that no view mixes corners:
#
#   VIEW=corner  parasitics and Liberty timing model of CORNER, from the
#                wires extracted with RC_RULES and the constraints of
#                SDC_FILE (read on the built tree, without the driving
#                cell that the model would count into every arc)
#   VIEW=sdc     the constraints of SDC_FILE as the tools read them, with
#                the clock latencies and port delays resolved, as
#                fold_engine_MODE.sdc
#   VIEW=block   LEF abstract and Verilog netlists (logic alone, and with
#                supplies)
#
# Settings from the environment: VIEW, ODB_FILE, LIB_FILES, VIEWS_DIR,
# and by view CORNER, RC_RULES, SDC_FILE, MODE.

set view   $::env(VIEW)
set outdir $::env(VIEWS_DIR)
set top    fold_engine

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)

switch $view {
    corner {
        set corner $::env(CORNER)
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RC_RULES)
        write_spef $outdir/${top}_${corner}.spef
        read_spef $outdir/${top}_${corner}.spef

        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
        report_worst_slack -max
        report_worst_slack -min
        write_timing_model -library_name ${top}_${corner} -cell_name $top $outdir/${top}_${corner}.lib
    }
    sdc {
        set ::clock_tree_built 1
        foreach file $::env(SDC_FILE) {
            read_sdc $file
        }
        write_sdc $outdir/${top}_$::env(MODE).sdc
    }
    block {
        write_abstract_lef -bloat_occupied_layers $outdir/$top.lef
        # Fill and tap cells carry no logic and have no simulation model
        set physical {}
        foreach master [[ord::get_db] getLibs] {
            foreach cell [$master getMasters] {
                if {[regexp {__(fill|tapvpwrvgnd)_} [$cell getName]]} {
                    lappend physical [$cell getName]
                }
            }
        }
        write_verilog -remove_cells $physical $outdir/$top.v
        write_verilog -include_pwr_gnd $outdir/$top.pg.v
    }
    default {
        error "write_views: unknown VIEW $view"
    }
}
