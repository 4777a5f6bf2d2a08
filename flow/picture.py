import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

level_dir = os.environ["LEVEL_DIR"]
stage = sys.argv[1] if len(sys.argv) > 1 else "6_dpl"

# CELL SIZES AND PLACEMENT
# Sizes come from the LEF macros and places from the DEF components, because
# at this scale cell views and routing would hide the placement.
sizes = {}
for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    with open(lef) as file:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

with open(os.path.join(level_dir, stage + ".def")) as file:
    text = file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.findall(r"^\s*- (\S+) (\S+)\s.*?(?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", text, re.M)
pins = re.findall(r"^\s*- (\S+) \+ NET \S+\s+\+ DIRECTION \S+ \+ USE SIGNAL.*?(?:PLACED|FIXED) \( (\S+) (\S+) \)", text, re.M | re.S)

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placed")
layers = {
    "die": picture.layer(1, 0, "die"),
    "sram": picture.layer(2, 0, "SRAM"),
    "register": picture.layer(3, 0, "register"),
    "logic": picture.layer(4, 0, "logic"),
    "tap": picture.layer(5, 0, "tap"),
    "pin": picture.layer(6, 0, "pin"),
}
canvas.shapes(layers["die"]).insert(db.DBox(*die))
for name, master, x, y, orientation in components:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fakeram"):
        kind = "sram"
    elif master.startswith(("SDF", "DFF", "ICG")):
        kind = "register"
    elif master.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "logic"
    left = float(x) / units
    bottom = float(y) / units
    canvas.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))
for name, x, y in pins:
    centre_x = float(x) / units
    centre_y = float(y) / units
    canvas.shapes(layers["pin"]).insert(db.DBox(centre_x - 0.2, centre_y - 0.6, centre_x + 0.2, centre_y + 0.6))

# PICTURE
view = lay.LayoutView()
view.show_layout(picture, False)
view.max_hier()
colours = {"die": 0x808080, "sram": 0x9ab4e0, "register": 0xd04040, "logic": 0x40a040, "tap": 0xb0b0b0, "pin": 0x000000}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    for key, index in layers.items():
        info = picture.get_info(index)
        if properties.source.startswith(info.name) or properties.source.startswith("%d/%d" % (info.layer, info.datatype)):
            properties.fill_color = colours[key]
            properties.frame_color = colours[key]
            properties.dither_pattern = 1 if key == "die" else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
width = 1600
box = canvas.dbbox()
height = int(width * box.height() / box.width())
os.makedirs(os.path.join(level_dir, "reports"), exist_ok=True)
view.save_image(os.path.join(level_dir, "reports", "placed.png"), width, height)
print("wrote", os.path.join(level_dir, "reports", "placed.png"))
