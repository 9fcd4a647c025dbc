# ----------------------------------------------------------------
# picture.tcl: layout picture of a DEF
# ----------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(DEF_FILE)

# Cells, macros and pins; the supply grid and tap cells would hide them
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
