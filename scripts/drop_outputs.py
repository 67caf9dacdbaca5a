#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("ports", nargs="+")
args = parser.parse_args()

text = open(args.netlist).read()
for port in args.ports:
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    if not declaration.search(text):
        sys.exit(f"drop_outputs: no output {port} in {args.netlist}")
    text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)

    header = re.search(r"module\s+\w+\s*\(([^;]*)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_outputs: {port} is not in the port list")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

open(args.output, "w").write(text)
