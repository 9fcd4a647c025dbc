# ----------------------------------------------------------------
# gds_pins.py: top-level pin shapes copied to drawn metal
# ----------------------------------------------------------------
# Run as: klayout -zz -rd gds_file=FILE -r gds_pins.py (rewrites FILE)

import pya

PIN_PURPOSE = 16
DRAWING_PURPOSE = 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()

copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN_PURPOSE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_PURPOSE)
    pins = top.shapes(pin_layer)
    drawing = top.shapes(drawing_layer)
    for shape in pins.each():
        drawing.insert(shape)
    print(f"GDS pins: {pins.size():6d} {name} pin shapes copied to {number}/{DRAWING_PURPOSE}")
    copied += pins.size()

if copied == 0:
    raise SystemExit("GDS pins: no pin shapes in the top cell")

layout.write(gds_file)
print(f"GDS pins: {copied} shapes in {top.name}")
