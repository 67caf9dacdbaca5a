#!/usr/bin/env python3
# Writes the account of one layout build (build/mstrx/checks/account.rpt through make account): the routed
# standard-cell area by unit, the area that each layout step adds, and the power of a sign-off run on the same
# database split by kind of cell and by unit.
import argparse
import collections
import json
import os
import re
import sys

UNITS = [
    ("lane front ends and alignment", r"g_lane\[\d+\]\.|u_align\."),
    ("framer and slot tables", r"u_framer\."),
    ("extractors and packers", r"u_stream\d\.u_(extract|pack)\."),
    ("stream FIFO control and mark queues", r"u_stream\d\.u_fifo\."),
    ("rate regenerators", r"u_stream\d\.u_regen\."),
    ("configuration and status", r"u_cfg(_link)?\."),
    ("reset control", r"u_reset\."),
    ("scan", r"scan_lockup_\d+_\d+$"),
]
TREE = "clock tree buffers"
GATES = "clock gates"
SCAN = "scan"
HOLD = "hold buffers"
PHYSICAL = "antenna diodes"
SPARES = "spare cells"
ROWS = [name for name, _ in UNITS if name != SCAN] + [TREE, GATES, SCAN, HOLD, PHYSICAL, SPARES]
SPARE_NAME = r"spare_c\d+_"

TEST_INPUTS = r"scan_en|test_mode|scan_in\[\d+\]"
TEST_OUTPUTS = r"scan_out\[\d+\]"
HOLD_NAME = r"hold\d+$"
SCAN_DATA_PIN = "SCD"

# Steps of the layout stages, each measured against the line before it. The floorplan line is the synthesized
# netlist as the layout reads it.
STEPS = [
    ("synthesis", "floorplan", "floorplan"),
    ("scan flop swap", "scan", "scan_swap"),
    ("timing-driven global placement", "place", "global_placement"),
    ("placement, repair_design", "place", "repair_design"),
    ("placement, setup repair", "place", "repair_setup"),
    ("placement, legalization", "place", "legalize"),
    ("scan stitch and test-port buffers", "stitch", "stitch"),
    ("spare cells", "spares", "spare_cells"),
    ("clock tree", "cts", "clock_tree"),
    ("SRAM clock taps", "cts", "sram_taps"),
    ("tree balance buffers", "cts", "tree_balance"),
    ("tree buffers spread over the rails", "cts", "rail_spread"),
    ("clock tree, repair_design", "cts", "repair_design"),
    ("clock tree, setup repair", "cts", "repair_setup"),
    ("clock tree, hold repair", "cts", "repair_hold"),
    ("buffers spread over the rails after repair", "cts", "rail_spread_repair"),
    ("global route, repair_design", "groute", "repair_design"),
    ("global route, setup repair", "groute", "repair_setup"),
    ("global route, hold repair", "groute", "repair_hold"),
    ("global route, antenna diodes", "groute", "antennas"),
    ("detailed route", "recover", "routed"),
    ("recovery after routing", "recover", "recovered"),
    ("final database", "final", "routed"),
]
ECO_STEPS = [
    ("frozen database", "eco", "frozen"),
    ("banned cells replaced", "eco", "banned_cells"),
    ("ECO, repair_design", "eco", "repair_design"),
    ("ECO, setup repair", "eco", "repair_setup"),
    ("ECO, hold repair", "eco", "repair_hold"),
    ("ECO, hold target buffers", "eco", "hold_target"),
    ("ECO, routed", "eco", "routed"),
]
# Steps whose stage also logs the cells that they add and remove and the trees of their buffers (trees.rpt)
TREE_STEPS = [
    ("timing-driven global placement", "place", "global_placement"),
]
TREE_CLASSES = [
    ("constant", "constant (tie cells)"),
    ("over_fanout_limit", "over the fanout limit"),
    ("within_fanout_limit", "within the fanout limit"),
]
AREA_LINE = re.compile(r"(\S+)\s+area_um2\s+([\d.]+)\s+cells\s+(\d+)\s+registers\s+(\d+)\s+"
                       r"clock_gates\s+(\d+)\s+clock_buffers\s+(\d+)$")


class AccountError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise AccountError(f"missing input {path}")
    with open(path) as handle:
        return handle.read()


# LIBRARY VIEWS
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "area": None, "inputs": [], "outputs": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                for side in ("inputs", "outputs"):
                    if pin in masters[name][side]:
                        masters[name][side].remove(pin)
                pin = None
            elif words[0] == "DIRECTION" and pin:
                side = {"INPUT": "inputs", "OUTPUT": "outputs"}.get(words[1])
                if side:
                    masters[name][side].append(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    for name, master in masters.items():
        if master["area"] is None:
            raise AccountError(f"no SIZE for {name} in the LEF")
    return masters


def read_liberty(paths):
    sequential = {}
    areas = {}
    for path in paths:
        parts = re.split(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", read_text(path))
        for name, body in zip(parts[1::2], parts[2::2]):
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            if area:
                areas[name] = float(area.group(1))
            gate = "clock_gating_integrated_cell" in body
            if not gate and not re.search(r"\b(ff|latch)\s*\(", body):
                continue
            clock_pins = set()
            for pin, pin_body in re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)", body, re.S):
                if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                    clock_pins.add(pin)
            sequential[name] = {"gate": gate, "clock_pins": clock_pins}
    if not sequential:
        raise AccountError("no sequential cell in the Liberty files")
    return sequential, areas


# DESIGN
def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    text = read_text(path)
    header = re.match(r"\s*module\s+\w+\s*\(.*?\);", text, re.S)
    if not header:
        raise AccountError(f"no module header in {path}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
    body = text[header.end():]
    for master, name, pins in statement.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in connection.findall(pins):
            if net.startswith("{"):
                # A bus pin is joined most significant bit first
                bits = [unescape(bit.strip()) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = unescape(net.strip())
        instances[unescape(name)] = {"master": master, "pins": connections}
    if not instances:
        raise AccountError(f"no instances in {path}")
    return ports, instances


def read_def_components(path):
    if not os.path.isfile(path):
        raise AccountError(f"missing input {path}")
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    if not components:
        raise AccountError(f"no components in {path}")
    return components


def read_synthesis(folder):
    results = {}
    for line in read_text(os.path.join(folder, "results.rpt")).splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("cells", "registers", "area"):
            results[words[0]] = float(words[1])
    if set(results) != {"cells", "registers", "area"}:
        raise AccountError(f"no cells, registers or area in {folder}/results.rpt")
    counts = collections.Counter()
    for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", read_text(os.path.join(folder, "mstrx.v")), re.M):
        if master not in ("module", "input", "output", "wire", "assign"):
            counts[master] += 1
    return results, counts


def read_area_log(layout, stage):
    path = os.path.join(layout, stage, "area.rpt")
    steps = {}
    for line in read_text(path).splitlines():
        match = AREA_LINE.match(line.strip())
        if not match:
            raise AccountError(f"unreadable line in {path}: {line!r}")
        step = match.group(1)
        steps[step] = {
            "area": float(match.group(2)),
            "cells": int(match.group(3)),
            "registers": int(match.group(4)),
            "clock_gates": int(match.group(5)),
            "clock_buffers": int(match.group(6)),
        }
    return steps


def read_tree_log(layout, stage):
    path = os.path.join(layout, stage, "trees.rpt")
    steps = collections.defaultdict(lambda: {"masters": {}, "resized": None, "classes": {}, "trees": []})
    patterns = {
        "masters": re.compile(r"(\S+) master (\S+) added (\d+) removed (\d+) area_um2 (-?[\d.]+)$"),
        "resized": re.compile(r"(\S+) resized cells (\d+) area_um2 (-?[\d.]+)$"),
        "classes": re.compile(r"(\S+) class (\S+) nets (\d+) cells (\d+) area_um2 ([\d.]+)$"),
        "trees": re.compile(r"(\S+) tree cells (\d+) loads (\d+) area_um2 ([\d.]+) driver (.+)$"),
    }
    for line in read_text(path).splitlines():
        for kind, pattern in patterns.items():
            match = pattern.match(line.strip())
            if match:
                break
        else:
            raise AccountError(f"unreadable line in {path}: {line!r}")
        step = steps[match.group(1)]
        if kind == "masters":
            step["masters"][match.group(2)] = (int(match.group(3)), int(match.group(4)), float(match.group(5)))
        elif kind == "resized":
            step["resized"] = (int(match.group(2)), float(match.group(3)))
        elif kind == "classes":
            step["classes"][match.group(2)] = (int(match.group(3)), int(match.group(4)), float(match.group(5)))
        else:
            step["trees"].append((int(match.group(2)), int(match.group(3)), float(match.group(4)), match.group(5)))
    return steps


# CLASSES
class Design:
    def __init__(self, ports, instances, masters, sequential):
        self.ports = ports
        self.instances = instances
        self.masters = masters
        self.sequential = sequential
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, inst in instances.items():
            master = self.master_of(name)
            for pin, net in inst["pins"].items():
                if pin in master["outputs"]:
                    self.driver[net] = (name, pin)
                elif pin in master["inputs"]:
                    self.loads[net].append((name, pin))
                else:
                    raise AccountError(f"pin {pin} of {name} ({inst['master']}) has no direction in the LEF")

    def master_of(self, name):
        master = self.instances[name]["master"]
        if master not in self.masters:
            raise AccountError(f"{master} ({name}) is in no LEF")
        return self.masters[master]

    def is_macro(self, name):
        return self.master_of(name)["class"].startswith("BLOCK")

    def is_buffer(self, name):
        master = self.master_of(name)
        return len(master["inputs"]) == 1 and len(master["outputs"]) == 1 and not self.is_sequential(name)

    def is_sequential(self, name):
        return self.instances[name]["master"] in self.sequential

    def is_gate(self, name):
        return self.is_sequential(name) and self.sequential[self.instances[name]["master"]]["gate"]

    def clock_pins(self, name):
        cell = self.sequential.get(self.instances[name]["master"])
        return cell["clock_pins"] if cell else set()

    def outputs(self, name):
        inst = self.instances[name]
        return [inst["pins"][pin] for pin in self.master_of(name)["outputs"] if pin in inst["pins"]]

    def inputs(self, name):
        inst = self.instances[name]
        return [(pin, inst["pins"][pin]) for pin in self.master_of(name)["inputs"] if pin in inst["pins"]]


def clock_network(design):
    # Ports that reach a register or gate clock pin through buffers and gates
    clock_ports = set()
    for name in design.instances:
        for pin, net in design.inputs(name):
            if pin not in design.clock_pins(name):
                continue
            for _ in range(64):
                driver, driver_pin = design.driver.get(net, (None, None))
                if driver is None:
                    break
                if driver == "port":
                    clock_ports.add(driver_pin)
                    break
                if design.is_buffer(driver):
                    net = design.inputs(driver)[0][1]
                elif design.is_gate(driver):
                    net = next(n for p, n in design.inputs(driver) if p in design.clock_pins(driver))
                else:
                    break
    if not clock_ports:
        raise AccountError("no clock port found behind the register clock pins")

    # Every buffer and gate from those ports forward, the SRAM taps included
    buffers = set()
    gates = set()
    pending = list(clock_ports)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for load, pin in design.loads.get(net, []):
            if load == "port":
                continue
            if design.is_buffer(load):
                buffers.add(load)
            elif design.is_gate(load) and pin in design.clock_pins(load):
                gates.add(load)
            else:
                continue
            for output in design.outputs(load):
                if output not in seen:
                    seen.add(output)
                    pending.append(output)
    return clock_ports, buffers, gates


def scan_cells(design):
    lockups = {name for name in design.instances if re.match(r"scan_lockup_\d+_\d+(_tie)?$", name)}
    cells = set()

    # Buffer trees of the test inputs, forward through buffers only
    pending = [port for port, direction in design.ports.items()
               if direction == "input" and re.fullmatch(TEST_INPUTS, port)]
    while pending:
        net = pending.pop()
        for load, _ in design.loads.get(net, []):
            if load != "port" and design.is_buffer(load) and load not in cells:
                cells.add(load)
                pending.extend(design.outputs(load))
    inputs = set(cells)

    # Buffers in front of the scan outputs
    for port, direction in design.ports.items():
        if direction != "output" or not re.fullmatch(TEST_OUTPUTS, port):
            continue
        net = port
        while True:
            driver = design.driver.get(net, (None, None))[0]
            if driver in (None, "port") or not design.is_buffer(driver):
                break
            cells.add(driver)
            net = design.inputs(driver)[0][1]
    outputs = cells - inputs

    # Buffers on chain hops, whose only loads are scan data pins or more such buffers
    hops = set()
    changed = True
    while changed:
        changed = False
        for name in design.instances:
            if name in cells or name in lockups or name in hops or not design.is_buffer(name):
                continue
            loads = [load for net in design.outputs(name) for load in design.loads.get(net, [])]
            if loads and all(load != "port" and (pin == SCAN_DATA_PIN or load in hops) for load, pin in loads):
                hops.add(name)
                changed = True
    return {"lockups": lockups, "inputs": inputs, "outputs": outputs, "hops": hops}


def unit_of_name(name):
    for index, (_, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def attribute(design, excluded):
    # Registers, clock gates and SRAMs carry their unit in their names
    unit = {}
    for name in design.instances:
        if name in excluded:
            continue
        if design.is_sequential(name) or design.is_macro(name):
            index = unit_of_name(name)
            if index is None:
                raise AccountError(f"{name} ({design.instances[name]['master']}) belongs to no unit")
            unit[name] = index

    # Each wave takes the cells one stage further out, and a cell takes the unit that most of its neighbours in the
    # wave before belong to, ties going to the earlier unit in the table
    def spread(frontier, neighbours):
        count = 0
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for other in neighbours(name):
                    if other not in unit and other not in excluded:
                        votes[other][unit[name]] += 1
            for other, counter in votes.items():
                unit[other] = max(counter.items(), key=lambda item: (item[1], -item[0]))[0]
            count += len(votes)
            frontier = list(votes)
        return count

    def drivers(name):
        clocks = design.clock_pins(name)
        found = []
        for pin, net in design.inputs(name):
            driver = design.driver.get(net, (None, None))[0]
            if pin not in clocks and driver not in (None, "port"):
                found.append(driver)
        return found

    def loads(name):
        return [load for net in design.outputs(name) for load, _ in design.loads.get(net, []) if load != "port"]

    # A combinational cell belongs where its output first reaches a register, SRAM or clock gate, and what reaches
    # none (the logic in front of output ports) belongs with its nearest drivers
    backward = spread(list(unit), drivers)
    forward = spread(list(unit), loads)
    return unit, backward, forward


# TABLES
def table(headers, rows, aligns):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    lines = []
    for row in [headers, ["-" * width for width in widths]] + rows:
        cells = [str(value).ljust(width) if align == "l" else str(value).rjust(width)
                 for value, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", default=os.environ.get("LAYOUT_DIR", "build/mstrx"), help="layout build folder")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--synth", required=True, help="synthesis folder with results.rpt and the netlist")
    parser.add_argument("--power", required=True, help="per-instance power of a sign-off run on this database")
    parser.add_argument("--report", required=True, help="report.json of that sign-off run")
    parser.add_argument("--out", help="file to write the account into as well")
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest share by which a total may differ")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    sequential, liberty_areas = read_liberty(args.liberty)
    synthesis, synthesized = read_synthesis(args.synth)
    final_def = os.path.join(args.layout, "final", "mstrx.def")
    ports, instances = read_netlist(os.path.join(args.layout, "final", "mstrx.v"))
    components = read_def_components(final_def)
    report = json.loads(read_text(args.report))
    figures = report.get("figures", {})
    design = Design(ports, instances, masters, sequential)
    out = []

    # NETLIST AGAINST DEF
    fill = {name: master for name, master in components.items()
            if masters.get(master, {}).get("class", "") == "CORE SPACER"}
    placed = {name: master for name, master in components.items() if name not in fill}
    netlist_masters = {name: inst["master"] for name, inst in instances.items()}
    if placed != netlist_masters:
        differing = sorted(set(placed.items()) ^ set(netlist_masters.items()))[:5]
        raise AccountError(f"the routed netlist and DEF differ, first {differing}")
    taps = [name for name, master in placed.items() if "WELLTAP" in masters[master]["class"]]

    # CLASSES
    clock_ports, tree_buffers, clock_gates = clock_network(design)
    scan_parts = scan_cells(design)
    scan = set().union(*scan_parts.values())
    holds = {name for name in instances if re.match(HOLD_NAME, name) and design.is_buffer(name)}
    diodes = {name for name in instances if "ANTENNACELL" in masters[instances[name]["master"]]["class"]}
    spares = {name for name in instances if re.match(SPARE_NAME, name)}
    excluded = tree_buffers | diodes | spares
    unit, backward, forward = attribute(design, excluded)

    def row_of(name):
        if name in spares:
            return SPARES
        if name in tree_buffers:
            return TREE
        if name in clock_gates:
            return GATES
        if name in holds:
            return HOLD
        if name in scan:
            return SCAN
        if name in diodes:
            return PHYSICAL
        if name not in unit:
            raise AccountError(f"{name} ({instances[name]['master']}) reaches no register, SRAM or port")
        return UNITS[unit[name]][0]

    rows = {}
    for name in instances:
        if not design.is_macro(name):
            rows[name] = row_of(name)

    # A. AREA BY UNIT
    area = collections.Counter()
    cells = collections.Counter()
    registers = collections.Counter()
    for name, row in rows.items():
        area[row] += masters[instances[name]["master"]]["area"]
        cells[row] += 1
        if design.is_sequential(name) and not design.is_gate(name):
            registers[row] += 1
    total_area = sum(area.values())
    total_cells = sum(cells.values())
    fill_area = sum(masters[master]["area"] for master in fill.values())
    macro_area = sum(masters[inst["master"]]["area"] for name, inst in instances.items() if design.is_macro(name))
    signoff_area = figures.get("cell_area_um2")
    signoff_cells = figures.get("placed_cells")
    if signoff_area is None or signoff_cells is None:
        raise AccountError(f"{args.report} gives no cell_area_um2 or placed_cells")
    area_gap = (total_area - signoff_area) / signoff_area

    out.append(f"Account of {args.layout}, generated by scripts/area_account.py")
    out.append("")
    out.append("A. Routed standard-cell area by unit (SRAMs and fill left out)")
    out.append("")
    lines = [[row, f"{cells[row]:,}", f"{registers[row]:,}", f"{area[row]:,.0f}",
              f"{100 * area[row] / total_area:.1f}"] for row in ROWS]
    lines.append(["total", f"{total_cells:,}", f"{sum(registers.values()):,}", f"{total_area:,.2f}", "100.0"])
    out += table(["row", "cells", "registers", "area_um2", "share_pct"], lines, "lrrrr")
    out.append("")
    kept = sorted({masters[instances[name]["master"]]["class"] for name in rows})
    parts = {part: members - holds - tree_buffers for part, members in scan_parts.items()}
    notes = [
        f"Every placed cell counts at its LEF size except the SRAMs and fill, as in sign-off's cell_area_um2 "
        f"(LEF classes {', '.join(kept)}).",
        f"Sign-off: {signoff_area:,.2f} um2 on {signoff_cells:,} cells. This account: {total_area:,.2f} um2 on "
        f"{total_cells:,} cells ({100 * area_gap:+.4f}%).",
        f"Left out: {len(fill):,} fill cells ({fill_area:,.0f} um2) and "
        f"{sum(design.is_macro(name) for name in instances)} SRAMs ({macro_area:,.0f} um2). "
        f"The rows hold {len(taps) or 'no'} tap cells.",
        "Registers, clock gates and SRAMs belong to the unit in their names. A combinational cell takes the unit "
        "that most of its loads one stage nearer to a register, SRAM or clock gate belong to, ties going to the "
        "row higher in the table. Cells with nothing sequential ahead (in front of output ports) take the unit of "
        "their nearest drivers in the same way.",
        f"Attributed by their loads {backward:,} cells, by their drivers {forward:,}. Clock ports: "
        f"{', '.join(sorted(clock_ports))}.",
        f"Clock tree buffers are the buffers reached from the clock ports through buffers and clock gates, SRAM "
        f"taps and balance buffers included. Hold buffers are the buffers named by hold repair.",
        f"Spare cells are the {len(spares):,} cells of the spare clusters, their tie cells included, named "
        f"spare_cNN_ by the spare stage; their registers are the spare flip-flops.",
        f"Scan: the lockup latch and its tie ({len(parts['lockups'])} cells), {len(parts['inputs']):,} buffers in "
        f"the trees of the test inputs, {len(parts['outputs'])} in front of scan_out and {len(parts['hops'])} on "
        f"chain hops (buffers whose only loads are scan data pins). Hold buffers on chain hops count as hold "
        f"buffers.",
    ]
    out += notes

    # B. AREA BY STEP
    logs = {stage: read_area_log(args.layout, stage)
            for stage in sorted({stage for _, stage, _ in STEPS + ECO_STEPS})}

    # A step that no row names would go silently into the next row's figure
    listed = {(stage, step) for _, stage, step in STEPS + ECO_STEPS}
    for stage, steps in logs.items():
        for step in steps:
            if (stage, step) not in listed:
                raise AccountError(f"step {step} in {stage}/area.rpt has no row in the step tables")

    def step_table(steps):
        lines = []
        previous = None
        for label, stage, step in steps:
            if step not in logs[stage]:
                raise AccountError(f"no step {step} in {stage}/area.rpt")
            now = logs[stage][step]
            if previous is None:
                lines.append([label, f"{now['cells']:,}", f"{now['area']:,.0f}", "", "", f"{now['area']:,.0f}"])
            else:
                lines.append([label, f"{now['cells'] - previous['cells']:+,}", f"{now['area'] - previous['area']:+,.0f}",
                              f"{now['registers'] - previous['registers']:+,}",
                              f"{now['clock_buffers'] - previous['clock_buffers']:+,}", f"{now['area']:,.0f}"])
            previous = now
        return lines, previous

    out.append("")
    out.append("B. Standard-cell area added by each layout step")
    out.append("")
    lines, routed = step_table(STEPS)
    headers = ["step", "cells", "area_um2", "registers", "clock_buffers", "total_um2"]
    out += table(headers, lines, "lrrrrr")
    if abs(routed["area"] - total_area) > 0.01 or routed["cells"] != total_cells:
        raise AccountError(f"final/area.rpt ends at {routed['area']} um2 on {routed['cells']} cells, "
                           f"the routed DEF holds {total_area:.3f} on {total_cells}")

    # Synthesis counts its area by the Liberty, the layout by the LEF
    start = logs["floorplan"]["floorplan"]
    unknown = sorted(set(synthesized) - set(masters))
    if unknown:
        raise AccountError(f"synthesized cells in no LEF: {unknown[:5]}")
    cell_counts = {master: count for master, count in synthesized.items()
                   if not masters[master]["class"].startswith("BLOCK")}
    unknown = sorted(set(cell_counts) - set(liberty_areas))
    if unknown:
        raise AccountError(f"synthesized cells in no Liberty: {unknown[:5]}")
    lef_area = sum(count * masters[master]["area"] for master, count in cell_counts.items())
    liberty_area = sum(count * liberty_areas[master] for master, count in cell_counts.items())
    if abs(lef_area - start["area"]) > 0.01 or sum(synthesized.values()) != synthesis["cells"]:
        raise AccountError(f"the synthesized netlist holds {lef_area:.3f} um2 by the LEF, floorplan/area.rpt "
                           f"{start['area']:.3f}")
    differing = [f"{master} {count:,} x ({masters[master]['area']:.4f} - {liberty_areas[master]:.4f})"
                 for master, count in sorted(cell_counts.items())
                 if abs(masters[master]["area"] - liberty_areas[master]) > 1e-6]
    out.append("")
    out.append(f"Synthesis reports {synthesis['cells']:,.0f} cells and {synthesis['area']:,.3f} um2 with the SRAMs, "
               f"{liberty_area:,.3f} um2 of standard cells by their Liberty areas. By the LEF, which the layout and "
               f"sign-off count, the same cells take {lef_area:,.3f} um2 ({lef_area - liberty_area:+,.3f}, from "
               f"{'; '.join(differing) or 'no cell'}).")
    out.append("Each step's line is its stage's area.rpt against the line before, and the last equals the "
               "routed DEF.")
    out.append("")
    lines, _ = step_table(ECO_STEPS)
    out += table(headers, lines, "lrrrrr")

    # Cells and trees of the steps that log them, held to the step's line above
    order = [(stage, step) for _, stage, step in STEPS]
    for label, stage, step in TREE_STEPS:
        trees = read_tree_log(args.layout, stage).get(step)
        if trees is None or trees["resized"] is None or set(trees["classes"]) != {key for key, _ in TREE_CLASSES}:
            raise AccountError(f"no complete step {step} in {stage}/trees.rpt")
        earlier_stage, earlier_step = order[order.index((stage, step)) - 1]
        earlier = logs[earlier_stage][earlier_step]
        now = logs[stage][step]
        added = sum(figures[0] for figures in trees["masters"].values())
        removed = sum(figures[1] for figures in trees["masters"].values())
        resized, resized_area = trees["resized"]
        area = sum(figures[2] for figures in trees["masters"].values()) + resized_area
        if added - removed != now["cells"] - earlier["cells"] or abs(area - (now["area"] - earlier["area"])) > 0.01:
            raise AccountError(f"{stage}/trees.rpt gives {added - removed:+} cells and {area:+.3f} um2 for {step}, "
                               f"{stage}/area.rpt {now['cells'] - earlier['cells']:+} and "
                               f"{now['area'] - earlier['area']:+.3f}")
        if sum(figures[1] for figures in trees["classes"].values()) != added:
            raise AccountError(f"the trees in {stage}/trees.rpt do not hold every cell that {step} added")
        out.append("")
        out.append(f"Cells that {label} adds and removes ({stage}/trees.rpt)")
        out.append("")
        lines = [[master, f"{count_added:,}", f"{count_removed:,}", f"{count_added - count_removed:+,}",
                  f"{master_area:+,.0f}"]
                 for master, (count_added, count_removed, master_area) in sorted(trees["masters"].items())]
        lines.append([f"resized ({resized:,} cells)", "", "", "", f"{resized_area:+,.0f}"])
        lines.append(["total", f"{added:,}", f"{removed:,}", f"{added - removed:+,}", f"{area:+,.0f}"])
        out += table(["master", "added", "removed", "net", "area_um2"], lines, "lrrrr")
        out.append("")
        lines = [[name, f"{trees['classes'][key][0]:,}", f"{trees['classes'][key][1]:,}",
                  f"{trees['classes'][key][2]:,.0f}"] for key, name in TREE_CLASSES]
        out += table(["tree of the added cells", "nets", "cells", "area_um2"], lines, "lrrr")
        out.append("")
        largest = [f"{driver} {cells:,} cells for {loads:,} loads ({tree_area:,.0f} um2)"
                   for cells, loads, tree_area, driver in trees["trees"]]
        out.append(f"Trees of 100 cells or more, by driver: {'; '.join(largest) or 'none'}.")
        out.append("The removed cells are the buffers and inverters inside nets that the step takes out before it "
                   "buffers those nets again. Each added cell is booked to the net whose driver its tree serves. "
                   "A tree within the fanout limit answers slew, load or the timing weights of the placement.")

    # C. POWER
    power = {}
    text = read_text(args.power).splitlines()
    if not text or text[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise AccountError(f"{args.power} does not start with the expected header")
    for line in text[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise AccountError(f"unreadable line in {args.power}: {line!r}")
        power[fields[0]] = (fields[1], float(fields[5]))
    found = {name: master for name, (master, _) in power.items()}
    if components != found:
        differing = sorted(set(components.items()) ^ set(found.items()))[:5]
        raise AccountError(f"{args.power} is not of this database, first differences {differing}")

    by_kind = collections.Counter()
    by_row = collections.Counter()
    registers_by_row = collections.Counter()
    for name, (_, watts) in power.items():
        if name in fill:
            kind, row = "combinational", "fill"
        elif design.is_macro(name):
            kind, row = "memories", "SRAMs"
        elif name in tree_buffers or name in clock_gates:
            kind, row = "clock tree", rows[name]
        elif design.is_sequential(name):
            kind, row = "registers", rows[name]
        else:
            kind, row = "combinational", rows[name]
        by_kind[kind] += watts * 1e3
        by_row[row] += watts * 1e3
        if kind == "registers":
            registers_by_row[row] += watts * 1e3
    total_power = sum(by_kind.values())
    signoff_power = figures.get("power_mw")
    if signoff_power is None:
        raise AccountError(f"{args.report} gives no power_mw")
    power_gap = (total_power - signoff_power) / signoff_power

    out.append("")
    out.append("C. Power of the sign-off workload by kind of cell and by unit")
    out.append("")
    signoff_kinds = {"clock tree": "clock_power_mw", "registers": "sequential_power_mw",
                     "combinational": "combinational_power_mw", "memories": "macro_power_mw"}
    lines = []
    for kind, key in signoff_kinds.items():
        if key not in figures:
            raise AccountError(f"{args.report} gives no {key}")
        lines.append([kind, f"{by_kind[kind]:.3f}", f"{100 * by_kind[kind] / total_power:.1f}", key,
                      f"{figures[key]:.3f}"])
    lines.append(["total", f"{total_power:.3f}", "100.0", "power_mw", f"{signoff_power:.3f}"])
    out += table(["kind", "mW", "share_pct", "sign-off figure", "mW"], lines, "lrrlr")
    out.append("")
    lines = [[row, f"{registers_by_row[row]:.3f}", f"{by_row[row] - registers_by_row[row]:.3f}",
              f"{by_row[row]:.3f}", f"{100 * by_row[row] / total_power:.1f}"] for row in ROWS + ["SRAMs", "fill"]]
    lines.append(["total", f"{sum(registers_by_row.values()):.3f}", f"{total_power - sum(registers_by_row.values()):.3f}",
                  f"{total_power:.3f}", "100.0"])
    out += table(["row", "registers_mW", "other_mW", "mW", "share_pct"], lines, "lrrrr")
    out.append("")
    out.append(f"Sign-off: {signoff_power:.4f} mW. This account: {total_power:.4f} mW ({100 * power_gap:+.4f}%), "
               f"the sum of the per-instance totals.")
    out.append("The kinds are sign-off's: clock tree is every cell whose outputs are all in the clock network "
               "(tree buffers and clock gates), registers are the other sequential cells (flops and the lockup "
               "latch), memories the SRAMs, and combinational the rest, hold buffers, scan buffers, ties, diodes "
               "and fill included.")

    failures = []
    if abs(area_gap) > args.tolerance or total_cells != signoff_cells:
        failures.append("the area or cell count differs from sign-off's")
    if abs(power_gap) > args.tolerance:
        failures.append("the power total differs from sign-off's")
    for kind, key in signoff_kinds.items():
        if abs(by_kind[kind] - figures[key]) > args.tolerance * signoff_power:
            failures.append(f"{kind} power differs from sign-off's {key}")
    out.append("")
    out.append("ACCOUNT FAIL: " + "; ".join(failures) if failures else "ACCOUNT PASS")

    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except AccountError as error:
        print(f"ACCOUNT FAIL: {error}", file=sys.stderr)
        sys.exit(1)
