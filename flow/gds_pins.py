import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
pin_datatype = int(globals().get("pin_datatype", "251"))
drawn_datatype = int(globals().get("drawn_datatype", "0"))

# Pin shapes of the top cell are copied onto the drawn datatype of their
# layer. The merged GDS carries them on the pin datatype only, which the DRC
# deck and an abutting block's wires do not see as metal.
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, drawn_datatype)
    shapes = top.shapes(index)
    for shape in shapes.each(pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths):
        top.shapes(drawn).insert(shape)
        copied += 1

if copied == 0:
    raise SystemExit(f"no pin shapes on datatype {pin_datatype} in {input}")
layout.write(output)
print(f"copied {copied} pin shapes from datatype {pin_datatype} to {drawn_datatype}")
