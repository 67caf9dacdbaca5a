#!/usr/bin/env python3
import argparse
import math
import os
import sys

SETUP_CORNER = "slow_1p08V_125C"
HOLD_CORNER = "fast_1p32V_m40C"
CHECKS = {
    "setup": ("max", {"setup", "latch setup", "output setup"}, SETUP_CORNER),
    "hold": ("min", {"hold", "latch hold", "output hold"}, HOLD_CORNER),
}
LISTED_NAMES = 5


class InputError(Exception):
    pass


def read_signoff(run, check):
    side, roles, corner = CHECKS[check]
    path = os.path.join(run, "timing", "func", corner, "sta.tsv")
    slacks = {}
    ports = set()
    try:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != side or fields[2] not in roles:
                    continue
                if len(fields) < 6:
                    raise InputError(f"{path}:{number}: short slack line")
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise InputError(f"{path}:{number}: slack {fields[4]!r} is not a number")
                end = fields[5]
                slacks[end] = min(slack, slacks.get(end, math.inf))
                if fields[3] == "1":
                    ports.add(end)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not slacks:
        raise InputError(f"{path} has no {check} slacks")
    return slacks, ports


def read_stage(path):
    slacks = {"setup": {}, "hold": {}}
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["end", "setup_slow_ns", "hold_fast_ns"]:
                raise InputError(f"{path}: unexpected header {header}")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise InputError(f"{path}:{number}: expected 3 fields, found {len(fields)}")
                for check, value in zip(("setup", "hold"), fields[1:]):
                    if value == "none":
                        continue
                    try:
                        slacks[check][fields[0]] = float(value)
                    except ValueError:
                        raise InputError(f"{path}:{number}: slack {value!r} is not a number")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not slacks["setup"] or not slacks["hold"]:
        raise InputError(f"{path} lacks setup or hold slacks")
    return slacks


# Sign-off marks its port ends, and an end that it lacks is a port when its name holds no pin
def end_kind(end, ports):
    return "port" if end in ports or "/" not in end else "register"


def percentile(values, share):
    position = share * (len(values) - 1)
    low = math.floor(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def summary(differences):
    if not differences:
        return ["0"] + ["-"] * 4
    values = sorted(differences)
    worst = max(values, key=abs)
    return [str(len(values))] + [f"{value:+.3f}" for value in
                                 (percentile(values, 0.5), percentile(values, 0.05), percentile(values, 0.95), worst)]


def main():
    parser = argparse.ArgumentParser(description="Each layout stage's end slacks against sign-off's")
    parser.add_argument("--signoff-run", required=True, help="sign-off output folder of the routed database")
    parser.add_argument("--setup-threshold", type=float, default=0.4, help="ns")
    parser.add_argument("--hold-threshold", type=float, default=0.3, help="ns")
    parser.add_argument("--unmatched", help="file that lists every unmatched end")
    parser.add_argument("stages", nargs="+", metavar="STAGE=TSV", help="end slack table of each stage")
    arguments = parser.parse_args()
    thresholds = {"setup": arguments.setup_threshold, "hold": arguments.hold_threshold}

    try:
        signoff = {check: read_signoff(arguments.signoff_run, check) for check in CHECKS}
        stages = []
        for item in arguments.stages:
            name, separator, path = item.partition("=")
            if not separator or not name or not path:
                raise InputError(f"stage argument {item!r} is not STAGE=TSV")
            stages.append((name, read_stage(path)))
    except InputError as error:
        print(f"stage_spread: {error}", file=sys.stderr)
        return 1

    # An end is compared when either side reads it under the threshold
    rows = []
    unmatched = []
    for name, stage in stages:
        for check in CHECKS:
            signoff_slacks, signoff_ports = signoff[check]
            stage_slacks = stage[check]
            threshold = thresholds[check]
            for kind in ("register", "port"):
                differences = []
                for end, slack in stage_slacks.items():
                    if end in signoff_slacks and end_kind(end, signoff_ports) == kind and \
                            min(slack, signoff_slacks[end]) < threshold:
                        differences.append(slack - signoff_slacks[end])
                only_signoff = sorted(end for end, slack in signoff_slacks.items() if slack < threshold and
                                      end not in stage_slacks and end_kind(end, signoff_ports) == kind)
                only_stage = sorted(end for end, slack in stage_slacks.items() if slack < threshold and
                                    end not in signoff_slacks and end_kind(end, signoff_ports) == kind)
                rows.append([name, check, kind] + summary(differences) + [str(len(only_signoff)), str(len(only_stage))])
                unmatched.append((name, check, kind, "signoff_only", only_signoff))
                unmatched.append((name, check, kind, "stage_only", only_stage))

    print(f"Stage slack minus sign-off slack (ns) at ends under {thresholds['setup']} ns setup or "
          f"{thresholds['hold']} ns hold on either side; worst is the largest in size")
    header = ["stage", "check", "ends", "compared", "median", "p5", "p95", "worst", "signoff_only", "stage_only"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(field.ljust(width) if column < 3 else field.rjust(width)
                        for column, (field, width) in enumerate(zip(row, widths))).rstrip())

    for name, check, kind, side, ends in unmatched:
        if ends:
            more = f" and {len(ends) - LISTED_NAMES} more" if len(ends) > LISTED_NAMES else ""
            print(f"{name} {check} {kind} {side}: {', '.join(ends[:LISTED_NAMES])}{more}")

    if arguments.unmatched:
        with open(arguments.unmatched, "w") as listing:
            for name, check, kind, side, ends in unmatched:
                listing.writelines(f"{name}\t{check}\t{kind}\t{side}\t{end}\n" for end in ends)
    return 0


if __name__ == "__main__":
    sys.exit(main())
