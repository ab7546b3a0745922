import os
import re

import pya

# COLOURS
background = 0xffffff
die_fill = 0xe4e4e4
partition_fill = 0xd6e2f0
partition_frame = 0x1a3c78
partition_cells = 0x4f7fb8
top_cells = 0xe07b1a
sram_fill = 0x5a5a5a
pin_edge = 0xe01e1e
routing = 0xbcbcbc

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
size = int(width)
pixel = top.bbox().width() / size

# MACRO LEFS
# The fakeram macros stand in the GDS as empty cells, so their outline and pin edge are drawn from their LEF.
# The GDS stage's tech file beside the GDS lists the LEFs that the level was streamed with: klayout.lyt,
# or the one that -rd tech names (the B0 GDS's b0_klayout.lyt).
folder = os.path.dirname(os.path.realpath(gds))
tech = open(os.path.join(folder, globals().get("tech", "klayout.lyt"))).read()
lef_files = [os.path.normpath(os.path.join(folder, path)) for path in re.findall(r"<lef-files>([^<]+)</lef-files>", tech)]

macros = {}
for path in lef_files:
    name = None
    use = None
    for line in open(path):
        words = line.replace(";", " ").split()
        keyword = words[0] if words else ""
        if keyword == "MACRO":
            name = words[1]
            macros[name] = {"size": None, "pins": []}
        elif keyword == "SIZE" and name:
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            use = "SIGNAL"
        elif keyword == "USE":
            use = words[1]
        elif keyword == "OBS":
            use = None
        elif keyword == "RECT" and name and use == "SIGNAL":
            macros[name]["pins"].append([float(value) for value in words[1:5]])

# DRAWING LAYERS
die_layer = layout.layer(1000, 0)
partition_layer = layout.layer(1001, 0)
partition_cell_layer = layout.layer(1002, 0)
top_cell_layer = layout.layer(1003, 0)
sram_layer = layout.layer(1004, 0)
pin_edge_layer = layout.layer(1005, 0)
routing_layer = layout.layer(1006, 0)

# SRAM outlines and pin edges
# The pin edge is the extent of the signal pins, widened into the macro to three pixels so that it shows.
edge = int(3 * pixel)
for cell in layout.each_cell():
    if not cell.is_empty():
        continue
    macro = macros.get(cell.name)
    if not macro or not macro["size"]:
        raise RuntimeError("empty cell %s has no macro in the LEFs of %s" % (cell.name, folder))
    macro_width, macro_height = [int(round(value / layout.dbu)) for value in macro["size"]]
    cell.shapes(sram_layer).insert(pya.Box(0, 0, macro_width, macro_height))
    pins = pya.Box()
    for left, bottom, right, upper in macro["pins"]:
        pins += pya.Box(*[int(round(value / layout.dbu)) for value in (left, bottom, right, upper)])
    if pins.empty():
        continue
    if pins.left == 0:
        pins.right = edge
    elif pins.right == macro_width:
        pins.left = macro_width - edge
    elif pins.bottom == 0:
        pins.top = edge
    else:
        pins.bottom = macro_height - edge
    cell.shapes(pin_edge_layer).insert(pins)

# Cell footprints
# A footprint is the cell's boundary layer. Fillers, tap cells and decaps are left out, so that the density
# of the placed logic shows. A hardened partition is a cell that holds standard cells of its own.
boundary = layout.find_layer(100, 0)
standard_cell = re.compile(r".*_ASAP7_75t_")
blank_cell = re.compile(r"(FILLER|TAPCELL|DECAP)")


def footprints(cell):
    shapes = pya.RecursiveShapeIterator(layout, cell, boundary)
    shapes.max_depth = 1
    shapes.unselect_cells("FILLER*")
    shapes.unselect_cells("TAPCELL*")
    shapes.unselect_cells("DECAP*")
    return pya.Region(shapes).merged()


partitions = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    names = [layout.cell(child).name for child in cell.each_child_cell()]
    if any(standard_cell.match(name) and not blank_cell.match(name) for name in names):
        partitions.append(cell)

for cell in partitions:
    cell.shapes(partition_layer).insert(cell.bbox())
    cell.shapes(partition_cell_layer).insert(footprints(cell))

top.shapes(die_layer).insert(top.bbox())
own_layer = top_cell_layer if partitions else partition_cell_layer
own_fill = die_fill if partitions else partition_fill
die_frame = 0x000000 if partitions else partition_frame
top.shapes(own_layer).insert(footprints(top))

# Signal routing
# The streamer keeps each wire's net as a property, so the supply nets' stripes, rails and via pads are left
# out by name. Vias are cells of their own and are not drawn.
supplies = {"VDD", "VSS"}
for cell in [top] + partitions:
    wires = cell.shapes(routing_layer)
    for number in (20, 30, 40, 50, 60, 70):
        metal = layout.find_layer(number, 0)
        if metal is None:
            continue
        for shape in cell.shapes(metal).each():
            if shape.property(1) not in supplies:
                wires.insert(shape.bbox())

# VIEW
# Only the drawing layers are shown; a layer later in the list is drawn over the ones before it.
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#%06x" % background)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()


def show(source, fill, frame=None, line=0):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.width = line
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)


show("1000/0@1", own_fill, die_frame, 2)
show("1001/0@1", partition_fill, partition_frame, 2)
show("1006/0@1", routing)
show("1002/0@1", partition_cells)
show("1003/0@1", top_cells)
show("1004/0@1", sram_fill, 0x000000, 1)
show("1005/0@1", pin_edge)

# Margin of four pixels, so that the die's frame shows
view.max_hier()
box = top.dbbox().enlarged(4 * pixel * layout.dbu)
view.save_image_with_options(png, size, int(round(size * box.height() / box.width())), 0, 1, 0, box, False)
