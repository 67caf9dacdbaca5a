#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

CAPACITANCE_SCALE = 1.15
SCALED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
DELAY_CELL_COUNT = 3


class KitError(Exception):
    pass


def number(value):
    return f"{value:.6g}"


# LIBERTY
def cell_groups(text):
    """{cell name: its group's text} of a Liberty library, with the cells in file order."""
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'(?m)^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)]
    groups = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        groups[name] = text[start:end]
    return groups


def output_pins(group):
    """(function, three_state) of every output pin of a cell group."""
    pins = []
    for pin in re.split(r'(?m)^\s*pin\s*\(', group)[1:]:
        if not re.search(r'direction\s*:\s*"?output', pin):
            continue
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin)
        three_state = re.search(r'\bthree_state\s*:\s*"([^"]*)"', pin)
        pins.append((function.group(1) if function else None, three_state.group(1) if three_state else None))
    return pins


def banned_cells(groups):
    """{family: cell names} that the release bans, found by function and name in one library."""
    delay = sorted(name for name in groups if re.fullmatch(r"sg13g2_dlygate\w+", name))
    tri_state = []
    sixteen = []
    for name, group in groups.items():
        pins = output_pins(group)
        if len(pins) != 1 or pins[0][0] is None:
            continue
        function, three_state = pins[0]
        plain = re.fullmatch(r"\(?\s*[A-Z]\w*\s*\)?", function)
        inverted = re.fullmatch(r"!\s*\(?\s*[A-Z]\w*\s*\)?", function)
        if three_state and plain:
            tri_state.append(name)
        if not three_state and (plain or inverted) and name.endswith("_16"):
            sixteen.append(name)
    families = {
        "delay cells": delay,
        "tri-state buffers": sorted(tri_state),
        "16x buffers and inverters": sorted(sixteen),
    }
    if len(delay) != DELAY_CELL_COUNT:
        raise KitError(f"expected {DELAY_CELL_COUNT} delay cells, the library has {delay}")
    for family, cells in families.items():
        if not cells:
            raise KitError(f"no {family} found in the library")
    return families


def ban_in_liberty(source, target, banned):
    text = source.read_text()
    groups = cell_groups(text)
    missing = [name for name in banned if name not in groups]
    if missing:
        raise KitError(f"{source}: no cell {missing[0]}")
    for name in banned:
        group = groups[name]
        if re.search(r"\bdont_use\s*:", group):
            group = re.sub(r"\bdont_use\s*:\s*\w+\s*;", "dont_use : true;", group, count=1)
        else:
            head = re.match(r'\s*cell\s*\([^)]*\)\s*\{\n', group)
            group = group[:head.end()] + "    dont_use : true;\n" + group[head.end():]
        text = text.replace(groups[name], group, 1)
    target.write_text(text)
    marked = [name for name, group in cell_groups(text).items() if re.search(r"\bdont_use\s*:\s*true", group)]
    if not set(banned) <= set(marked):
        raise KitError(f"{target}: {sorted(set(banned) - set(marked))} not marked dont_use")


# TECHNOLOGY LEF
def scale_lef(source, target):
    """Scales CPERSQDIST and EDGECAPACITANCE of the scaled layers. Returns {layer: (kind, before, after)}."""
    text = source.read_text()
    changes = []
    for layer in SCALED_LAYERS:
        body = re.search(rf"(?ms)^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text)
        if not body:
            raise KitError(f"{source}: no LAYER {layer}")
        new_body = body.group(1)
        for kind, pattern in (("area", r"(CAPACITANCE\s+CPERSQDIST\s+)(\S+)(\s*;)"),
                              ("edge", r"(EDGECAPACITANCE\s+)(\S+)(\s*;)")):
            found = re.search(pattern, new_body)
            if not found:
                raise KitError(f"{source}: LAYER {layer} has no {kind} capacitance")
            before = float(found.group(2))
            after = before * CAPACITANCE_SCALE
            new_body = new_body[:found.start()] + found.group(1) + number(after) + found.group(3) + new_body[found.end():]
            changes.append((layer, kind, before, after))
        text = text[:body.start(1)] + new_body + text[body.end(1):]
    target.write_text(text)
    return changes


# LAYER RC
def scale_layer_rc(source, target):
    """Scales the capacitance of set_layer_rc on the scaled layers and of set_wire_rc, which averages them."""
    lines = source.read_text().splitlines(keepends=True)
    changes = []
    for index, line in enumerate(lines):
        layer = re.search(r"^\s*set_layer_rc\s.*-layer\s+(\S+)", line)
        wire = re.search(r"^\s*set_wire_rc\s.*-(signal|clock)\b", line)
        if layer and layer.group(1) in SCALED_LAYERS:
            name = layer.group(1)
        elif wire:
            name = f"wire {wire.group(1)}"
        else:
            continue
        found = re.search(r"(-capacitance\s+)(\S+)", line)
        if not found:
            raise KitError(f"{source}: no capacitance for {name}")
        before = float(found.group(2))
        after = before * CAPACITANCE_SCALE
        lines[index] = line[:found.start(2)] + number(after) + line[found.end(2):]
        changes.append((name, before, after))
    seen = [name for name, _, _ in changes]
    missing = [layer for layer in SCALED_LAYERS + ["wire signal", "wire clock"] if layer not in seen]
    if missing:
        raise KitError(f"{source}: no capacitance found for {', '.join(missing)}")
    target.write_text("".join(lines))
    return changes


# EXTRACTION RULES
def scale_rules(source, target):
    """Scales coupling and ground capacitance in every table of the scaled layers. RESOVER tables hold resistance only.

    Returns {layer index: (rows, sum of capacitance before, after)}."""
    scaled = {index: [0, 0.0, 0.0] for index in range(1, len(SCALED_LAYERS) + 1)}
    out = []
    table = None
    for line in source.read_text().splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            table = (int(words[1]), words[2])
        elif table and table[0] in scaled and table[1] != "RESOVER" and len(words) == 4 \
                and all(re.fullmatch(r"[-+.\deE]+", word) for word in words):
            coupling, ground = float(words[1]), float(words[2])
            new = [coupling * CAPACITANCE_SCALE, ground * CAPACITANCE_SCALE]
            tally = scaled[table[0]]
            tally[0] += 1
            tally[1] += coupling + ground
            tally[2] += sum(new)
            line = " ".join([words[0], number(new[0]), number(new[1]), words[3]]) + "\n"
        out.append(line)
    empty = [f"Metal {index}" for index, (rows, before, _) in scaled.items() if rows == 0 or before <= 0]
    if empty:
        raise KitError(f"{source}: no capacitance rows for {', '.join(empty)}")
    target.write_text("".join(out))
    return scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    # Sign-off and every stage of the flow time cells with the flow platform's Liberty, not the kit's libs.ref copy,
    # so the release is applied to that one
    library_dir = platform / "lib"
    sources = {
        "lef": platform / "lef" / "sg13g2_tech.lef",
        "layer_rc": platform / "setRC.tcl",
        "rules": pdk / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules",
    }
    for corner in CORNERS:
        sources[corner] = library_dir / f"sg13g2_stdcell_{corner}.lib"
    for path in sources.values():
        if not path.is_file():
            raise KitError(f"missing kit file {path}")

    for folder in ("lib", "lef", "rcx"):
        (args.out / folder).mkdir(parents=True, exist_ok=True)

    # BANNED CELLS
    families = None
    for corner in CORNERS:
        found = banned_cells(cell_groups(sources[corner].read_text()))
        if families is not None and found != families:
            raise KitError(f"{sources[corner].name} bans {found}, {CORNERS[0]} bans {families}")
        families = found
    banned = [cell for cells in families.values() for cell in cells]
    for corner in CORNERS:
        ban_in_liberty(sources[corner], args.out / "lib" / sources[corner].name, banned)
    (args.out / "banned.txt").write_text("".join(f"{cell}\n" for cell in banned))

    # CAPACITANCE
    lef_changes = scale_lef(sources["lef"], args.out / "lef" / "sg13g2_tech.lef")
    rc_changes = scale_layer_rc(sources["layer_rc"], args.out / "setRC.tcl")
    # The name stays the kit's, because sign-off spreads this nominal file to its maximum and minimum RC by name
    rule_changes = scale_rules(sources["rules"], args.out / "rcx" / sources["rules"].name)

    # REPORT
    lines = [f"kit update from {pdk} and {platform}", f"capacitance scale {CAPACITANCE_SCALE} on {', '.join(SCALED_LAYERS)}", ""]
    lines.append(f"{'family':28} cell")
    lines += [f"{family:28} {cell}" for family, cells in families.items() for cell in cells]
    lines += ["", f"{'lef layer':12} {'kind':6} {'before':>12} {'after':>12}"]
    lines += [f"{layer:12} {kind:6} {before:12.4g} {after:12.4g}" for layer, kind, before, after in lef_changes]
    lines += ["", f"{'layer rc':12} {'':6} {'before':>12} {'after':>12}"]
    lines += [f"{name:12} {'':6} {before:12.4g} {after:12.4g}" for name, before, after in rc_changes]
    lines += ["", f"{'rcx layer':12} {'rows':>6} {'sum before':>12} {'sum after':>12}"]
    lines += [f"{SCALED_LAYERS[index - 1]:12} {rows:6} {before:12.4g} {after:12.4g}"
              for index, (rows, before, after) in rule_changes.items()]
    report = "\n".join(lines) + "\n"
    (args.out / "kit_update.rpt").write_text(report)
    print(report, end="")


if __name__ == "__main__":
    try:
        main()
    except (KitError, KeyError) as error:
        sys.exit(f"kit update failed: {error}")
