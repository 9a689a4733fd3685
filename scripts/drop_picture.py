#!/usr/bin/env python3
"""Picture of the static drop of each cell in a window, one panel per layout, drawn with KLayout."""

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

from rail_stubs import cell_sizes, read_def

BANDS = [(0, 2, "#2c7bb6"), (2, 3, "#abd9e9"), (3, 4, "#ffffbf"), (4, 5, "#fdae61"), (5, 6, "#f46d43"), (6, 99, "#a50026")]
STRAP = 20
MACRO = 21
MARK = 22
LABEL = 23


def straps(path, net, layer):
    """(x, width, y0, y1) of each vertical strap of the net on the layer, in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = []
    for block in re.split(r"\n\s+- ", special)[1:]:
        if block.split()[0] != net:
            continue
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)"
        for width, xa, ya, xb, yb in re.findall(pattern, block):
            if xa == xb:
                found.append((int(xa) / units, int(width) / units, int(ya) / units, int(yb) / units))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--panel", nargs=3, action="append", required=True, metavar=("LABEL", "DEF", "VOLTAGE_CSV"))
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--mark", help="instance to outline in every panel that has it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    x0, y0, x1, y1 = args.window
    gap = 0.15 * (x1 - x0)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop")
    layers = {index: layout.layer(index, 0) for index in list(range(len(BANDS))) + [STRAP, MACRO, MARK, LABEL]}

    for number, (label, def_path, voltage_path) in enumerate(args.panel):
        shift = number * (x1 - x0 + gap)
        cells, _, _ = read_def(def_path)
        drops = {}
        with open(voltage_path) as stream:
            for row in csv.DictReader(stream):
                voltage = float(row["Voltage"])
                drops[row["Instance"].replace("\\", "")] = 1e3 * (args.volts - voltage if args.net == "VDD" else voltage)
        window = db.DBox(x0, y0, x1, y1)
        drawn = 0
        for name, (master, x, y, orient) in cells.items():
            if master not in sizes:
                sys.exit(f"drop_picture: no LEF size for {master}")
            width, height = sizes[master]
            box = db.DBox(x, y, x + width, y + height) & window
            if box.empty():
                continue
            box = box.moved(shift - x0, -y0)
            if master.startswith("fakeram"):
                top.shapes(layers[MACRO]).insert(box)
                continue
            if name not in drops:
                sys.exit(f"drop_picture: {voltage_path} has no {args.net} voltage for {name}")
            band = next(index for index, (low, high, _) in enumerate(BANDS) if low <= drops[name] < high)
            top.shapes(layers[band]).insert(box)
            if name == args.mark:
                top.shapes(layers[MARK]).insert(box.enlarged(0.08, 0.08))
            drawn += 1
        if not drawn:
            sys.exit(f"drop_picture: no cell of {def_path} lies in the window")
        for x, width, low, high in straps(def_path, args.net, "M5"):
            strap = db.DBox(x - width / 2, low, x + width / 2, high) & window
            if not strap.empty():
                top.shapes(layers[STRAP]).insert(strap.moved(shift - x0, -y0))
        top.shapes(layers[LABEL]).insert(db.DText(label, db.DTrans(shift, y1 - y0 + 0.3)))

    # legend: a swatch of each band with its range
    for index, (low, high, _) in enumerate(BANDS):
        left = index * 2.6
        top.shapes(layers[index]).insert(db.DBox(left, -1.3, left + 0.5, -0.8))
        text = f"{low}-{high} mV" if high < 99 else f"over {low} mV"
        top.shapes(layers[LABEL]).insert(db.DText(text, db.DTrans(left + 0.7, -1.3)))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "0.45")
    view.set_config("text-color", "#000000")
    view.clear_layers()
    for index, (_, _, colour) in enumerate(BANDS):
        props = lay.LayerPropertiesNode()
        props.source = f"{index}/0"
        props.fill_color = props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    for number, colour, dither, width in ((STRAP, 0x000000, 1, 2), (MACRO, 0x888888, 5, 1), (MARK, 0x000000, 1, 3), (LABEL, 0x000000, 1, 1)):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0"
        props.fill_color = props.frame_color = colour
        props.dither_pattern = dither
        props.width = width
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(-0.5, -1.6, len(args.panel) * (x1 - x0 + gap) - gap + 0.5, y1 - y0 + 1.2))
    height = int(args.width * (y1 - y0 + 2.8) / (len(args.panel) * (x1 - x0 + gap) - gap + 1.0))
    view.save_image(args.out, args.width, height)
    print(f"drop_picture: {args.out}")


if __name__ == "__main__":
    main()
