# ============================================================================
# layout_image.py : small picture of the final layout
# ============================================================================

# klayout -zz -r scripts/layout_image.py, with DEF and IMAGE set.

import os
import re
import struct
import sys
import zlib
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
width = 800

# ---------------------------------------------------------------- read the DEF
# Wiring, the grid and the vias are left out. Only cell outlines, the die
# and the signal pins with their names are kept.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "R", "SL")] + \
    [os.path.join(platform, "lef", "fakeram7_256x256.lef")]
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_labels = True
lefdef.produce_lef_labels = False

# KLayout exits with status 0 on SystemExit with a message, so a failure
# prints its reason and exits with a number.
def fail(message):
    print("layout_image: " + message, file=sys.stderr)
    sys.exit(1)

source = pya.Layout()
source.read(os.environ["DEF"], options)
top = source.top_cell()
die = top.bbox()

# ---------------------------------------------------------------- layers
# Each layer is drawn over the ones before it.
classes = [("die", 0x606060), ("filler", 0x2c2c2c), ("logic", 0x3c9c3c), ("flop", 0xd04040),
           ("sram", 0x3858b0), ("sram_edge", 0xc8d0f0),
           ("west", 0x40d0f0), ("north", 0xf0a020), ("east", 0xf060f0), ("south", 0xf0f040),
           ("marked", 0xffffff)]
colors = dict(classes)
picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("layout")
layers = {name: picture.layer(index + 1, 0, name) for index, (name, color) in enumerate(classes)}

# ---------------------------------------------------------------- cells
def class_of(master):
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith(("SDF", "DFF", "ICG")):
        return "flop"
    if master.startswith(("TAPCELL", "FILL", "DECAP")):
        return "filler"
    return "logic"

cell.shapes(layers["die"]).insert(pya.Path([pya.Point(die.left, die.bottom), pya.Point(die.left, die.top),
                                            pya.Point(die.right, die.top), pya.Point(die.right, die.bottom),
                                            pya.Point(die.left, die.bottom)], 400))
# Cells whose instance name matches MARK (an ECO's cells) get a ring, since
# a cell is about one pixel wide.
mark = re.compile(os.environ["MARK"]) if os.environ.get("MARK") else None
marked = 0

macros = 0
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith("VIA"):
        continue
    box = instance.bbox()
    kind = class_of(master)
    cell.shapes(layers[kind]).insert(box)
    if mark and mark.search(instance.property(lefdef.instance_property_name) or ""):
        ring = box.enlarged(3000, 3000)
        cell.shapes(layers["marked"]).insert(pya.Path([ring.p1, pya.Point(ring.left, ring.top), ring.p2,
                                                       pya.Point(ring.right, ring.bottom), ring.p1], 700))
        marked += 1
    if kind != "sram":
        continue

    # Macros are named as in the floorplan table of the specification (H0, T2).
    name = instance.property(lefdef.instance_property_name) or ""
    match = re.search(r"gen_(hist|tap)_ram\[(\d+)\]", name)
    label = ("H" if match.group(1) == "hist" else "T") + match.group(2) if match else master
    cell.shapes(layers["sram_edge"]).insert(pya.Path([box.p1, pya.Point(box.left, box.top), box.p2,
                                                      pya.Point(box.right, box.bottom), box.p1], 600))
    text = pya.Text(label, pya.Trans(box.center()))
    text.halign, text.valign = pya.Text.HAlignCenter, pya.Text.VAlignCenter
    cell.shapes(layers["sram_edge"]).insert(text)
    macros += 1

if macros == 0:
    fail("no SRAM macro found in %s" % os.environ["DEF"])
if mark and marked == 0:
    fail("no cell matches %s in %s" % (os.environ["MARK"], os.environ["DEF"]))

# ---------------------------------------------------------------- signal pins by edge
# Pins are 24 nm wide, far below one pixel, so each is drawn as a tick that
# reaches out of the die, and each edge gets one label of its bus prefixes.
tick = 5000
edges = {}
for index in source.layer_indexes():
    info = source.get_info(index)
    if not info.name.endswith(".LABEL") or info.name.startswith(("M8", "M9")):
        continue
    for shape in top.shapes(index).each():
        point = shape.text.trans.disp
        distances = {"west": point.x - die.left, "east": die.right - point.x,
                     "south": point.y - die.bottom, "north": die.top - point.y}
        edge = min(distances, key=distances.get)
        edges.setdefault(edge, []).append((point, shape.text_string))

if not edges:
    fail("no signal pin found in %s" % os.environ["DEF"])

for edge, pins in edges.items():
    for point, name in pins:
        if edge == "west":
            box = pya.Box(die.left - tick, point.y - 150, die.left, point.y + 150)
        elif edge == "east":
            box = pya.Box(die.right, point.y - 150, die.right + tick, point.y + 150)
        elif edge == "south":
            box = pya.Box(point.x - 150, die.bottom - tick, point.x + 150, die.bottom)
        else:
            box = pya.Box(point.x - 150, die.top, point.x + 150, die.top + tick)
        cell.shapes(layers[edge]).insert(box)

    prefixes = sorted({name.split("_")[0] for point, name in pins})
    text = ", ".join(prefix + "_*" for prefix in prefixes)
    span = pya.Box()
    for point, name in pins:
        span += point
    middle = span.center()
    if edge == "west":
        label = pya.Text(text, pya.Trans(die.left - tick - 2000, middle.y))
        label.halign, label.valign = pya.Text.HAlignRight, pya.Text.VAlignCenter
    elif edge == "east":
        label = pya.Text(text, pya.Trans(die.right + tick + 2000, middle.y))
        label.halign, label.valign = pya.Text.HAlignLeft, pya.Text.VAlignCenter
    elif edge == "south":
        label = pya.Text(text, pya.Trans(middle.x, die.bottom - tick - 2000))
        label.halign, label.valign = pya.Text.HAlignCenter, pya.Text.VAlignTop
    else:
        label = pya.Text(text, pya.Trans(middle.x, die.top + tick + 2000))
        label.halign, label.valign = pya.Text.HAlignCenter, pya.Text.VAlignBottom
    cell.shapes(layers[edge]).insert(label)

# ---------------------------------------------------------------- legend
# Texts take the color of their layer, so the legend is one text per class.
legend = [("flop", "flip-flops"), ("logic", "logic")]
if mark:
    legend.append(("marked", os.environ.get("MARK_LABEL", "marked cells")))
for row, (kind, text) in enumerate(legend):
    label = pya.Text(text, pya.Trans(die.right, die.bottom - 2000 - row * 7000))
    label.halign, label.valign = pya.Text.HAlignRight, pya.Text.VAlignTop
    cell.shapes(layers[kind]).insert(label)

# ---------------------------------------------------------------- draw
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "2")
view.show_layout(picture, True)
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = picture.get_info(properties.layer_index()).name
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 1 if name in ("die", "sram_edge", "marked") else 0
    node.next()
view.max_hier()

frame = pya.Box(die.left - 32000, die.bottom - 20000 - 7000 * (len(legend) - 2), die.right + 32000,
                die.top + 19000).to_dtype(picture.dbu)
height = int(round(width * frame.height() / frame.width()))
pixels = view.get_pixels_with_options(width, height, 0, 1, 0, frame)

# ---------------------------------------------------------------- indexed PNG
# The view draws without smoothing, so the picture holds only the colors
# above and is written with a palette to keep the file small.
palette = {}
rows = bytearray()
for y in range(height):
    rows.append(0)
    for x in range(width):
        rows.append(palette.setdefault(pixels.pixel(x, y) & 0xffffff, len(palette)))
if len(palette) > 256:
    fail("%d colors, too many for a palette" % len(palette))

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

entries = sorted(palette, key=palette.get)
with open(os.environ["IMAGE"], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    image.write(chunk(b"PLTE", b"".join(struct.pack(">I", color)[1:] for color in entries)))
    image.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
    image.write(chunk(b"IEND", b""))
print("layout_image: %s, %d x %d, %d colors, %d macros, %d pins, %d cells marked" %
      (os.environ["IMAGE"], width, height, len(palette), macros, sum(len(pins) for pins in edges.values()), marked))
