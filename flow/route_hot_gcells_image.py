# ============================================================================
# route_hot_gcells_image.py  Congestion map of the hot gcells' window
# ============================================================================

import csv
import os
import sys

import pya


# The viewer exits with status 0 on SystemExit with a message, so a failure
# exits explicitly.
def fail(message):
    sys.stderr.write("route_hot_gcells_image: FAIL %s\n" % message)
    sys.exit(1)


# Tables of the two runs of route_hot_gcells.tcl, named by release
releases = [measured, reference]
folders = [os.path.join(hot_dir, name) for name in releases]
for folder in folders:
    for table in ("grid.tsv", "cells.tsv", "boxes.tsv"):
        if not os.path.isfile(os.path.join(folder, table)):
            fail("missing %s" % os.path.join(folder, table))


def read_table(path, numeric):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail("%s holds no row" % path)
    for row in rows:
        for field in numeric:
            try:
                row[field] = float(row[field])
            except (KeyError, ValueError):
                fail("unparsed row in %s: %s" % (path, row))
    return rows


box_fields = ("x0", "y0", "x1", "y1")
layer_fields = tuple("%s_%s" % (layer, figure) for layer in ("met1", "met2", "met3", "met4")
                     for figure in ("used", "tracks"))
grids = [read_table(os.path.join(folder, "grid.tsv"), box_fields + layer_fields) for folder in folders]
cells = [read_table(os.path.join(folder, "cells.tsv"), box_fields) for folder in folders]
hot = [row for row in read_table(os.path.join(folders[0], "boxes.tsv"), box_fields) if row["class"] == "hot"]
if not hot:
    fail("no hot gcell in %s" % os.path.join(folders[0], "boxes.tsv"))

# ----------------------------------------------------------------------------
# Sheet and panels
# ----------------------------------------------------------------------------
# Two releases side by side, met2 above and the two vertical layers
# together below, all in um of the layout.
left = min(row["x0"] for row in grids[0])
bottom = min(row["y0"] for row in grids[0])
right = max(row["x1"] for row in grids[0])
top = max(row["y1"] for row in grids[0])
width = right - left
height = top - bottom
gap_x = 40.0
gap_y = 45.0
legend_x = 2 * width + gap_x + 30.0

panels = []
for column, release in enumerate(releases):
    for row, (fields, title) in enumerate(((("met2",), "MET2"), (("met2", "met4"), "MET2 + MET4"))):
        offset = pya.DVector(column * (width + gap_x) - left, -row * (height + gap_y) - bottom)
        panels.append((column, row, release, fields, title, offset))

layout = pya.Layout()
layout.dbu = 0.001
sheet = layout.create_cell("route_hot_gcells")
layers = {}
styles = []


def layer(name, fill, frame=None, pattern=0, line=1):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
        styles.append((layers[name], fill, frame if frame is not None else fill, pattern, line))
    return layers[name]


def put(name, box):
    sheet.shapes(layers[name]).insert(box)


font = pya.TextGenerator.default_generator()


def text(string, x, y, size, name="text"):
    region = font.text(string.upper(), layout.dbu, size / 0.8)
    region.move(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
    sheet.shapes(layers[name]).insert(region)


# Tracks over the gcell's count, from the map's lowest to its highest class
overflow_classes = [
    (-99, -4, "4 OR MORE FREE", 0xf3f3f3),
    (-3, -3, "3 FREE", 0xd9ead3),
    (-2, -2, "2 FREE", 0xb6d7a8),
    (-1, -1, "1 FREE", 0x8fc17a),
    (0, 0, "FULL", 0xffe08a),
    (1, 1, "1 OVER", 0xf6a55b),
    (2, 2, "2 OVER", 0xdf5050),
    (3, 3, "3 OVER", 0x9c0d0d),
    (4, 99, "4 OR MORE OVER", 0x4a0000),
]
for low, high, label, color in overflow_classes:
    layer("over %d" % low, color, color)

cell_styles = [
    ("energy_accumulator", "ACCUMULATOR CELL", 0x1f4e9c),
    ("peak_search", "PEAK SEARCH CELL", 0x0f7a3a),
    ("repair buffer", "REPAIR BUFFER", 0x000000),
    ("spare", "SPARE CELL", 0xb000b0),
    ("other", "OTHER CELL", 0x8a8a8a),
]
for name, label, color in cell_styles:
    layer("cell " + name, color, color)
layer("macro", 0xc8c8c8, 0x505050)
layer("line", 0x000000, 0x000000)
layer("text", 0x000000, 0x000000)


def over_class(value):
    for low, high, label, color in overflow_classes:
        if low <= value <= high:
            return "over %d" % low
    fail("overflow %d out of range" % value)


def cell_class(row):
    if row["kind"] == "repair buffer":
        return "cell repair buffer"
    if row["unit"] in ("energy_accumulator", "peak_search", "spare"):
        return "cell " + row["unit"]
    return "cell other"


# Outlines are drawn as four thin boxes, since a hollow fill pattern still
# shades the picture.
def outline(box, width):
    for edge in (pya.DBox(box.left, box.bottom, box.right, box.bottom + width),
                 pya.DBox(box.left, box.top - width, box.right, box.top),
                 pya.DBox(box.left, box.bottom, box.left + width, box.top),
                 pya.DBox(box.right - width, box.bottom, box.right, box.top)):
        put("line", edge)


def shifted(row, offset, clip=True):
    box = pya.DBox(row["x0"], row["y0"], row["x1"], row["y1"])
    if clip:
        box = box & pya.DBox(left, bottom, right, top)
    return box.moved(offset)


# ----------------------------------------------------------------------------
# Panels
# ----------------------------------------------------------------------------
for column, row, release, fields, title, offset in panels:
    index = releases.index(release)
    for gcell in grids[index]:
        over = sum(gcell[name + "_used"] - gcell[name + "_tracks"] for name in fields)
        put(over_class(int(over)), shifted(gcell, offset))
    # Cell centres on the lower row only, so that the upper row shows the
    # gcells bare
    for cell in cells[index] if row == 1 else []:
        if cell["kind"] == "macro":
            continue
        centre = shifted(cell, offset, False).center()
        if pya.DBox(left, bottom, right, top).moved(offset).contains(centre):
            put(cell_class(cell), pya.DBox(centre.x - 0.6, centre.y - 0.6, centre.x + 0.6, centre.y + 0.6))
    for cell in cells[index]:
        if cell["kind"] != "macro":
            continue
        box = shifted(cell, offset)
        put("macro", box)
        number = cell["name"].split("g_ram[")[1].split("]")[0] if "g_ram[" in cell["name"] else "?"
        text("RAM %s" % number, box.center().x - 8, box.center().y - 3, 5)

        # The macro column's middle corridor, where the window shows it
        if box.top < top + offset.y - 20 and box.width() > 40:
            text("CORRIDOR", box.left + 4, box.top + 6, 4.5)
    for gcell in hot:
        outline(shifted(gcell, offset, False), 1.0)
    outline(pya.DBox(left, bottom, right, top).moved(offset), 0.4)
    text("RELEASE %s, %s" % (release, title), left + offset.x, top + offset.y + 4, 7)

    # Coordinates every 50 um
    for x in range(int(left // 50 + 1) * 50, int(right) + 1, 50):
        text("%d" % x, x + offset.x - 7, bottom + offset.y - 9, 4.5)
        put("line", pya.DBox(x - 0.2, bottom - 2, x + 0.2, bottom).moved(offset))
    if column == 0:
        for y in range(int(bottom // 50 + 1) * 50, int(top) + 1, 50):
            text("%d" % y, left + offset.x - 20, y + offset.y - 2, 4.5)
            put("line", pya.DBox(left - 2, y - 0.2, left, y + 0.2).moved(offset))

# ----------------------------------------------------------------------------
# Title, legend and scale
# ----------------------------------------------------------------------------
sheet_top = height + 36
text(title_text, 0, sheet_top, 8)
text("GCELL USAGE OVER ITS TRACK COUNT IN THE GLOBAL ROUTE DATABASE, RESERVED TRACKS COUNTED AS USED. X AND Y IN UM", 0, sheet_top - 12, 4.5)

y = height - 10
text("GCELLS", legend_x, y, 6)
for low, high, label, color in reversed(overflow_classes):
    y -= 10
    put("over %d" % low, pya.DBox(legend_x, y, legend_x + 12, y + 7))
    text(label, legend_x + 16, y + 1, 5)
y -= 14
outline(pya.DBox(legend_x, y, legend_x + 12, y + 7), 1.0)
text("3 OVER IN THE REPORT", legend_x + 16, y + 1, 5)
y -= 20
text("CELL CENTRES, LOWER ROW", legend_x, y, 6)
for name, label, color in cell_styles:
    y -= 10
    put("cell " + name, pya.DBox(legend_x + 4.5, y + 2.5, legend_x + 7.5, y + 5.5))
    text(label, legend_x + 16, y + 1, 5)
y -= 10
put("macro", pya.DBox(legend_x, y, legend_x + 12, y + 7))
text("ACCUMULATOR RAM", legend_x + 16, y + 1, 5)

y -= 24
put("text", pya.DBox(legend_x, y, legend_x + 50, y + 1.5))
put("text", pya.DBox(legend_x, y - 2, legend_x + 1, y + 3.5))
put("text", pya.DBox(legend_x + 49, y - 2, legend_x + 50, y + 3.5))
text("50 UM", legend_x + 15, y + 5, 5)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for setting, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("grid-show-ruler", "false"), ("cell-box-visible", "false")):
    view.set_config(setting, value)
for index, fill, frame, pattern, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

extent = sheet.dbbox()
margin = 12.0
extent = pya.DBox(extent.left - margin, extent.bottom - margin, extent.right + margin, extent.top + margin)
pixels_per_um = float(scale)
view.zoom_box(extent)
view.save_image(image, int(extent.width() * pixels_per_um), int(extent.height() * pixels_per_um))
print("route_hot_gcells_image: wrote %s" % image)
