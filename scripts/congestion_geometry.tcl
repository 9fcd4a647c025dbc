# ----------------------------------------------------------------
# congestion_geometry.tcl: outlines, feed stages and guides for congestion
# ----------------------------------------------------------------
# Settings come from the environment: ODB_FILE (a global-routed
# database), GEOMETRY_FILE and GUIDE_FILE (outputs). Lengths are in um.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set out   [open $::env(GEOMETRY_FILE) w]

proc box {rect} {
    global unit
    format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / $unit}] [expr {[$rect yMin] / $unit}] \
        [expr {[$rect xMax] / $unit}] [expr {[$rect yMax] / $unit}]
}

# ================================================================
# Outline, macros and pins
# ================================================================

puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $out "macro [$inst getName] [box [$inst getBBox]]"
        incr macros
    }
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            puts $out "pin [$bterm getName] [[$shape getTechLayer] getName] [box $shape]"
        }
    }
}

# ================================================================
# Feed stage registers
# ================================================================

# Stage 1 is named s1_* and stages 2 to 4 stage[k]; each register's
# centre is written, and the reader takes the stage's extent from them
set registers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "u_sample_feed.*" $name] || ![[$inst getMaster] isSequential]} {
        continue
    }
    if {[regexp {^u_sample_feed\.s1_} $name]} {
        set stage 1
    } elseif {![regexp {^u_sample_feed\.stage\\?\[([234])\\?\]} $name -> stage]} {
        continue
    }
    set rect [$inst getBBox]
    puts $out [format "stage %d %.3f %.3f" $stage \
        [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $unit}] [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $unit}]]
    incr registers
}

# ================================================================
# Clock nets with a non-default rule
# ================================================================

set rules [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        puts $out "ndr [$net getName] [$rule getName]"
        dict incr rules [$rule getName]
    }
}
foreach rule [$block getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        puts $out [format "rule %s %s %.3f %.3f %.3f %.3f %s" [$rule getName] [$layer getName] \
            [expr {[$layer_rule getWidth] / $unit}] [expr {[$layer_rule getSpacing] / $unit}] \
            [expr {[$layer getWidth] / $unit}] [expr {[$layer getPitch] / $unit}] [$layer getDirection]]
    }
}
close $out

if {$macros != 12 || $registers == 0 || ![dict size $rules]} {
    puts "error: [file tail $::env(ODB_FILE)] gives $macros macros, $registers feed stage registers, [dict size $rules] rules"
    exit 1
}

write_guides $::env(GUIDE_FILE)
puts "geometry: $macros macros, $registers feed stage registers, rules $rules"
