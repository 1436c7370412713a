#!/usr/bin/env python3
"""Draw a level's global-route overflow over its floorplan as a PNG."""
import argparse
import os
import re
import tempfile

import klayout.db as kdb
import klayout.lay as klay


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s+SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def def_floorplan(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    macros = []
    for master, x, y, orient in re.findall(r"^\s+- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, width, height))
    return die, macros


def overflow_boxes(path):
    with open(path) as handle:
        text = handle.read()
    boxes = []
    pattern = r"violation type: (\w+) congestion.*?bbox = \(([^)]*)\) - \(([^)]*)\)"
    for match in re.finditer(pattern, text, re.S):
        kind, box = match.group(1), (match.group(2), match.group(3))
        x0, y0 = (float(value) for value in box[0].split(","))
        x1, y1 = (float(value) for value in box[1].split(","))
        boxes.append((kind, x0, y0, x1, y1))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--marker-um", type=float, default=16.0)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = def_floorplan(args.def_path, macro_sizes(args.lef))
    boxes = overflow_boxes(args.congestion)

    # LAYOUT
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    horizontal_layer = layout.layer(3, 0)
    vertical_layer = layout.layer(4, 0)
    top.shapes(die_layer).insert(kdb.DBox(*die))
    for x, y, width, height in macros:
        top.shapes(macro_layer).insert(kdb.DBox(x, y, x + width, y + height))

    # An overflowing gcell is a few microns wide, so each is drawn as a
    # marker of at least marker_um around its middle.
    for kind, x0, y0, x1, y1 in boxes:
        half = max(args.marker_um, x1 - x0, y1 - y0) / 2
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        layer = horizontal_layer if kind == "Horizontal" else vertical_layer
        top.shapes(layer).insert(kdb.DBox(middle_x - half, middle_y - half, middle_x + half, middle_y + half))

    # PICTURE
    with tempfile.TemporaryDirectory() as folder:
        gds = os.path.join(folder, "congestion.gds")
        layout.write(gds)
        view = klay.LayoutView()
        view.load_layout(gds, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.clear_layers()
        for layer, frame, fill, pattern in ((die_layer, 0x000000, 0xffffff, 1), (macro_layer, 0x4060a0, 0xc8d4ec, 0),
                                            (horizontal_layer, 0xc00000, 0xff3030, 0), (vertical_layer, 0xc06000, 0xffa020, 0)):
            node = klay.LayerProperties()
            node.source = f"{layout.get_info(layer).layer}/0@1"
            node.frame_color = frame
            node.fill_color = fill
            node.dither_pattern = pattern
            node.width = 1
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.zoom_box(kdb.DBox(*die).enlarged(10, 10))
        height = int(args.width * (die[3] - die[1] + 20) / (die[2] - die[0] + 20))
        view.save_image(args.out, args.width, height)
    counts = {kind: sum(1 for box in boxes if box[0] == kind) for kind in ("Horizontal", "Vertical")}
    print(f"{args.out}: {len(boxes)} overflowing gcell edges, {counts['Horizontal']} horizontal and {counts['Vertical']} vertical")


if __name__ == "__main__":
    main()
