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

def box(x, y, width, height):
    return pya.DBox(x, y, x + width, y + height)

top.shapes(outline).insert(pya.DBox(*die))
for name, master, x, y, orient in placed:
    width, height = sizes.get(master, (0, 0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    shape = box(int(x) / scale, int(y) / scale, width, height)
    if master.startswith("RM_IHPSG13"):
        top.shapes(macros).insert(shape)
        continue
    name = name.replace("\\", "")
    index = next(index for index, (_, pattern, _) in enumerate(units) if re.match(pattern, name))
    top.shapes(layers[index]).insert(shape)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for layer, color, frame in [(outline, 0xffffff, 0x000000), (macros, 0xc8c8c8, 0x505050)] + [
        (layers[index], units[index][2], units[index][2]) for index in range(len(units))]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 1600, 360)
print(f"Layout picture written to {image_path}: " + ", ".join(f"{name} #{color:06x}" for name, _, color in units))
