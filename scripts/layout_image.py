import glob
import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# Cells are coloured by the unit that owns them, found from the start of their flat names.
lane_colors = [0x1f5fa8, 0x5fa8e8, 0x2a8c8c, 0x7fd0d0, 0x3b3bb0, 0x9090e0]
units = [(f"lane {lane}", rf"g_lane\[{lane}\]", color) for lane, color in enumerate(lane_colors)] + [
    ("register port, file and Kalman", r"u_reg_|u_kalman|u_core_reset|u_reg_reset", 0xe08a2e),
    ("tracker and labeler", r"u_tracker|u_labeler", 0x3da35d),
    ("banks, queue and profile port", r"u_banks|u_records|u_profile|u_center", 0xb5479a),
    ("other cells", r"", 0xb0b0b0),
]

# ECO CELLS

# Given the released instance names, every other cell is an ECO cell and the released units are faded toward
# the grey. Fill is left grey, because the ECO refills the rows under new names.
released = None
if "released_cells" in globals():
    released = set(open(released_cells).read().split())
    if not released:
        raise RuntimeError(f"no released cell names in {released_cells}")
eco_groups = [
    ("ECO gates and registers", 0xff1010),
    ("ECO buffers and antenna diodes", 0xffe800),
]
background = 0xb0b0b0
fade = 0.6

def faded(color):
    channels = [(color >> shift & 0xff) * (1 - fade) + (background >> shift & 0xff) * fade for shift in (16, 8, 0)]
    return sum(round(channel) << shift for channel, shift in zip(channels, (16, 8, 0)))

# MASTER SIZES

sizes = {}
lef_files = [os.path.join(platform, "sg13g2_stdcell.lef")] + glob.glob(os.path.join(sram, "RM_IHPSG13_1P_256x*_c2_bm_bist.lef"))
for lef in lef_files:
    master = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# PLACED DEF

text = open(def_path).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)

# PICTURE

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lenoir_boa")
outline = layout.layer(0, 0)
macros = layout.layer(1, 0)
layers = [layout.layer(10 + index, 0) for index in range(len(units))]
eco_layers = [layout.layer(30 + index, 0) for index in range(len(eco_groups))]
eco_counts = [0] * len(eco_groups)

def box(x, y, width, height):
    return pya.DBox(x, y, x + width, y + height)

def label(string, x, y):
    text = pya.DText(string, x, y)
    text.valign = pya.VAlign.VAlignCenter
    return text

top.shapes(outline).insert(pya.DBox(*die))
for name, master, x, y, orient in placed:
    width, height = sizes.get(master, (0, 0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    shape = box(int(x) / scale, int(y) / scale, width, height)
    if master.startswith("RM_IHPSG13"):
        top.shapes(macros).insert(shape)
        continue
    if released is not None and name not in released and not master.startswith("sg13g2_fill_"):
        group = 1 if re.match(r"sg13g2_(buf|antenna)", master) else 0
        top.shapes(eco_layers[group]).insert(shape)
        eco_counts[group] += 1
        continue
    name = name.replace("\\", "")
    index = next(index for index, (_, pattern, _) in enumerate(units) if re.match(pattern, name))
    top.shapes(layers[index]).insert(shape)

# LEGEND

if released is not None:
    labels = layout.layer(40, 0)
    swatch = 0.008 * (die[2] - die[0])
    x = die[0]
    y = die[3] + 1.5 * swatch
    for index, (name, _) in enumerate(eco_groups):
        top.shapes(eco_layers[index]).insert(box(x, y, swatch, swatch))
        top.shapes(labels).insert(label(f"{name} ({eco_counts[index]})", x + 1.5 * swatch, y + 0.5 * swatch))
        x += 0.25 * (die[2] - die[0])
    top.shapes(layers[0]).insert(box(x, y, swatch, swatch))
    top.shapes(labels).insert(label("released cells, unit colours faded", x + 1.5 * swatch, y + 0.5 * swatch))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [(outline, 0xffffff, 0x000000, 0), (macros, 0xc8c8c8, 0x505050, 0)]
if released is None:
    styles += [(layers[index], color, color, 0) for index, (_, _, color) in enumerate(units)]
else:
    styles += [(layers[index], faded(color), faded(color), 0) for index, (_, _, color) in enumerate(units)]
    styles += [(eco_layers[index], color, color, 2) for index, (_, color) in enumerate(eco_groups)]
    styles += [(labels, 0x000000, 0x000000, 0)]
for layer, color, frame, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = 0
    if width:
        properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 1600, 360)
print(f"Layout picture written to {image_path}: " + ", ".join(f"{name} #{color:06x}" for name, _, color in units))
if released is not None:
    print("ECO cells: " + ", ".join(f"{count} {name} #{color:06x}" for count, (name, color) in zip(eco_counts, eco_groups)))
