# Layout picture

import glob
import os
import re
import sys
import time
from collections import Counter, defaultdict

import pya

start = time.time()


def report(message):
    print(f"picture: {message} ({time.time() - start:.1f} s)", flush=True)


# Stop with exit status 1, because KLayout ends with status 0 when sys.exit
# is given a message
def fail(message):
    print(f"picture: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Read the flow settings that the picture needs
settings = {}
with open(os.path.join("flow", "settings.tcl")) as lines:
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(\d+)\s*$", line)
        if match:
            settings[match.group(1)] = int(match.group(2))
for name in ("lanes_per_group", "picture_width"):
    if name not in settings:
        fail(f"flow/settings.tcl sets no {name}")
lanes_per_group = settings["lanes_per_group"]

# Units, in the order of the legend
# A cell takes the unit of the first pattern that its instance name matches.
units = [
    ("node input", "#1f9bd1", r"u_input\."),
    ("node queue", "#1f5fbf", r"u_nodeq\."),
    ("context", "#2ca02c", r"u_context\."),
]
lane_pattern = re.compile(r"u_mac\.g_lane\[(\d+)\]\.")
lane_units = []
for group, colour in enumerate(["#e6550d", "#f5a623", "#c0392b", "#f08080"]):
    first = group * lanes_per_group
    name = f"lanes {first} to {first + lanes_per_group - 1}"
    lane_units.append(name)
    units.append((name, colour, None))
units += [
    ("MAC control", "#8e44ad", r"u_mac\."),
    ("probability", "#9c9c1c", r"u_coder\.u_prob\."),
    ("range coder", "#6b4226", r"u_coder\."),
    ("output packer", "#d4a017", r"u_output\."),
    ("AXI4-Lite registers", "#17becf", r"u_regs\."),
    ("control", "#e377c2", r"u_(ctrl|core_reset|axil_reset)\."),
    ("clock tree", "#222222", r"(clkbuf_|axil_clock_delay_|sram_clock)"),
]
unit_rules = [(name, re.compile(pattern)) for name, colour, pattern in units if pattern]
legend_order = {name: position for position, (name, colour, pattern) in enumerate(units)}


def unit_of(name):
    match = lane_pattern.match(name)
    if match:
        group = int(match.group(1)) // lanes_per_group
        if group >= len(lane_units):
            fail(f"{name} lies beyond the last lane group")
        return lane_units[group]
    for unit, rule in unit_rules:
        if rule.match(name):
            return unit
    return None


# Short SRAM names, from the instance of each macro wrapper
sram_names = [
    (r"u_nodeq\.u_list(\d)\.", "node list {}"),
    (r"u_context\.u_parent\.", "parent"),
    (r"u_context\.u_grandparent\.", "grandparent"),
    (r"u_context\.u_sibling\.", "sibling"),
    (r"u_context\.u_octdepth\.", "octant-depth"),
    (r"u_mac\.u_weight(\d)\.", "weight {}"),
    (r"u_coder\..*u_bias\.", "bias"),
]


def sram_name(name):
    for pattern, label in sram_names:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    fail(f"SRAM {name} has no short name")


# Read the cell sizes from the LEF files
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
sizes = {}
blocks = set()
for lef in lefs:
    macro = None
    with open(lef) as lines:
        for line in lines:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
report(f"{len(sizes)} cell sizes from {len(lefs)} LEF files")

# Read the placed instances and the pins from the DEF
# The reader's warnings about routing layers are turned off, because no
# routing is read.
def_file = os.path.join(results, "final.def")
options = pya.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs
for kind in ("routing", "special_routing", "via_geometry", "lef_pins", "obstructions",
             "blockages", "labels", "lef_labels", "fills", "regions", "placement_blockages"):
    setattr(config, f"produce_{kind}", False)
config.produce_pins = True
config.pin_property_name = "pin"
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = "instance"
options.lefdef_config = config
placed = pya.Layout()
placed.read(def_file, options)
top = placed.top_cell()
dbu = placed.dbu
die = top.bbox_per_layer(placed.find_layer(pya.LayerInfo("OUTLINE")))
if die.empty():
    fail(f"{def_file} has no die area")

cells = {}
srams = {}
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
        srams[name] = box
    elif not re.match(r"(FILLER|TAPCELL|DECAP)", master):
        cells[name] = box
if not cells or not srams:
    fail(f"{def_file} has {len(cells)} standard cells and {len(srams)} SRAMs")
report(f"{len(cells)} standard cells and {len(srams)} SRAMs from {def_file}")

pins = defaultdict(list)
for layer_index in placed.layer_indexes():
    for shape in top.shapes(layer_index).each():
        pin = shape.property("pin")
        if pin is not None:
            pins[str(pin)].append(shape.bbox())

# Read the nets of every cell from the netlist
netlist_file = os.path.join(results, "final.v")
with open(netlist_file) as source:
    text = source.read()
statement = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
identifier = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
pin_name = re.compile(r"\.\w+\s*\(")
constant = re.compile(r"\d*'[bdhBDH][0-9a-fA-FxXzZ_]+")
nets_of = {}
members = defaultdict(list)
for match in statement.finditer(text):
    master, name, connections = match.groups()
    name = name.lstrip("\\")
    if name not in cells and name not in srams:
        continue
    nets = list(dict.fromkeys(identifier.findall(constant.sub(" ", pin_name.sub(" ", connections)))))
    nets_of[name] = nets
    for net in nets:
        members[net].append(name)
if len(nets_of) < len(cells) / 2:
    fail(f"{netlist_file} gives the nets of only {len(nets_of)} of {len(cells)} placed cells")
report(f"{len(nets_of)} instances with their nets from {netlist_file}")

# Give each cell a unit, first from its own name, then from the named cells
# and SRAMs that it connects to, over nets of up to 24 pins and then over any
# net
# Synthesis leaves most logic without a hierarchical name. Wide nets (scan
# enable, resets, broadcast trees) are left to the last pass, because they
# would pull cells into whichever unit reached them first.
unit = {}
for name in list(srams) + list(cells):
    found = unit_of(name)
    if found:
        unit[name] = found
named = sum(1 for name in cells if name in unit)


def spread(max_fanout):
    frontier = list(unit)
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for net in nets_of.get(name, ()):
                if max_fanout and len(members[net]) > max_fanout:
                    continue
                for other in members[net]:
                    if other not in unit:
                        votes[other][unit[name]] += 1
        for other, count in votes.items():
            unit[other] = max(count, key=lambda name: (count[name], -legend_order[name]))
        frontier = list(votes)


spread(24)
spread(None)
unplaced = [name for name in cells if name not in unit]
report(f"{named} cells named by unit, {len(cells) - named - len(unplaced)} given the unit "
       f"of their nets, {len(unplaced)} left over")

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


def add_text(index, string, x, y, height, vertical=False, left=False):
    region = text_generator.text(string, dbu, height / text_generator.dheight())
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
    box = region.bbox()
    anchor_x = box.left if left else box.center().x
    region.move(round(x / dbu) - anchor_x, round(y / dbu) - box.center().y)
    canvas.shapes(index).insert(region)


# Draw the standard cells by unit
unit_layers = {}
for name, colour, pattern in units:
    unit_layers[name] = layer(colour)
other_layer = layer("#b0b0b0")
for name, box in cells.items():
    canvas.shapes(unit_layers.get(unit.get(name), other_layer)).insert(box)

# Draw the die, and the SRAMs with their names
die_layer = layer("#ffffff", "#404040", hollow=True, width=2)
canvas.shapes(die_layer).insert(die)
sram_layer = layer("#dcdcdc", "#202020", width=2)
text_layer = layer("#000000")
text_height = 4.2
for name, box in sorted(srams.items()):
    canvas.shapes(sram_layer).insert(box)
    label = sram_name(name)
    fits = len(label) * text_height * 0.85 < box.width() * dbu - 2
    add_text(text_layer, label, box.center().x * dbu, box.center().y * dbu, text_height, vertical=not fits)
report(f"{len(srams)} SRAMs named")

# Mark the pins of each interface outside the die edge
interfaces = [
    ("node stream", r"s_axis_node_"),
    ("code stream", r"m_axis_code_"),
    ("AXI4-Lite", r"s_axil_"),
]
gap = round(1.5 / dbu)
for label, pattern in interfaces:
    extent = pya.Box()
    for pin, boxes in pins.items():
        if re.match(pattern, pin):
            for box in boxes:
                extent += box
    if extent.empty():
        fail(f"no pin of the {label} in {def_file}")
    if extent.left <= die.left:
        bar = pya.Box(die.left - 2 * gap, extent.bottom, die.left - gap, extent.top)
        add_text(text_layer, label, bar.left * dbu - 1.5 - text_height / 2, bar.center().y * dbu,
                 text_height, vertical=True)
    elif extent.right >= die.right:
        bar = pya.Box(die.right + gap, extent.bottom, die.right + 2 * gap, extent.top)
        add_text(text_layer, label, bar.right * dbu + 1.5 + text_height / 2, bar.center().y * dbu,
                 text_height, vertical=True)
    else:
        bar = pya.Box(extent.left, die.top + gap, extent.right, die.top + 2 * gap)
        add_text(text_layer, label, bar.center().x * dbu, bar.top * dbu + 1.5 + text_height / 2,
                 text_height)
    canvas.shapes(text_layer).insert(bar)

# Draw the legend below the die
entries = [(name, unit_layers[name]) for name, colour, pattern in units]
if unplaced:
    entries.append(("other", other_layer))
columns = 4
for position, (name, index) in enumerate(entries):
    row, column = divmod(position, columns)
    x = die.left * dbu + column * die.width() * dbu / columns
    y = die.bottom * dbu - 6 - row * 1.9 * text_height
    swatch = pya.DBox(x, y - text_height / 2, x + 2 * text_height, y + text_height / 2)
    canvas.shapes(index).insert(swatch.to_itype(dbu))
    add_text(text_layer, name, x + 2.6 * text_height, y, text_height, left=True)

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
