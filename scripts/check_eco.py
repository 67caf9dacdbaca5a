#!/usr/bin/env python3
import argparse
import re
import sys


def components(def_file):
    """{instance: (master, placement words)} from the COMPONENTS section of a DEF."""
    found = {}
    inside = False
    statement = ""
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            found[words[1]] = (words[2], " ".join(place.groups()[1:]) if place else "unplaced")
            statement = ""
    if not found:
        raise ValueError(f"{def_file} has no components")
    return found


def block_masters(lef_files):
    names = set()
    for lef in lef_files:
        for name, body in re.findall(r"(?ms)^MACRO (\S+)\s*$(.*?)^END \1\s*$", open(lef).read()):
            if re.search(r"^\s*CLASS BLOCK\b", body, re.M):
                names.add(name)
    if not names:
        raise ValueError("no block macro in the LEF files given")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True, help="file of banned cells, one a line")
    parser.add_argument("--start", required=True, help="DEF of the frozen database")
    parser.add_argument("--final", required=True, help="DEF of the ECO database")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    args = parser.parse_args()

    banned = set(open(args.banned).read().split())
    if not banned:
        sys.exit("FAIL eco: the banned list is empty")
    start, final = components(args.start), components(args.final)
    failed = 0

    # BANNED CELLS
    counts = {}
    for name, (master, _) in final.items():
        if master in banned:
            counts[master] = counts.get(master, 0) + 1
            if sum(counts.values()) <= 10:
                print(f"banned: {name} is {master}")
    listed = ", ".join(f"{master} {count}" for master, count in sorted(counts.items()))
    print(f"{'FAIL' if counts else 'PASS'} banned: {sum(counts.values())} banned instances{f' ({listed})' if counts else ''}")
    failed += bool(counts)

    # MACROS
    masters = block_masters(args.macro_lef)
    was = {name: value for name, value in start.items() if value[0] in masters}
    now = {name: value for name, value in final.items() if value[0] in masters}
    changes = [f"{name}: was {was.get(name)}, is {now.get(name)}"
               for name in sorted(was.keys() | now.keys()) if was.get(name) != now.get(name)]
    for change in changes[:10]:
        print(f"macros: {change}")
    if not was:
        changes.append("no macro in the start")
    print(f"{'FAIL' if changes else 'PASS'} macros: {len(was)} in the start, {len(changes)} changed")
    failed += bool(changes)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
