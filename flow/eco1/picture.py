# =============================================================================
# picture.py : picture of the area that the ECO changed
# =============================================================================

# Run as: klayout -zz -r flow/eco1/picture.py -rd gds=GDS -rd lyp=LYP
#   -rd boxes_file=FILE -rd out_file=PNG
# FILE holds a line per new cell: name, cell, and its box in um.

import pya

# New cells, drawn on a layer of their own over the layout
boxes = []
with open(boxes_file) as listing:
    for line in listing:
        fields = line.split()
        if len(fields) != 6:
            raise RuntimeError("picture.py: unreadable line: " + line)
        boxes.append(pya.DBox(*[float(value) for value in fields[2:]]))
if not boxes:
    raise RuntimeError("picture.py: no new cells listed")

view = pya.LayoutView()
view.load_layout(gds, lyp, True)
view.max_hier()
cellview = view.cellview(0)
layout = cellview.layout()
marker_layer = layout.layer(pya.LayerInfo(1000, 0, "ECO cells"))
shapes = cellview.cell.shapes(marker_layer)
for box in boxes:
    shapes.insert(box)

# The marker layer in a solid bright colour, above the rest
properties = pya.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.fill_color = 0xFF2020
properties.frame_color = 0xFFFF00
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)

# The area of the new cells, with a margin
area = boxes[0]
for box in boxes[1:]:
    area = area + box
area = area.enlarged(8.0, 8.0)
view.zoom_box(area)
width = 600
height = int(width * area.height() / area.width())
view.save_image(out_file, width, height)
