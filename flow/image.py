# ------------------------------------------------------------------------------
# image.py    Picture of the placed tdec, cells coloured by unit
# ------------------------------------------------------------------------------
#
# klayout -zz -r flow/image.py, with IMAGE_DEF, IMAGE_PNG and IMAGE_LEFS set.
# With IMAGE_CONGESTION naming a global route congestion report, the cells
# are drawn grey and the overflowed routing tiles on top of them.

import os
import re
import pya

PALETTE = [0xe06666, 0x6aa84f, 0x3d85c6, 0xf1c232, 0x8e7cc3, 0xe69138, 0x45818e,
           0xc27ba0, 0x93c47d, 0x6fa8dc, 0xb45f06, 0x674ea7, 0xa61c00, 0x38761d]
MACRO_COLOUR = 0xb7c9d9
PIN_COLOUR = 0x000000

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["IMAGE_LEFS"].split()
lefdef.instance_property_name = "name"

layout = pya.Layout()
layout.read(os.environ["IMAGE_DEF"], options)
top = layout.top_cell()

# The reader leaves standard cells without shapes, so each cell is drawn at
# the size that its LEF gives.
sizes = {}
for path in lefdef.lef_files:
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = pya.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))

# ------------------------------------------------------------------------------
# Boxes by unit
# ------------------------------------------------------------------------------

# A cell's unit is the first part of its hierarchical name. Vias of the
# power grid are instances too, and have no name.
boxes = {}
macros = []
for instance in top.each_inst():
    cell = instance.cell
    name = instance.property("name")
    if name is None:
        continue
    box = sizes[cell.name].transformed(instance.trans)
    if cell.name.startswith("sky130_sram"):
        macros.append(box)
        continue
    if "tapvpwrvgnd" in cell.name:
        continue
    unit = name.replace("\\", "").split("/")[0] if "/" in name else "(top)"
    boxes.setdefault(unit, []).append(box)

units = sorted(boxes, key=lambda unit: -len(boxes[unit]))
drawing = {}
for index, unit in enumerate(units):
    layer = layout.layer(2000 + index, 0)
    shapes = top.shapes(layer)
    for box in boxes[unit]:
        shapes.insert(box)
    drawing[layer] = PALETTE[index % len(PALETTE)]
    print("image.py: %-24s %7d cells  #%06x" % (unit, len(boxes[unit]), drawing[layer]))

macro_layer = layout.layer(1999, 0)
for box in macros:
    top.shapes(macro_layer).insert(box)
drawing[macro_layer] = MACRO_COLOUR

die_layer = layout.layer(1998, 0)
top.shapes(die_layer).insert(top.bbox())
# Signal ports only: the top cell's own pin shapes on met2 and met3.
pin_layer = layout.layer(1997, 0)
for index in layout.layer_indexes():
    if layout.get_info(index).name in ("met2.PIN", "met3.PIN"):
        top.shapes(pin_layer).insert(top.shapes(index))

# Overflowed tiles in three shades, by the overflow of each tile.
congestion = os.environ.get("IMAGE_CONGESTION")
overflow_layers = []
if congestion:
    for index, unit in enumerate(units):
        drawing[layout.layer(2000 + index, 0)] = 0xd9d9d9
    shades = [(1, 0xf6b26b), (3, 0xe06666), (6, 0x990000)]
    overflow_layers = [(layout.layer(1996 - rank, 0), colour) for rank, (_, colour) in enumerate(shades)]
    overflow = None
    tiles = 0
    for line in open(congestion):
        found = re.search(r"overflow:(\d+)", line)
        if found:
            overflow = int(found.group(1))
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found and overflow:
            x0, y0, x1, y1 = (round(float(value) / layout.dbu) for value in found.groups())
            rank = max(rank for rank, (least, _) in enumerate(shades) if overflow >= least)
            top.shapes(overflow_layers[rank][0]).insert(pya.Box(x0, y0, x1, y1))
            tiles += 1
    if tiles == 0:
        raise SystemExit("image.py: no overflowed tile in " + congestion)
    print("image.py: %d overflowed tiles" % tiles)

# Only the boxes drawn in the top cell are shown.
top.clear_insts()

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()

def add_layer(index, colour, fill=True):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)

add_layer(die_layer, 0x808080, fill=False)
add_layer(macro_layer, MACRO_COLOUR)
for layer, colour in drawing.items():
    if layer != macro_layer:
        add_layer(layer, colour)
for layer, colour in overflow_layers:
    add_layer(layer, colour)
add_layer(pin_layer, PIN_COLOUR)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 1600, 1100)
print("image.py: wrote " + os.environ["IMAGE_PNG"])
