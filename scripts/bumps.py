#!/usr/bin/env python3
"""Feed points of the top's bump map, for the sign-off configuration's [power] table.

Each rail has bumps on a 40 um grid: the supply bumps (VDD over the always-on
regions, VDD_SR over the solver) on one lattice, and VSS on a lattice of the
same pitch offset from it. In the base, VDD lies over the west column and
south band, and VSS is offset by 10 um in x and half a pitch in y, so that
the 23.8 um west column holds a column of each rail. In the landscape top,
the supply lattice has a row over the south band and a column over the east
column, and VSS is offset by 2 um back in x and half a pitch in y, so that
the 11 um east column holds a column of each rail. A bump's pad is 16 um
square and lands on every M9 strap of its rail that runs under it, so each
pad is given as points along those straps, 2 um apart, over the length that
the pad covers.

The straps are read from the top's final DEF. With --write the script replaces
the sources lines of the configuration in place; without it, it prints them.

    python3 scripts/bumps.py build/toa_top/6_final.def [--write signoff/toa_top.toml]
    python3 scripts/bumps.py build/toa_top_landscape/6_final.def --variant landscape \
        [--write signoff/toa_top_landscape.toml]
"""

import argparse
import re
import sys

PITCH = 40.0
PAD = 16.0
STEP = 2.0
# Lattice origins of the supply and the ground bumps, by variant. In the base
# the pads nearest each other (one rail's pad and the other's, 10 um across and
# 20 um up) are 22 um apart. In the landscape top both lattices have a column
# over the east column, whose only M9 straps lie at 230.1 um (VDD) and 232.7 um
# (VSS): the supply column at 227.872 um is the last whose pad stays on the
# die, and the ground column 2 um west of it still covers the VSS strap, so
# the nearest pads there are 20.1 um apart. The supply row at 10.8 um and the
# ground row at 30.8 um lie over the south band. The memory derivative's top is
# 143.4 um wide, where the base's ground column at 138 um would leave the die,
# and its nearest one at 98 um stood 38 um from the regfile cuts at the
# solver's east edge. Its ground lattice starts 7.4 um across, so that its last
# column, at 135.4 um, is the last whose pad stays on the die and lies over
# those cuts.
ORIGINS = {
    "base": ((8.0, 14.0), (18.0, 34.0)),
    "landscape": ((27.872, 10.8), (25.872, 30.8)),
    "rf64": ((8.0, 14.0), (15.4, 34.0)),
}
SOLVER = "u_solver"


def read_def(path):
    """Die box, solver box and the M9 straps of each supply net, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    place = re.search(r"- %s (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)" % SOLVER, text)
    if not place:
        sys.exit("bumps: no placed %s in %s" % (SOLVER, path))
    master = place.group(1)
    origin = (float(place.group(2)) / units, float(place.group(3)) / units)
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    net = None
    for line in section.splitlines():
        head = re.match(r"\s*- (\S+)", line)
        if head:
            net = head.group(1)
            continue
        shape = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
        if not shape or net is None:
            continue
        width, x1, y1, x2, y2 = shape.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = (float(v) / units for v in (x1, y1, x2, y2))
        if x1 != x2:
            continue  # M9 straps run upright
        straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2), float(width) / units))
    return die, master, origin, straps


def solver_box(def_path, master, origin, lef_path):
    text = open(lef_path).read()
    size = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % master, text, re.S)
    if not size:
        sys.exit("bumps: no SIZE for %s in %s" % (master, lef_path))
    return (origin[0], origin[1], origin[0] + float(size.group(1)), origin[1] + float(size.group(2)))


def lattice(die, origin):
    x0, y0 = origin
    half = PAD / 2
    points = []
    x = x0
    while x <= die[2] - half + 1e-9:
        y = y0
        while y <= die[3] - half + 1e-9:
            if x >= die[0] + half - 1e-9 and y >= die[1] + half - 1e-9:
                points.append((round(x, 3), round(y, 3)))
            y += PITCH
        x += PITCH
    return points


def feed_points(net, bumps, straps):
    half = PAD / 2
    out = []
    for cx, cy in bumps:
        for x, ylo, yhi, _ in straps.get(net, []):
            if abs(x - cx) > half:
                continue
            y = cy - half
            while y <= cy + half + 1e-9:
                if ylo <= y <= yhi:
                    out.append((x, round(y, 3)))
                y += STEP
    return sorted(set(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--variant", choices=sorted(ORIGINS), default="base")
    parser.add_argument("--lef")
    parser.add_argument("--write", metavar="TOML")
    args = parser.parse_args()
    if args.lef is None:
        args.lef = "build/toa_solver%s/toa_solver.lef" % ("" if args.variant == "base" else "_" + args.variant)
    supply_origin, ground_origin = ORIGINS[args.variant]

    die, master, origin, straps = read_def(args.def_file)
    box = solver_box(args.def_file, master, origin, args.lef)
    for net in ("VDD", "VDD_SR", "VSS"):
        if net not in straps:
            sys.exit("bumps: no M9 straps of %s in %s" % (net, args.def_file))

    supply = lattice(die, supply_origin)
    ground = lattice(die, ground_origin)
    inside = lambda p: box[0] <= p[0] <= box[2] and box[1] <= p[1] <= box[3]
    groups = {
        "VDD": feed_points("VDD", [p for p in supply if not inside(p)], straps),
        "VDD_SR": feed_points("VDD_SR", [p for p in supply if inside(p)], straps),
        "VSS": feed_points("VSS", ground, straps),
    }
    lines = []
    for net, points in groups.items():
        if not points:
            sys.exit("bumps: no feed point of %s falls on its straps" % net)
        body = ", ".join('["M9", %.3f, %.3f]' % p for p in points)
        lines.append("sources.%s = [%s]" % (net, body))
    counts = ", ".join("%s %d bumps" % (n, len(b)) for n, b in (
        ("VDD", [p for p in supply if not inside(p)]), ("VDD_SR", [p for p in supply if inside(p)]), ("VSS", ground)))
    print("bumps: %s; feed points %s" % (counts, ", ".join("%s %d" % (n, len(p)) for n, p in groups.items())),
          file=sys.stderr)

    if not args.write:
        print("\n".join(lines))
        return
    text = open(args.write).read().splitlines()
    kept = [line for line in text if not line.startswith("sources.")]
    try:
        at = kept.index("[power]") + 1
    except ValueError:
        sys.exit("bumps: no [power] table in %s" % args.write)
    while at < len(kept) and kept[at].startswith("#"):
        at += 1
    kept[at:at] = lines
    open(args.write, "w").write("\n".join(kept) + "\n")


if __name__ == "__main__":
    main()
