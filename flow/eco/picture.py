# ECO cell picture

import glob
import os
import re
import sys
import time

import pya

started = time.time()


def report(message):
    print(f"cell picture: {message} ({time.time() - started:.1f} s)", flush=True)


# Stop with exit status 1, because KLayout ends with status 0 when sys.exit
# is given a message
def fail(message):
    print(f"cell picture: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Check the inputs
# A list of nets turns the zoomed ECO picture into the picture of a metal
# fix, with its spare cells and rerouted wires.
inputs = {}
for name in ("platform", "results", "cells", "output"):
    value = globals().get(name)
    if not value:
        fail(f"no -rd {name}= given")
    inputs[name] = value
nets = globals().get("nets")
if nets == "":
    fail("-rd nets= names no file")
def_file = os.path.join(inputs["results"], "final.def")
for path in (def_file, inputs["cells"], nets):
    if path is not None and not os.path.isfile(path):
        fail(f"{path} does not exist")

# Read the picture width from the flow settings
picture_width = None
with open(os.path.join("flow", "settings.tcl")) as lines:
    for line in lines:
        match = re.match(r"\s*set\s+picture_width\s+(\d+)\s*$", line)
        if match:
            picture_width = int(match.group(1))
if picture_width is None:
    fail("flow/settings.tcl sets no picture_width")


# Read a list of names, one a line
# Names are compared without the backslashes that escape brackets in the DEF.
def read_names(path, kind):
    with open(path) as lines:
        names = [line.strip().replace("\\", "") for line in lines]
    names = list(dict.fromkeys(name for name in names if name))
    if not names:
        fail(f"{path} names no {kind}")
    report(f"{len(names)} {kind}s listed in {path}")
    return names


listed_cells = read_names(inputs["cells"], "cell")
listed_nets = read_names(nets, "net") if nets else []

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
lef_dir = os.path.join(inputs["platform"], "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
for lef in lefs:
    if not os.path.isfile(lef):
        fail(f"{lef} does not exist")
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
if len(lefs) < 3 or not blocks:
    fail(f"no standard cell or SRAM LEF under {lef_dir}")
report(f"{len(sizes)} cell sizes from {len(lefs)} LEF files")

# Read the placed instances from the DEF
# The reader produces no routing and its warnings about routing layers are
# turned off, because the few wires drawn are taken from the DEF text.
options = pya.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs
for kind in ("routing", "special_routing", "via_geometry", "pins", "lef_pins", "obstructions",
             "blockages", "labels", "lef_labels", "fills", "regions", "placement_blockages"):
    setattr(config, f"produce_{kind}", False)
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = "instance"
options.lefdef_config = config
placed = pya.Layout()
try:
    placed.read(def_file, options)
except RuntimeError as error:
    fail(f"{def_file} can't be read: {error}")
top = placed.top_cell()
dbu = placed.dbu
die = top.bbox_per_layer(placed.find_layer(pya.LayerInfo("OUTLINE")))
if die.empty():
    fail(f"{def_file} has no die area")

# Sort the instances into SRAMs, standard cells and fill
instances = {}
srams = {}
fill_cells = set()
for instance in top.each_inst():
    name = instance.property("instance")
    if name is None:
        continue
    name = str(name).replace("\\", "")
    master = instance.cell.name
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")
    width, height = sizes[master]
    box = instance.trans * pya.Box(0, 0, round(width / dbu), round(height / dbu))
    if master in blocks:
        srams[name] = box
        continue
    instances[name] = box
    if re.match(r"(FILLER|TAPCELL|DECAP)", master):
        fill_cells.add(name)
if not instances or len(srams) != 11:
    fail(f"{def_file} has {len(instances)} standard cells and {len(srams)} SRAMs")
report(f"{len(instances) - len(fill_cells)} standard cells and {len(srams)} SRAMs from {def_file}")

# Find every listed cell in the layout
missing = [name for name in listed_cells if name not in instances]
if missing:
    fail(f"{len(missing)} of {len(listed_cells)} listed cells are not in {def_file}, such as {missing[0]}")
marked_boxes = [instances[name] for name in listed_cells]
marked_extent = pya.Box()
for box in marked_boxes:
    marked_extent += box
marked_area = sum(box.area() for box in marked_boxes) * dbu * dbu
report(f"{len(marked_boxes)} listed cells of {marked_area:.1f} um2 within "
       f"{marked_extent.width() * dbu:.1f} x {marked_extent.height() * dbu:.1f} um")

# Collect the statements of the listed nets from the DEF text
wanted = set(listed_nets)
statements = {}
def_scale = None
if listed_nets:
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                def_scale = int(line.split()[3])
            elif line.startswith("NETS "):
                break
        if def_scale is None:
            fail(f"{def_file} gives no UNITS DISTANCE MICRONS ahead of its NETS")
        text = None
        for line in lines:
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words and words[0] == "-":
                name = words[1].replace("\\", "")
                text = None
                if name in wanted:
                    text = statements[name] = []
            if text is not None:
                text.extend(words)
                if words and words[-1] == ";":
                    text = None

# Split each statement into wire segments
# A point of "*" repeats the coordinate of the point before it. Patches
# (RECT) and vias are left out, and a VIRTUAL point starts a new wire
# without a segment to it.
segments = {}
for name, text in statements.items():
    wires = segments[name] = []
    metal = None
    last = None
    index = 0
    virtual = False
    while index < len(text):
        word = text[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            metal = text[index + 1]
            last = None
            index += 2
        elif word == "+":
            metal = None
            index += 1
        elif word == "RECT":
            index = text.index(")", index) + 1
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word == "(" and metal is not None:
            end = text.index(")", index)
            x_word, y_word = text[index + 1:index + 3]
            if last is None and "*" in (x_word, y_word):
                fail(f"net {name} in {def_file} starts a wire with a repeated coordinate")
            x = last[0] if x_word == "*" else int(x_word)
            y = last[1] if y_word == "*" else int(y_word)
            if last is not None and not virtual:
                wires.append((metal, last, (x, y)))
            last = (x, y)
            virtual = False
            index = end + 1
        else:
            index += 1

# Check that every listed net was found and that some have wires
if listed_nets:
    missing = [name for name in listed_nets if name not in segments]
    if missing:
        fail(f"{len(missing)} of {len(listed_nets)} listed nets are not in {def_file}, such as {missing[0]}")
    unwired = [name for name in listed_nets if not segments[name]]
    if len(unwired) == len(listed_nets):
        fail(f"no listed net has a wire segment in {def_file}")
    segment_count = sum(len(wires) for wires in segments.values())
    wire_length = sum(abs(end[0] - start[0]) + abs(end[1] - start[1])
                      for wires in segments.values() for metal, start, end in wires) / def_scale
    used_layers = sorted({metal for wires in segments.values() for metal, start, end in wires})
    report(f"{segment_count} wire segments of {wire_length:.1f} um on {', '.join(used_layers)} "
           f"in {len(listed_nets) - len(unwired)} nets")
    if unwired:
        report(f"{len(unwired)} listed nets have no wire segment, such as {unwired[0]}")

# Start a fresh layout for the picture, one layer for each style
canvas_layout = pya.Layout()
canvas_layout.dbu = dbu
canvas = canvas_layout.create_cell("picture")
styles = {}


def layer(fill, frame=None, hollow=False, width=1):
    index = canvas_layout.layer(pya.LayerInfo(len(styles) + 1, 0))
    styles[index] = (fill, frame or fill, hollow, width)
    return index


# Draw lighter cells and heavier marks for a metal fix, so that its few
# spare cells stand out where the ECO picture has hundreds of small squares.
if listed_nets:
    cell_layer = layer("#dcdcdc")
else:
    cell_layer = layer("#c8c8c8")
zoomed_cell_layer = layer("#d4d4d4", "#a8a8a8")
die_layer = layer("#ffffff", "#404040", hollow=True, width=2)
sram_layer = layer("#f4f4f4", "#202020", width=2)
wire_layer = layer("#1f6fe0")
if listed_nets:
    marked_layer = layer("#e0001b", "#5c0009", width=2)
else:
    marked_layer = layer("#e0001b", "#8c0011")
window_layer = layer("#ffffff", "#1f5fbf", hollow=True, width=2)
text_layer = layer("#000000")
text_generator = pya.TextGenerator.default_generator()
text_height = 4.2


def add_text(string, x, y, height=text_height, vertical=False, left=False):
    region = text_generator.text(string, dbu, height / text_generator.dheight())
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
    box = region.bbox()
    anchor_x = box.left if left else box.center().x
    region.move(round(x / dbu) - anchor_x, round(y / dbu) - box.center().y)
    canvas.shapes(text_layer).insert(region)


# Draw the whole die with every standard cell and the SRAMs
for name, box in instances.items():
    if name not in fill_cells:
        canvas.shapes(cell_layer).insert(box)
canvas.shapes(die_layer).insert(die)
for name, box in sorted(srams.items()):
    canvas.shapes(sram_layer).insert(box)
    label = sram_name(name)
    fits = len(label) * text_height * 0.85 < box.width() * dbu - 2
    add_text(label, box.center().x * dbu, box.center().y * dbu, vertical=not fits)
caption_y = die.top * dbu + 2 * text_height

# Draw the metal fix
if listed_nets:

    # Draw each wire segment 0.8 um wide
    # The wires are about 20 nm wide, far below one pixel of the picture.
    wire_width = round(0.8 / dbu)
    to_canvas = def_scale * dbu
    for wires in segments.values():
        for metal, start, end in wires:
            points = [pya.Point(round(x / to_canvas), round(y / to_canvas)) for x, y in (start, end)]
            canvas.shapes(wire_layer).insert(pya.Path(points, wire_width, wire_width // 2, wire_width // 2))

    # Mark each used spare cell with its box grown by 1.4 um on every side
    # A spare cell is about 1 um wide and one row high, which is three
    # pixels by one at the width of the picture.
    grow = round(1.4 / dbu)
    for box in marked_boxes:
        canvas.shapes(marked_layer).insert(box.enlarged(grow, grow))
    report(f"{len(marked_boxes)} spare cells and {len(segments)} nets drawn")

    add_text(f"{len(marked_boxes)} spare cells rewired and {len(listed_nets)} nets routed again "
             f"({wire_length:.0f} um of wire)", die.left * dbu, caption_y, left=True)
    entries = [
        (cell_layer, "standard cell"),
        (marked_layer, "used spare cell"),
        (wire_layer, "wire routed again"),
    ]

# Draw the ECO with a zoomed window below the die
else:

    # Choose the zoomed window around the ECO cells
    # Trim the outer 2% of cell centres on each axis before taking the
    # bounding box, because a few cells placed beside distant logic would
    # otherwise stretch the window over most of the die.
    centres_x = sorted(box.center().x for box in marked_boxes)
    centres_y = sorted(box.center().y for box in marked_boxes)
    cut = int(len(marked_boxes) * 0.02)
    last = len(marked_boxes) - 1 - cut
    margin = round(5 / dbu)
    window = pya.Box(centres_x[cut], centres_y[cut], centres_x[last], centres_y[last]).enlarged(margin, margin)

    # Widen the window to a panel between 0.3 and 0.7 of the die height
    # The window is never narrower than a tenth of the die, so the
    # magnification stays at ten or less.
    aspect = die.height() / die.width()
    window_width = max(window.width(), window.height() / (0.7 * aspect), die.width() / 10)
    window_height = max(window.height(), window_width * 0.3 * aspect)
    window_width = min(window_width, die.width())
    window_height = min(window_height, die.height())
    center = window.center()
    window = pya.Box(round(center.x - window_width / 2), round(center.y - window_height / 2),
                     round(center.x + window_width / 2), round(center.y + window_height / 2))

    # Move the window inside the die
    shift_x = max(die.left - window.left, 0) + min(die.right - window.right, 0)
    shift_y = max(die.bottom - window.bottom, 0) + min(die.top - window.top, 0)
    window.move(shift_x, shift_y)
    shown = sum(1 for box in marked_boxes if box.overlaps(window))

    # Place the magnified panel below the die and its legend
    magnification = die.width() / window.width()
    panel_height = round(window.height() * magnification)
    panel_top = die.bottom - round(7 * text_height / dbu)
    panel = pya.Box(die.left, panel_top - panel_height, die.right, panel_top)
    zoom = pya.ICplxTrans(magnification, 0, False, panel.left - window.left * magnification,
                          panel.bottom - window.bottom * magnification)
    report(f"zoomed window {window.width() * dbu:.1f} x {window.height() * dbu:.1f} um, "
           f"magnified {magnification:.1f} times, {shown} ECO cells inside")

    # Mark each ECO cell with a square of 1.8 um
    # A cell of 0.3 um2 is smaller than one pixel at the width of the picture.
    half = round(0.9 / dbu)
    for box in marked_boxes:
        center = box.center()
        canvas.shapes(marked_layer).insert(pya.Box(center.x - half, center.y - half,
                                                   center.x + half, center.y + half))
    canvas.shapes(window_layer).insert(window)

    # Draw the zoomed window, with cells at their own size
    # Insert each clipped box alone rather than through a region, because a
    # region would merge neighbouring cells into one shape.
    marked_names = set(listed_cells)
    nearby = 0
    for name, box in instances.items():
        if name in fill_cells or not box.overlaps(window):
            continue
        index = marked_layer if name in marked_names else zoomed_cell_layer
        canvas.shapes(index).insert((box & window).transformed(zoom))
        nearby += 1
    for name, box in sorted(srams.items()):
        if not box.overlaps(window):
            continue
        clipped = (box & window).transformed(zoom)
        canvas.shapes(sram_layer).insert(clipped)
        label = sram_name(name)
        fits = len(label) * text_height * 0.85 < clipped.width() * dbu - 2
        if fits and clipped.height() * dbu > 2 * text_height:
            add_text(label, clipped.center().x * dbu, clipped.center().y * dbu)
    edge = round(0.12 / dbu)
    die_edge = pya.Region(die) - pya.Region(die.enlarged(-edge, -edge))
    canvas.shapes(text_layer).insert((die_edge & pya.Region(window)).transformed(zoom))
    canvas.shapes(window_layer).insert(panel)
    report(f"{nearby} standard cells in the zoomed window")

    standard_cells = len(instances) - len(fill_cells)
    add_text(f"{len(marked_boxes)} ECO cells among {standard_cells} standard cells",
             die.left * dbu, caption_y, left=True)
    add_text(f"Zoomed window, magnified {magnification:.1f} times, with {shown} of "
             f"{len(marked_boxes)} ECO cells", die.left * dbu, panel.top * dbu + 1.5 * text_height, left=True)
    entries = [
        (cell_layer, "standard cell"),
        (marked_layer, "ECO cell"),
        (window_layer, "zoomed window"),
    ]

# Write the legend
die_width = die.width() * dbu
legend_y = die.bottom * dbu - 1.5 * text_height
for position, (index, label) in enumerate(entries):
    x = die.left * dbu + position * die_width / 3
    swatch = pya.DBox(x, legend_y - text_height / 2, x + 2 * text_height, legend_y + text_height / 2)
    canvas.shapes(index).insert(swatch.to_itype(dbu))
    add_text(label, x + 2.6 * text_height, legend_y, left=True)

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
image_height = round(picture_width * extent.height() / extent.width())
if os.path.exists(inputs["output"]):
    os.remove(inputs["output"])
view.save_image_with_options(inputs["output"], picture_width, image_height, 0, 3, 0, extent, False)
if not os.path.isfile(inputs["output"]):
    fail(f"{inputs['output']} was not written")
report(f"{inputs['output']}, {picture_width} x {image_height} pixels, {os.path.getsize(inputs['output']) // 1024} kB")
