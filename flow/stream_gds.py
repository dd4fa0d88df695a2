# GDS from the routed DEF and the cell layouts, and a picture of the block
# Run as: klayout -zz -rd in_def=... -rd lefs="..." -rd cells="..." -rd tech=...
#         -rd top=... -rd allow_empty=REGEX -rd gds=OUT.gds -rd png=OUT.png -r flow/stream_gds.py

import re
import sys

import pya

PICTURE_WIDTH = 800


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


# Reader settings from the platform's technology, with the LEFs given in full
# The .lyt names its LEFs relative to the DEF's folder. Given absolute paths,
# the DEF can be read from any folder without losing its vias.
technology = pya.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

# Placement blockages
# The notch's placement blockage would come out as a box on the PLACEMENT
# BLOCKAGE layer (31/0) inside the notch, which the neighbour's bank owns.
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    fail(f"the DEF has no cell {top}")  # noqa: F821

# Cell outlines for the picture, before the LEF views are dropped
outlines = {cell.name: cell.bbox() for cell in layout.each_cell()}

# LEF views out, cell layouts in
# KLayout names the vias of the LEF VIA_*, and those stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():  # noqa: F821
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top)  # noqa: F821
stream_top.copy_tree(layout.cell(top))  # noqa: F821

# Cells without a layout
# A macro whose master has no GDS stays an empty black box when its name
# matches allow_empty. Any other empty cell stops the stream.
allowed = re.compile(allow_empty)  # noqa: F821
black_boxes = []
errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            black_boxes.append(cell.cell_index())
            print(f"stream_gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream_gds: {cell.name} has no layout", file=sys.stderr)
            errors += 1
for cell in stream.each_cell():
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"stream_gds: orphan cell {cell.name}", file=sys.stderr)
        errors += 1
if errors:
    fail(f"{errors} cells without a layout or parent")

via_count = 0
for index in stream.layer_indexes():
    info = stream.get_info(index)
    if info.datatype == 0 and info.layer in (21, 25, 35, 45, 55, 65, 75, 85):
        via_count += sum(1 for _ in stream_top.begin_shapes_rec(index))
if via_count == 0:
    fail("the layout has no vias")
stream.write(gds)  # noqa: F821
print(f"stream_gds: wrote {gds}, {via_count} via shapes")  # noqa: F821

# Picture
# The black boxes get their outline on the DIEAREA layer so that the macros
# show. Only the picture's copy of the layout gets them.
outline_layer = stream.layer(235, 0)
for instance in stream_top.each_inst():
    if instance.cell_index in black_boxes:
        name = stream.cell(instance.cell_index).name
        stream_top.shapes(outline_layer).insert(outlines[name].transformed(instance.trans))

view = pya.LayoutView()
view.show_layout(stream, False)
view.set_config("background-color", "#ffffff")
view.clear_layers()
layer_colors = [
    ((235, 0), 0x000000, False),
    ((90, 0), 0xd8d8d8, True),
    ((80, 0), 0xc0c0c0, True),
    ((70, 0), 0x1b9e77, True),
    ((60, 0), 0x7570b3, True),
    ((50, 0), 0xd95f02, True),
    ((40, 0), 0xe7298a, True),
    ((30, 0), 0x66a61e, True),
    ((20, 0), 0x377eb8, True),
]
for (number, datatype), color, filled in reversed(layer_colors):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if filled else 1
    node.width = 1 if filled else 2
    view.insert_layer(view.end_layers(), node)
view.max_hier_levels = 1
view.zoom_fit()
box = stream_top.bbox()
height = round(PICTURE_WIDTH * box.height() / box.width())
view.save_image(png, PICTURE_WIDTH, height)  # noqa: F821
print(f"stream_gds: wrote {png}, {PICTURE_WIDTH} x {height} px")  # noqa: F821
