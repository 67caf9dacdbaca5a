#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib

SETTING_NAMES = [
    "design", "die_width", "die_height", "target_utilization", "aspect_ratio", "east_strip_width", "macro_halo",
    "channel_max_density", "corner_max_density", "signal_layers", "track_layers", "pin_layer_horizontal",
    "pin_layer_vertical", "top_strap_layer", "scan_flop_map", "scan_chain_count", "scan_stitched",
    "band_density_limit", "sram_cell", "cell_lef", "sram_lef", "scan_lockup_cell",
    "sync_first_stage",
]

EDGES = [
    (r"lane\d_sym\[\d+\]|link_clk|link_rst_n", "west"),
    (r"str\d_\w+(\[\d+\])?|out_clk|out_rst_n", "east"),
    (r"cfg_\w+(\[\d+\])?|scan_\w+(\[\d+\])?|test_mode", "south"),
]


def read_settings(path):
    # Each value goes out as its own string, since a list operation would eat the backslashes of a pattern
    script = f"source {path}\n" + "".join(
        f'puts "{name}\\t[string map [list \\n {{ }}] [set {name}]]"\n' for name in SETTING_NAMES)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = " ".join(value.split())
    missing = [name for name in SETTING_NAMES if name not in settings]
    if missing:
        raise SystemExit(f"FAIL settings: not set: {missing}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"^MACRO (\S+).*?^\s+SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / units
    die = [int(v) * scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout = {"units": units, "die": die, "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}, "special_layers": set()}

    for origin_x, origin_y, count in re.findall(
            r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1", text, re.M):
        layout["rows"].append((int(origin_x) * scale, int(origin_y) * scale, int(count)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split("\n    - ")[1:]:
        name, master = entry.split()[:2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if placed:
            status, x, y, orient = placed.groups()
            layout["components"][name] = (master, status, int(x), int(y), orient)
        else:
            layout["components"][name] = (master, "UNPLACED", 0, 0, "N")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        if placed:
            layout["pins"][name] = (int(placed.group(1)) * scale, int(placed.group(2)) * scale,
                                    layers)
        elif "+ USE SIGNAL" in entry or "USE" not in entry:
            layout["pins"][name] = None

    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for partial, box in re.findall(
                r"- PLACEMENT (?:\+ PARTIAL ([\d.]+) )?RECT ((?:\( -?\d+ -?\d+ \) ?){2})",
                match.group(1)):
            numbers = [int(v) * scale for v in re.findall(r"-?\d+", box)]
            layout["blockages"].append((float(partial) if partial else None, numbers))

    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match:
        layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", match.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    return layout


def trace_chains(layout, scan_masters, lockup_master):
    masters = {name: c[0] for name, c in layout["components"].items()}
    net_of = {}
    loads_of = {}
    for net, terms in layout["nets"].items():
        loads_of[net] = terms
        for term in terms:
            net_of[term] = net

    def successors(net):
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads_of.get(current, []):
                master = masters.get(inst, "")
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append((inst, pin))
                elif pin == "SCD" and master in scan_masters:
                    found.append((inst, pin))
                elif pin == "D" and master == lockup_master:
                    found.append((inst, pin))
                elif pin == "A" and re.fullmatch(r"sg13g2_(buf|inv)_\d+", master):
                    output = net_of.get((inst, "X" if "buf" in master else "Y"))
                    if output:
                        pending.append(output)
        return found

    chains = {}
    for pin in sorted(p for p in layout["pins"] if p.startswith("scan_in")):
        chain = {"flops": [], "closed": False}
        net = net_of.get(("PIN", pin))
        index = pin[pin.index("[") + 1:-1]
        while net is not None and len(chain["flops"]) <= len(masters):
            step = successors(net)
            if len(step) != 1:
                break
            inst, term = step[0]
            if inst == "PIN":
                chain["closed"] = term == f"scan_out[{index}]"
                break
            if term == "SCD":
                chain["flops"].append(inst)
            net = net_of.get((inst, "Q"))
        chains[pin] = chain
    return chains


class Report:
    def __init__(self):
        self.failed = 0

    def judge(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/mstrx.limits.toml")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage")
    parser.add_argument("--placed", help="DEF of the placement stage")
    parser.add_argument("--stitched", help="DEF of the scan stitch stage")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layout_dir = os.environ.get("LAYOUT_DIR", "build/mstrx")
    design = settings["design"]
    floorplan_def = args.floorplan or f"{layout_dir}/floorplan/{design}.def"
    placed_def = args.placed or f"{layout_dir}/place/{design}.def"
    sizes = read_lef_sizes([settings["cell_lef"], settings["sram_lef"]])
    report = Report()

    # ROUTING LAYERS
    report.judge("signal layers", settings["signal_layers"] == "Metal1-Metal5",
                 settings["signal_layers"])
    report.judge("track layers", settings["track_layers"].split() ==
                 ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"], settings["track_layers"])
    report.judge("grid top layer", settings["top_strap_layer"] == "TopMetal1",
                 settings["top_strap_layer"])

    # OUTLINE AND UTILIZATION
    floorplan = read_def(floorplan_def)
    die_lx, die_ly, die_ux, die_uy = floorplan["die"]
    width, height = die_ux - die_lx, die_uy - die_ly
    aspect = float(settings["aspect_ratio"])
    report.judge("outline aspect", abs(height / width - aspect) < 0.001,
                 f"{width:.2f} x {height:.2f} um, height/width {height / width:.4f}")
    frozen = (float(settings["die_width"]), float(settings["die_height"]))
    report.judge("frozen outline", abs(width - frozen[0]) < 0.005 and abs(height - frozen[1]) < 0.005,
                 f"{width:.3f} x {height:.3f} um against {frozen[0]:.3f} x {frozen[1]:.3f} um")
    with open(args.limits, "rb") as limits_file:
        goals = [goal for goal in tomllib.load(limits_file).get("goal", [])
                 if goal.get("figure") == "die_area_um2" and "max" in goal]
    if not goals:
        report.judge("die area", False, f"{args.limits} holds no die_area_um2 bound")
    else:
        bound = min(goal["max"] for goal in goals)
        report.judge("die area", width * height <= bound,
                     f"{width * height:.0f} um2 against at most {bound:.0f} um2")

    site_width = 0.48
    row_height = 3.78
    rows = floorplan["rows"]
    core_lx = min(x for x, _, _ in rows)
    core_ly = min(y for _, y, _ in rows)
    core_ux = max(x + count * site_width for x, _, count in rows)
    core_uy = max(y for _, y, _ in rows) + row_height
    core_area = (core_ux - core_lx) * (core_uy - core_ly)
    unknown = sorted({c[0] for c in floorplan["components"].values() if c[0] not in sizes})
    if unknown:
        report.judge("cell sizes", False, f"no LEF size for {unknown[:5]}")
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1]
                    for c in floorplan["components"].values() if c[0] in sizes)
    utilization = 100.0 * cell_area / core_area
    target = 100.0 * float(settings["target_utilization"])
    report.judge("utilization at floorplan", utilization <= target,
                 f"{utilization:.2f}% of the frozen core, at most {target:.0f}%")

    # MACROS
    placed = read_def(placed_def)
    units = placed["units"]
    macros = {name: c for name, c in placed["components"].items()
              if c[0] == settings["sram_cell"]}
    report.judge("macro count", len(macros) == 8, f"{len(macros)} SRAMs")
    sram_width, sram_height = sizes[settings["sram_cell"]]
    on_grid = all(c[2] % 5 == 0 and c[3] % 5 == 0 and c[1] in ("FIXED", "FIRM")
                  for c in macros.values())
    report.judge("macro grid and status", on_grid, "fixed, on the 0.005 um grid")
    column_x = {c[2] for c in macros.values()}
    report.judge("macro column", len(column_x) == 1, f"left edges {sorted(column_x)}")
    column_lx = min(column_x) / units
    column_ux = column_lx + sram_width

    pairs = {}
    for name, c in macros.items():
        match = re.search(r"u_stream(\d)\W.*u_sram_(lo|hi)", name)
        if match:
            pairs.setdefault(int(match.group(1)), {})[match.group(2)] = c
    orientation_ok = len(pairs) == 4
    order_ok = True
    previous_bottom = None
    for stream in range(4):
        pair = pairs.get(stream, {})
        if set(pair) != {"lo", "hi"}:
            orientation_ok = False
            continue
        upper, lower = pair["lo"], pair["hi"]
        channel = upper[3] / units - (lower[3] / units + sram_height)
        if upper[4] != "N" or lower[4] != "FS" or not 40.0 <= channel <= 60.0:
            orientation_ok = False
        if previous_bottom is not None and upper[3] / units + sram_height > previous_bottom:
            order_ok = False
        previous_bottom = lower[3] / units
    tops = [pairs[stream]["lo"][3] / units + sram_height for stream in range(4)]
    bottoms = [pairs[stream]["hi"][3] / units for stream in range(4)]
    gap = sum(bottoms[stream] - tops[stream + 1] for stream in range(3)) / 3
    edges = [tops[0] + gap / 2] + [(bottoms[stream] + tops[stream + 1]) / 2
                                   for stream in range(3)] + [bottoms[3] - gap / 2]
    bands = [(edges[stream + 1], edges[stream]) for stream in range(4)]
    report.judge("pair orientation", orientation_ok,
                 "upper R0 and lower MX facing one channel in every stream")
    report.judge("stream order", order_ok, "stream 0 north to stream 3 south")

    strip = core_ux - column_ux
    report.judge("east strip", abs(strip - float(settings["east_strip_width"])) <= site_width,
                 f"{strip:.2f} um from the column to the core edge")

    cells = []
    for c in placed["components"].values():
        if c[0] != settings["sram_cell"] and c[0] in sizes:
            width_um, height_um = sizes[c[0]]
            cells.append((c[2] / units + width_um / 2, c[3] / units + height_um / 2,
                          width_um * height_um))

    def area_within(lx, ly, ux, uy):
        return sum(area for x, y, area in cells if lx <= x < ux and ly <= y < uy)

    # KEEP-OUTS
    halo = float(settings["macro_halo"])
    column_ly = min(c[3] for c in macros.values()) / units
    column_uy = max(c[3] for c in macros.values()) / units + sram_height
    hard = [box for partial, box in placed["blockages"] if partial is None]

    def covered(lx, ly, ux, uy):
        return any(b[0] <= lx + 0.01 and b[1] <= ly + 0.01 and b[2] >= ux - 0.01 and
                   b[3] >= uy - 0.01 for b in hard)

    ring = [
        (column_lx - halo, column_ly, column_lx, column_uy),
        (column_ux, column_ly, column_ux + halo, column_uy),
        (column_lx - halo, column_uy, column_ux + halo, column_uy + halo),
        (column_lx - halo, column_ly - halo, column_ux + halo, column_ly),
    ]
    report.judge("column halo", all(covered(*box) for box in ring), f"{halo} um on every side")
    gaps_ok = True
    for stream in range(3):
        gap_uy = pairs[stream]["hi"][3] / units
        gap_ly = pairs[stream + 1]["lo"][3] / units + sram_height
        gaps_ok = gaps_ok and covered(column_lx, gap_ly, column_ux, gap_uy)
    report.judge("pair gap keep-outs", gaps_ok, "three gaps blocked")
    limit = float(settings["channel_max_density"])
    partial = [(density, box) for density, box in floorplan["blockages"] if density is not None]
    channels = [box for _, box in partial if box[0] >= column_lx - 0.01 and box[2] <= column_ux + 0.01]
    report.judge("channel blockages",
                 len(channels) == 4 and all(density <= limit for density, box in partial if box in channels),
                 f"{len(channels)} partial blockages at most {limit}% over the channels in the floorplan")
    corner_limit = float(settings["corner_max_density"])
    corners = [(density, box) for density, box in partial if box not in channels]
    west_corner = [box for _, box in corners if abs(box[0] - (column_lx - halo)) < 0.01 or
                   abs(box[2] - (column_lx - halo)) < 0.01]
    report.judge("corner blockages",
                 len(corners) == 4 and len(west_corner) == 4 and all(d <= corner_limit for d, _ in corners),
                 f"{len(corners)} partial blockages at most {corner_limit}% at the column's west corners")
    channel_density = [100.0 * area_within(lx, ly, ux, uy) / ((ux - lx) * (uy - ly))
                       for lx, ly, ux, uy in channels]
    report.judge("channel density", all(d <= limit for d in channel_density),
                 " ".join(f"{d:.1f}%" for d in channel_density) + f" against {limit}%")
    intruders = sum(1 for x, y, _ in cells
                    if any(b[0] < x < b[2] and b[1] < y < b[3] for b in hard))
    report.judge("cells in keep-outs", intruders == 0, f"{intruders} cell centres")

    # PINS
    wrong = []
    unplaced = []
    for name, pin in placed["pins"].items():
        edge = next((side for pattern, side in EDGES if re.fullmatch(pattern, name)), None)
        if edge is None:
            continue
        if pin is None:
            unplaced.append(name)
            continue
        x, y, layers = pin
        side = {abs(x - die_lx): "west", abs(die_ux - x): "east",
                abs(y - die_ly): "south", abs(die_uy - y): "north"}[min(
                    abs(x - die_lx), abs(die_ux - x), abs(y - die_ly), abs(die_uy - y))]
        layer = settings["pin_layer_horizontal"] if side in ("west", "east") \
            else settings["pin_layer_vertical"]
        if side != edge or layers != [layer]:
            wrong.append(f"{name} on {side} {layers}")
    report.judge("pin sides", not wrong and not unplaced,
                 f"{len(wrong)} misplaced {wrong[:3]}, {len(unplaced)} unplaced")

    def mean_y(pattern):
        ys = [pin[1] for name, pin in placed["pins"].items()
              if pin and re.fullmatch(pattern, name)]
        return sum(ys) / len(ys) if ys else None

    lanes = [mean_y(rf"lane{lane}_sym\[\d+\]") for lane in range(4)]
    report.judge("lane order", None not in lanes and lanes == sorted(lanes, reverse=True),
                 "lane0 north to lane3 south")
    beside = True
    for stream in range(4):
        bottom, top = bands[stream]
        for name, pin in placed["pins"].items():
            if pin and re.fullmatch(rf"str{stream}_\w+(\[\d+\])?", name):
                beside = beside and bottom <= pin[1] <= top
    report.judge("stream pins beside bands", beside, "each stream's pins within its band")

    # POWER LAYERS
    report.judge("supply layers", "TopMetal2" not in placed["special_layers"] and
                 settings["top_strap_layer"] in placed["special_layers"],
                 f"{sorted(placed['special_layers'])}")

    # STREAM BANDS
    strip_lx = column_ux + halo
    limit = float(settings["band_density_limit"])
    densities = []
    for stream in range(4):
        bottom, top = bands[stream]
        area = area_within(strip_lx, bottom, core_ux, top)
        densities.append(area / ((core_ux - strip_lx) * (top - bottom)))
    report.judge("stream band density", all(d <= limit for d in densities),
                 " ".join(f"{d:.3f}" for d in densities) + f" against {limit}")

    # SCAN
    flop_map = settings["scan_flop_map"].split()
    plain = set(flop_map[0::2])
    scan = set(flop_map[1::2])
    left = sum(1 for c in placed["components"].values() if c[0] in plain)
    flops = {name for name, c in placed["components"].items() if c[0] in scan}
    report.judge("scan flops", left == 0 and flops, f"{len(flops)} scan flops, {left} plain")
    placed_scd = sum(1 for terms in placed["nets"].values()
                     for inst, pin in terms if pin == "SCD" and inst in flops)
    report.judge("scan at placement", placed_scd == 0,
                 f"{placed_scd} SCD pins connected before the stitch stage")
    if settings["scan_stitched"] == "1":
        stitched_def = args.stitched or f"{layout_dir}/stitch/{design}.def"
        chains = trace_chains(read_def(stitched_def), scan, settings["scan_lockup_cell"])
        count = int(settings["scan_chain_count"])
        members = [flop for chain in chains.values() for flop in chain["flops"]]
        lengths = [len(chain["flops"]) for chain in chains.values()]
        ends = [chain["flops"][-1] for chain in chains.values() if chain["flops"]]
        sync_ends = [name for name in ends if re.search(settings["sync_first_stage"], name)]
        starts = [chain["flops"][0] for chain in chains.values() if chain["flops"]]
        sync_starts = [name for name in starts if re.search(settings["sync_first_stage"], name)]
        whole = (len(chains) == count and all(chain["closed"] for chain in chains.values()) and
                 len(members) == len(set(members)) == len(flops))
        report.judge("scan chains", whole,
                     f"{len(chains)} chains, {len(set(members))} of {len(flops)} flops, "
                     f"{sum(1 for chain in chains.values() if chain['closed'])} reach their scan_out")
        report.judge("scan chain balance", lengths and max(lengths) - min(lengths) <= 1,
                     f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
        report.judge("scan chain ends", not sync_ends,
                     f"{len(sync_ends)} chains end on a synchronizer's first stage")
        report.judge("scan chain starts", not sync_starts,
                     f"{len(sync_starts)} chains start on a synchronizer's first stage")
    else:
        report.judge("scan chains", placed_scd == 0, "not stitched at this stage")

    print(f"{'FAIL' if report.failed else 'PASS'} floorplan check: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
