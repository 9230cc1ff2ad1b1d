# ----------------------------------------------------------------------------
# layout_image.py -- whole-die picture of a placed or routed DEF
# ----------------------------------------------------------------------------

# Run as: $PYTHON_EXE flow/layout_image.py DEF PNG [SIZE [SMALL_PNG SMALL_SIZE]]

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl


def fail(message):
    print(f"layout_image: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

if len(sys.argv) not in (3, 4, 6):
    fail("usage: layout_image.py DEF PNG [SIZE [SMALL_PNG SMALL_SIZE]]")

def_path = sys.argv[1]
png_path = sys.argv[2]
size = sys.argv[3] if len(sys.argv) > 3 else "900"
small_path = sys.argv[4] if len(sys.argv) > 4 else None
small_size = sys.argv[5] if len(sys.argv) > 5 else "300"
for value in (size, small_size):
    if not value.isdigit() or not 200 <= int(value) <= 4000:
        fail(f"picture size {value} is not a number of pixels from 200 to 4000")
size = int(size)
small_size = int(small_size)

if not os.path.isfile(def_path) or not os.access(def_path, os.R_OK):
    fail(f"cannot read {def_path}")

# ----------------------------------------------------------------------------
# Reserved corner
# ----------------------------------------------------------------------------

outline_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "outline.tcl")
corner_side = None
with open(outline_path) as outline_file:
    for line in outline_file:
        match = re.match(r"set\s+outline\(corner_side\)\s+([0-9.]+)\s*$", line)
        if match:
            corner_side = float(match.group(1))
if corner_side is None:
    fail(f"no line 'set outline(corner_side) VALUE' in {outline_path}")

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams]
for path in lef_files:
    if not os.path.isfile(path):
        fail(f"missing view {path}")

# Site heights, for the top edge of the core
site_height = {}
for path in lef_files:
    with open(path) as lef_file:
        site = None
        for line in lef_file:
            words = line.split()
            if words[:1] == ["SITE"]:
                site = words[1]
            elif site and words[:1] == ["SIZE"]:
                site_height[site] = float(words[3])
            elif words[:1] == ["END"]:
                site = None

# ----------------------------------------------------------------------------
# DEF header and rows
# ----------------------------------------------------------------------------

design = None
units = None
rows = []
with open(def_path, errors="replace") as def_file:
    for line in def_file:
        words = line.split()
        if words[:1] == ["DESIGN"]:
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["ROW"]:
            if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                fail(f"{def_path}: unparsed row line: {line.strip()}")
            rows.append(words)
        elif words[:1] in (["COMPONENTS"], ["END"]):
            break
if design is None or units is None:
    fail(f"{def_path} has no DESIGN or UNITS line")

# A DEF cut short at a line end reads without error, so its last line is checked.
with open(def_path, "rb") as def_file:
    def_file.seek(max(0, os.path.getsize(def_path) - 256))
    if def_file.read().split()[-2:] != [b"END", b"DESIGN"]:
        fail(f"{def_path} does not end with END DESIGN")
if not rows:
    fail(f"{def_path} has no rows")

core = db.DBox()
for words in rows:
    site, x, y = words[2], float(words[3]) / units, float(words[4]) / units
    columns, lines = int(words[7]), int(words[9])
    step_x, step_y = float(words[11]) / units, float(words[12]) / units
    if site not in site_height:
        fail(f"site {site} of row {words[1]} is not in the LEF files")
    core += db.DBox(x, y, x + columns * step_x, y + (lines - 1) * step_y + site_height[site])

corner = db.DBox(core.left, core.bottom, core.left + corner_side, core.bottom + corner_side)

# ----------------------------------------------------------------------------
# DEF geometry
# ----------------------------------------------------------------------------

# Signal routing is left out: at this scale it hides the floorplan.
config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_obstructions = False
config.produce_special_routing = True
config.special_routing_suffix = ".SPNET"
config.special_routing_datatype = 5
config.instance_property_name = 1
options = db.LoadLayoutOptions()
options.lefdef_config = config

# The reader warns about every layer purpose that the picture leaves out,
# so its warnings are silenced. An instance without a LEF view fails below.
layout = db.Layout()
tl.Logger.set_verbosity(-1)
try:
    layout.read(def_path, options)
except RuntimeError as error:
    fail(f"cannot read {def_path}: {error}")
tl.Logger.set_verbosity(0)
if len(layout.top_cells()) != 1:
    fail(f"{def_path} gives {len(layout.top_cells())} top cells")
top = layout.top_cells()[0]


def layer_named(name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


outline_layer = layer_named("OUTLINE")
if outline_layer is None or top.shapes(outline_layer).is_empty():
    fail(f"{def_path} has no DIEAREA")
die = top.dbbox_per_layer(outline_layer)

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------

supply_pads = {
    "sg13g2_IOPadVdd":   "core_supply",
    "sg13g2_IOPadVss":   "core_supply",
    "sg13g2_IOPadIOVdd": "io_supply",
    "sg13g2_IOPadIOVss": "io_supply",
}

pad_boxes = {"signal_pad": [], "core_supply": [], "io_supply": []}
spacer_boxes = []
bond_boxes = []
sram_instances = []
cell_boxes = []
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith("VIA_"):
        continue
    box = instance.dbbox()
    if box.empty():
        fail(f"instance {instance.property(1)} of {master} has no LEF view")
    if master.startswith("sg13g2_IOPad"):
        pad_boxes[supply_pads.get(master, "signal_pad")].append(box)
    elif master == "sg13g2_Corner" or re.match(r"sg13g2_Filler\d+$", master):
        spacer_boxes.append(box)
    elif master.startswith("bondpad"):
        bond_boxes.append(box)
    elif master in srams:
        sram_instances.append((str(instance.property(1)), master, instance))
    elif not re.match(r"sg13g2_(fill|decap)_", master):
        cell_boxes.append(box)

pad_count = sum(len(boxes) for boxes in pad_boxes.values())
if pad_count == 0:
    fail(f"{def_path} has no I/O cells")
sram_instances.sort()

# ----------------------------------------------------------------------------
# Picture frames
# ----------------------------------------------------------------------------

# The large picture has a title strip above the die and a legend strip
# below it. The small one shows the die alone, without any text.
title_strip = 0.045 * die.height()
legend_strip = 0.115 * die.height()
frame_side = die.height() + title_strip + legend_strip
frame = db.DBox(die.center().x - frame_side / 2, die.bottom - legend_strip,
                die.center().x + frame_side / 2, die.top + title_strip)
small_frame = die.enlarged(0.01 * die.width(), 0.01 * die.height())

pixel = frame_side / size
character = 11.0 * pixel
line_height = 16.0 * pixel

# ----------------------------------------------------------------------------
# Styles
# ----------------------------------------------------------------------------

# Name, fill, frame, frame width, stipple. Layers are drawn in this order,
# so later ones cover earlier ones.
styles = [
    ("die",          0xf4f4f4, 0x404040, 1, "solid"),
    ("seal",         0x606060, 0x606060, 1, "solid"),
    ("spacer",       0xdadada, 0xdadada, 0, "solid"),
    ("cells_low",    0xe3f1dc, 0xe3f1dc, 0, "solid"),
    ("cells_mid",    0xc4e3b6, 0xc4e3b6, 0, "solid"),
    ("cells_high",   0x9fcf8c, 0x9fcf8c, 0, "solid"),
    ("grid",         0xd6d0ea, 0xd6d0ea, 0, "solid"),
    ("core",         0xffffff, 0x303030, 2, "hollow"),
    ("signal_pad",   0x9ecae1, 0x2b6c9e, 1, "solid"),
    ("core_supply",  0xf4a3a3, 0xa02c2c, 1, "solid"),
    ("io_supply",    0xf6c98f, 0xa0611c, 1, "solid"),
    ("bond",         0xe8c547, 0x7d6514, 1, "solid"),
    ("sram_1p",      0xfff2b3, 0x7a5c00, 2, "solid"),
    ("sram_2p",      0xdfe6f5, 0x27408b, 2, "solid"),
    ("pin_edge",     0x202020, 0x202020, 0, "solid"),
    ("corner",       0xd62728, 0xb01f1f, 2, "hatch"),
    ("plate",        0xffffff, 0xb01f1f, 1, "solid"),
    ("label",        0x000000, 0x000000, 1, "solid"),
    ("corner_label", 0xb01f1f, 0xb01f1f, 1, "solid"),
    ("caption",      0x000000, 0x000000, 1, "solid"),
]
text_layers = ("plate", "label", "corner_label", "caption")

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell(design)
layers = {}
for number, (name, fill, border, width, stipple) in enumerate(styles, 1):
    layers[name] = picture.layer(db.LayerInfo(number, 0, name))


def draw(name, shape):
    canvas.shapes(layers[name]).insert(shape)


def label(name, text, x, y, horizontal=db.HAlign.HAlignCenter):
    shape = db.DText(text, x, y)
    shape.halign = horizontal
    shape.valign = db.VAlign.VAlignCenter
    draw(name, shape)


def region(box):
    return db.Region(box.to_itype(picture.dbu))


# ----------------------------------------------------------------------------
# Die, seal ring and pad ring
# ----------------------------------------------------------------------------

# The DEF does not carry the seal ring: it is added to the GDS by the kit's
# seal ring cell, whose ring lies 25.0 to 36.4 um inside the die edge.
draw("die", die)
canvas.shapes(layers["seal"]).insert(region(die.enlarged(-25.0, -25.0)) - region(die.enlarged(-36.4, -36.4)))

for box in spacer_boxes:
    draw("spacer", box)
for kind, boxes in pad_boxes.items():
    for box in boxes:
        draw(kind, box)
for box in bond_boxes:
    draw("bond", box)

# ----------------------------------------------------------------------------
# Standard-cell density
# ----------------------------------------------------------------------------

# Cells are binned by their centre into squares of four pixels of the large
# picture and drawn in three shades of occupancy.
bin_side = 4.0 * pixel
occupancy = {}
for box in cell_boxes:
    key = (int((box.center().x - core.left) / bin_side), int((box.center().y - core.bottom) / bin_side))
    occupancy[key] = occupancy.get(key, 0.0) + box.area()

shades = {"cells_low": db.Region(), "cells_mid": db.Region(), "cells_high": db.Region()}
for (i, j), area in sorted(occupancy.items()):
    share = area / (bin_side * bin_side)
    shade = "cells_high" if share > 0.6 else "cells_mid" if share > 0.3 else "cells_low"
    left = core.left + i * bin_side
    bottom = core.bottom + j * bin_side
    shades[shade] += region(db.DBox(left, bottom, left + bin_side, bottom + bin_side))
for shade, cells in shades.items():
    canvas.shapes(layers[shade]).insert((cells & region(core)).merged())

# ----------------------------------------------------------------------------
# Power grid and core outline
# ----------------------------------------------------------------------------

for name in ("TopMetal1.SPNET", "TopMetal2.SPNET"):
    index = layer_named(name)
    if index is not None:
        grid = db.Region(top.begin_shapes_rec(index)).merged()
        canvas.shapes(layers["grid"]).insert(grid.transformed(db.ICplxTrans(layout.dbu / picture.dbu)))

draw("core", core)

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

pin_layers = [index for index in layout.layer_indexes() if layout.get_info(index).name.endswith(".PIN")]
pin_strip = 4.0 * pixel


def pin_edge(instance):
    box = instance.dbbox()
    counts = {"left": 0, "right": 0, "bottom": 0, "top": 0}
    for index in pin_layers:
        for pin in db.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans).each():
            pin = pin.bbox().to_dtype(layout.dbu)
            counts["left"] += pin.left - box.left < 1.0
            counts["right"] += box.right - pin.right < 1.0
            counts["bottom"] += pin.bottom - box.bottom < 1.0
            counts["top"] += box.top - pin.top < 1.0
    side = max(sorted(counts), key=lambda name: counts[name])
    if side == "left":
        return db.DBox(box.left, box.bottom, box.left + pin_strip, box.top)
    if side == "right":
        return db.DBox(box.right - pin_strip, box.bottom, box.right, box.top)
    if side == "bottom":
        return db.DBox(box.left, box.bottom, box.right, box.bottom + pin_strip)
    return db.DBox(box.left, box.top - pin_strip, box.right, box.top)


# An instance path such as u_core.u_line_slots.g_slot[2].g_colour[1].u_sram
# is shown as its block (line_slots) over its indices (slot 2 colour 1), and
# u_core.u_stream_buf.u_sram as its block alone.
def short_name(path):
    scope = ""
    indices = []
    for part in path.replace("\\", "").split("."):
        match = re.match(r"g_(\w+)\[(\d+)\]$", part)
        if match:
            indices.append(f"{match.group(1)} {match.group(2)}")
        elif not scope and part.startswith("u_") and part != "u_core":
            scope = part[2:]
    return scope, " ".join(indices)


for path, master, instance in sram_instances:
    box = instance.dbbox()
    draw("sram_1p" if "_1P_" in master else "sram_2p", box)
    draw("pin_edge", pin_edge(instance))
    scope, indices = short_name(path)
    if indices:
        label("label", scope, box.center().x, box.center().y + line_height / 2)
        label("label", indices, box.center().x, box.center().y - line_height / 2)
    else:
        label("label", scope, box.center().x, box.center().y)

# ----------------------------------------------------------------------------
# Reserved corner
# ----------------------------------------------------------------------------

draw("corner", corner)
corner_lines = ["reserved", "corner", f"{corner_side:g} um"]
plate_width = max(len(text) for text in corner_lines) * character + 6.0 * pixel
plate_height = len(corner_lines) * line_height + 6.0 * pixel
draw("plate", db.DBox(corner.center().x - plate_width / 2, corner.center().y - plate_height / 2,
                      corner.center().x + plate_width / 2, corner.center().y + plate_height / 2))
for number, text in enumerate(corner_lines):
    label("corner_label", text, corner.center().x, corner.center().y + (1 - number) * line_height)

# ----------------------------------------------------------------------------
# Title and legend
# ----------------------------------------------------------------------------

title = (f"{design}  die {die.width():g} x {die.height():g} um  core {core.width():g} x {core.height():g} um  "
         f"{pad_count} pads  {len(sram_instances)} SRAMs")
label("caption", title, die.center().x, die.top + title_strip / 2)

legend = [
    ("signal_pad",  "signal pad"),
    ("core_supply", "core supply pad"),
    ("io_supply",   "I/O supply pad"),
    ("bond",        "bond pad"),
    ("seal",        "seal ring"),
    ("core",        "core outline"),
    ("sram_1p",     "SRAM 1P"),
    ("sram_2p",     "SRAM 2P"),
    ("pin_edge",    "SRAM pin edge"),
    ("cells_mid",   "standard cells"),
    ("grid",        "power grid"),
    ("corner",      "reserved corner"),
]
swatch = 14.0 * pixel
column_width = (frame.width() - 2 * swatch) / 4
row_height = legend_strip / 4
for number, (name, text) in enumerate(legend):
    left = frame.left + swatch + (number % 4) * column_width
    middle = die.bottom - (number // 4 + 1) * row_height
    draw(name, db.DBox(left, middle - swatch / 2, left + swatch, middle + swatch / 2))
    label("caption", text, left + 1.6 * swatch, middle, db.HAlign.HAlignLeft)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("cell-box-visible", "false")
view.set_config("drawing-workers", "1")
view.show_layout(picture, False)

hatch = view.add_stipple("hatch", "\n".join([
    "*.......*.......",
    ".*.......*......",
    "..*.......*.....",
    "...*.......*....",
    "....*.......*...",
    ".....*.......*..",
    "......*.......*.",
    ".......*.......*",
] * 2))
stipples = {"solid": 0, "hollow": 1, "hatch": hatch}


def save(path, pixels, box, with_text):
    view.clear_layers()
    for number, (name, fill, border, width, stipple) in enumerate(styles, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = border
        properties.width = width
        properties.dither_pattern = stipples[stipple]
        properties.visible = with_text or name not in text_layers
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.set_config("default-font-size", "2")
    view.save_image_with_options(path, pixels, pixels, 0, 2, 0, box, False)
    print(f"layout_image: {path} written, {pixels} px")


save(png_path, size, frame, True)
if small_path:
    save(small_path, small_size, small_frame, False)
print(f"layout_image: {pad_count} pads, {len(bond_boxes)} bond pads, {len(sram_instances)} SRAMs, "
      f"{len(cell_boxes)} placed cells, reserved corner {corner_side:g} um at "
      f"({corner.left:g}, {corner.bottom:g})")
