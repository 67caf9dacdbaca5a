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

# Release 1.1 figures by database, from its release run (run r23). The ECO keeps the frozen floorplan, so both
# databases have its utilization. Coverage is recorded to 0.1% and IR drop and current density to 0.001, so each is
# compared at that precision.
RELEASE_1_1 = {
    "frozen": {"utilization_pct": 52.57, "power_mw": 47.49, "ir_drop_pct": {"VDD": 0.113, "VSS": 0.116},
               "current_density": 0.279},
    "eco": {"utilization_pct": 52.57, "power_mw": 48.56, "ir_drop_pct": {"VDD": 0.116, "VSS": 0.120},
            "current_density": 0.284},
}
NO_WORSE = [                     # figure, release 1.1 figure, min or max, tolerance
    ("bench_payload_bytes_per_kcycle", 7869, "min", 0.0),
    ("bench_max_latency_cycles", 7, "max", 0.0),
    ("mutants_percent", 100 * 29 / 30, "min", 1e-9),
    ("control_mutants_percent", 100 * 17 / 20, "min", 1e-9),
    ("lines_percent", 99.2, "min", 0.05),
    ("branches_percent", 98.4, "min", 0.05),
]
RECORDED_ROUNDING = 0.0005
UTILIZATION_ROUNDING = 0.005     # the floorplan check prints two decimals
POWER_SHARE = 0.02               # over release 1.1
SETUP_MIN_NS = {"frozen": 0.202, "eco": 0.154}    # release 1.1 less 20 ps
HOLD_MIN_NS = {"frozen": 0.066, "eco": 0.098}     # release 1.0

# SPARE CELLS
SPARE_AREA_PCT = (1.5, 3.0)      # of the routed standard-cell area
SPARE_LIMIT_UM = 150
SPARE_MIN_FLOPS = 1
SPARE_MIN_GATES = 4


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
    parser.add_argument("--cell-lef", nargs="+", help="LEF files of every master in the DEF (cells and SRAM)")
    parser.add_argument("--database", choices=sorted(RELEASE_1_1), default="frozen")
    parser.add_argument("--frozen-def", help="routed DEF of the frozen database, whose spares the ECO keeps")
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
        limits, report = {}, {}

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

    release_targets(table, args, report, drops, final_def, lines, reason)
    return table.show()


def run_spares(*arguments):
    """Exit status, summary lines by their first word, and the verdict line of scripts/spares.py."""
    result = subprocess.run([sys.executable, "scripts/spares.py", *arguments], capture_output=True, text=True)
    summary = {}
    verdict = None
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] in ("PASS", "FAIL"):
            verdict = line
        elif len(words) > 1:
            summary.setdefault(words[0], words[1:])
    if verdict is None:
        verdict = f"no verdict: {result.stderr.strip()[-300:]}"
    return result.returncode, summary, verdict


def release_targets(table, args, report, drops, final_def, floorplan, floorplan_reason):
    """Spare cells of release 1.2, and what they may cost against release 1.1."""
    release = RELEASE_1_1[args.database]
    figures = report.get("figures", {})

    def figure(name):
        value = figures.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        return value if isinstance(value, (int, float)) else None

    # SPARE AREA AND REACH
    goal = (f"every register within {SPARE_LIMIT_UM} um of a cluster of at least {SPARE_MIN_FLOPS} flip-flop "
            f"and {SPARE_MIN_GATES} gates")
    if not args.cell_lef:
        status, summary, verdict = 1, {}, "no --cell-lef given"
    else:
        status, summary, verdict = run_spares("reach", "--def", final_def, "--lef", *args.cell_lef,
                                              "--limit", str(SPARE_LIMIT_UM), "--min-flops", str(SPARE_MIN_FLOPS),
                                              "--min-gates", str(SPARE_MIN_GATES))

    if args.database == "frozen":
        low, high = SPARE_AREA_PCT
        area_goal = f"{low:g}% to {high:g}% of the routed cell area"
        try:
            area = float(summary["spare_area_um2"][0])
            total, source = figure("cell_area_um2"), "sign-off"
            if total is None:
                total, source = float(summary["routed_cell_area_um2"][0]), "DEF"
            share = 100 * area / total
            table.add("spare cell area", area_goal, f"{area:,.0f} um2, {share:.2f}% of {total:,.0f} um2 ({source})",
                      low <= share <= high)
        except (KeyError, IndexError, ValueError, ZeroDivisionError):
            table.cannot("spare cell area", area_goal, verdict)

    worst = summary.get("spare_reach_worst_um")
    beyond = summary.get("spare_reach_beyond")
    if worst and beyond:
        table.add("spare reach", goal, f"worst {worst[0]} um ({worst[2] if len(worst) > 2 else '?'}), "
                  f"{beyond[0]} beyond", status == 0 and verdict.startswith("PASS"))
    elif verdict.startswith("FAIL"):
        table.add("spare reach", goal, verdict.split(": ", 1)[-1], False)
    else:
        table.cannot("spare reach", goal, verdict)

    # SPARES THROUGH THE ECO
    if args.database == "eco":
        goal = "every spare of the frozen DEF unchanged, none added"
        if not args.frozen_def:
            table.cannot("spares unchanged by the ECO", goal, "no --frozen-def given")
        else:
            status, summary, verdict = run_spares("compare", "--start", args.frozen_def, "--final", final_def)
            if "spares_start" in summary and "spares_changed" in summary and summary["spares_start"][0] != "0":
                table.add("spares unchanged by the ECO", goal, f"{summary['spares_start'][0]} spares, "
                          f"{summary['spares_changed'][0]} changed", status == 0 and verdict.startswith("PASS"))
            elif verdict.startswith("FAIL"):
                table.add("spares unchanged by the ECO", goal, verdict.split(": ", 1)[-1], False)
            else:
                table.cannot("spares unchanged by the ECO", goal, verdict)

    # AGAINST RELEASE 1.1
    goal = f"{release['utilization_pct']:.2f}% as release 1.1, within {UTILIZATION_ROUNDING}"
    text = floorplan.get("utilization at floorplan", (False, ""))[1]
    value = re.match(r"([\d.]+)%", text)
    if value:
        table.add("utilization at floorplan, unchanged", goal, f"{value.group(1)}%",
                  abs(float(value.group(1)) - release["utilization_pct"]) <= UTILIZATION_ROUNDING + 1e-9)
    else:
        table.cannot("utilization at floorplan, unchanged", goal, text or floorplan_reason)

    for name, floors in (("setup_slack_ns", SETUP_MIN_NS), ("hold_slack_ns", HOLD_MIN_NS)):
        value = figure(name)
        goal = f"at least +{floors[args.database]:.3f} ns"
        if value is None:
            table.cannot(name.replace("_ns", ""), goal, f"no {name} in report.json")
        else:
            table.add(name.replace("_ns", ""), goal, f"{value:+.3f} ns", value >= floors[args.database])

    power = figure("power_mw")
    limit = release["power_mw"] * (1 + POWER_SHARE)
    goal = f"at most {limit:.2f} mW, {100 * POWER_SHARE:g}% over release 1.1's {release['power_mw']} mW"
    if power is None:
        table.cannot("power at the sustained workload", goal, "no power_mw in report.json")
    else:
        table.add("power at the sustained workload", goal, f"{power:.2f} mW", power <= limit)

    for name, bound, kind, tolerance in NO_WORSE:
        value = figure(name)
        goal = f"{'at least' if kind == 'min' else 'at most'} {bound:.4g} (release 1.1)"
        if value is None:
            table.cannot(f"{name}, no worse", goal, "not in report.json")
        else:
            table.add(f"{name}, no worse", goal, f"{value:g}",
                      value >= bound - tolerance if kind == "min" else value <= bound + tolerance)

    for item in drops:
        rail = item["name"].split("/", 1)[1]
        value = re.match(r"([\d.eE+-]+) %", item.get("text", ""))
        bound = release["ir_drop_pct"].get(rail)
        goal = f"at most {bound:g}% (release 1.1)" if bound is not None else "a release 1.1 figure"
        if value is None or bound is None:
            table.cannot(f"IR drop {rail}, no worse", goal, item.get("text", "no text"))
        else:
            table.add(f"IR drop {rail}, no worse", goal, f"{float(value.group(1)):.3g}%",
                      float(value.group(1)) <= bound + RECORDED_ROUNDING)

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

    goal = f"at most {release['current_density']:g} of the DC limit (release 1.1)"
    run_dir = os.path.dirname(args.report)
    result = subprocess.run([sys.executable, "scripts/current_density.py", "--lef", args.lef, "--def", final_def,
                             "--ir", os.path.join(run_dir, "ir"), "--report", args.report],
                            capture_output=True, text=True)
    ratios = [float(ratio) for ratio in re.findall(r"^\S+\s+\S+\s+(\d+\.\d+)\s+\S+\s+\S+\s", result.stdout, re.M)]
    if result.returncode != 0 or not ratios:
        table.cannot("current density, no worse", goal, "the current density check did not pass or printed no ratio")
    else:
        table.add("current density, no worse", goal, f"{max(ratios):.3f}",
                  max(ratios) <= release["current_density"] + RECORDED_ROUNDING)


if __name__ == "__main__":
    sys.exit(main())
