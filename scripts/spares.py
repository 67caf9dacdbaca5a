#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

SPARE_PREFIX = "spare_c"
SPARE_NAME = re.compile(r"spare_c(\d{2,})_(\w+)_(\d+)$")
FLIP_FLOP = re.compile(r"sg13g2_\w*df\w*$")
CLOCK_GATES = {"sg13g2_slgcp_1"}
TIES = {"sg13g2_tielo", "sg13g2_tiehi"}
KINDS = ("flip-flop", "clock gate", "logic gate", "tie")
COUNTED_CLASSES = {"CORE", "CORE ANTENNACELL"}    # as sign-off's cell_area_um2, so fill, decaps and SRAMs stay out
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


class InputError(Exception):
    pass


# DEF AND LEF
def read_def(path):
    """Units and {component: (master, status, x, y, orientation)} in database units from a DEF's COMPONENTS."""
    units = declared = None
    components = {}
    statement = []
    inside = ended = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            statement += line.split()
            if not statement or not statement[-1].endswith(";"):
                continue
            name, component = read_component(statement, path)
            if name in components:
                raise InputError(f"{path}: component {name} appears twice")
            components[name] = component
            statement = []
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if not ended:
        raise InputError(f"{path}: no complete COMPONENTS section")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS {declared} declared, {len(components)} read")
    return units, components


def read_component(words, path):
    words = words[:-1] + ([words[-1][:-1]] if words[-1] != ";" else [])
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"{path}: cannot read component statement {' '.join(words)[:120]}")
    name, master = words[1], words[2]
    for index in range(3, len(words) - 1):
        if words[index] != "+":
            continue
        status = words[index + 1]
        if status == "UNPLACED":
            return name, (master, status, 0, 0, "N")
        if status in PLACED:
            place = words[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                break
            try:
                return name, (master, status, int(place[1]), int(place[2]), place[4])
            except ValueError:
                break
    raise InputError(f"{path}: no placement read for component {name}")


def read_lef(paths):
    """{macro: (class, width, height)} from LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(";").strip()
                elif words[0] == "SIZE" and masters[name]["size"] is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}: cannot read the SIZE of {name}")
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
    incomplete = sorted(name for name, master in masters.items() if not master["class"] or not master["size"])
    if incomplete:
        raise InputError(f"no CLASS or SIZE for {', '.join(incomplete[:5])}")
    if not masters:
        raise InputError(f"no MACRO in {' '.join(paths)}")
    return {name: (master["class"], *master["size"]) for name, master in masters.items()}


class Layout:
    def __init__(self, def_path, lef_paths):
        self.units, self.components = read_def(def_path)
        self.masters = read_lef(lef_paths)
        missing = sorted({component[0] for component in self.components.values()} - self.masters.keys())
        if missing:
            raise InputError(f"{def_path}: no LEF macro for {len(missing)} masters, first {', '.join(missing[:5])}")

    def area(self, name):
        _, width, height = self.masters[self.components[name][0]]
        return width * height

    def centre(self, name):
        master, _, x, y, orientation = self.components[name]
        _, width, height = self.masters[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2

    def placed(self, name):
        return self.components[name][1] in PLACED


def kind_of(master):
    if FLIP_FLOP.match(master):
        return "flip-flop"
    if master in CLOCK_GATES:
        return "clock gate"
    if master in TIES:
        return "tie"
    return "logic gate"


def spare_clusters(layout):
    """{spare: cluster number}; a spare whose name does not follow spare_cNN_<cell>_<k> is an error."""
    clusters = {}
    for name, (master, *_) in layout.components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if not match or f"sg13g2_{match.group(2)}" != master:
            raise InputError(f"spare {name} ({master}) does not follow spare_cNN_<cell>_<k> for its master")
        if not layout.placed(name):
            raise InputError(f"spare {name} is not placed")
        clusters[name] = int(match.group(1))
    return clusters


# NEAREST SPARE
class Grid:
    """Points in square bins, searched ring by ring around the query until no nearer point can remain."""

    def __init__(self, points, size):
        self.size = size
        self.bins = collections.defaultdict(list)
        for point in points:
            self.bins[self.index(point[0], point[1])].append(point)
        columns = [key[0] for key in self.bins]
        rows = [key[1] for key in self.bins]
        self.bounds = (min(columns), max(columns), min(rows), max(rows))

    def index(self, x, y):
        return math.floor(x / self.size), math.floor(y / self.size)

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        for offset in range(-radius, radius + 1):
            yield column + offset, row - radius
            yield column + offset, row + radius
        for offset in range(-radius + 1, radius):
            yield column - radius, row + offset
            yield column + radius, row + offset

    def nearest(self, x, y):
        column, row = self.index(x, y)
        low_column, high_column, low_row, high_row = self.bounds
        last = max(abs(column - low_column), abs(column - high_column), abs(row - low_row), abs(row - high_row))
        best, found = math.inf, None
        for radius in range(last + 1):
            for key in self.ring(column, row, radius):
                for point in self.bins.get(key, ()):
                    distance = abs(point[0] - x) + abs(point[1] - y)
                    if distance < best:
                        best, found = distance, point
            # Every point beyond this ring is more than radius bins away along one axis
            if best <= radius * self.size:
                break
        return best, found


def measure(layout, min_flops, min_gates):
    """Spare counts, areas, clusters and the nearest qualifying spare of every register."""
    clusters = spare_clusters(layout)
    result = {"spares": clusters, "registers": {}, "qualifying": []}

    members = collections.defaultdict(collections.Counter)
    for name, cluster in clusters.items():
        members[cluster][kind_of(layout.components[name][0])] += 1
    result["members"] = members
    result["qualifying"] = sorted(cluster for cluster, kinds in members.items()
                                  if kinds["flip-flop"] >= min_flops and kinds["logic gate"] >= min_gates)

    result["spare_area"] = sum(layout.area(name) for name in clusters)
    result["cell_area"] = sum(layout.area(name) for name, component in layout.components.items()
                              if layout.placed(name) and layout.masters[component[0]][0] in COUNTED_CLASSES)

    registers = [name for name, component in layout.components.items()
                 if name not in clusters and FLIP_FLOP.match(component[0])]
    unplaced = [name for name in registers if not layout.placed(name)]
    if unplaced:
        raise InputError(f"{len(unplaced)} registers are not placed, first {unplaced[0]}")
    qualifying = set(result["qualifying"])
    points = [(*layout.centre(name), name) for name, cluster in clusters.items() if cluster in qualifying]
    if points and registers:
        lx = min(point[0] for point in points)
        ux = max(point[0] for point in points)
        ly = min(point[1] for point in points)
        uy = max(point[1] for point in points)
        size = max(5.0, math.sqrt(max(ux - lx, 1.0) * max(uy - ly, 1.0) / len(points)))
        grid = Grid(points, size)
        for name in registers:
            distance, point = grid.nearest(*layout.centre(name))
            result["registers"][name] = (distance, clusters[point[2]])
    result["register_count"] = len(registers)
    return result


def cluster_label(number):
    return f"c{number:02d}"


# REACH
def reach(args):
    try:
        layout = Layout(args.def_file, args.lef)
        result = measure(layout, args.min_flops, args.min_gates)
    except (OSError, ValueError, InputError) as error:
        print(f"FAIL reach: {error}")
        return 1

    spares = result["spares"]
    by_master = collections.Counter(layout.components[name][0] for name in spares)
    by_kind = collections.Counter(kind_of(master) for master in by_master.elements())
    print("spares by master")
    for master, count in sorted(by_master.items()):
        print(f"  {master:<20} {count:>5}")
    print("spares by kind")
    for kind in KINDS:
        print(f"  {kind:<20} {by_kind[kind]:>5}")
    share = 100 * result["spare_area"] / result["cell_area"] if result["cell_area"] else 0.0
    print(f"spare_cells {len(spares)}")
    print(f"spare_area_um2 {result['spare_area']:.3f}")
    print(f"routed_cell_area_um2 {result['cell_area']:.3f}")
    print(f"spare_area_pct {share:.3f}")
    print(f"spare_clusters {len(result['members'])}")
    print(f"spare_clusters_qualifying {len(result['qualifying'])} (flip-flops at least {args.min_flops}, "
          f"logic gates at least {args.min_gates})")
    print(f"registers {result['register_count']}")

    reasons = []
    if not spares:
        reasons.append("no spare cell")
    elif not result["qualifying"]:
        reasons.append("no qualifying cluster")
    if not result["register_count"]:
        reasons.append("no register")
    distances = result["registers"]
    if distances:
        worst = max(distances, key=lambda name: distances[name][0])
        distance, cluster = distances[worst]
        print(f"spare_reach_worst_um {distance:.2f} register {worst} cluster {cluster_label(cluster)}")
        beyond = sorted((name for name in distances if distances[name][0] > args.limit),
                        key=lambda name: -distances[name][0])
        for name in beyond[:10]:
            print(f"  beyond: {name} {distances[name][0]:.2f} um from {cluster_label(distances[name][1])}")
        print(f"spare_reach_beyond {len(beyond)} (registers farther than {args.limit:g} um)")
        served = collections.Counter(cluster for _, cluster in distances.values())
        cluster, count = max(sorted(served.items()), key=lambda item: item[1])
        print(f"spare_cluster_busiest {cluster_label(cluster)} serves {count} registers")
        if beyond:
            reasons.append(f"{len(beyond)} registers beyond {args.limit:g} um")

    if reasons:
        print(f"FAIL reach: {', '.join(reasons)}")
        return 1
    print(f"PASS reach: {len(distances)} registers within {args.limit:g} um of a qualifying cluster")
    return 0


# CLUSTER REMOVAL
def remove(args):
    try:
        layout = Layout(args.def_file, args.lef)
        result = measure(layout, args.min_flops, args.min_gates)
        if not result["spares"]:
            raise InputError("no spare cell")
        if args.cluster is None:
            served = collections.Counter(cluster for _, cluster in result["registers"].values())
            if not served:
                raise InputError("no register is served by a qualifying cluster")
            cluster = max(sorted(served.items()), key=lambda item: item[1])[0]
        else:
            cluster = args.cluster
        removed = {name for name, number in result["spares"].items() if number == cluster}
        if not removed:
            raise InputError(f"no spare in cluster {cluster_label(cluster)}")
        write_without(args.def_file, args.out, removed)
    except (OSError, ValueError, InputError) as error:
        print(f"FAIL remove: {error}")
        return 1
    served = sum(1 for _, number in result["registers"].values() if number == cluster)
    print(f"removed cluster {cluster_label(cluster)}: {len(removed)} components, nearest to {served} registers, "
          f"written to {args.out}")
    return 0


def write_without(source, target, removed):
    """Copy a DEF without the named components. Their net connections stay, so only the components are valid."""
    inside = False
    statement = []
    left = 0
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            if not inside:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    inside = True
                    line = f"COMPONENTS {int(match.group(1)) - len(removed)} ;\n"
                out.write(line)
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                out.write(line)
                for line in stream:
                    out.write(line)
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = "".join(statement).split()
            if len(words) > 1 and words[1] in removed:
                left += 1
            else:
                out.writelines(statement)
            statement = []
    if left != len(removed):
        raise InputError(f"removed {left} of {len(removed)} components")


# FROZEN AGAINST ECO
def compare(args):
    try:
        start_units, start = read_def(args.start)
        final_units, final = read_def(args.final)
    except (OSError, ValueError, InputError) as error:
        print(f"FAIL compare: {error}")
        return 1
    if start_units != final_units:
        print(f"FAIL compare: units differ, {start_units} against {final_units}")
        return 1

    was = {name: component for name, component in start.items() if name.startswith(SPARE_PREFIX)}
    now = {name: component for name, component in final.items() if name.startswith(SPARE_PREFIX)}
    start_masters = collections.Counter(component[0] for component in was.values())
    final_masters = collections.Counter(component[0] for component in now.values())
    print(f"  {'master':<20} {'start':>6} {'final':>6}")
    for master in sorted(start_masters.keys() | final_masters.keys()):
        print(f"  {master:<20} {start_masters[master]:>6} {final_masters[master]:>6}")
    print(f"spares_start {len(was)}")
    print(f"spares_final {len(now)}")

    changes = []
    for name in sorted(was.keys() | now.keys()):
        if name not in now:
            changes.append(f"{name} removed")
        elif name not in was:
            changes.append(f"{name} added ({now[name][0]})")
        elif was[name] != now[name]:
            master, status, x, y, orientation = was[name]
            changes.append(f"{name} was {master} {status} ( {x} {y} ) {orientation}, is "
                           f"{now[name][0]} {now[name][1]} ( {now[name][2]} {now[name][3]} ) {now[name][4]}")
    for change in changes[:10]:
        print(f"  changed: {change}")
    print(f"spares_changed {len(changes)}")
    if not was:
        print("FAIL compare: no spare cell in the start")
        return 1
    if changes:
        print(f"FAIL compare: {len(changes)} of {len(was)} spares changed, added or removed")
        return 1
    print(f"PASS compare: {len(was)} spares unchanged")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    for name, function in (("reach", reach), ("remove", remove)):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--lef", nargs="+", required=True, help="cell LEF and the SRAM LEF")
        command.add_argument("--min-flops", type=int, default=1)
        command.add_argument("--min-gates", type=int, default=4)
        command.set_defaults(function=function)
    commands.choices["reach"].add_argument("--limit", type=float, default=150.0, help="largest register distance, um")
    commands.choices["remove"].add_argument("--out", required=True, help="DEF written without the cluster")
    commands.choices["remove"].add_argument("--cluster", type=int, help="cluster number (default the busiest)")

    command = commands.add_parser("compare")
    command.add_argument("--start", required=True, help="DEF of the frozen database")
    command.add_argument("--final", required=True, help="DEF of the ECO database")
    command.set_defaults(function=compare)

    args = parser.parse_args()
    return args.function(args)


if __name__ == "__main__":
    sys.exit(main())
