#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

ASPECT = 1.3                 # west and east edges over north and south edges
UTILIZATION_PCT = 54.0
CELL_COUNT_SHARE = 0.05      # synthesized cells may differ from the planned count by this share

# Release 1.0 (run r19) figures that area and power recovery may not give away, by database. Cell area and power
# must fall by 8% and 5% on the frozen database; the ECO database may grow only by what its repairs add.
RELEASE_1_0 = {
    "frozen": {"setup_slack_ns": 0.058, "hold_slack_ns": 0.066, "ir_drop": {"VDD": 0.125, "VSS": 0.158},
               "current_density": 0.317},
    "eco": {"setup_slack_ns": 0.101, "hold_slack_ns": 0.098, "ir_drop": {"VDD": 0.138, "VSS": 0.162},
            "current_density": 0.323},
}
CELL_AREA_MAX_UM2 = 1342000.0    # 8% below r19's 1,458,776 um2
POWER_MAX_MW = {"frozen": 59.4, "eco": 64.0}
ECO_GROWTH_SHARE = 0.002         # ECO cell area over the frozen database's
BENCH_FLOORS = {"bench_payload_bytes_per_kcycle": (7869, "min"), "bench_max_latency_cycles": (7, "max"),
                "mutants_percent": (93.33, "min"), "control_mutants_percent": (85.0, "min"),
                "lines_percent": (99.19, "min"), "branches_percent": (98.24, "min")}


class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, goal, measured, passed):
        self.rows.append((target, goal, measured, "pass" if passed else "FAIL"))

    def cannot(self, target, goal, reason):
        self.rows.append((target, goal, f"unreadable: {reason}", "FAIL"))

    def show(self):
        heads = ("target", "goal", "measured", "result")
        widths = [max(len(str(row[column])) for row in self.rows + [heads]) for column in range(4)]
        for row in [heads] + self.rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        failed = sum(1 for row in self.rows if row[3] != "pass")
        print(f"{'FAIL' if failed else 'PASS'} targets: {failed} of {len(self.rows)} missed or unreadable")
        return 1 if failed else 0


def read_header(path):
    """Units, die box in um and manufacturing grid from the start of a DEF."""
    units = die = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            if units and die:
                return units, [value / units for value in die]
    raise ValueError(f"{path} has no UNITS or DIEAREA")


def read_grid(lef):
    match = re.search(r"^\s*MANUFACTURINGGRID ([\d.]+)", open(lef).read(), re.M)
    if not match:
        raise ValueError(f"{lef} has no MANUFACTURINGGRID")
    return float(match.group(1))


def via_layers(lef, def_path):
    """Layers of every via that the DEF can name, from the technology LEF and the DEF's own VIAS."""
    layers = {}
    text = open(lef).read()
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
        layers[name] = set(re.findall(r"^\s*LAYER (\S+)", body, re.M))
    with open(def_path) as stream:
        inside = False
        for line in stream:
            if line.startswith("VIAS "):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside and line.strip().startswith("- "):
                name = line.split()[1]
                found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                layers[name] = set(found.groups()) if found else set(re.findall(r"\+ RECT (\S+)", line))
    return layers


def top_metal_shapes(def_path, layer, via_map):
    """Lines of the DEF's pins, wiring and fill that draw on the layer, directly or through a via."""
    vias = [re.escape(name) for name, used in via_map.items() if layer in used]
    pattern = re.compile(rf"\b{re.escape(layer)}\b" + "".join(rf"|\s{name}(\s|$)" for name in vias))
    drawn = ("PINS", "SPECIALNETS", "NETS", "FILLS")
    section = None
    count = 0
    with open(def_path) as stream:
        for line in stream:
            word = line.split(" ", 1)[0]
            if word in drawn:
                section = word
            elif word == "END" and section:
                section = None if line.split()[1:2] == [section] else section
            elif section and pattern.search(line):
                count += 1
    return count


def floorplan_lines(layout_dir, final_def):
    environment = dict(os.environ, LAYOUT_DIR=layout_dir)
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--placed", final_def],
                            capture_output=True, text=True, env=environment)
    lines = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL) ([^:]+): (.*)", line)
        if match:
            lines[match.group(2)] = (match.group(1) == "PASS", match.group(3))
    if not lines:
        raise RuntimeError(f"the floorplan check printed no judgement: {result.stderr.strip()[-300:]}")
    return lines


def planned_cells(spec, rtl):
    depth = re.search(r"parameter int DESKEW_DEPTH = (\d+)", open(rtl).read())
    if not depth:
        raise ValueError(f"no DESKEW_DEPTH in {rtl}")
    text = open(spec).read()
    section = re.search(r"^Size\n-+\n(.*?)(?=^\S[^\n]*\n[-=]+\n|\Z)", text, re.S | re.M)
    if not section:
        raise ValueError("the specification has no Size section")
    row = re.search(rf"^\s+\* - {depth.group(1)}\n\s+- ([\d,]+)\n", section.group(1), re.M)
    if not row:
        raise ValueError(f"the Size section has no row for DESKEW_DEPTH = {depth.group(1)}")
    return int(row.group(1).replace(",", "")), int(depth.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="layout folder with floorplan/ and final/")
    parser.add_argument("--synth", required=True, help="synthesis results report")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--limits", default="signoff/mstrx.limits.toml")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--rtl", default="rtl/mstrx.sv")
    parser.add_argument("--database", choices=sorted(RELEASE_1_0), default="frozen")
    parser.add_argument("--frozen-report", help="report.json of the frozen database's run, for the ECO's growth")
    parser.add_argument("--def", dest="def_file", help="routed DEF that the sign-off run read (default final/)")
    args = parser.parse_args()
    final_def = args.def_file or os.path.join(args.layout, "final", "mstrx.def")
    table = Table()

    # OUTLINE
    try:
        grid = read_grid(args.lef)
        _, (lx, ly, ux, uy) = read_header(final_def)
        width, height = ux - lx, uy - ly
        table.add("outline aspect", f"height {ASPECT} x width, within {grid} um",
                  f"{width:.3f} x {height:.3f} um, off by {abs(height - ASPECT * width):.3f} um",
                  abs(height - ASPECT * width) <= grid + 1e-9)
    except (OSError, ValueError) as error:
        table.cannot("outline aspect", f"height {ASPECT} x width", error)

    # FLOORPLAN CHECK
    try:
        lines = floorplan_lines(args.layout, final_def)
        reason = "not judged by the floorplan check"
    except (OSError, RuntimeError) as error:
        lines = {}
        reason = error

    goal = f"at most {UTILIZATION_PCT:g}% on the frozen outline (floorplan check)"
    if "utilization at floorplan" in lines:
        passed, text = lines["utilization at floorplan"]
        figure = re.match(r"([\d.]+)%", text)
        passed = passed and figure is not None and float(figure.group(1)) <= UTILIZATION_PCT
        table.add("utilization at floorplan", goal, f"{figure.group(1)}%" if figure else text, passed)
    else:
        table.cannot("utilization at floorplan", goal, reason)

    goal = "lanes west, streams east, cfg and test south"
    if "pin sides" in lines:
        passed, text = lines["pin sides"]
        table.add("pin sides", goal, text, passed)
    else:
        table.cannot("pin sides", goal, reason)

    # SIZE
    try:
        plan, depth = planned_cells(args.spec, args.rtl)
        cells = re.search(r"^cells (\d+)$", open(args.synth).read(), re.M)
        if not cells:
            raise ValueError(f"no cell count in {args.synth}")
        count = int(cells.group(1))
        table.add("synthesized cells", f"{plan:,} within {100 * CELL_COUNT_SHARE:g}% "
                  f"(DESKEW_DEPTH {depth})", f"{count:,} ({100 * (count - plan) / plan:+.1f}%)",
                  abs(count - plan) <= CELL_COUNT_SHARE * plan)
    except (OSError, ValueError) as error:
        table.cannot("synthesized cells", "the specification's Size section", error)

    # TOP LAYER
    try:
        shapes = top_metal_shapes(final_def, "TopMetal2", via_layers(args.lef, final_def))
        table.add("TopMetal2 unused", "no shape", f"{shapes} DEF lines on TopMetal2", shapes == 0)
    except OSError as error:
        table.cannot("TopMetal2 unused", "no shape", error)

    # SIGN-OFF FIGURES
    try:
        limits = tomllib.load(open(args.limits, "rb"))
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        table.cannot("sign-off figures", "report.json and limits", error)
        return table.show()

    limit = limits.get("limits", {}).get("ir_drop_pct")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = [item for item in items if item.get("name", "").startswith("drop/")]
    if limit is None:
        table.cannot("IR drop", "ir_drop_pct", "no ir_drop_pct in the limits")
    elif not drops:
        table.cannot("IR drop", f"at most {limit}% per rail", "no drop/ items in the ir check")
    for item in drops:
        value = re.match(r"([\d.eE+-]+) %", item.get("text", ""))
        rail = item["name"].split("/", 1)[1]
        if value:
            table.add(f"IR drop {rail}", f"at most {limit}%", f"{float(value.group(1)):.3g}%",
                      float(value.group(1)) <= limit)
        else:
            table.cannot(f"IR drop {rail}", f"at most {limit}%", item.get("text", "no text"))

    figures = report.get("figures", {})
    goals = limits.get("goal", [])
    if not goals:
        table.cannot("bench figures", "[[goal]] entries", "no goals in the limits")
    for goal in goals:
        name = goal["figure"]
        bound = " and ".join(f"{word} {goal[key]:g}" for key, word in (("min", "at least"),
                                                                      ("max", "at most"))
                             if key in goal)
        value = figures.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            table.cannot(name, bound, "not in report.json")
            continue
        passed = value >= goal.get("min", value) and value <= goal.get("max", value)
        table.add(name, bound, f"{value:g}", passed)

    recovery_targets(table, args, report, drops, final_def)
    return table.show()


def recovery_targets(table, args, report, drops, final_def):
    """Area and power against release 1.0, and what the recovery may not give away."""
    release = RELEASE_1_0[args.database]
    figures = report.get("figures", {})

    def figure(name):
        value = figures.get(name)
        return value if isinstance(value, (int, float)) else None

    area = figure("cell_area_um2")
    if args.database == "frozen":
        goal = f"at most {CELL_AREA_MAX_UM2:,.0f} um2, 8% below release 1.0"
        if area is None:
            table.cannot("routed cell area", goal, "no cell_area_um2 in report.json")
        else:
            table.add("routed cell area", goal, f"{area:,.0f} um2", area <= CELL_AREA_MAX_UM2)
    else:
        goal = f"at most {100 * ECO_GROWTH_SHARE:g}% over the frozen database"
        try:
            frozen = json.load(open(args.frozen_report)).get("figures", {}).get("cell_area_um2")
            if area is None or not isinstance(frozen, (int, float)):
                raise ValueError("no cell_area_um2 in one of the reports")
            table.add("ECO cell area growth", goal, f"{area - frozen:+,.0f} um2 ({100 * (area / frozen - 1):+.3f}%)",
                      area <= frozen * (1 + ECO_GROWTH_SHARE))
        except (OSError, TypeError, ValueError) as error:
            table.cannot("ECO cell area growth", goal, error)

    power = figure("power_mw")
    limit = POWER_MAX_MW[args.database]
    goal = f"{'at most' if args.database == 'frozen' else 'below'} {limit} mW"
    if power is None:
        table.cannot("power at the sustained workload", goal, "no power_mw in report.json")
    else:
        table.add("power at the sustained workload", goal, f"{power:.2f} mW",
                  power <= limit if args.database == "frozen" else power < limit)

    for name in ("setup_slack_ns", "hold_slack_ns"):
        value = figure(name)
        goal = f"at least +{release[name]:.3f} ns (release 1.0)"
        if value is None:
            table.cannot(name.replace("_ns", ""), goal, f"no {name} in report.json")
        else:
            table.add(name.replace("_ns", ""), goal, f"{value:+.3f} ns", value >= release[name])

    for name, (bound, kind) in BENCH_FLOORS.items():
        value = figure(name)
        goal = f"{'at least' if kind == 'min' else 'at most'} {bound:g} (release 1.0)"
        if value is None:
            table.cannot(f"{name}, no worse", goal, "not in report.json")
        else:
            table.add(f"{name}, no worse", goal, f"{value:g}",
                      value >= bound if kind == "min" else value <= bound)

    for item in drops:
        rail = item["name"].split("/", 1)[1]
        value = re.match(r"([\d.eE+-]+) %", item.get("text", ""))
        goal = f"at most {release['ir_drop'].get(rail, 0.0):g}% (release 1.0)"
        if value is None or rail not in release["ir_drop"]:
            table.cannot(f"IR drop {rail}, no worse", goal, item.get("text", "no text"))
        else:
            table.add(f"IR drop {rail}, no worse", goal, f"{float(value.group(1)):.3g}%",
                      float(value.group(1)) <= release["ir_drop"][rail] + 0.0005)

    # Chains as stitched, and the largest share of a DC limit on the grid
    goal = "lengths within one flop of each other"
    try:
        lengths = [int(length) for length in re.findall(r"^chain \d+ length (\d+)",
                                                         open(os.path.join(args.layout, "stitch", "scan.rpt")).read(),
                                                         re.M)]
        if not lengths:
            raise ValueError("no chain lengths in stitch/scan.rpt")
        table.add("scan chain balance, no worse", goal, f"{len(lengths)} chains of {min(lengths)} to {max(lengths)}",
                  max(lengths) - min(lengths) <= 1)
    except (OSError, ValueError) as error:
        table.cannot("scan chain balance, no worse", goal, error)

    goal = f"at most {release['current_density']:g} of the DC limit (release 1.0)"
    run_dir = os.path.dirname(args.report)
    result = subprocess.run([sys.executable, "scripts/current_density.py", "--lef", args.lef, "--def", final_def,
                             "--ir", os.path.join(run_dir, "ir"), "--report", args.report],
                            capture_output=True, text=True)
    ratios = [float(ratio) for ratio in re.findall(r"^\S+\s+\S+\s+(\d+\.\d+)\s+\S+\s+\S+\s", result.stdout, re.M)]
    if result.returncode != 0 or not ratios:
        table.cannot("current density, no worse", goal, "the current density check did not pass or printed no ratio")
    else:
        table.add("current density, no worse", goal, f"{max(ratios):.3f}", max(ratios) <= release["current_density"])


if __name__ == "__main__":
    sys.exit(main())
