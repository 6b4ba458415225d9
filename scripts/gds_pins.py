# Run by klayout -b -r with -rd input=GDS -rd output=GDS.
import sys

import pya

# sky130 layer numbers of li1 and met1 to met5, with their pin and drawing datatypes
METALS = (67, 68, 69, 70, 71, 72)
PIN = 16
DRAWING = 20

layout = pya.Layout()
layout.read(input)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds pins: {len(tops)} top cells in {input}")
top = tops[0]

copied = 0
for number in METALS:
    pin_layer = layout.find_layer(number, PIN)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING)
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawing_layer).insert(shape)
        copied += 1

if copied == 0:
    sys.exit(f"gds pins: no pin shape in the top cell {top.name}")
layout.write(output)
print(f"gds pins: {copied} pin shapes of {top.name} copied to the drawing datatype")
