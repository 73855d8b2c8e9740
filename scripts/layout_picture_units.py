# ----------------------------------------------------------------
# layout_picture_units.py: PNG of a level's units, macros and pins
# ----------------------------------------------------------------
# klayout -zz -r scripts/layout_picture_units.py -rd shapes=FILE -rd png=FILE
#   [-rd width=PIXELS] [-rd height=PIXELS]
# Run by layout_picture.sh on the shapes of layout_picture_dump.py.
# The legend goes beside or below the die, whichever leaves the die
# larger within the size limits.

import json
import math

import pya

json_file = globals()["shapes"]
png_file = globals()["png"]
width_limit = int(globals().get("width", "900"))
height_limit = int(globals().get("height", "900"))

with open(json_file) as stream:
    picture = json.load(stream)
dbu = 1.0 / picture["dbu"]

# ----------------------------------------------------------------
# Style
# ----------------------------------------------------------------
margin_pixels  = 16
column_pixels  = 270
row_pixels     = 16
text_pixels    = 9
swatch_pixels  = 12

palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#17becf", "#bcbd22", "#393b79", "#e7ba52", "#637939",
           "#f99379", "#7b0a2e", "#a6d854", "#9e9ac8", "#00a087", "#ffd92f"]
neutral_color = "#b4b4b4"
top_color     = "#505050"
block_color   = "#e2e2e2"
memory_color  = "#d6deee"
die_color     = "#f6f6f6"
frame_color   = "#303030"
text_color    = "#101010"
pin_colors    = {"INPUT": "#1040c0", "OUTPUT": "#c01010", "INOUT": "#8020a0"}
neutral_key   = "neutral"
top_key       = "top level"


def tint(color, share):
    value = int(color[1:], 16)
    channels = [(value >> shift) & 255 for shift in (16, 8, 0)]
    mixed = [round(channel + (255 - channel) * share) for channel in channels]
    return "#%02x%02x%02x" % tuple(mixed)


def text_width(string, size):
    return 0.9 * size * len(string)


# ----------------------------------------------------------------
# Units, colours and legend entries
# ----------------------------------------------------------------
cell_area = {key: sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
             for key, boxes in picture["cells"].items()}
total_area = sum(cell_area.values()) or 1
units = sorted((key for key in cell_area if key not in (neutral_key, top_key)),
               key=lambda key: (-cell_area[key], key))
colors = {unit: palette[position % len(palette)] for position, unit in enumerate(units)}
colors[top_key] = top_color
colors[neutral_key] = neutral_color


def macro_color(macro):
    if macro["kind"] == "block":
        return block_color
    if macro["unit"] in colors:
        return tint(colors[macro["unit"]], 0.7)
    return memory_color


entries = []
for key in units + [top_key, neutral_key]:
    if key in cell_area:
        share = 100.0 * cell_area[key] / total_area
        name = "buffers (clock, repair)" if key == neutral_key else key
        entries.append(("cell", key, name, f"{share:.1f} %" if share >= 0.05 else "< 0.1 %"))
for kind, name in (("block", "hard block"), ("memory", "memory, tint of its unit")):
    kinds = [macro for macro in picture["macros"] if macro["kind"] == kind]
    if kinds:
        entries.append(("macro", macro_color(kinds[0]), name, ""))
for io, name in (("INPUT", "input pin"), ("OUTPUT", "output pin"), ("INOUT", "inout pin")):
    if any(pin["io"] == io for pin in picture["pins"]):
        entries.append(("pin", io, name, ""))

# ----------------------------------------------------------------
# Scale and legend placement
# ----------------------------------------------------------------
die = pya.Polygon([pya.Point(x, y) for x, y in picture["die"]])
die_box = die.bbox()
die_width = die_box.width() * dbu
die_height = die_box.height() * dbu

beside_height = (3.0 + len(entries)) * row_pixels
beside_scale = max(die_width / (width_limit - column_pixels - 3 * margin_pixels),
                   die_height / (height_limit - 2 * margin_pixels))
columns = max(1, (width_limit - 2 * margin_pixels) // column_pixels)
column_rows = math.ceil(len(entries) / columns)
below_height = (2.2 + column_rows) * row_pixels
below_scale = max(die_width / (width_limit - 2 * margin_pixels),
                  die_height / (height_limit - 3 * margin_pixels - below_height))
if beside_height + 2 * margin_pixels > height_limit:
    beside_scale = math.inf
beside = beside_scale <= below_scale
scale = beside_scale if beside else below_scale
pixel = scale / dbu
if not math.isfinite(scale) or scale <= 0:
    raise SystemExit("layout_picture_units.py: FAIL, picture limits too small for the legend")


def pixels(count):
    return int(round(count * pixel))


# ----------------------------------------------------------------
# Layers, drawn in the order they are made
# ----------------------------------------------------------------
layout = pya.Layout()
layout.dbu = dbu
top_cell = layout.create_cell(picture["block"])
styles = []


def layer(color, fill=True, line=0, outline=None):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, color, fill, line, outline or color))
    return top_cell.shapes(index)


die_fill = layer(die_color)
cell_shapes = {key: layer(colors[key], line=1) for key in [neutral_key, top_key] + units[::-1]}
macro_fills = {}
for macro in picture["macros"]:
    color = macro_color(macro)
    if color not in macro_fills:
        macro_fills[color] = layer(color, line=2 if macro["kind"] == "block" else 1,
                                   outline=frame_color)
die_frame = layer(frame_color, fill=False, line=2)
pin_shapes = {io: layer(color) for io, color in pin_colors.items()}

# KLayout marks a text origin with a dot in the frame colour of its
# layer, so every background gets a text layer framed in its own colour.
text_shapes = {color: layer(color, fill=False) for color in ["#ffffff"] + list(macro_fills)}


def label(string, point, size, background="#ffffff", align="left", rotation=pya.Trans.R0):
    text = pya.Text(string, pya.Trans(pya.Vector(point.x, point.y)) * rotation)
    text.size = pixels(size)
    text.halign = {"left": pya.Text.HAlignLeft, "centre": pya.Text.HAlignCenter,
                   "right": pya.Text.HAlignRight}[align]
    text.valign = pya.Text.VAlignCenter
    text_shapes[background].insert(text)


# ----------------------------------------------------------------
# Die and standard cells
# ----------------------------------------------------------------
die_fill.insert(die)
die_frame.insert(die)

# Boxes are closed over two pixels so that a unit reads as one area
closing = pixels(2)
for key, boxes in picture["cells"].items():
    region = pya.Region()
    for box in boxes:
        region.insert(pya.Box(*box))
    cell_shapes[key].insert(region.sized(closing).sized(-closing))

# ----------------------------------------------------------------
# Macros and their labels
# ----------------------------------------------------------------
for macro in picture["macros"]:
    box = pya.Box(*macro["box"])
    color = macro_color(macro)
    macro_fills[color].insert(box)

    # A memory is named by its unit, or by its generate index
    components = macro["name"].split(".")
    indexed = [part for part in components if "[" in part]
    title = indexed[0] if indexed else components[0]
    if macro["kind"] == "memory":
        title = title.removeprefix("u_").removeprefix("g_")
    lines = [title, macro["master"]]

    # Largest text that fits, turned in a tall box where that reads
    # better, and the master name only where it stays legible
    largest = 14 if macro["kind"] == "block" else 10
    across = box.width() / pixel
    along = box.height() / pixel
    level = min(largest, 0.85 * across / text_width(lines[0], 1), 0.5 * along)
    upright = min(largest, 0.85 * along / text_width(lines[0], 1), 0.5 * across)
    turned = upright > 1.2 * level and level < largest
    if turned:
        across, along = along, across
    size = upright if turned else level
    small = min(0.8 * size, 0.85 * across / text_width(lines[1], 1))
    if size < 5:
        continue
    centre = box.center()
    rotation = pya.Trans.R90 if turned else pya.Trans.R0
    if small < 6 or along < 3 * size:
        label(lines[0], centre, size, color, "centre", rotation)
        continue
    offsets = [pya.Vector(0, pixels(0.6 * size)), pya.Vector(0, -pixels(0.8 * small))]
    if turned:
        offsets = [pya.Vector(-offset.y, offset.x) for offset in offsets]
    label(lines[0], centre + offsets[0], size, color, "centre", rotation)
    label(lines[1], centre + offsets[1], small, color, "centre", rotation)

# ----------------------------------------------------------------
# Pins as ticks outside the die edge
# ----------------------------------------------------------------
edges = list(die.each_edge())


def foot_on(edge, point):
    x = min(max(point.x, min(edge.x1, edge.x2)), max(edge.x1, edge.x2))
    y = min(max(point.y, min(edge.y1, edge.y2)), max(edge.y1, edge.y2))
    return pya.Point(x, y)


for pin in picture["pins"]:
    centre = pya.Box(*pin["box"]).center()
    edge = min(edges, key=lambda edge: foot_on(edge, centre).distance(centre))
    foot = foot_on(edge, centre)
    normal = pya.Vector(0, pixel) if edge.dy() == 0 else pya.Vector(pixel, 0)
    if die.inside(foot + normal * 2):
        normal = -normal
    side = pya.Vector(normal.y, normal.x) * 0.75
    tick = pya.Box(foot - side, foot + normal * 6 + side)
    pin_shapes.get(pin["io"], pin_shapes["INOUT"]).insert(tick)

# ----------------------------------------------------------------
# Legend
# ----------------------------------------------------------------
if beside:
    legend_left = die_box.right + pixels(2 * margin_pixels)
    legend_top = die_box.top
    legend_bottom = legend_top - pixels(beside_height)
    legend_right = legend_left + pixels(column_pixels)
else:
    legend_left = die_box.left
    legend_top = die_box.bottom - pixels(2 * margin_pixels)
    legend_bottom = legend_top - pixels(below_height)
    legend_right = max(die_box.right, legend_left + pixels(columns * column_pixels))


def row_centre(row):
    return legend_top - pixels(row * row_pixels + row_pixels / 2)


label(picture["block"], pya.Point(legend_left, row_centre(0)), 14)
subtitle = f"{picture['source']}, die {die_width:.1f} x {die_height:.1f} um"
caption = "share of standard-cell area"
if beside:
    label(subtitle, pya.Point(legend_left, row_centre(1.1)), 8)
    label(caption, pya.Point(legend_left, row_centre(2.0)), 8)
    first_row = 3.0
else:
    label(f"{subtitle}, {caption}", pya.Point(legend_left, row_centre(1.1)), 8)
    first_row = 2.2

rows = len(entries) if beside else column_rows
for position, (kind, key, name, value) in enumerate(entries):
    left = legend_left + pixels((position // rows) * column_pixels)
    y = row_centre(first_row + position % rows)
    half = pixels(swatch_pixels / 2)
    if kind == "cell":
        cell_shapes[key].insert(pya.Box(left, y - half, left + 2 * half, y + half))
    elif kind == "macro":
        macro_fills[key].insert(pya.Box(left, y - half, left + 2 * half, y + half))
    else:
        pin_shapes[key].insert(pya.Box(left + pixels(4), y - half, left + pixels(7), y + half))
    label(name, pya.Point(left + pixels(swatch_pixels + 6), y), text_pixels)
    if value:
        label(value, pya.Point(left + pixels(column_pixels - 2 * margin_pixels), y),
              text_pixels, align="right")

# ----------------------------------------------------------------
# View and image
# ----------------------------------------------------------------
frame = pya.Box(die_box.left - pixels(margin_pixels),
                min(die_box.bottom, legend_bottom) - pixels(margin_pixels),
                max(die_box.right, legend_right) + pixels(margin_pixels),
                die_box.top + pixels(margin_pixels))
image_width = int(round(frame.width() / pixel))
image_height = int(round(frame.height() / pixel))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, color, fill, line, outline in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(outline[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("text-color", text_color)
view.set_config("apply-text-trans", "true")
view.save_image_with_options(png_file, image_width, image_height, 0, 1, 0,
                             frame.to_dtype(dbu), False)
print(f"layout_picture_units.py: {png_file}, {image_width} x {image_height} pixels, "
      f"legend {'beside' if beside else 'below'} the die")
