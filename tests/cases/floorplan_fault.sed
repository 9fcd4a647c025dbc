# ----------------------------------------------------------------
# floorplan_fault.sed: deliberate faults for the floorplan check
# ----------------------------------------------------------------
# Turns the first north-row SRAM the wrong way up, so that its dout1
# faces the north edge, and widens the die by 0.96 um on the east side.
0,/u_bank_north\.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( \([0-9]*\) \([0-9]*\) ) FS ;/s//u_bank_north.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( \1 \2 ) N ;/
s/^DIEAREA ( 0 0 ) ( 4519040 \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( 4520000 \1 ) ;/
