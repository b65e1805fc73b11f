#!/usr/bin/env python3
import argparse
import re
import sys

HEAD = re.compile(r"^port budgets (\S+) mode (\S+) corner (\S+)$")
REFERENCE = re.compile(r"^reference (\S+) (\S+) (clk|pclk) pin (\S+) early (-?[0-9.]+) late (-?[0-9.]+) "
                       r"mean (-?[0-9.]+) registers (\d+)$")
SIDE = r"(?:untimed|-?[0-9.]+ \S+)"
SLACK = re.compile(rf"^slack (\S+) (\S+) (setup|hold) (\S+) ports (\d+) in ({SIDE}) out ({SIDE})$")
END = "port budgets end"


def read_report(path, mode, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"port budgets: cannot read {path}: {error.strerror}")
    if not lines or not HEAD.match(lines[0]):
        sys.exit(f"port budgets: {path} has no head line")
    design, head_mode, head_corner = HEAD.match(lines[0]).groups()
    if (head_mode, head_corner) != (mode, corner):
        sys.exit(f"port budgets: {path} is of {head_mode} at {head_corner}, not {mode} at {corner}")
    if lines[-1] != END:
        sys.exit(f"port budgets: {path} does not end, the session stopped early")
    references = {}
    slacks = {}
    for line in lines[1:-1]:
        match = REFERENCE.match(line)
        if match and match.group(1, 2) == (mode, corner):
            clock, pin, early, late, mean, count = match.group(3, 4, 5, 6, 7, 8)
            references[clock] = (pin, float(early), float(late), float(mean), int(count))
            continue
        match = SLACK.match(line)
        if match and match.group(1, 2) == (mode, corner):
            check, group, count, inward, outward = match.group(3, 4, 5, 6, 7)
            sides = {}
            for side, text in (("in", inward), ("out", outward)):
                if text != "untimed":
                    slack, port = text.split()
                    sides[side] = (float(slack), port)
            slacks[(check, group)] = (int(count), sides)
            continue
        sys.exit(f"port budgets: unparsed line in {path}: {line}")
    return design, references, slacks


def side_text(sides, side):
    if side not in sides:
        return "untimed"
    slack, port = sides[side]
    return f"{slack:+.1f} ({port})"


parser = argparse.ArgumentParser()
parser.add_argument("--groups", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--setup-corner", default="SS")
parser.add_argument("--hold-corner", default="FF")
parser.add_argument("--untimed", nargs="*", default=[], help="MODE/CHECK/GROUP with no constrained path")
parser.add_argument("--reports", required=True, help="folder of MODE_CORNER.rpt")
args = parser.parse_args()

untimed = set(args.untimed)
for entry in untimed:
    parts = entry.split("/")
    if len(parts) != 3 or parts[0] not in args.modes or parts[1] not in ("setup", "hold") or parts[2] not in args.groups:
        sys.exit(f"port budgets: {entry} names no mode, check and group of this run")

faults = []
lines = []
for mode in args.modes:
    for check, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
        path = f"{args.reports}/{mode}_{corner}.rpt"
        design, references, slacks = read_report(path, mode, corner)
        for clock in ("clk", "pclk"):
            if clock not in references:
                sys.exit(f"port budgets: {path} gives no reference register of {clock}")
            pin, early, late, mean, count = references[clock]
            lines.append(f"port reference {mode:<5} {corner} {clock:<4} {pin}  early {early:.1f} late {late:.1f} ps, "
                         f"mean of {count} registers {mean:.1f} ps")
        for group in args.groups:
            if (check, group) not in slacks:
                sys.exit(f"port budgets: {path} gives no {check} slack of group {group}")
            count, sides = slacks[(check, group)]
            key = f"{mode}/{check}/{group}"
            if not sides:
                verdict = "untimed, as expected" if key in untimed else "FAIL, no constrained path"
                worst = "untimed"
            else:
                slack = min(value for value, _ in sides.values())
                worst = f"{slack:+.1f} ps"
                verdict = "ok" if slack >= 0 else "FAIL"
                if key in untimed:
                    verdict = "FAIL, timed but listed as untimed"
            if verdict.startswith("FAIL"):
                faults.append(key)
            lines.append(f"port budget {mode:<5} {check:<5} {corner} {group:<9} ports {count:3d}  worst {worst:<10} "
                         f"in {side_text(sides, 'in')}  out {side_text(sides, 'out')}  {verdict}")
        extra = sorted(set(group for _, group in slacks) - set(args.groups))
        if extra:
            sys.exit(f"port budgets: {path} has groups that this run does not list: {' '.join(extra)}")

print("\n".join(lines))
if faults:
    print(f"port budgets of {design} failed: {' '.join(faults)}")
    sys.exit(1)
print(f"port budgets of {design} passed")
