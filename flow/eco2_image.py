# ============================================================================
# eco2_image.py  Picture of the ECO 2 nets over the spare set
# ============================================================================

import csv
import os
import re
import sys

import pya


# The viewer exits with status 0 on SystemExit with a message, so a failure
# exits explicitly.
def fail(message):
    sys.stderr.write("eco2_image: FAIL %s\n" % message)
    sys.exit(1)


def parameter(name):
    value = globals().get(name)
    if value is None or str(value) == "":
        fail("parameter %s is not set (-rd %s=...)" % (name, name))
    return str(value)


table_folder = parameter("table_dir")
image_file = parameter("image")
title = parameter("title_text")
subtitle = parameter("subtitle")
try:
    pixels_per_um = float(parameter("scale"))
except ValueError:
    pixels_per_um = 0.0
if not pixels_per_um > 0:
    fail("scale must be pixels per um, not %s" % scale)


def read_table(name, numeric):
    path = os.path.join(table_folder, name)
    if not os.path.isfile(path):
        fail("missing %s" % path)
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail("%s holds no row" % path)
    for row in rows:
        for field in numeric:
            try:
                row[field] = float(row[field])
            except (KeyError, TypeError, ValueError):
                fail("unparsed row in %s: %s" % (path, row))
    return rows


box_fields = ("x0", "y0", "x1", "y1")
window_row = read_table("window.tsv", box_fields)[0]
cells = read_table("cells.tsv", box_fields)
wires = read_table("wires.tsv", box_fields)
pins = read_table("pins.tsv", box_fields)

window = pya.DBox(window_row["x0"], window_row["y0"], window_row["x1"], window_row["y1"])
if window.empty() or window.width() <= 0 or window.height() <= 0:
    fail("empty window in window.tsv")


def box_of(row):
    return pya.DBox(row["x0"], row["y0"], row["x1"], row["y1"])


# ----------------------------------------------------------------------------
# Classes and net colours
# ----------------------------------------------------------------------------
cell_styles = [
    ("fill", "FILL AND TAP CELL", 0xf4f4f4, 0xe4e4e4),
    ("other", "OTHER CELL", 0xc8c8c8, 0x8c8c8c),
    ("apb", "APB REGISTER LOGIC", 0xaed3f5, 0x5e8fc0),
    ("changed", "CHANGED FUNCTIONAL CELL", 0xff9a1f, 0x8a4b00),
    ("unused_spare", "UNUSED SPARE CELL", 0xc39be6, 0x6c3a96),
    ("used_spare", "USED SPARE CELL", 0xe8282b, 0x7a0000),
    ("macro", "MACRO", 0xd8d8d8, 0x505050),
]
class_names = [name for name, label, fill, frame in cell_styles]
for cell in cells:
    if cell["class"] not in class_names:
        fail("unknown class %s of cell %s" % (cell["class"], cell["name"]))
for needed in ("used_spare", "changed"):
    if not any(cell["class"] == needed for cell in cells):
        fail("no cell of class %s in cells.tsv" % needed)

net_colors = [0x000000, 0x1f4fff, 0x00a03c, 0xe000c8, 0x00b4c8, 0x8b4a12, 0x9a9a00, 0x5a5a5a]
nets = sorted(set(row["net"] for row in wires))
if len(nets) > len(net_colors):
    fail("%d nets, colours for %d" % (len(nets), len(net_colors)))
for row in pins:
    if row["net"] not in nets:
        fail("pin %s/%s on net %s without wire" % (row["instance"], row["pin"], row["net"]))


# Tie-low net first, in black
def net_order(name):
    ties = [row for row in pins if row["net"] == name and row["direction"] == "output"
            and any(cell["name"] == row["instance"] and cell["class"] == "used_spare"
                    and "conb" in cell["master"] for cell in cells)]
    return (0 if ties else 1, name)


nets.sort(key=net_order)
color_of = dict(zip(nets, net_colors))

thin_layers = ("li1", "met1", "met2")
thick_layers = ("met3", "met4")
for row in wires:
    if row["kind"] == "wire" and row["layer"] not in thin_layers + thick_layers:
        fail("wire of %s on layer %s, drawn for li1 to met4 only" % (row["net"], row["layer"]))
    if row["kind"] not in ("wire", "via"):
        fail("unknown kind %s in wires.tsv" % row["kind"])

# ----------------------------------------------------------------------------
# Sheet and layers
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.dbu = 0.001
sheet = layout.create_cell("eco2_nets")
layers = {}
styles = []


def layer(name, fill, frame=None, line=1):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
        styles.append((layers[name], fill, frame if frame is not None else fill, line))
    return layers[name]


def put(name, box):
    if not box.empty() and box.width() > 0 and box.height() > 0:
        sheet.shapes(layers[name]).insert(box)


font = pya.TextGenerator.default_generator()


# Capital height in sheet units
def text(string, x, y, size, name="text"):
    region = font.text(string.upper(), layout.dbu, size / 0.7)
    region.move(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
    sheet.shapes(layers[name]).insert(region)


def text_width(string, size):
    return font.text(string.upper(), layout.dbu, size / 0.7).bbox().width() * layout.dbu


# Later layers drawn on top
for name, label, fill, frame in cell_styles:
    layer("cell " + name, fill, frame)
for net in nets:
    layer("wire " + net, color_of[net], color_of[net])
layer("via", 0xffffff, 0x000000)
for net in nets:
    layer("pin " + net, color_of[net], 0x000000)
layer("sample", 0x606060, 0x606060)
layer("pin sample", 0x606060, 0x000000)
layer("frame", 0x8c8c8c, 0x8c8c8c)
layer("line", 0x000000, 0x000000)
layer("text", 0x000000, 0x000000)


def outline(box, width, name="line"):
    for edge in (pya.DBox(box.left, box.bottom, box.right, box.bottom + width),
                 pya.DBox(box.left, box.top - width, box.right, box.top),
                 pya.DBox(box.left, box.bottom, box.left + width, box.top),
                 pya.DBox(box.right - width, box.bottom, box.right, box.top)):
        put(name, edge)


# ----------------------------------------------------------------------------
# Panels
# ----------------------------------------------------------------------------
# Window at full size, insets enlarged
# Wire, via and pin sizes in pixels
pixel = 1.0 / pixels_per_um


def hull(rows, margin):
    box = pya.DBox()
    for row in rows:
        box += box_of(row)
    return box.enlarged(margin, margin) & window


spares = [cell for cell in cells if cell["class"] in ("used_spare", "unused_spare")]
changed = [cell for cell in cells if cell["class"] == "changed"]
spare_box = hull(spares, 2.0)
changed_box = hull(changed, 3.0)
inset_width = 100.0
magnify = min(inset_width / spare_box.width(), inset_width / changed_box.width(), 4.0)

gap = 16.0
label_height = 5.0
column_x = window.width() + gap
panels = [
    ("main", window, 1.0, pya.DPoint(0.0, 0.0)),
    ("A", spare_box, magnify, pya.DPoint(column_x, window.height() - spare_box.height() * magnify)),
]
panels.append(("B", changed_box, magnify,
               pya.DPoint(column_x, panels[1][3].y - gap - label_height - changed_box.height() * magnify)))


def placer(source, factor, origin):
    def place(box):
        clipped = box & source
        if clipped.empty():
            return pya.DBox()
        return pya.DBox(origin.x + (clipped.left - source.left) * factor,
                        origin.y + (clipped.bottom - source.bottom) * factor,
                        origin.x + (clipped.right - source.left) * factor,
                        origin.y + (clipped.top - source.bottom) * factor)
    return place


def centred(x, y, size):
    return pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2)


for name, source, factor, origin in panels:
    place = placer(source, factor, origin)
    inset = name != "main"
    thin = (2.5 if inset else 1.5) * pixel
    thick = (4.5 if inset else 3.0) * pixel

    for class_name in class_names:
        for cell in cells:
            if cell["class"] == class_name:
                put("cell " + class_name, place(box_of(cell)))

    # Wires along their centre lines
    for row in wires:
        if row["kind"] != "wire":
            continue
        box = place(box_of(row))
        if box.empty():
            continue
        width = thick if row["layer"] in thick_layers else thin
        centre = box.center()
        if box.width() >= box.height():
            drawn = pya.DBox(box.left, centre.y - width / 2, box.right, centre.y + width / 2)
        else:
            drawn = pya.DBox(centre.x - width / 2, box.bottom, centre.x + width / 2, box.top)
        put("wire " + row["net"], drawn)
    for row in wires:
        if row["kind"] == "via" and source.contains(box_of(row).center()):
            centre = place(box_of(row)).center()
            put("via", centred(centre.x, centre.y, (5.0 if inset else 3.0) * pixel))
    for row in pins:
        if source.contains(box_of(row).center()):
            centre = place(box_of(row)).center()
            put("pin " + row["net"], centred(centre.x, centre.y, (8.0 if inset else 4.5) * pixel))

    frame = pya.DBox(origin.x, origin.y, origin.x + source.width() * factor, origin.y + source.height() * factor)
    outline(frame, 1.2 * pixel, "frame")

# Insets marked on the main panel
main_place = placer(window, 1.0, pya.DPoint(0.0, 0.0))
for name, source, factor, origin in panels[1:]:
    box = main_place(source)
    outline(box, 1.5 * pixel, "frame")
    text(name, box.right + 1.5, box.center().y - 2.0, 4.0)

# ----------------------------------------------------------------------------
# Cell names in the insets
# ----------------------------------------------------------------------------
# Names at the inset's right edge
def spare_parts(name):
    match = re.match(r"^(spare_[a-z_]+_\d+)_(.+)$", name)
    if not match:
        fail("spare cell %s is not named set_number_kind" % name)
    return match.groups()


def short_name(cell):
    name = cell["name"]
    master = cell["master"].split("__")[-1]
    if cell["class"] == "changed":
        register = cell["register"].split(".")[-1].split("$")[0]
        return "%s %s\nTO %s" % (name.split(".")[-1], master, register)
    part = spare_parts(name)[1]
    return part if part.endswith(master) else "%s %s" % (part, master)


label_size = 3.4
line_pitch = 5.0
label_width = 0.0
for name, source, factor, origin in panels[1:]:
    place = placer(source, factor, origin)
    named = sorted((cell for cell in cells if cell["class"] in ("used_spare", "changed")
                    and source.contains(box_of(cell).center())), key=lambda cell: -cell["y0"])
    right = origin.x + source.width() * factor
    slots = []
    for cell in named:
        box = place(box_of(cell))
        lines = short_name(cell).split("\n")
        label_width = max(label_width, max(text_width(line, label_size) for line in lines))
        y = box.center().y
        for taken in slots:
            if abs(y - taken) < line_pitch * len(lines) + 2.0:
                y = taken - (line_pitch * len(lines) + 2.0)
        slots.append(y)
        put("line", pya.DBox(box.right, box.center().y - 0.5 * pixel, right + 3.0, box.center().y + 0.5 * pixel))
        if abs(y - box.center().y) > pixel:
            put("line", pya.DBox(right + 2.5, min(y, box.center().y), right + 3.0, max(y, box.center().y)))
        for number, line in enumerate(lines):
            text(line, right + 5.0, y - label_size / 2 - number * line_pitch, label_size)

# Panel titles
spare_sets = sorted(set(spare_parts(cell["name"])[0] for cell in cells if cell["class"] == "used_spare"))
text("A  SPARE SET %s, %.1f TIMES" % (" ".join(spare_sets), magnify), column_x, panels[1][3].y + spare_box.height() * magnify + 2.0, 3.5)
text("B  CHANGED CELLS, %.1f TIMES" % magnify, column_x, panels[2][3].y + changed_box.height() * magnify + 2.0, 3.5)

# ----------------------------------------------------------------------------
# Coordinates and scale
# ----------------------------------------------------------------------------
step = 50
for y in range(int(window.bottom // step + 1) * step, int(window.top) + 1, step):
    mark = y - window.bottom
    put("line", pya.DBox(-2.0, mark - 0.5 * pixel, 0.0, mark + 0.5 * pixel))
    text("%d" % y, -2.5 - text_width("%d" % y, label_size), mark - 1.5, label_size)
for x in range(int(window.left // 20 + 1) * 20, int(window.right) + 1, 20):
    mark = x - window.left
    put("line", pya.DBox(mark - 0.5 * pixel, -2.0, mark + 0.5 * pixel, 0.0))
    text("%d" % x, mark - text_width("%d" % x, label_size) / 2, -6.5, label_size)


def scale_bar(x, y, length, label):
    put("text", pya.DBox(x, y, x + length, y + 2 * pixel))
    put("text", pya.DBox(x, y - 1.0, x + 2 * pixel, y + 2.0))
    put("text", pya.DBox(x + length - 2 * pixel, y - 1.0, x + length, y + 2.0))
    text(label, x + length + 2.0, y - 1.0, label_size)


scale_bar(column_x, panels[2][3].y - 8.0, 5.0 * magnify, "5 UM IN A AND B")

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
legend_x = column_x + max(spare_box.width(), changed_box.width()) * magnify + label_width + 10.0
y = window.height() - 4.0
text("CELLS", legend_x, y, 4.0)
for class_name, label, fill, frame in reversed(cell_styles):
    if not any(cell["class"] == class_name for cell in cells):
        continue
    y -= 7.0
    put("cell " + class_name, pya.DBox(legend_x, y, legend_x + 8.0, y + 4.5))
    text(label, legend_x + 11.0, y + 0.7, label_size)

y -= 12.0
text("NETS", legend_x, y, 4.0)
for net in nets:
    y -= 7.0
    put("wire " + net, pya.DBox(legend_x, y + 1.5, legend_x + 8.0, y + 1.5 + 3.0 * pixel))
    text(net, legend_x + 11.0, y + 0.7, label_size)

y -= 12.0
text("MARKS", legend_x, y, 4.0)
y -= 7.0
put("sample", pya.DBox(legend_x, y + 1.5, legend_x + 8.0, y + 1.5 + 1.5 * pixel))
thin_used = [name for name in thin_layers if any(row["layer"] == name for row in wires)]
text(", ".join(thin_used).upper(), legend_x + 11.0, y + 0.7, label_size)
y -= 7.0
put("sample", pya.DBox(legend_x, y + 1.5, legend_x + 8.0, y + 1.5 + 3.0 * pixel))
text("MET3, MET4", legend_x + 11.0, y + 0.7, label_size)
y -= 7.0
put("via", centred(legend_x + 4.0, y + 2.0, 3.0 * pixel))
text("VIA", legend_x + 11.0, y + 0.7, label_size)
y -= 7.0
put("pin sample", centred(legend_x + 4.0, y + 2.0, 4.5 * pixel))
text("PIN ON A LISTED NET", legend_x + 11.0, y + 0.7, label_size)

y -= 14.0
scale_bar(legend_x, y, 10.0, "10 UM")

# Title and source
legend_labels = [label for name, label, fill, frame in cell_styles] + nets + ["PIN ON A LISTED NET"]
sheet_right = legend_x + 11.0 + max(text_width(label, label_size) for label in legend_labels)
title_size = min(6.0, (sheet_right + 12.0) / max(1.0, text_width(title, 1.0)))
text(title, -12.0, window.height() + 20.0, title_size)
text(subtitle, -12.0, window.height() + 12.0, label_size)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for setting, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("grid-show-ruler", "false"), ("cell-box-visible", "false"),
                       ("text-visible", "false")):
    view.set_config(setting, value)
for index, fill, frame, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

extent = sheet.dbbox()
margin = 5.0
extent = pya.DBox(extent.left - margin, extent.bottom - margin, extent.right + margin, extent.top + margin)
view.zoom_box(extent)
width = int(round(extent.width() * pixels_per_um))
height = int(round(extent.height() * pixels_per_um))
view.save_image(image_file, width, height)
if not os.path.isfile(image_file) or os.path.getsize(image_file) == 0:
    fail("no picture written to %s" % image_file)
print("eco2_image: wrote %s, %d by %d pixels" % (image_file, width, height))
