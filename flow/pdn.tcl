# ----------------------------------------------------------------
# pdn.tcl: rails, channel straps and block supply straps
# ----------------------------------------------------------------
# met1 rails follow the rows, met4 straps run north to south in the
# channel, the gaps and the outer strips, and met5 straps run west to
# east over the whole block, SRAMs included. The met5 straps are the
# block's supply pins, which the top's grid joins at their west and east
# ends. Each SRAM's met4 supply rails (vccd1, vssd1) join the met5 straps
# that cross them.
#
# A 3.2 um met5 strap across 4.5 mm is about 40 ohm. With 8 mW per SRAM
# and about as much again in the logic (some 0.14 A at 1.8 V over 60
# straps a rail), a strap fed at both ends drops about 11 mV in its
# middle, 0.6% of the supply, which leaves most of the 3% for met4, the
# vias and the rails.

# ================================================================
# Supply nets
# ================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ================================================================
# Standard-cell grid
# ================================================================

define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 3.20 -pitch 27.20 -offset 13.60

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ================================================================
# SRAMs
# ================================================================

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_connect -grid sram -layers {met4 met5}
