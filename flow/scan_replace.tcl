# ----------------------------------------------------------------
# scan_replace.tcl: every flip-flop swapped for its scan twin
# ----------------------------------------------------------------
# Each sky130_fd_sc_hd flip-flop has a scan twin of the same name with an
# s in front (dfxtp_1 to sdfxtp_1, dfrtp_2 to sdfrtp_2, edfxtp_1 to
# sedfxtp_1). The scan enable goes to scan_en. Until the chains are
# stitched each scan input reads the flop's own output, which holds the
# flop in shift and leaves no input open.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 931 "No net scan_en."
}

set swapped 0
array set count {}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master -> library cell]} {
        continue
    }

    set twin [$db findMaster "${library}s${cell}"]
    if {$twin eq "NULL"} {
        utl::error FLW 932 "No scan twin for [$inst getName] of $master."
    }

    set output [$inst findITerm Q]
    set loop [$output getNet]
    if {$loop eq "NULL"} {
        set loop [odb::dbNet_create $block "[$inst getName]_scan_loop"]
        $output connect $loop
    }

    # The twin has two pins more, so it replaces the flop as a new instance
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
            $iterm disconnect
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect $loop
    odb::dbInst_destroy $inst
    $scan rename $name

    incr swapped
    incr count($master)
}

foreach name [lsort [array names count]] {
    puts [format "Scan swap: %6d %s" $count($name) $name]
}
puts "Scan swap: $swapped flip-flops now scan flip-flops"

# Any plain flip-flop left would be missing from the chains
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain > 0} {
    utl::error FLW 934 "$plain flip-flops have no scan twin."
}
