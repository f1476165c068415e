# Lane slice picture

import csv
import glob
import os
import re
import sys
import time
from collections import defaultdict

import pya

start = time.time()


def report(message):
    print(f"lane_slices: {message} ({time.time() - start:.1f} s)", flush=True)


# Stop with exit status 1, because KLayout ends with status 0 when sys.exit
# is given a message
def fail(message):
    print(f"lane_slices: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Read the lane settings and the slice map
settings = {}
with open(os.path.join("flow", "settings.tcl")) as lines:
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(\d+)\s*$", line)
        if match:
            settings[match.group(1)] = int(match.group(2))
for name in ("lane_count", "lanes_per_group", "picture_width"):
    if name not in settings:
        fail(f"flow/settings.tcl sets no {name}")
lane_count = settings["lane_count"]
lanes_per_group = settings["lanes_per_group"]
group_count = lane_count // lanes_per_group

slice_bits = defaultdict(set)
with open(os.path.join("flow", "slice_map.csv")) as lines:
    for row in csv.DictReader(lines):
        for bit in range(int(row["first_bit"]), int(row["last_bit"]) + 1):
            slice_bits[row["register"]].add(bit)
if not slice_bits:
    fail("flow/slice_map.csv lists no register")

# Read the cell sizes and the SRAM read-data pins from the LEF files
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
sizes = {}
blocks = set()
read_pins = defaultdict(list)
for lef in lefs:
    macro = None
    pin = None
    with open(lef) as lines:
        for line in lines:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and words[1] == pin:
                pin = None
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and pin and pin.startswith("rd_out[") and words[0] == "RECT":
                read_pins[macro].append((int(pin[7:-1]), [float(value) for value in words[1:5]]))
report(f"{len(sizes)} cell sizes from {len(lefs)} LEF files")

# Read the placed instances from the DEF
# The reader's warnings about routing layers are turned off, because no
# routing is read.
def_file = os.path.join(results, "final.def")
options = pya.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs
for kind in ("routing", "special_routing", "via_geometry", "pins", "lef_pins", "obstructions",
             "blockages", "labels", "lef_labels", "fills", "regions", "placement_blockages"):
    setattr(config, f"produce_{kind}", False)
config.instance_property_name = "instance"
options.lefdef_config = config
placed = pya.Layout()
placed.read(def_file, options)
top = placed.top_cell()
dbu = placed.dbu

register_pattern = re.compile(r"u_mac\.g_lane\[(\d+)\]\.u_lane\.(\w+?)(?:_reg)?\[(\d+)\]")
weight_pattern = re.compile(r"u_mac\.u_weight(\d+)\.")
slices = {}
cells = []
weights = {}
pins = {}
for instance in top.each_inst():
    name = instance.property("instance")
    if name is None:
        continue
    master = instance.cell.name
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")
    width, height = sizes[master]
    box = instance.trans * pya.Box(0, 0, round(width / dbu), round(height / dbu))
    if master in blocks:
        match = weight_pattern.match(name)
        if match:
            weights[f"weight {match.group(1)}"] = box
            for bit, rectangle in read_pins[master]:
                pins[(box, bit)] = instance.trans * pya.DBox(*rectangle).to_itype(dbu)
        continue
    if re.match(r"(FILLER|TAPCELL|DECAP)", master):
        continue
    match = register_pattern.match(name)
    if match:
        lane, register, bit = int(match.group(1)), match.group(2), int(match.group(3))
        if bit in slice_bits.get(register, ()):
            slices[(lane, register, bit)] = box
            continue
    cells.append(box)
report(f"{len(slices)} slice registers, {len(weights)} weight SRAMs and "
       f"{len(pins)} read-data pins in {def_file}")

# Check that every register of the slice map was found
missing = [f"g_lane[{lane}].u_lane.{register}[{bit}]"
           for lane in range(lane_count)
           for register, bits in slice_bits.items()
           for bit in sorted(bits)
           if (lane, register, bit) not in slices]
if missing:
    fail(f"{len(missing)} slice registers are missing from {def_file}, such as {missing[:3]}")
if not weights or not pins:
    fail(f"{def_file} has no weight SRAM with read-data pins")

# Start a fresh layout for the picture, one layer for each colour
canvas_layout = pya.Layout()
canvas_layout.dbu = dbu
canvas = canvas_layout.create_cell("picture")
styles = {}


def layer(fill, frame=None, hollow=False, width=1):
    index = canvas_layout.layer(pya.LayerInfo(len(styles) + 1, 0))
    styles[index] = (fill, frame or fill, hollow, width)
    return index


text_generator = pya.TextGenerator.default_generator()


def add_text(index, string, x, y, height, vertical=False, anchor="centre"):
    region = text_generator.text(string, dbu, height / text_generator.dheight())
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
    box = region.bbox()
    anchor_x = box.left if anchor == "left" else box.center().x
    anchor_y = box.bottom if anchor == "bottom" else box.center().y
    region.move(round(x / dbu) - anchor_x, round(y / dbu) - anchor_y)
    canvas.shapes(index).insert(region)


# Colour the lanes by group, every other lane a shade darker
group_colours = ["#e6550d", "#f5a623", "#c0392b", "#f08080"]
if group_count > len(group_colours):
    fail(f"{group_count} lane groups, but colours for only {len(group_colours)}")


def darker(colour):
    value = int(colour[1:], 16)
    parts = [(value >> shift & 0xFF) * 3 // 5 for shift in (16, 8, 0)]
    return "#" + "".join(f"{part:02x}" for part in parts)


# The enlarged view outlines every cell, so that each bit shows.
lane_layers = []
framed = {}
for group in range(group_count):
    shades = (group_colours[group], darker(group_colours[group]))
    lane_layers.append(tuple(layer(shade) for shade in shades))
    for index, shade in zip(lane_layers[-1], shades):
        framed[index] = layer(shade, "#000000")
cell_layer = layer("#d4d4d4")
framed[cell_layer] = layer("#e4e4e4", "#a0a0a0")
sram_layer = layer("#e8e8e8", "#202020", width=2)
pin_layer = layer("#000000")
text_layer = layer("#000000")
zoom_layer = layer("#ffffff", "#000000", hollow=True, width=2)
link_layer = layer("#606060")

# Draw the MAC column: the cells around the slices, the slice registers, the
# weight SRAMs and their read-data pins
# A pin is only 24 nm square, so it is drawn as a mark 1 um long on the SRAM
# edge.
column = pya.Box()
for box in weights.values():
    column += box
shapes = []
for box in cells:
    if box.overlaps(column):
        shapes.append((cell_layer, box))
for (lane, register, bit), box in slices.items():
    shapes.append((lane_layers[lane // lanes_per_group][lane % 2], box))
for name, box in weights.items():
    shapes.append((sram_layer, box))
mark = round(1.0 / dbu)
thickness = round(0.06 / dbu)
for (sram, bit), pin in pins.items():
    y = pin.center().y
    if pin.center().x - sram.left < sram.right - pin.center().x:
        shapes.append((pin_layer, pya.Box(sram.left, y - thickness, sram.left + mark, y + thickness)))
    else:
        shapes.append((pin_layer, pya.Box(sram.right - mark, y - thickness, sram.right, y + thickness)))
for index, box in shapes:
    canvas.shapes(index).insert(box)
text_height = 4.2
for name, box in weights.items():
    add_text(text_layer, name, box.center().x * dbu, box.center().y * dbu, text_height, vertical=True)

# Pick the weight and activation registers of the first lanes, with the edge
# of the SRAM that feeds them, for the enlarged view
zoom_lanes = range(4)
zoom_registers = ("weight_q", "activation_q")
zoom = pya.Box()
for (lane, register, bit), box in slices.items():
    if lane in zoom_lanes and register in zoom_registers:
        zoom += box
beside = [box for box in weights.values() if box.bottom < zoom.top and box.top > zoom.bottom]
if not beside:
    fail(f"no weight SRAM lies beside lanes {zoom_lanes[0]} to {zoom_lanes[-1]}")
sram = min(beside, key=lambda box: min(abs(box.right - zoom.left), abs(box.left - zoom.right)))
if abs(sram.right - zoom.left) < abs(sram.left - zoom.right):
    zoom += pya.Point(sram.right - 2 * mark, zoom.bottom)
else:
    zoom += pya.Point(sram.left + 2 * mark, zoom.bottom)
zoom = zoom.enlarged(round(0.8 / dbu), round(0.4 / dbu))

# Copy the picked area, enlarged, to the east of the column, and link the two
# frames
magnification = 0.8 * column.width() / zoom.width()
panel_gap = round(16 / dbu)
to_panel = pya.ICplxTrans(magnification, 0, False, 0, 0)
panel = to_panel * zoom
shift = pya.Vector(column.right + panel_gap - panel.left, column.top - round(12 / dbu) - panel.top)
to_panel = pya.ICplxTrans(shift) * to_panel
panel = to_panel * zoom
for index, box in shapes:
    clipped = box & zoom
    if not clipped.empty():
        canvas.shapes(framed.get(index, index)).insert(to_panel * clipped)
for box in (zoom, panel):
    canvas.shapes(zoom_layer).insert(box)
link_width = round(0.3 / dbu)
for corner in (zoom.p2, pya.Point(zoom.right, zoom.bottom)):
    canvas.shapes(link_layer).insert(pya.Path([corner, to_panel * pya.Point(zoom.left, corner.y)], link_width))
report(f"lanes {zoom_lanes[0]} to {zoom_lanes[-1]} enlarged {magnification:.1f} times")

# Join each enlarged weight bit to its read-data pin, lane n taking bits
# 8(n%16) to 8(n%16)+7 of its group's SRAM
wire_width = round(0.04 / dbu)
for lane in zoom_lanes:
    for bit in sorted(slice_bits["weight_q"]):
        pin = pins.get((sram, 8 * (lane % lanes_per_group) + bit))
        if pin is None:
            fail(f"the SRAM beside lane {lane} has no read-data pin for weight bit {bit}")
        register = slices[(lane, "weight_q", bit)]
        if pin.center().x < register.center().x:
            ends = [pya.Point(sram.right, pin.center().y), pya.Point(register.left, register.center().y)]
        else:
            ends = [pya.Point(sram.left, pin.center().y), pya.Point(register.right, register.center().y)]
        canvas.shapes(pin_layer).insert(to_panel * pya.Path(ends, wire_width))

# Name the registers and lanes of the enlarged view
small_text = 3.0
for register in zoom_registers:
    extent = pya.Box()
    for (lane, name, bit), box in slices.items():
        if name == register and lane in zoom_lanes:
            extent += to_panel * box
    add_text(text_layer, register.replace("_q", ""), extent.center().x * dbu, panel.top * dbu + 1.5,
             small_text, vertical=True, anchor="bottom")
for lane in zoom_lanes:
    extent = pya.Box()
    for (number, name, bit), box in slices.items():
        if number == lane and name in zoom_registers:
            extent += to_panel * box
    add_text(text_layer, f"lane {lane}", panel.right * dbu + 1.5, extent.center().y * dbu, small_text,
             anchor="left")

# Draw the legend under the enlarged view
# Each lane group shows both of its shades.
entries = []
for group in range(group_count):
    first = group * lanes_per_group
    entries.append((f"lanes {first} to {first + lanes_per_group - 1}", lane_layers[group]))
entries += [("read-data pins", (pin_layer,)), ("other cells", (cell_layer,))]
for position, (name, indexes) in enumerate(entries):
    x = panel.left * dbu
    y = panel.bottom * dbu - 12 - position * 1.9 * text_height
    step = 2 * text_height / len(indexes)
    for part, index in enumerate(indexes):
        swatch = pya.DBox(x + part * step, y - text_height / 2, x + (part + 1) * step, y + text_height / 2)
        canvas.shapes(index).insert(swatch.to_itype(dbu))
    add_text(text_layer, name, x + 2.6 * text_height, y, text_height, anchor="left")

# Save the picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(canvas_layout, False)
view.max_hier()
view.clear_layers()
for index in canvas_layout.layer_indexes():
    fill, frame, hollow, width = styles[index]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{canvas_layout.get_info(index).layer}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
extent = canvas.dbbox().enlarged(4, 4)
image_width = settings["picture_width"]
image_height = round(image_width * extent.height() / extent.width())
view.save_image_with_options(output, image_width, image_height, 0, 3, 0, extent, False)
report(f"{output}, {image_width} x {image_height} pixels")
