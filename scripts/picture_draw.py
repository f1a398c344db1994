# ----------------------------------------------------------------------------
# picture_draw.py  Layout picture of macros, regions and keep-out
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/picture_draw.py -rd boxes=IN.txt [-rd gds=IN.gds] -rd png=OUT.png [-rd width=600]
# Called by make picture on the output of scripts/picture_boxes.tcl.
import pya

width = int(globals().get("width") or 600)
gds = globals().get("gds") or ""

unit_colours = {
    "translate": 0x1f77b4, "remap": 0x17becf, "output_stage": 0x9467bd,
    "copy": 0xd62728, "distribute": 0xbcbd22, "banks": 0x2ca02c,
    "collect": 0x8c564b, "sorter": 0xff7f0e, "promotion": 0xe377c2,
    "registers": 0x7f7f7f, "bridge": 0x393b79,
}
wire_colours = {"60/0": 0xc8d4ea, "70/0": 0xdccdea}


def pale(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(255 - (255 - value) * share) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Only M6 and M7 are read from the GDS. The lower layers fill the die at
# this scale and hide the floorplan.
layout = pya.Layout()
if gds:
    options = pya.LoadLayoutOptions()
    options.layer_map = pya.LayerMap()
    for number, source in enumerate(wire_colours):
        options.layer_map.map(source, number)
    options.create_other_layers = False
    layout.read(gds, options)
    top = layout.top_cell()

    # Cells left empty by the layer map, the SRAMs among them, would be
    # drawn as named frames
    for instance in list(top.each_inst()):
        if instance.cell.is_empty():
            instance.delete()
else:
    layout.dbu = 0.001
    top = layout.create_cell("picture")

layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(1000 + len(layers), 0, name)
    return layers[name]


def insert(name, box):
    top.shapes(layer(name)).insert(box)


# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------
# Labels are glyph polygons, so that they scale with the picture. The font
# is narrowed to 0.8 of its width and its strokes are thickened, so that a
# label stays legible with the picture shown at half size.
font = pya.TextGenerator.default_generator()
narrow = 0.8
advance = 0.857 * narrow


def splits(text):
    """The text whole and broken at spaces or hyphens into two or three lines"""
    breaks = [index + 1 for index, letter in enumerate(text) if letter in " -"]
    found = [[text]]
    for first in breaks:
        found.append([text[:first], text[first:]])
        for second in breaks:
            if second > first:
                found.append([text[:first], text[first:second], text[second:]])
    return [[line.strip() for line in lines] for lines in found]


def fit(text, box_width, box_height, largest):
    """Height, rotation and lines of the label that reads best in the box"""
    best = (0.0, 0.0, False, [text])
    for lines in splits(text):
        longest = max(len(line) for line in lines)
        for rotated in (False, True):
            along, across = (box_height, box_width) if rotated else (box_width, box_height)
            height = min(largest, 0.9 * along / (longest * advance),
                         0.85 * across / (1.5 * len(lines) - 0.5))
            # Rotation, more lines and a broken word each read worse
            score = height * (0.8 if rotated else 1.0) * 0.9 ** (len(lines) - 1)
            score *= 0.8 ** sum(line.endswith("-") for line in lines[:-1])
            if score > best[0]:
                best = (score, height, rotated, lines)
    return best[1:]


def label(name, text, box, largest, background=None, weight=0.06):
    # The font's zero has a dot inside, which reads as an eight at this size
    text = text.upper().replace("0", "O")
    height, rotated, lines = fit(text, box.width(), box.height(), largest)
    scale = height / 0.7
    glyphs = pya.Region()
    for row, line in enumerate(lines):
        glyph = font.text(line, layout.dbu, scale).transformed(pya.IMatrix2d(narrow, 0, 0, 1))
        shift = pya.Trans(-glyph.bbox().width() // 2,
                          round(((len(lines) - 1) * 0.75 - row * 1.5 - 0.5) * height / layout.dbu))
        glyphs += glyph.transformed(shift)
    glyphs = glyphs.sized(round(weight * height / layout.dbu)).merged()
    centre = box.center()
    placed = pya.DCplxTrans(1.0, 90.0 if rotated else 0.0, False, centre.x, centre.y)
    glyphs = glyphs.transformed(placed.to_itrans(layout.dbu))
    if background:
        insert(background, glyphs.bbox().enlarged(round(0.3 * height / layout.dbu)))
    top.shapes(layer(name)).insert(glyphs)


# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------
macros = []
regions = []
keepouts = []
die = None
with open(boxes) as source:
    for line in source:
        words = line.split()
        kind = words[0]
        box = pya.DBox(*(float(value) for value in words[1:5]))
        if kind == "die":
            die = box
        elif kind == "cell":
            insert("cell " + (words[5] if words[5] in unit_colours else "other"), box)
        elif kind == "macro":
            macros.append((box, words[5], " ".join(words[6:])))
        elif kind == "region":
            regions.append((box, " ".join(words[5:])))
        elif kind == "keepout":
            keepouts.append((box, " ".join(words[5:])))
        else:
            raise ValueError(f"{boxes}: unknown line '{line.strip()}'")
if die is None or not macros:
    raise ValueError(f"{boxes} has no die or no macros")

insert("die", die)

for box, name in regions:
    insert("region", box)
    label("region label", name, box, 7.0, background="label background", weight=0.04)

for box, name in keepouts:
    insert("keepout", box)
    label("keepout label", name, box.enlarged(-1.0, -1.0), 7.0, weight=0.04)

# Macros of one size share one label height. The pin edge is marked.
def inside(box):
    return pya.DBox(box.left + 1.5, box.bottom + 1.0, box.right - 1.5, box.top - 1.0)


heights = {}
for box, side, name in macros:
    size = (round(box.width(), 2), round(box.height(), 2))
    height = fit(name.upper(), inside(box).width(), inside(box).height(), 9.0)[0]
    heights[size] = min(heights.get(size, height), height)
for box, side, name in macros:
    insert("macro", box)
    edge = box.left if side == "west" else box.right - 1.2
    insert("pin edge", pya.DBox(edge, box.bottom, edge + 1.2, box.top))
    size = (round(box.width(), 2), round(box.height(), 2))
    label("macro label", name, inside(box), heights[size])

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell(top.name).cell_index(), index)

# Each entry is drawn over the ones after it
styles = [
    ("die", dict(frame=0x000000, pattern=1)),
    ("macro label", dict(fill=0xffffff, frame=0xffffff, pattern=0)),
    ("keepout label", dict(fill=0xb00000, frame=0xb00000, pattern=0)),
    ("region label", dict(fill=0x1a2f80, frame=0x1a2f80, pattern=0)),
    ("label background", dict(fill=0xffffff, frame=0xffffff, pattern=0)),
    ("pin edge", dict(fill=0xf0c000, frame=0xf0c000, pattern=0)),
    ("macro", dict(fill=0x5a5a5a, frame=0x202020, pattern=0)),
    ("keepout", dict(fill=0xffd0d0, frame=0xd00000, pattern=0, width=2)),
    ("region", dict(frame=0x1a2f80, pattern=1, width=2, style=2)),
]
styles += [(f"cell {unit}", dict(fill=pale(colour, 0.55), frame=pale(colour, 0.55), pattern=0))
           for unit, colour in unit_colours.items()]
styles += [("cell other", dict(fill=0xd8d8d8, frame=0xd8d8d8, pattern=0))]
styles += [(source, dict(fill=colour, frame=colour, pattern=0)) for source, colour in wire_colours.items()]

for name, style in reversed(styles):
    if name in layers:
        info = layout.get_info(layers[name])
        source = f"{info.layer}/{info.datatype}"
    elif name in wire_colours and gds:
        source = name
    else:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = source + "@1"
    properties.name = name
    properties.frame_color = style["frame"]
    if "fill" in style:
        properties.fill_color = style["fill"]
    properties.dither_pattern = style["pattern"]
    properties.width = style.get("width", 1)
    if "style" in style:
        properties.line_style = style["style"]
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
frame = die.enlarged(2.0, 2.0)
view.zoom_box(frame)
view.save_image_with_options(png, width, round(width * frame.height() / frame.width()),
                             0, 2, 0, frame, False)
