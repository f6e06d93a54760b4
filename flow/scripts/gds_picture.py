"""Small picture of a merged GDS, hardened blocks drawn with their cells.

    $PYTHON_EXE flow/scripts/gds_picture.py LAYOUT.gds PICTURE.png [WIDTH]
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 layers drawn, by GDS number, with their colours
LAYERS = {
    19: ("M1", 0xdde3ea),
    30: ("M3", 0x2f5f9e),
}


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 900
    if not os.path.isfile(gds):
        sys.exit(f"gds_picture: {gds} is missing")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds_picture: {gds} has {len(top)} top cells")
    view.clear_layers()
    drawn = 0
    for number, (name, colour) in LAYERS.items():
        if layout.find_layer(number, 0) is None:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
        drawn += 1
    if drawn == 0:
        sys.exit("gds_picture: none of the drawn layers are in the layout")

    view.max_hier()
    view.zoom_fit()
    box = top[0].dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"gds_picture: {png} ({width} x {height}) from {gds}, {drawn} layers")


if __name__ == "__main__":
    main()
