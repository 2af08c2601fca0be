import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# LAYERS SHOWN
# Signal routing from M3 to M7 only, since the rails on M2 and the straps on M9
# would cover the picture. The fakeram GDS cells are empty, so each macro gets its
# LEF outline on a marker layer.
LAYERS = [
    ("M3", "30/0", 0x93c47d, 0),
    ("M4", "40/0", 0xf6b26b, 0),
    ("M5", "50/0", 0xe06666, 0),
    ("M6", "60/0", 0xb4a7d6, 0),
    ("M7", "70/0", 0x6fa8dc, 0),
]
MACRO_LAYER = (250, 0)


def lef_size(lef):
    text = Path(lef).read_text()
    name = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    return name, float(width), float(height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="final GDS")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of each macro")
    parser.add_argument("--width", type=int, default=1200, help="width in pixels")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    marker = layout.layer(*MACRO_LAYER)
    for lef in args.lef:
        name, width, height = lef_size(lef)
        cell = layout.cell(name)
        if cell is not None:
            cell.shapes(marker).insert(db.DBox(0, 0, width, height))
    top = layout.top_cell()
    box = top.dbbox()
    height = round(args.width * box.height() / box.width())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    outline = lay.LayerPropertiesNode()
    outline.source = f"{MACRO_LAYER[0]}/{MACRO_LAYER[1]}@{index + 1}"
    outline.fill_color = 0xd9e2f3
    outline.frame_color = 0x1f3864
    outline.dither_pattern = 0
    view.insert_layer(view.end_layers(), outline)
    for name, source, colour, pattern in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{source}@{index + 1}"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {args.width} x {height} px, {Path(args.png).stat().st_size // 1024} KB")


if __name__ == "__main__":
    main()
