import os
import sys

import klayout.db as db
import klayout.lay as lay

level_dir = os.environ["LEVEL_DIR"]
output = sys.argv[1] if len(sys.argv) > 1 else os.path.join(level_dir, "reports", "routed.png")
width = int(os.environ.get("PICTURE_WIDTH", "1600"))

# LAYOUT
# The routed GDS with the platform's layer colours. The standard cells'
# own shapes stay hidden below M2, so that the wires show.
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.path.join(level_dir, "final.gds"), True)
view.load_layer_props(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyp"))
view.max_hier()

colours = {"M2": 0x3060ff, "M3": 0x30c030, "M4": 0xe04040, "M5": 0xe0a020,
           "M6": 0xb050e0, "M7": 0x30c0c0, "M8": 0x808080, "M9": 0xa0a0a0}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    words = properties.name.split()
    metal = words[3] if len(words) >= 5 and words[4] == "drawing" else ""
    properties.visible = metal in colours
    if metal in colours:
        properties.fill_color = colours[metal]
        properties.frame_color = colours[metal]
        properties.dither_pattern = 0
        properties.transparent = False
    iterator.next()

view.set_config("cell-box-visible", "false")
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(output, width, height)
print(f"wrote {output}, {width} x {height}")
