#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)$")


def count_cells(netlist):
    flavours = {"L": 0, "R": 0, "SL": 0}
    with open(netlist) as text:
        for line in text:
            match = CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                flavours[match.group(2)] += 1
    return flavours


parser = argparse.ArgumentParser()
parser.add_argument("--limit-pct", type=float, default=25.0)
parser.add_argument("level", nargs="+", help="NAME=NETLIST")
args = parser.parse_args()

rows = []
total = {"L": 0, "R": 0, "SL": 0}
for entry in args.level:
    name, _, netlist = entry.partition("=")
    try:
        flavours = count_cells(netlist)
    except OSError as error:
        sys.exit(f"slvt: cannot read {netlist}: {error.strerror}")
    if sum(flavours.values()) == 0:
        sys.exit(f"slvt: no standard cells in {netlist}")
    rows.append((name, flavours))
    for flavour in total:
        total[flavour] += flavours[flavour]
if len(rows) > 1:
    rows.append(("all levels", total))

failed = False
print(f"{'level':<12} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7}")
for name, flavours in rows:
    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / cells
    verdict = "ok" if share <= args.limit_pct else "OVER"
    failed |= share > args.limit_pct
    print(f"{name:<12} {cells:>8} {flavours['L']:>8} {flavours['R']:>8} {flavours['SL']:>8} {share:>7.2f} {verdict}")

print(f"slvt: {'FAIL' if failed else 'PASS'} (limit {args.limit_pct:g}% of cells, fill, decap and taps left out)")
sys.exit(1 if failed else 0)
