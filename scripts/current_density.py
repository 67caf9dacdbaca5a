#!/usr/bin/env python3
import argparse
import csv
import glob
import hashlib
import json
import math
import os
import re
import sys
from collections import defaultdict

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 10.0                   # um, side of the lookup tiles


def fail(message):
    print(f"FAIL current density: {message}")
    sys.exit(1)


def read_tech(path):
    """Layers in stack order with their type, minimum width and DC limit."""
    if not os.path.isfile(path):
        fail(f"no technology LEF {path}")
    layers = []
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", open(path).read(), re.S | re.M):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body, re.M)
        if re.search(r"DCCURRENTDENSITY\s+AVERAGE\s*\n?\s*(WIDTH|CUTAREA)", body):
            fail(f"{name} gives its DC limit as a table, which is not read here")
        layers.append({"name": name, "kind": kind.group(1),
                       "width": float(width.group(1)) if width else None,
                       "limit": float(limit.group(1)) if limit else None})
    return layers


class Shapes:
    """Rectangles in um, found by the tiles they cover."""

    def __init__(self):
        self.tiles = defaultdict(list)

    def add(self, key, box, value):
        for i in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
            for j in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
                self.tiles[(key, i, j)].append((box, value))

    def containing(self, key, x, y):
        tile = (key, math.floor(x / BIN), math.floor(y / BIN))
        return [(box, value) for box, value in self.tiles.get(tile, [])
                if box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6]


def read_def(path, tech):
    """Supply wires and via arrays of each special net."""
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no UNITS")
    scale = 1.0 / int(units.group(1))
    order = [layer["name"] for layer in tech]

    # VIAS
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if layers:
            bottom, cut, top = layers.groups()
            rows, columns = (int(v) for v in re.search(r"\+ ROWCOL (\d+) (\d+)", entry).groups()) \
                if "ROWCOL" in entry else (1, 1)
            size = [int(v) * scale for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", entry).groups()]
            spacing = [int(v) * scale for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", entry).groups()]
            enclosure = [int(v) * scale for v in
                         re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry).groups()]
            half_x = (columns * size[0] + (columns - 1) * spacing[0]) / 2 + max(enclosure[0], enclosure[2])
            half_y = (rows * size[1] + (rows - 1) * spacing[1]) / 2 + max(enclosure[1], enclosure[3])
            vias[name.group(1)] = (cut, rows * columns, (-half_x, -half_y, half_x, half_y))
        else:
            rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            cuts = [r for r in rects if r[0] in order and tech[order.index(r[0])]["kind"] == "CUT"]
            if not cuts:
                fail(f"via {name.group(1)} has no cut")
            points = [int(v) * scale for r in rects for v in r[1:]]
            vias[name.group(1)] = (cuts[0][0], len(cuts),
                                   (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2])))

    # SPECIAL NETS
    nets = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no SPECIALNETS")
    for entry in section.group(1).split("\n    - ")[1:]:
        net = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = Shapes()
        for layer, width, body in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)(.*)", entry):
            width = int(width) * scale
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body):
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else int(x) * scale,
                               previous[1] if y == "*" else int(y) * scale))
            via = re.search(r"\)\s+(\S+)\s*$", body.strip())
            if via and via.group(1) in vias and points:
                cut, cuts, box = vias[via.group(1)]
                x, y = points[-1]
                shapes.add(cut, (x + box[0], y + box[1], x + box[2], y + box[3]), cuts)
            elif width > 0:
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    half = width / 2
                    shapes.add(layer, (min(x0, x1) - half, min(y0, y1) - half,
                                       max(x0, x1) + half, max(y0, y1) + half), width)
        for layer, box in re.findall(r"\+ RECT (\S+) ((?:\( -?\d+ -?\d+ \) ?){2})", entry):
            values = [int(v) * scale for v in re.findall(r"-?\d+", box)]
            rect = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            shapes.add(layer, rect, min(rect[2] - rect[0], rect[3] - rect[1]))
        nets[net] = {"use": use.group(1) if use else "", "shapes": shapes}
    return nets


def judge_file(path, tech, shapes):
    """Worst ratio per layer: {layer: (ratio, current mA, width um or cuts, x, y, from the DEF)}."""
    order = [layer["name"] for layer in tech]
    worst = {}
    counts = defaultdict(int)
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [column.strip() for column in next(reader, [])]
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} lacks the columns {missing}")
        index = [header.index(column) for column in COLUMNS]
        rows = 0
        for row in reader:
            rows += 1
            try:
                layer0, layer1 = row[index[0]], row[index[3]]
                x0, y0, x1, y1 = (float(row[index[i]]) for i in (1, 2, 4, 5))
                current = abs(float(row[index[6]])) * 1e3
                if not math.isfinite(current):
                    raise ValueError(row[index[6]])
            except (IndexError, ValueError):
                fail(f"{path} row {rows + 1} cannot be read: {row}")
            if layer0 not in order or layer1 not in order:
                fail(f"{path} row {rows + 1} names a layer that the LEF lacks: {layer0}, {layer1}")

            if layer0 == layer1:
                layer = tech[order.index(layer0)]
                first = {box: value for box, value in shapes.containing(layer0, x0, y0)}
                common = [value for box, value in shapes.containing(layer0, x1, y1) if box in first]
                # The widest shape that holds both ends gives the width, since a strap and the via pads on it
                # carry the current together. A link into a cell or macro pin lies on no supply wire of the
                # DEF, so the layer's minimum width stands in for it.
                size = max(common) if common else layer["width"]
                if size is None:
                    fail(f"{layer0} has no WIDTH in the LEF")
                density = current / size
                found = bool(common)
            else:
                low, high = sorted((order.index(layer0), order.index(layer1)))
                if high - low != 2 or tech[low + 1]["kind"] != "CUT":
                    fail(f"{path} row {rows + 1} joins {layer0} and {layer1}, which no single cut layer joins")
                layer = tech[low + 1]
                near = [(math.dist(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), (x, y)), value)
                        for x, y in ((x0, y0), (x1, y1))
                        for box, value in shapes.containing(layer["name"], x, y)]
                # A via that the DEF does not place is taken as a single cut.
                size = min(near)[1] if near else 1
                density = current / size
                found = bool(near)
            if layer["limit"] is None:
                fail(f"{layer['name']} carries current in {path} but has no DCCURRENTDENSITY in the LEF")
            counts[(layer["name"], found)] += 1
            ratio = density / layer["limit"]
            if ratio > worst.get(layer["name"], (-1,))[0]:
                worst[layer["name"]] = (ratio, current, size, x0, y0, found)
    if rows == 0:
        fail(f"{path} has no segments")
    return worst, counts, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF with the DC limits")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF that the run read")
    parser.add_argument("--ir", required=True, help="ir folder of the sign-off run")
    parser.add_argument("--report", help="report.json of the same run, whose inputs must hold this DEF")
    args = parser.parse_args()

    # The wires come from the DEF, so it must be the one that the run analysed
    if args.report:
        try:
            inputs = json.load(open(args.report))["inputs"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the inputs of {args.report}: {error}")
        digest = hashlib.sha256(open(args.def_path, "rb").read()).hexdigest()
        if digest not in [value for name, value in inputs.items() if name.endswith(".def")]:
            fail(f"{args.def_path} is not the DEF that {args.report} lists among its inputs")

    tech = read_tech(args.lef)
    limits = [layer for layer in tech if layer["limit"] is not None]
    if not limits:
        fail(f"{args.lef} gives no DCCURRENTDENSITY")
    print("DC limits from the LEF: " + ", ".join(
        f"{layer['name']} {layer['limit']:g} {'mA/um' if layer['kind'] == 'ROUTING' else 'mA/cut'}"
        for layer in limits))

    nets = read_def(args.def_path, tech)
    rails = sorted(net for net, data in nets.items() if data["use"] in ("POWER", "GROUND"))
    if not rails:
        fail(f"{args.def_path} has no supply net")
    files = {os.path.basename(path)[:-len(".current.csv")]: path
             for path in glob.glob(os.path.join(args.ir, "*.current.csv"))}
    missing = [rail for rail in rails if rail not in files]
    if missing:
        fail(f"no current file for {missing} in {args.ir}")

    cut_layers = {layer["name"] for layer in tech if layer["kind"] == "CUT"}
    print(f"{'rail':6} {'layer':10} {'worst':>7} {'current mA':>11} {'width um/cuts':>14}  where")
    failed = 0
    for rail in rails:
        worst, counts, rows = judge_file(files[rail], tech, nets[rail]["shapes"])
        for name in [layer["name"] for layer in tech if layer["name"] in worst]:
            ratio, current, size, x, y, found = worst[name]
            kind = "" if found else " (one cut)" if name in cut_layers else " (minimum width)"
            print(f"{rail:6} {name:10} {ratio:7.3f} {current:11.4g} {size:14g}  "
                  f"({x:.2f}, {y:.2f}){kind}")
            failed += ratio > 1.0
        assumed = sum(count for (name, found), count in counts.items() if not found)
        print(f"{rail:6} {rows} segments, {assumed} of them off the DEF's supply wires and vias")
        placed = sum(count for (name, found), count in counts.items() if found and name in cut_layers)
        vias = sum(count for (name, _), count in counts.items() if name in cut_layers)
        if vias and placed < 0.9 * vias:
            print(f"FAIL current density: only {placed} of {vias} via segments of {rail} meet a via of "
                  f"{args.def_path}, so the file and the DEF do not match")
            return 1
    if failed:
        print(f"FAIL current density: {failed} layer and rail pairs above the LEF's DC limit")
        return 1
    print(f"PASS current density: every layer of {', '.join(rails)} within the LEF's DC limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
