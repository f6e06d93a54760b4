"""Small picture of a placed or routed design from the boxes of layout_dump.tcl.

    $PYTHON_EXE flow/scripts/layout_picture.py PICTURE.png WIDTH DESIGN.txt [BLOCK.txt ...]

The first dump is the design drawn. Every hardened block that it places needs
the dump of that block's own database, whose cells are drawn inside each
instance.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Orientations of OpenDB as klayout transformations
ORIENTS = {
    "R0": db.Trans.R0,
    "R90": db.Trans.R90,
    "R180": db.Trans.R180,
    "R270": db.Trans.R270,
    "MX": db.Trans.M0,
    "MY": db.Trans.M90,
    "MXR90": db.Trans.M45,
    "MYR90": db.Trans.M135,
}

# klayout dither patterns
SOLID = 0
HOLLOW = 1
HATCHED = 9

# Drawn layers, in drawing order
STYLES = {
    "block_logic": (0x9bd49b, SOLID),
    "block_flop": (0x2e7d32, SOLID),
    "block_gate": (0x0a3d0a, SOLID),
    "block_new": (0xd32f2f, SOLID),
    "block_outline": (0x1b5e20, HOLLOW),
    "hub_logic": (0xffa94d, SOLID),
    "hub_flop": (0xb86200, SOLID),
    "hub_gate": (0x6b3900, SOLID),
    "hub_new": (0xd32f2f, SOLID),
    "region": (0xb86200, HOLLOW),
    "blockage": (0xd00000, HATCHED),
    "obstruction": (0xd00000, HOLLOW),
    "die": (0x808080, HOLLOW),
}

FIELDS = {
    "design": 3,
    "die": 5,
    "block": 8,
    "cell": 6,
    "skipped": 2,
    "blockage": 5,
    "obstruction": 6,
    "region": 6,
    "end": 1,
}


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_dump(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    dump = {"blocks": [], "cells": [], "blockages": [], "obstructions": [], "regions": []}
    seen = set()
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if FIELDS.get(kind) != len(fields) or "end" in seen:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            seen.add(kind)
            try:
                if kind == "design":
                    dump["name"] = fields[1]
                    dump["dbu"] = int(fields[2])
                elif kind == "die":
                    dump["die"] = db.Box(*map(int, fields[1:5]))
                elif kind == "block":
                    if fields[2] not in ORIENTS:
                        raise ValueError(fields[2])
                    box = db.Box(*map(int, fields[3:7]))
                    dump["blocks"].append((fields[1], fields[2], box, fields[7]))
                elif kind == "cell":
                    if fields[1] not in ("logic", "flop", "gate", "new"):
                        raise ValueError(fields[1])
                    dump["cells"].append((fields[1], db.Box(*map(int, fields[2:6]))))
                elif kind == "skipped":
                    dump["skipped"] = int(fields[1])
                elif kind == "blockage":
                    dump["blockages"].append(db.Box(*map(int, fields[1:5])))
                elif kind == "obstruction":
                    dump["obstructions"].append(db.Box(*map(int, fields[2:6])))
                elif kind == "region":
                    dump["regions"].append(db.Box(*map(int, fields[2:6])))
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    for kind in ("design", "die", "skipped", "end"):
        if kind not in seen:
            fail(f"{path} has no '{kind}' line, so it is not a complete dump")
    if not dump["cells"] and not dump["blocks"]:
        fail(f"{path} has no placed cells or blocks")
    return dump


def add_cells(cell, layers, cells, colours):
    for kind, box in cells:
        cell.shapes(layers[colours + "_" + kind]).insert(box)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    png = sys.argv[1]
    try:
        width = int(sys.argv[2])
    except ValueError:
        width = 0
    if width <= 0:
        fail(f"width '{sys.argv[2]}' is not a positive number")
    top = read_dump(sys.argv[3])
    blocks = {}
    for path in sys.argv[4:]:
        dump = read_dump(path)
        if dump["dbu"] != top["dbu"]:
            fail(f"{path} has {dump['dbu']} database units per micron, {sys.argv[3]} has {top['dbu']}")
        blocks[dump["name"]] = dump

    layout = db.Layout()
    layout.dbu = 1.0 / top["dbu"]
    layers = {}
    for number, style in enumerate(STYLES, 1):
        layers[style] = layout.layer(db.LayerInfo(number, 0, style))
    top_cell = layout.create_cell(top["name"])

    # BLOCK INSTANCES
    # Each instance box is the block's die box after orientation, so the
    # displacement is found by lining up their lower left corners.
    block_cells = {}
    for master, orient, box, name in top["blocks"]:
        if master not in blocks:
            fail(f"{sys.argv[3]} places {master} ({name}) but no dump of {master} is given")
        block = blocks[master]
        if master not in block_cells:
            block_cell = layout.create_cell(master)
            add_cells(block_cell, layers, block["cells"], "block")
            block_cell.shapes(layers["block_outline"]).insert(block["die"])
            block_cells[master] = block_cell
        rotation = ORIENTS[orient]
        turned = rotation * block["die"]
        if turned.width() != box.width() or turned.height() != box.height():
            fail(f"{name} is {box.width()} x {box.height()} but the die of {master} is "
                 f"{turned.width()} x {turned.height()} in {orient}")
        shift = box.p1 - turned.p1
        transform = db.Trans(shift) * rotation
        top_cell.insert(db.CellInstArray(block_cells[master].cell_index(), transform))

    # OWN CELLS
    # A design that holds hardened blocks draws its own cells as the hub, and a
    # block drawn alone uses the block colours.
    add_cells(top_cell, layers, top["cells"], "hub" if top["blocks"] else "block")
    for style, boxes in (("blockage", top["blockages"]),
                         ("obstruction", top["obstructions"]),
                         ("region", top["regions"]),
                         ("die", [top["die"]])):
        shapes = top_cell.shapes(layers[style])
        for box in boxes:
            shapes.insert(box)

    # RENDERING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (style, (colour, dither)) in enumerate(STYLES.items(), 1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.name = style
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    die = top["die"].to_dtype(layout.dbu)
    height = max(1, round(width * die.height() / die.width()))
    view.save_image_with_options(png, width, height, oversampling=3, target=die)
    print(f"layout_picture: {png} ({width} x {height}) from {sys.argv[3]}, "
          f"{len(top['cells'])} cells and {len(top['blocks'])} blocks drawn, "
          f"{top['skipped']} fill and tap cells left out")


if __name__ == "__main__":
    main()
