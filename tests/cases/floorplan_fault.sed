# ----------------------------------------------------------------
# floorplan_fault.sed: deliberate faults for the floorplan check
# ----------------------------------------------------------------
# Turns the first north-row SRAM the wrong way up, so that its dout1
# faces the north edge, and moves no other object.
0,/u_bank_north\.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( \([0-9]*\) \([0-9]*\) ) FS ;/s//u_bank_north.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( \1 \2 ) N ;/
