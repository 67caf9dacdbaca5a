#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHAIN_LINE = re.compile(
    r"^chain (\d+) length (\d+) lockups (\d+) domains (\S+) first (\S+) last (\S+)$")
TOTAL_LINE = re.compile(r"^scan_flops (\d+) chains (\d+) lockups (\d+)$")


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def read_report(path):
    if not os.path.isfile(path):
        fail(f"no stitch report {path}")
    chains = {}
    total = None
    for line in open(path):
        line = line.strip()
        match = CHAIN_LINE.match(line)
        if match:
            index = int(match.group(1))
            if index in chains:
                fail(f"chain {index} reported twice")
            chains[index] = {"length": int(match.group(2)), "lockups": int(match.group(3)),
                             "first": match.group(5), "last": match.group(6)}
        match = TOTAL_LINE.match(line)
        if match:
            total = [int(value) for value in match.groups()]
    if total is None:
        fail(f"{path} has no scan_flops line")
    return chains, total


def netlist_name(reported):
    # The database escapes brackets, the netlist writes the whole name as one escaped identifier
    return reported.replace("\\", "")


def prepare(args):
    chains, (flop_count, chain_count, lockup_count) = read_report(args.report)
    if sorted(chains) != list(range(args.chains)) or chain_count != args.chains:
        fail(f"stitch report lists chains {sorted(chains)}, expected {args.chains}")
    if sum(chain["length"] for chain in chains.values()) != flop_count:
        fail(f"chain lengths add up to {sum(c['length'] for c in chains.values())}, "
             f"the report counts {flop_count} scan flops")
    if sum(chain["lockups"] for chain in chains.values()) != lockup_count:
        fail("lockup latches per chain do not add up to the report's count")

    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    text = open(args.netlist).read()
    instances = set(re.findall(r"^\s*\w+\s+\\(\S+)\s+\(", text, re.M))
    # Spare scan flops stay out of the chains by design, so they are counted apart
    scan_names = re.findall(rf"^\s*(?:{args.scan_cells})\s+\\?(\S+)\s", text, re.M)
    spares = [name for name in scan_names if name.startswith(args.spare_prefix)]
    scan_flops = len(scan_names) - len(spares)
    if scan_flops != flop_count:
        fail(f"netlist holds {scan_flops} scan flops besides {len(spares)} spares, "
             f"the stitch report {flop_count}")
    print(f"{scan_flops} scan flops in chains, {len(spares)} spare scan flops left out")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "mstrx_scan_ends.svh"), "w") as ends:
        for index in range(args.chains):
            for end in ("first", "last"):
                name = netlist_name(chains[index][end])
                if name not in instances:
                    fail(f"chain {index} {end} flop {name} is not in the netlist")
                ends.write(f"assign {end}_q[{index}] = dut.\\{name} .Q;\n")

    with open(os.path.join(args.out, "files.f"), "w") as files:
        files.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for path in args.models + [args.netlist, args.bench]:
            if not os.path.isfile(path):
                fail(f"no file {path}")
            files.write(os.path.abspath(path) + "\n")

    plusargs = [f"+length{index}={chains[index]['length']}" for index in range(args.chains)]
    plusargs.append(f"+seed={args.seed}")
    with open(os.path.join(args.out, "plusargs"), "w") as out:
        out.write(" ".join(plusargs) + "\n")
    for index in range(args.chains):
        chain = chains[index]
        print(f"chain {index}: {chain['length']} flops, {chain['lockups']} lockup latches")


def judge(args):
    chains, _ = read_report(args.report)
    if not os.path.isfile(args.log):
        fail(f"no simulation log {args.log}")
    log = open(args.log).read()
    for line in log.splitlines():
        if line.startswith(("ERROR", "CHAIN", "SHIFTS", "SCAN")):
            print(line)

    seen = {int(index): int(length)
            for index, length in re.findall(r"^CHAIN (\d+) length (\d+)$", log, re.M)}
    wanted = {index: chain["length"] for index, chain in chains.items()}
    summary = re.search(r"^SHIFTS (\d+) BITS (\d+) ERRORS (\d+)$", log, re.M)
    if seen != wanted:
        fail(f"bench ran chains {seen}, the stitch report has {wanted}")
    if summary is None:
        fail("the bench did not finish")
    shifts, bits, errors = (int(value) for value in summary.groups())
    expected_bits = sum(shifts - length + 1 for length in wanted.values())
    if shifts < 2 * max(wanted.values()) or bits != expected_bits:
        fail(f"{bits} scan_out bits checked in {shifts} shifts, expected {expected_bits}")
    if errors or re.search(r"^ERROR ", log, re.M) or not re.search(r"^SCAN PASS$", log, re.M):
        fail(f"{errors} mismatches")
    print(f"PASS scan shift: {args.chains} chains, {shifts} shifts, {bits} scan_out bits")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--report", required=True, help="scan.rpt of the stitch stage")
    parser.add_argument("--netlist", help="routed netlist")
    parser.add_argument("--bench", default="tb/scan/mstrx_scan_tb.sv")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--scan-cells", default="sg13g2_sdfrbpq_1|sg13g2_sdfrbpq_2|"
                        "sg13g2_sdfrbp_1|sg13g2_sdfrbp_2")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/mstrx/checks/scan")
    parser.add_argument("--log")
    args = parser.parse_args()
    if args.step == "prepare":
        if not args.netlist:
            fail("prepare needs --netlist")
        prepare(args)
    else:
        if not args.log:
            fail("judge needs --log")
        judge(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
