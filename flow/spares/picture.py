# Spare cluster picture

import glob
import os
import re
import sys
import time

import pya

started = time.time()


def report(message):
    print(f"spare picture: {message} ({time.time() - started:.1f} s)", flush=True)


# Stop with exit status 1, because KLayout ends with status 0 when sys.exit
# is given a message
def fail(message):
    print(f"spare picture: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# Check the inputs
inputs = {}
for name in ("platform", "results", "output"):
    value = globals().get(name)
    if not value:
        fail(f"no -rd {name}= given")
    inputs[name] = value
def_file = os.path.join(inputs["results"], "final.def")
if not os.path.isfile(def_file):
    fail(f"{def_file} does not exist")


# Read the values that the picture needs from a settings file
def read_settings(path, names):
    values = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match and match.group(1) in names:
                values[match.group(1)] = match.group(2)
    for name in names:
        if name not in values:
            fail(f"{path} sets no {name}")
    return values


picture_width = int(read_settings(os.path.join("flow", "settings.tcl"), ["picture_width"])["picture_width"])
spare_settings = read_settings(os.path.join("flow", "spares", "settings.tcl"),
                               ["spare_prefix", "spare_distance_bound"])
spare_pattern = re.compile(re.escape(spare_settings["spare_prefix"]) + r"(c\d+)_")
bound = float(spare_settings["spare_distance_bound"])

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
# The reader's warnings about routing layers are turned off, because no
# routing is read.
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

# Sort the instances into SRAMs, spare clusters and other standard cells
# Fill and taps are left out.
cells = []
srams = {}
clusters = {}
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
    if re.match(r"(FILLER|TAPCELL|DECAP)", master):
        continue
    match = spare_pattern.match(name)
    if match:
        clusters.setdefault(match.group(1), []).append(box)
    else:
        cells.append(box)
if not cells or len(srams) != 11:
    fail(f"{def_file} has {len(cells)} standard cells and {len(srams)} SRAMs")
if not clusters:
    fail(f"{def_file} has no spare cell")
spare_count = sum(len(boxes) for boxes in clusters.values())
report(f"{len(cells)} standard cells, {spare_count} spare cells in {len(clusters)} clusters "
       f"and {len(srams)} SRAMs from {def_file}")

# Take each cluster's centre from the bounding box of its cells
centres = {}
for cluster, boxes in sorted(clusters.items()):
    extent = pya.Box()
    for box in boxes:
        extent += box
    centres[cluster] = extent.center()

# Start a fresh layout for the picture, one layer for each style
canvas_layout = pya.Layout()
canvas_layout.dbu = dbu
canvas = canvas_layout.create_cell("picture")
styles = {}


def layer(fill, frame=None, hollow=False, width=1):
    index = canvas_layout.layer(pya.LayerInfo(len(styles) + 1, 0))
    styles[index] = (fill, frame or fill, hollow, width)
    return index


cell_layer = layer("#dcdcdc")
reach_layer = layer("#ffffff", "#9fbfe6", hollow=True)
die_layer = layer("#ffffff", "#404040", hollow=True, width=2)
sram_layer = layer("#f4f4f4", "#202020", width=2)
spare_layer = layer("#1f5fbf", "#0c2f66")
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


# Draw the die, the standard cells and the SRAMs
for box in cells:
    canvas.shapes(cell_layer).insert(box)
canvas.shapes(die_layer).insert(die)
for name, box in sorted(srams.items()):
    canvas.shapes(sram_layer).insert(box)
    label = sram_name(name)
    fits = len(label) * text_height * 0.85 < box.width() * dbu - 2
    add_text(label, box.center().x * dbu, box.center().y * dbu, vertical=not fits)

# Draw each cluster's reach as a diamond, cut at the die edge
reach = round(bound / dbu)
die_region = pya.Region(die)
for centre in centres.values():
    diamond = pya.Polygon([pya.Point(centre.x - reach, centre.y), pya.Point(centre.x, centre.y + reach),
                           pya.Point(centre.x + reach, centre.y), pya.Point(centre.x, centre.y - reach)])
    canvas.shapes(reach_layer).insert(pya.Edges(diamond) & die_region)

# Mark each cluster with a square of 4 um at its centre
# A cluster is about as wide as that, and its cells would be lost among the
# others at the width of the picture.
half = round(2.0 / dbu)
for centre in centres.values():
    canvas.shapes(spare_layer).insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
report(f"{len(centres)} clusters marked")

# Write the caption and the legend
die_width = die.width() * dbu
add_text(f"{len(clusters)} spare clusters of {spare_count} cells among {len(cells)} standard cells",
         die.left * dbu, die.top * dbu + 2 * text_height, left=True)
legend_y = die.bottom * dbu - 1.5 * text_height
entries = [
    (cell_layer, "standard cell"),
    (spare_layer, "spare cluster"),
    (reach_layer, f"{bound:g} um reach"),
]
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
