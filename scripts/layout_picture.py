# klayout -b -r scripts/layout_picture.py -rd shapes=X_shapes.txt -rd png=X.png -rd width=1920 [-rd faded=1]
import pya

MARGIN = 12
LEGEND_ROW = 28
SWATCH = 16
TITLE_HEIGHT = 34

# The labels use KLayout's own bitmap font at size 2, which is 11 pixels a
# character and 20 high in KLayout 0.30. Label boxes are sized from these.
FONT_SIZE = 2
CHAR_WIDTH = 11
TEXT_HEIGHT = 20

# in pixels, so that a cell of a micron or two stays visible
MIN_SIZE = {"register": 3.0, "buffer": 4.0, "driver": 8.0}
LINE_WIDTH = {"wire": 3.0, "setup": 2.5, "hold": 2.5}

caption = []
groups = []
styles = {}
boxes = {}
lines = {}
labels = []
paths = []
with open(shapes) as source:
    for line in source:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "caption":
            caption.append(" ".join(fields[1:]))
        elif kind == "die":
            die = pya.DBox(*map(float, fields[1:5]))
        elif kind == "group":
            name, style, colour = fields[1:4]
            groups.append(name)
            styles[name] = (style, int(colour.lstrip("#"), 16), " ".join(fields[4:]))
        elif kind == "box":
            boxes.setdefault(fields[1], []).append(tuple(map(float, fields[2:6])))
        elif kind == "line":
            lines.setdefault(fields[1], []).append(tuple(map(float, fields[2:6])))
        elif kind == "label":
            labels.append((float(fields[2]), float(fields[3]), " ".join(fields[4:])))
        elif kind == "path":
            values = list(map(float, fields[3:]))
            paths.append((fields[1], fields[2], [pya.DPoint(x, y) for x, y in zip(values[0::2], values[1::2])]))


def lighter(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [int(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def entry_width(legend):
    return SWATCH + 8 + CHAR_WIDTH * len(legend) + 28


# scale, caption lines and legend rows
width = int(width)
faded = globals().get("faded", "0") == "1"
scale = die.width() / (width - 2 * MARGIN)
columns = (width - 2 * MARGIN) // CHAR_WIDTH
text_lines = []
for text in caption:
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > columns:
            text_lines.append(line)
            line = word
        else:
            line = (line + " " + word).strip()
    text_lines.append(line)

used = set(boxes) | set(lines) | {path[0] for path in paths}
legend_rows = [[]]
row_width = 0
for name in groups:
    legend = styles[name][2]
    if not legend or name not in used:
        continue
    if legend_rows[-1] and row_width + entry_width(legend) > width - 2 * MARGIN:
        legend_rows.append([])
        row_width = 0
    legend_rows[-1].append(name)
    row_width += entry_width(legend)

height = int(round(die.height() / scale)) + 3 * MARGIN + (len(text_lines) + len(legend_rows)) * LEGEND_ROW
left = die.left - MARGIN * scale
upper = die.top + MARGIN * scale
frame = pya.DBox(left, upper - height * scale, left + width * scale, upper)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
view = pya.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("text-font", "0"), ("default-font-size", str(FONT_SIZE))]:
    view.set_config(key, value)
view.show_layout(layout, False)

# one layer a group, later layers drawn over earlier ones
layers = {}


def add_layer(name, fill, outline, outline_width, filled=True):
    number = len(layers) + 1
    layers[name] = layout.layer(pya.LayerInfo(number, 0, name))
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % number
    node.fill_color = fill
    node.frame_color = outline
    node.width = outline_width
    node.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), node)


for name in groups:
    style, colour, legend = styles[name]
    if faded and style == "region":
        colour = lighter(colour, 0.3)
    elif faded and style not in ("setup", "hold"):
        colour = lighter(colour, 0.6)
    if style == "tile":
        add_layer(name, lighter(colour, 0.92), colour, 2)
    elif style == "macro":
        add_layer(name, colour, 0x303030, 1)
    elif style in ("setup", "hold"):
        add_layer(name, colour, colour, 0)
        add_layer(name + "_label", 0xFFFFFF, colour, 1)
    else:
        add_layer(name, colour, colour, 0)
add_layer("die", 0xFFFFFF, 0x808080, 1, False)
add_layer("text", 0x202020, 0x202020, 0)


def grown(box, minimum):
    x0, y0, x1, y1 = box
    size = minimum * scale
    if x1 - x0 < size:
        x0, x1 = (x0 + x1 - size) / 2, (x0 + x1 + size) / 2
    if y1 - y0 < size:
        y0, y1 = (y0 + y1 - size) / 2, (y0 + y1 + size) / 2
    return pya.DBox(x0, y0, x1, y1)


def segment(start, end, pixels, round_ends=True):
    return pya.DPath([start, end], pixels * scale, 0, 0, round_ends)


top.shapes(layers["die"]).insert(die)
for name, items in boxes.items():
    minimum = MIN_SIZE.get(styles[name][0], 0.0)
    for box in items:
        top.shapes(layers[name]).insert(grown(box, minimum))
for name, items in lines.items():
    pixels = LINE_WIDTH[styles[name][0]]
    for x0, y0, x1, y1 in items:
        top.shapes(layers[name]).insert(segment(pya.DPoint(x0, y0), pya.DPoint(x1, y1), pixels))

# tile names in KLayout's scalable font, centred on the tile
generator = pya.TextGenerator.default_generator()
for x, y, text in labels:
    region = generator.text(text, layout.dbu, TITLE_HEIGHT * scale / (generator.height() * generator.dbu()))
    middle = region.bbox().center()
    region.move(int(round(x / layout.dbu)) - middle.x, int(round(y / layout.dbu)) - middle.y)
    top.shapes(layers["text"]).insert(region)

# Each slack label goes beside its path's end, on the nearest spot that
# is clear of the labels before it, with a leader where it had to move.
taken = []
directions = ((1, 0), (-1, 0), (1, 1), (-1, 1), (1, -1), (-1, -1), (0, 1), (0, -1))
for name, slack, points in paths:
    shapes = top.shapes(layers[name])
    shapes.insert(pya.DPath(points, LINE_WIDTH[styles[name][0]] * scale, 0, 0, True))
    for point in (points[0], points[-1]):
        shapes.insert(grown((point.x, point.y, point.x, point.y), 6.0))
    end = points[-1]
    label_width = (CHAR_WIDTH * len(slack) + 8) * scale
    label_height = (TEXT_HEIGHT + 4) * scale
    candidates = []
    for step in range(40):
        for dx, dy in directions:
            x = end.x + dx * (8 * scale + step * label_width / 2) - label_width * (dx < 0) - label_width / 2 * (dx == 0)
            y = end.y + dy * (step + 0.5) * label_height - label_height / 2
            candidates.append(pya.DBox(x, y, x + label_width, y + label_height))
    clear = [box for box in candidates if die.contains(box.p1) and die.contains(box.p2)
             and not any(box.overlaps(other) for other in taken)]
    if not clear:
        continue
    box = clear[0]
    taken.append(box)
    top.shapes(layers[name + "_label"]).insert(box)
    top.shapes(layers[name + "_label"]).insert(pya.DText(slack, box.left + 4 * scale, box.bottom + 2 * scale))
    nearest = pya.DPoint(min(max(end.x, box.left), box.right), min(max(end.y, box.bottom), box.top))
    if end.distance(nearest) > 10 * scale:
        shapes.insert(segment(end, nearest, 1.0))

# caption and legend under the die
y = die.bottom - MARGIN * scale
for text in text_lines:
    y -= LEGEND_ROW * scale
    top.shapes(layers["text"]).insert(pya.DText(text, die.left, y + 6 * scale))
for row in legend_rows:
    y -= LEGEND_ROW * scale
    x = die.left
    for name in row:
        style, colour, legend = styles[name]
        swatch = pya.DBox(x, y + 4 * scale, x + SWATCH * scale, y + (4 + SWATCH) * scale)
        if style in LINE_WIDTH:
            middle = swatch.center().y
            top.shapes(layers[name]).insert(segment(pya.DPoint(swatch.left, middle), pya.DPoint(swatch.right, middle),
                                                    LINE_WIDTH[style], False))
        else:
            top.shapes(layers[name]).insert(swatch)
        top.shapes(layers["text"]).insert(pya.DText(legend, x + (SWATCH + 8) * scale, y + 6 * scale))
        x += entry_width(legend) * scale

view.max_hier()
view.save_image_with_options(png, width, height, 1, 2, 0, frame, False)
