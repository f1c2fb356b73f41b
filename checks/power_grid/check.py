#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
CORNERS = ("slow", "typical", "fast")
# a cell's or macro's own pins, listed but not judged
OWN_METAL = ("cell", "macro")
BIN = 20000


class CannotRead(Exception):
    pass


def read_limits(path):
    # routing and cut layers in order, and their limits
    layers, name, kind = [], None, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")
    limits = {}
    for line in lines:
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name, kind = words[1], None
        elif name and words[:1] == ["TYPE"]:
            kind = words[1].rstrip(";")
            if kind in ("ROUTING", "CUT"):
                layers.append((name, kind))
        elif name and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            try:
                limits[name] = float(words[2].rstrip(";"))
            except (IndexError, ValueError):
                raise CannotRead(f"{path}: cannot read the limit of {name}: {line.strip()}")
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
    if not layers:
        raise CannotRead(f"{path}: no routing or cut layer")
    return layers, limits


# rectangles of one layer, binned
class Grid:
    def __init__(self):
        self.rects = []
        self.bins = collections.defaultdict(list)

    def add(self, rect, group, owner):
        index = len(self.rects)
        self.rects.append((rect, group, owner))
        x0, y0, x1, y1 = rect
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                self.bins[bx, by].append(index)

    def near(self, points, reach):
        best = None
        for x, y in points:
            for bx in range((x - reach) // BIN, (x + reach) // BIN + 1):
                for by in range((y - reach) // BIN, (y + reach) // BIN + 1):
                    for index in self.bins.get((bx, by), ()):
                        x0, y0, x1, y1 = self.rects[index][0]
                        gap = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
                        if gap <= reach and (best is None or gap < best[0]):
                            best = (gap, index)
        return best and best[1]

    def at(self, x, y):
        for index in self.bins.get((x // BIN, y // BIN), ()):
            x0, y0, x1, y1 = self.rects[index][0]
            if x0 <= x <= x1 and y0 <= y <= y1:
                yield index


def arrays(grid, gap):
    # first via of each via's array
    parent = list(range(len(grid.rects)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for index, ((x0, y0, x1, y1), _, _) in enumerate(grid.rects):
        for bx in range((x0 - gap) // BIN, (x1 + gap) // BIN + 1):
            for by in range((y0 - gap) // BIN, (y1 + gap) // BIN + 1):
                for other in grid.bins.get((bx, by), ()):
                    a0, b0, a1, b1 = grid.rects[other][0]
                    if other != index and a0 <= x1 + gap and x0 <= a1 + gap and b0 <= y1 + gap and y0 <= b1 + gap:
                        parent[root(other)] = root(index)
    return [root(index) for index in range(len(parent))]


def read_shapes(path, known):
    wires = collections.defaultdict(Grid)
    vias = collections.defaultdict(Grid)
    pads = Grid()
    units = None
    try:
        stream = open(path)
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            try:
                if words[0] == "units":
                    units = int(words[1])
                    continue
                if words[0] in ("core", "blockage"):
                    continue
                kind, net, layer = words[:3]
                if kind == "cell":
                    if layer == "pad" and re.search(r"IOPad(Vdd|Vss)$|bondpad", words[4]):
                        pads.add(tuple(int(value) for value in words[5:9]), net, words[3])
                    continue
                rect = tuple(int(value) for value in words[3:7])
                if layer not in known:
                    raise CannotRead(f"{path}:{number}: layer {layer} is not in the technology LEF")
                if kind == "wire":
                    group = {"FOLLOWPIN": "rail", "ENCLOSURE": "stack", "DRCFILL": "stack"}.get(words[7], "strap")
                    wires[net, layer].add(rect, group, words[7].lower())
                elif kind == "via":
                    vias[net, layer].add(rect, int(words[7]), words[8])
                elif kind == "pin":
                    group = {"pad": "pad", "port": "pad", "macro": "macro", "cell": "cell"}[words[7]]
                    wires[net, layer].add(rect, group, words[8])
                else:
                    raise ValueError
            except (IndexError, ValueError, KeyError):
                raise CannotRead(f"{path}:{number}: cannot read: {line.strip()}")
    if not units:
        raise CannotRead(f"{path}: no units line")
    return units, wires, vias, pads


def read_csv(path, columns):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")
    with stream:
        table = csv.reader(stream)
        header = next(table, None)
        if header != columns:
            raise CannotRead(f"{path}: header {header} is not {columns}")
        for number, row in enumerate(table, 2):
            if len(row) != len(columns):
                raise CannotRead(f"{path}:{number}: {len(row)} fields, not {len(columns)}")
            yield number, row


CURRENT = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
           "Node1 Y location", "Current"]
VOLTAGE = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def worst_drop(path, net, supply):
    worst = None
    for number, row in read_csv(path, VOLTAGE):
        try:
            volts = float(row[5])
            x, y = float(row[3]), float(row[4])
        except ValueError:
            raise CannotRead(f"{path}:{number}: cannot read: {','.join(row)}")
        drop = supply - volts if net == "VDD" else volts
        if worst is None or drop > worst[0]:
            worst = (drop, row[0], x, y)
    if worst is None:
        raise CannotRead(f"{path}: no voltages")
    return worst


def density(path, net, units, layers, limits, wires, vias, pads, scale):
    routing = [name for name, kind in layers if kind == "ROUTING"]
    order = [name for name, _ in layers]
    cut_between = {}
    for lower, upper in zip(routing, routing[1:]):
        between = order[order.index(lower) + 1:order.index(upper)]
        if len(between) == 1:
            cut_between[lower, upper] = cut_between[upper, lower] = between[0]
    segments = []
    through = collections.defaultdict(float)
    # The grid's own arrays are rows of single-cut vias, which the solver lumps together.
    members = {cut: arrays(vias[net, cut], units * 3 // 2) for cut in set(cut_between.values())}
    groups = collections.defaultdict(list)
    for cut, roots in members.items():
        for index, first in enumerate(roots):
            groups[cut, first].append(index)
    for number, row in read_csv(path, CURRENT):
        try:
            x0, y0, x1, y1 = (round(float(row[i]) * units) for i in (1, 2, 4, 5))
            amps = abs(float(row[6])) * scale
        except ValueError:
            raise CannotRead(f"{path}:{number}: cannot read: {','.join(row)}")
        if row[0] != row[3]:
            cut = cut_between.get((row[0], row[3]))
            if cut is None:
                raise CannotRead(f"{path}:{number}: no cut layer joins {row[0]} and {row[3]}")
            # The solver merges nodes closer than its node pitch (10 um at most), which can leave
            # both ends of a via's connection outside its cuts. The nearest via takes the current.
            found = vias[net, cut].near([(x1, y1), (x0, y0)], 10 * units)
            if found is None:
                raise CannotRead(f"{path}:{number}: no {cut} via of {net} near ({x1 / units:g}, {y1 / units:g})")
            through[cut, members[cut][found]] += amps
            continue
        if row[0] not in routing:
            raise CannotRead(f"{path}:{number}: unknown layer {row[0]}")
        mx, my = (x0 + x1) // 2, (y0 + y1) // 2
        grid = wires[net, row[0]]
        best = None
        for index in grid.at(mx, my):
            (a0, b0, a1, b1), group, owner = grid.rects[index]
            if y0 == y1:
                width = b1 - b0
            elif x0 == x1:
                width = a1 - a0
            else:
                width = min(a1 - a0, b1 - b0)
            if best is None or width > best[0]:
                best = (width, group, owner)
        if best is None:
            raise CannotRead(f"{path}:{number}: no shape of {net} on {row[0]} at ({mx / units:g}, {my / units:g})")
        width, group, owner = best
        if any(True for _ in pads.at(mx, my)) and group in ("strap", "pad"):
            group = "pad"
        limit = limits.get(row[0])
        if limit is None:
            raise CannotRead(f"{row[0]} has no DCCURRENTDENSITY in the technology LEF")
        per_um = 1e3 * amps / (width / units)
        segments.append((per_um / limit, row[0], group, per_um, limit, width / units, mx / units, my / units, owner))
    for (cut, first), amps in through.items():
        grid = vias[net, cut]
        array = groups[cut, first]
        cuts = sum(grid.rects[index][1] for index in array)
        a0, b0 = (min(grid.rects[index][0][i] for index in array) for i in (0, 1))
        a1, b1 = (max(grid.rects[index][0][i] for index in array) for i in (2, 3))
        name = grid.rects[first][2] + (f" x{len(array)}" if len(array) > 1 else "")
        limit = limits.get(cut)
        if limit is None:
            raise CannotRead(f"{cut} has no DCCURRENTDENSITY in the technology LEF")
        mx, my = (a0 + a1) / 2 / units, (b0 + b1) / 2 / units
        group = "pad" if any(True for _ in pads.at((a0 + a1) // 2, (b0 + b1) // 2)) else "via"
        per_cut = 1e3 * amps / cuts
        segments.append((per_cut / limit, cut, group, per_cut, limit, cuts, mx, my, name))
    return segments


def parse_runs(arguments):
    # WORKLOAD.CORNER=FOLDER, each workload at every corner
    runs = []
    for argument in arguments:
        found = re.fullmatch(r"(\w+)\.(\w+)=(.+)", argument)
        if not found or found[2] not in CORNERS:
            raise CannotRead(f"a run is WORKLOAD.CORNER=FOLDER with a corner of {', '.join(CORNERS)}, not {argument}")
        runs.append((found[1], found[2], found[3]))
    labels = [(workload, corner) for workload, corner, _ in runs]
    for workload in dict.fromkeys(workload for workload, _ in labels):
        for corner in CORNERS:
            count = labels.count((workload, corner))
            if count != 1:
                raise CannotRead(f"{workload} has {count} runs at the {corner} corner, not one")
    order = list(dict.fromkeys(workload for workload, _ in labels))
    return sorted(runs, key=lambda run: (order.index(run[0]), CORNERS.index(run[1])))


def read_roles(path):
    # role of each corner, as the limits file gives it
    try:
        entries = tomllib.load(open(path, "rb")).get("corner", [])
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise CannotRead(f"{path}: {error}")
    roles = {entry.get("name"): entry.get("role") for entry in entries}
    if sorted(filter(None, roles.values())) != sorted(CORNERS):
        raise CannotRead(f"{path}: the corners' roles are not {', '.join(CORNERS)}")
    return roles


def read_run(workload, corner, folder, roles):
    # power figures of a sign-off run with power and ir
    label = f"{workload}.{corner}"
    path = f"{folder}/report.json"
    try:
        report = json.load(open(path))
        checks, figures = report["checks"], report["figures"]
        for name in ("power", "ir"):
            if name in report["not_run"] or name not in checks:
                raise CannotRead(f"{path}: the {name} check did not run")
        if checks["power"]["status"] != "pass":
            raise CannotRead(f"{path}: the power check did not pass")
        total, pads = figures["power_mw"], figures["pad_power_mw"]
        texts = [item["text"] for item in checks["power"]["items"] if item["name"] == "total"]
        databases = sorted(value for key, value in report["inputs"].items() if key.endswith((".odb", ".def")))
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRead(f"{path}: cannot read: {error}")
    if not databases:
        raise CannotRead(f"{path}: no database among the inputs")
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", texts[0] if texts else "")
    if not found:
        raise CannotRead(f"{path}: no workload in the power check's total")
    if roles.get(found[3]) != corner:
        raise CannotRead(f"{path}: {label} was run at {found[3]}, which is not the {corner} corner")
    window = ""
    for note in checks["power"].get("notes", []):
        counted = re.search(r"counted from (\d+) to (\d+) ns", note)
        if counted:
            window = f", {int(counted[1]) / 1e3:g} to {int(counted[2]) / 1e3:g} us"
    core = total - pads

    # The solver is given every instance's power but the pads', so its total must be the core supply's.
    # It holds VDD at the corner's supply.
    for net in NETS:
        log = f"{folder}/ir/{net}.log"
        try:
            output = open(log).read()
        except OSError as error:
            raise CannotRead(f"{log}: {error.strerror}")
        number = r"\s*:\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) "
        solved = re.search(r"Total power" + number + "W", output)
        if not solved:
            raise CannotRead(f"{log}: no total power")
        if net == "VDD":
            held = re.search(r"Supply voltage" + number + "V", output)
            if not held or not float(held[1]) > 0:
                raise CannotRead(f"{log}: no supply voltage")
            supply = float(held[1])
        if abs(1e3 * float(solved[1]) - core) > 0.01 * core:
            raise CannotRead(f"{log}: the solver's {1e3 * float(solved[1]):.1f} mW is not the core supply's "
                             f"{core:.1f} mW ({total:.1f} mW less {pads:.1f} mW in the pads)")
    return {"label": label, "name": workload, "role": corner, "folder": folder, "workload": found[1],
            "mode": found[2], "corner": found[3], "supply": supply, "window": window,
            "total": total, "pads": pads, "core": core, "databases": databases}


def judge(run, options, layers, limits, units, wires, vias, pads):
    folder, scale, supply = run["folder"], options.scale, run["supply"]
    drops = {net: worst_drop(f"{folder}/ir/{net}.voltage.csv", net, supply) for net in NETS}
    items = {net: density(f"{folder}/ir/{net}.current.csv", net, units, layers, limits,
                          wires, vias, pads, scale) for net in NETS}
    missed = []
    result = {"run": run, "drops": {}, "density": None}

    print(f"{run['label']}: {run['workload']}{run['window']}, mode {run['mode']}, corner {run['corner']} ({folder})")
    print(f"  power {run['total']:.2f} mW, of which {run['pads']:.2f} mW in the pads; core supply "
          f"{run['core']:.2f} mW at {supply:g} V, judged at {scale:g} times: {scale * run['core']:.2f} mW")

    allowed = options.drop_pct / 100 * supply
    print(f"  static drop, limit {1e3 * allowed:.1f} mV ({options.drop_pct:g}% of {supply:g} V)")
    for net, (drop, instance, x, y) in drops.items():
        scaled = drop * scale
        verdict = "pass" if scaled <= allowed else "FAIL"
        if verdict == "FAIL":
            missed.append(f"{run['label']} drop on {net}")
        print(f"    {verdict} {net}: {1e3 * scaled:.2f} mV ({100 * scaled / supply:.3f}%) at {instance} ({x:g}, {y:g})")
        result["drops"][net] = (scaled, scaled / supply, instance, x, y)

    share = options.density_pct / 100
    print(f"  current density, limit {options.density_pct:g}% of DCCURRENTDENSITY"
          " (wires mA/um of width, vias mA per cut, averaged over each array)")
    order = [name for name, _ in layers]
    for net in NETS:
        by_layer = collections.defaultdict(list)
        for item in items[net]:
            by_layer[item[1], item[2]].append(item)
        print(f"    {net}: {len(items[net])} items")
        for layer, group in sorted(by_layer, key=lambda key: (order.index(key[0]), key[1])):
            entries = sorted(by_layer[layer, group], reverse=True)
            over = [entry for entry in entries if entry[0] > share]
            verdict = "FAIL" if over else "pass"
            if group in OWN_METAL:
                verdict = "info"
            elif over:
                missed.append(f"{run['label']} {net} {layer} {group}: {len(over)} over")
            unit = "mA/cut" if isinstance(entries[0][5], int) else "mA/um"
            print(f"      {verdict} {layer:9} {group:6} {len(entries):7} items, {len(over)} over, "
                  f"worst {100 * entries[0][0]:.1f}% of {entries[0][4]:g} {unit}")
            for ratio, _, _, value, _, size, x, y, owner in entries[:options.worst]:
                size_text = f"{size} cuts" if isinstance(size, int) else f"{size:g} um wide"
                print(f"          {100 * ratio:6.1f}%  {value:8.4f} {unit}  {size_text:14} at ({x:.2f}, {y:.2f})  {owner}")
            if group not in OWN_METAL and (result["density"] is None or entries[0][0] > result["density"][0]):
                ratio, _, _, _, _, _, x, y, owner = entries[0]
                result["density"] = (ratio, net, layer, group, x, y, owner)
    if result["density"] is None:
        raise CannotRead(f"{folder}: no strap, via or pad connection carries current")
    print()
    return missed, result


def main():
    parser = argparse.ArgumentParser(description="static drop and supply current density of each workload at each "
                                     "corner, at a margin over its core-supply power")
    parser.add_argument("shapes", help="supply shapes written by shapes.tcl")
    parser.add_argument("lef", help="technology LEF")
    parser.add_argument("limits", help="limits file, for the role of each corner")
    parser.add_argument("runs", nargs="+", metavar="WORKLOAD.CORNER=FOLDER",
                        help="sign-off output folder of each workload at the slow, typical and fast corners, "
                        "with report.json and ir/")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--drop-pct", type=float, default=2.0)
    parser.add_argument("--density-pct", type=float, default=70.0)
    parser.add_argument("--worst", type=int, default=3)
    options = parser.parse_args()

    missed, results = [], []
    try:
        roles = read_roles(options.limits)
        runs = [read_run(*named, roles) for named in parse_runs(options.runs)]
        # An ECO's whole sign-off run also reads its frozen start database, so every
        # run's databases must be among those of the run that reads the most.
        widest = max(runs, key=lambda run: len(run["databases"]))
        for run in runs:
            if not set(run["databases"]) <= set(widest["databases"]):
                raise CannotRead(f"{run['folder']} was run on another database than {widest['folder']}; "
                                 "run all on the same one")
        layers, limits = read_limits(options.lef)
        units, wires, vias, pads = read_shapes(options.shapes, {name for name, _ in layers})
        for run in runs:
            found, result = judge(run, options, layers, limits, units, wires, vias, pads)
            missed += found
            results.append(result)
    except CannotRead as error:
        print(f"power grid: cannot judge: {error}")
        return 2

    # one row for each workload and corner
    print(f"power grid: drop and worst density at {options.scale:g} times the core-supply power")
    print(f"  {'workload':9} {'corner':8} {'supply':7} {'core':10} {'drop VDD':17} {'drop VSS':17} worst density")
    for result in results:
        run, (ratio, net, layer, group, x, y, owner) = result["run"], result["density"]
        drops = [f"{1e3 * result['drops'][net][0]:.2f} mV ({100 * result['drops'][net][1]:.3f}%)" for net in NETS]
        print(f"  {run['name']:9} {run['role']:8} {run['supply']:.2f} V  {options.scale * run['core']:7.2f} mW "
              f"{drops[0]:17} {drops[1]:17} {100 * ratio:.1f}% {net} {layer} {group} at ({x:.0f}, {y:.0f}) {owner}")

    # the drop bar is a share of each corner's own supply
    deepest, net = max(((result, net) for result in results for net in NETS), key=lambda pair: pair[0]["drops"][pair[1]][1])
    scaled, share, instance, x, y = deepest["drops"][net]
    print(f"power grid: worst drop: {deepest['run']['label']} {net}, {1e3 * scaled:.2f} mV "
          f"({100 * share:.3f}% of {deepest['run']['supply']:g} V) at {instance} ({x:.0f}, {y:.0f})")
    densest = max(results, key=lambda result: result["density"][0])
    ratio, net, layer, group, x, y, owner = densest["density"]
    print(f"power grid: worst density: {densest['run']['label']} {net} {layer} {group}, {100 * ratio:.1f}% "
          f"of the limit at ({x:.0f}, {y:.0f}) {owner}")

    if missed:
        print("power grid: FAIL: " + "; ".join(missed))
        return 1
    print("power grid: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
