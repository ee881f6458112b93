#!/usr/bin/env python3
"""Draw the global router's congestion report over the macros and the outline of a placed layout."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

MACRO_LEF = "sky130_sram_2kbyte_1rw1r_32x512_8"
# Overflow of one gcell edge in tracks, lower bound of each shade
LEVELS = [(1, 0x7fd35f), (4, 0xf2e14b), (8, 0xf29b3c), (16, 0xe0432f), (32, 0x8e1020)]


def read_layout(path, macro_size):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    for x, y, orient in re.findall(r"- \S+ " + MACRO_LEF + r" .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", text):
        width, height = macro_size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, width, height))
    blockages = [tuple(int(v) / units for v in box)
                 for box in re.findall(r"- PLACEMENT\s+RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)]
    return die, macros, blockages


def read_congestion(path):
    cells = {}
    overflow = 0
    for line in open(path):
        if "congestion:" in line:
            overflow = int(line.rsplit("congestion:", 1)[1])
        elif line.strip().startswith("bbox"):
            box = tuple(float(v) for v in re.findall(r"-?\d+\.?\d*", line)[:4])
            cells[box] = cells.get(box, 0) + overflow
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    die, macros, blockages = read_layout(args.layout, (683.1, 416.54))
    cells = read_congestion(args.congestion)

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("congestion")
    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    notch_layer = layout.layer(3, 0)
    level_layers = [layout.layer(10 + index, 0) for index in range(len(LEVELS))]
    top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))
    for x, y, width, height in macros:
        top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
    for box in blockages:
        top.shapes(notch_layer).insert(db.DBox(*box))
    for box, overflow in cells.items():
        level = max((index for index, (low, _) in enumerate(LEVELS) if overflow >= low), default=None)
        if level is not None:
            top.shapes(level_layers[level]).insert(db.DBox(*box))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()

    def show(layer, fill, frame, pattern):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    show(outline, 0xffffff, 0x000000, 0)
    show(notch_layer, 0xd0d0d0, 0x808080, 0)
    show(macro_layer, 0xa0b4d0, 0x304060, 0)
    for layer, (_, color) in zip(level_layers, LEVELS):
        show(layer, color, color, 0)
    view.zoom_box(db.DBox(die[0], die[1], die[2], die[3]).enlarged(10, 10))
    height = int(args.width * (die[3] - die[1] + 20) / (die[2] - die[0] + 20))
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
