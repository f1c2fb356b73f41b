#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from check import NETS, VOLTAGE, CannotRead, parse_runs, read_csv, read_roles, read_run

# light to dark, so that outlines stay visible over the low drop
COLOURS = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026]
STEPS = 36
PAD_MASTER = {"VDD": r"IOPadVdd$", "VSS": r"IOPadVss$"}


def shade(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    low = min(int(position), len(COLOURS) - 2)
    part = position - low
    colour = 0
    for shift in (16, 8, 0):
        a, b = (COLOURS[low] >> shift) & 255, (COLOURS[low + 1] >> shift) & 255
        colour |= round(a + (b - a) * part) << shift
    return colour


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def read_outline(path, net):
    units, core, blockages, macros, pads = None, None, [], {}, []
    try:
        stream = open(path)
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")
    with stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["units"]:
                units = int(words[1])
            elif words[:1] == ["core"]:
                core = [int(value) for value in words[1:5]]
            elif words[:1] == ["blockage"]:
                blockages.append([int(value) for value in words[1:5]])
            elif words[:1] == ["cell"] and words[2] == "macro":
                macros[words[3]] = [int(value) for value in words[5:9]]
            elif words[:1] == ["cell"] and words[1] == net and re.search(PAD_MASTER[net], words[4]):
                pads.append([int(value) for value in words[5:9]])
    if not units or not core:
        raise CannotRead(f"{path}: no units or core line; remake it with shapes.tcl")
    # the reserve is the one blockage that holds no SRAM, the others being the SRAMs' halos
    reserves = [box for box in blockages if not any(contains(box, macro) for macro in macros.values())]
    microns = lambda boxes: [[value / units for value in box] for box in boxes]
    return microns([core])[0], microns(reserves), microns(macros.values()), microns(pads)


def read_drops(path, net, supply):
    points = []
    for number, row in read_csv(path, VOLTAGE):
        try:
            volts, x, y = float(row[5]), float(row[3]), float(row[4])
        except ValueError:
            raise CannotRead(f"{path}:{number}: cannot read: {','.join(row)}")
        points.append((x, y, supply - volts if net == "VDD" else volts, row[0]))
    if not points:
        raise CannotRead(f"{path}: no voltages")
    return points


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("drop")
        self.styles = []
        self.right = -math.inf
        self.words = None

    def layer(self, fill, frame=None, hollow=False, width=1):
        index = len(self.styles)
        self.styles.append((fill, fill if frame is None else frame, hollow, width))
        return self.layout.layer(index + 1, 0)

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def write(self, words, x, y, height):
        # texts go on a layer of their own, drawn in white, which hides their origin marks
        if self.words is None:
            self.words = self.layer(0xffffff)
        text = db.DText(words, db.DTrans(db.DVector(x, y)))
        text.size = height
        self.top.shapes(self.words).insert(text)
        self.right = max(self.right, x + 0.9 * height * len(words))

    def save(self, path, window, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        # the view's stick font scales with the text size and has lower case, which the text generator lacks
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, (fill, frame, hollow, line) in enumerate(self.styles):
            node = lay.LayerPropertiesNode()
            node.source = f"{index + 1}/0@1"
            node.fill_color, node.frame_color, node.width = fill, frame, line
            node.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), node)
        x0, y0, x1, y1 = window
        view.zoom_box(db.DBox(x0, y0, x1, y1))
        height = round(width * (y1 - y0) / (x1 - x0))
        view.save_image(path, width, height)


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def in_logic(points, outline):
    # cell pins in the core, without the SRAMs' own nodes
    core, _, macros, _ = outline
    return [point for point in points
            if inside(core, point[0], point[1]) and not any(inside(box, point[0], point[1]) for box in macros)]


def draw(net, points, run, outline, options, low_mv, top_mv, path):
    core, reserves, macros, pads = outline
    cx0, cy0, cx1, cy1 = core
    tile = options.tile
    supply = run["supply"]

    # worst pin per tile
    worst = {}
    for x, y, drop, _ in points:
        key = (int((x - cx0) // tile), int((y - cy0) // tile))
        if drop > worst.get(key, -1.0):
            worst[key] = drop
    peak = max(points, key=lambda point: point[2])
    span = top_mv - low_mv

    picture = Picture()
    shades = [picture.layer(shade((step + 0.5) / STEPS)) for step in range(STEPS)]
    for (i, j), drop in worst.items():
        step = min(max(int((1e3 * drop * options.scale - low_mv) / span * STEPS), 0), STEPS - 1)
        picture.box(shades[step], cx0 + i * tile, cy0 + j * tile, min(cx0 + (i + 1) * tile, cx1),
                    min(cy0 + (j + 1) * tile, cy1))

    # core, SRAMs, reserve and the net's pads
    side = cx1 - cx0
    ink = picture.layer(0x000000)
    edge = picture.layer(0x000000, hollow=True, width=1)
    sram = picture.layer(0x1f4e9c, hollow=True, width=2)
    reserve = picture.layer(0x808080, hollow=True, width=2)
    pad = picture.layer(0x1f4e9c)
    picture.box(edge, *core)
    for box in macros:
        picture.box(sram, *box)
    for box in reserves:
        picture.box(reserve, *box)
    for box in pads:
        picture.box(pad, *box)

    # worst pin
    mark = side * 0.006
    x, y = peak[0], peak[1]
    picture.box(ink, x - 3 * mark, y - mark / 4, x + 3 * mark, y + mark / 4)
    picture.box(ink, x - mark / 4, y - 3 * mark, x + mark / 4, y + 3 * mark)

    # colour bar in mV and % of the supply
    letters = side * 0.018
    die = [min(box[0] for box in pads + [core]), min(box[1] for box in pads + [core]),
           max(box[2] for box in pads + [core]), max(box[3] for box in pads + [core])]
    bar_x = die[2] + side * 0.06
    bar_w = side * 0.05
    bar_h = side * 0.75
    bar_y = cy0 + (side - bar_h) / 2
    for step in range(STEPS):
        picture.box(shades[step], bar_x, bar_y + step * bar_h / STEPS, bar_x + bar_w,
                    bar_y + (step + 1) * bar_h / STEPS)
    picture.box(edge, bar_x, bar_y, bar_x + bar_w, bar_y + bar_h)
    picture.write("mV", bar_x, bar_y + bar_h + letters * 1.2, letters)
    picture.write(f"% of {supply:g} V", bar_x + bar_w * 1.6, bar_y + bar_h + letters * 1.2, letters)
    tick = 0.5 if span <= 5 else 1 if span <= 10 else 2 if span <= 20 else 5
    for index in range(int(span / tick) + 1):
        value = low_mv + index * tick
        y = bar_y + bar_h * (value - low_mv) / span
        picture.box(ink, bar_x + bar_w, y - letters * 0.05, bar_x + bar_w * 1.3, y + letters * 0.05)
        label = f"{value:g}"
        picture.write(label, bar_x - letters * (0.5 + 0.8 * len(label)), y - letters / 2, letters)
        picture.write(f"{100 * value / 1e3 / supply:.2f}", bar_x + bar_w * 1.6, y - letters / 2, letters)

    # key below the bar
    key_y = bar_y - letters * 3
    for style, words in ((sram, "SRAM"), (reserve, "analog reserve"), (pad, f"{net} pad")):
        picture.box(style, bar_x, key_y, bar_x + letters * 1.5, key_y + letters)
        picture.write(words, bar_x + letters * 2.2, key_y, letters)
        key_y -= letters * 2
    picture.box(ink, bar_x, key_y + letters * 0.4, bar_x + letters * 1.5, key_y + letters * 0.6)
    picture.box(ink, bar_x + letters * 0.65, key_y - letters * 0.2, bar_x + letters * 0.85, key_y + letters * 1.2)
    picture.write("worst pin", bar_x + letters * 2.2, key_y, letters)

    # title
    scaled = peak[2] * options.scale
    lines = [
        f"{net} static drop at {options.scale:g} times the core-supply power of the {run['name']} workload"
        f" ({options.scale * run['core']:.1f} mW) at the {run['role']} corner",
        f"{run['workload']}{run['window']}, mode {run['mode']}, corner {run['corner']}, database {run['databases'][0][:12]}",
        f"worst {1e3 * scaled:.2f} mV ({100 * scaled / supply:.2f}%) at {peak[3]} ({peak[0]:.0f}, {peak[1]:.0f});"
        f" each {tile:g} um tile shows its worst cell pin",
    ]
    for row, words in enumerate(lines):
        picture.write(words, die[0], die[3] + letters * (1.0 + 1.8 * (len(lines) - 1 - row)), letters)

    right = picture.right
    margin = letters
    window = [die[0] - margin, die[1] - margin, right + margin, die[3] + letters * (1.0 + 1.8 * len(lines)) + margin]
    picture.save(path, window, options.width)


def main():
    parser = argparse.ArgumentParser(description="pictures of the static drop of each rail at the worst workload and corner")
    parser.add_argument("shapes", help="supply shapes written by shapes.tcl")
    parser.add_argument("out", help="folder for drop-vdd.png and drop-vss.png")
    parser.add_argument("limits", help="limits file, for the role of each corner")
    parser.add_argument("runs", nargs="+", metavar="WORKLOAD.CORNER=FOLDER")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--tile", type=float, default=10.0, help="um")
    parser.add_argument("--width", type=int, default=1400, help="pixels")
    options = parser.parse_args()

    try:
        roles = read_roles(options.limits)
        runs = [read_run(*named, roles) for named in parse_runs(options.runs)]
        outlines = {net: read_outline(options.shapes, net) for net in NETS}
        drops = {}
        for run in runs:
            for net in NETS:
                points = read_drops(f"{run['folder']}/ir/{net}.voltage.csv", net, run["supply"])
                drops[run["label"], net] = in_logic(points, outlines[net])
    except CannotRead as error:
        print(f"drop pictures: cannot draw: {error}")
        return 2

    # The pictures show the worse workload at the typical corner, unless another corner drops deeper.
    # Drops are compared as shares of each corner's own supply, as the bar is.
    peaks = {run["label"]: max(max(point[2] for point in drops[run["label"], net]) for net in NETS) for run in runs}
    shares = {run["label"]: peaks[run["label"]] / run["supply"] for run in runs}
    for run in runs:
        print(f"{run['label']}: worst drop {1e3 * options.scale * peaks[run['label']]:.2f} mV "
              f"({100 * options.scale * shares[run['label']]:.3f}% of {run['supply']:g} V) at {options.scale:g} times")
    typical = max((run for run in runs if run["role"] == "typical"), key=lambda run: shares[run["label"]])
    worse = max(runs, key=lambda run: shares[run["label"]])
    if shares[worse["label"]] > shares[typical["label"]]:
        print(f"pictures of {worse['label']}, the deepest drop at any corner")
    else:
        worse = typical
        print(f"pictures of {worse['label']}, the worse workload at the typical corner, which no other corner exceeds")
    # one scale for both rails, from the least drop in the core to the worst
    low_mv = math.floor(1e3 * options.scale * min(min(point[2] for point in drops[worse["label"], net]) for net in NETS))
    top_mv = max(math.ceil(1e3 * options.scale * peaks[worse["label"]]), low_mv + 1)

    os.makedirs(options.out, exist_ok=True)
    for net in NETS:
        path = f"{options.out}/drop-{net.lower()}.png"
        draw(net, drops[worse["label"], net], worse, outlines[net], options, low_mv, top_mv, path)
        print(f"{path}: {net} at {worse['label']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
