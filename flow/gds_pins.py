# Pin shapes of the top cell drawn on their metal as well (KLayout script)
# The stream writes each pin on its layer's pin purpose (datatype 2) only, with
# its label on the text purpose (25). The decks take a port from a label that
# lies on drawn metal (datatype 0), so every pin shape is copied there.

import pya

PIN = 2
DRAWING = 0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN:
        continue
    drawing = layout.layer(info.layer, DRAWING)
    for shape in top.shapes(index).each(pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths):
        top.shapes(drawing).insert(shape)
        copied += 1

# no dates in the stream, so that one layout always gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"gds_pins.py: {copied} pin shapes of {top.name} drawn on their metal, {output} written")
