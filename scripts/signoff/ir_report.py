#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import tomllib
import zlib


def write_sources(args):
    with open(args.config, "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})
    if args.net not in sources:
        sys.exit(f"ir: {args.config} has no power.sources.{args.net}")
    with open(args.output, "w") as output:
        for layer, x, y in sources[args.net]:
            output.write(f"{x}, {y}, {args.size}, {args.volts}\n")


def read_voltages(path):
    try:
        with open(path) as text:
            rows = list(csv.DictReader(text))
    except OSError as error:
        sys.exit(f"ir: cannot read {path}: {error.strerror}")
    if not rows:
        sys.exit(f"ir: {path} holds no pins")
    return [(row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])) for row in rows]


# The current of each joint of a block to its parent's grid is that of the
# vias into its pin layer, where its own run feeds it.
def write_joints(args):
    try:
        with open(args.currents) as text:
            rows = list(csv.reader(text))
    except OSError as error:
        sys.exit(f"ir: cannot read {args.currents}: {error.strerror}")
    joints = {}
    for row in rows[1:]:
        if len(row) != 7:
            sys.exit(f"ir: unparsed line of {args.currents}: {','.join(row)}")
        if row[3] == args.layer and row[0] != args.layer:
            point = (row[4], row[5])
        elif row[0] == args.layer and row[3] != args.layer:
            point = (row[1], row[2])
        else:
            continue
        joints[point] = joints.get(point, 0.0) + abs(float(row[6]))
    total = sum(joints.values())
    if total <= 0:
        sys.exit(f"ir: {args.currents} has no current into {args.layer}")
    with open(args.output, "w") as output:
        output.write("layer,x,y,amps\n")
        for (x, y), amps in sorted(joints.items(), key=lambda item: (float(item[0][0]), float(item[0][1]))):
            output.write(f"{args.layer},{x},{y},{amps:.6e}\n")
    print(f"ir: {len(joints)} joints on {args.layer}, {total * 1e3:.3f} mA, in {args.output}")


# Drop of the nearest joint, from buckets of 10 um.
def joint_lookup(joints):
    step = 10.0
    buckets = {}
    for x, y, drop in joints:
        buckets.setdefault((int(x // step), int(y // step)), []).append((x, y, drop))

    def find(x, y):
        column, row = int(x // step), int(y // step)
        reach = 1
        while True:
            near = [joint for i in range(column - reach, column + reach + 1) for j in range(row - reach, row + reach + 1)
                    for joint in buckets.get((i, j), ())]
            if near:
                break
            reach += 1
        near += [joint for i in range(column - reach - 1, column + reach + 2) for j in range(row - reach - 1, row + reach + 2)
                 if max(abs(i - column), abs(j - row)) == reach + 1 for joint in buckets.get((i, j), ())]
        return min(near, key=lambda joint: (joint[0] - x) ** 2 + (joint[1] - y) ** 2)[2]

    return find


# Colours run from blue (no drop) through green and yellow to red at the limit.
def colour(share):
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 200, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            mix = (share - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


# The worst drop of each half micron square is drawn, red at the rail's limit
# or at its worst drop where that is higher.
def draw_map(path, points, die, limit_volts):
    step = 0.5
    limit_volts = max(limit_volts, max(drop for _, _, drop in points))
    width = int(die[0] / step) + 1
    height = int(die[1] / step) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = min(int(x / step), width - 1)
        row = height - 1 - min(int(y / step), height - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    pixels = [[(255, 255, 255) if drop is None else colour(drop / limit_volts) for drop in row] for row in worst]
    write_png(path, pixels, width, height)


# Die size and the origins of placed blocks, from the top's DEF.
def read_def(path):
    units = 1000.0
    die = None
    origins = {}
    try:
        text = open(path)
    except OSError as error:
        sys.exit(f"ir: cannot read {path}: {error.strerror}")
    for line in text:
        words = line.split()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(words[3])
        elif line.startswith("DIEAREA"):
            die = (float(words[6]) / units, float(words[7]) / units)
        elif len(words) > 8 and words[0] == "-" and words[3] == "+" and words[4] in ("FIXED", "PLACED"):
            origins[words[1]] = (float(words[6]) / units, float(words[7]) / units, words[9])
        elif line.startswith("END COMPONENTS"):
            break
    if die is None:
        sys.exit(f"ir: {path} has no DIEAREA")
    return die, origins


# One line of a level's drop, held to the level's share where it has one.
def print_level(rail, level, what, drop, volts, place, share):
    pct = 100.0 * drop / volts
    verdict = "" if share is None else f" (share {share:g}%) {'ok' if pct <= share else 'OVER'}"
    print(f"ir {rail:<6} {level:<10} {what:<10} {drop * 1e3:6.2f} mV {pct:5.2f}% at {place}{verdict}")
    return share is not None and pct > share


def report(args):
    failed = False
    args.die, origins = read_def(args.def_file)
    for entry in args.rail:
        # RAIL=LIMIT_PCT:LEVEL[@SHARE_PCT]:CSV,LEVEL[@SHARE_PCT]:CSV:INSTANCE,... with the top first.
        # The top's CSV holds the joints of each block below it (INSTANCE_joint_RAIL_N),
        # and at each pin of a block its own drop adds to the top's drop at the
        # nearest joint. A top with blocks is held to its share everywhere and at
        # the joints, from the bumps to the blocks' pins, where the drops add.
        rail, _, spec = entry.partition("=")
        limit_text, _, levels = spec.partition(":")
        limit_pct = float(limit_text)
        ground = rail == "VSS"
        places = []
        top_csv = top_level = top_share = None
        for level_spec in levels.split(","):
            fields = level_spec.split(":")
            level, _, share = fields[0].partition("@")
            share = float(share) if share else None
            x0, y0 = 0.0, 0.0
            if len(fields) > 2:
                if fields[2] not in origins or origins[fields[2]][2] != "N":
                    sys.exit(f"ir: {fields[2]} is not placed unrotated in {args.def_file}")
                x0, y0 = origins[fields[2]][:2]
            drops = [(name, x + x0, y + y0, (v if ground else args.volts - v) * args.scale)
                     for name, x, y, v in read_voltages(fields[1])]
            name, x, y, worst = max(drops, key=lambda place: place[3])
            if top_csv is None:
                top_csv, top_level, top_share = fields[1], level, share
                failed |= print_level(rail, level, "worst drop", worst, args.volts, f"{name} ({x:.1f}, {y:.1f})", share)
                places.extend((name, x, y, drop, "") for name, x, y, drop in drops)
                continue

            prefix = f"{fields[2]}_joint_{rail}_"
            joints = [(x, y, drop) for name, x, y, drop, _ in places if name.startswith(prefix)]
            if not joints:
                sys.exit(f"ir: {top_csv} holds no joints of {fields[2]}")
            jx, jy, joint_worst = max(joints, key=lambda joint: joint[2])
            failed |= print_level(rail, top_level, "joints", joint_worst, args.volts,
                                  f"({jx:.1f}, {jy:.1f}), worst of {len(joints)}", top_share)
            failed |= print_level(rail, level, "worst drop", worst, args.volts, f"{name} ({x:.1f}, {y:.1f})", share)
            above = joint_lookup(joints)
            summed = []
            for name, x, y, drop in drops:
                joint = above(x, y)
                summed.append((name, x, y, drop + joint, f", {joint * 1e3:.2f} mV in the top and {drop * 1e3:.2f} mV in {level}"))
            name, x, y, worst, parts = max(summed, key=lambda place: place[3])
            print_level(rail, level, "with top", worst, args.volts, f"{name} ({x:.1f}, {y:.1f}){parts}", None)
            places.extend(summed)

        name, x, y, worst, parts = max(places, key=lambda place: place[3])
        total_pct = 100.0 * worst / args.volts
        failed |= total_pct > limit_pct
        print(f"ir {rail:<6} total      {total_pct:5.2f}% of {args.volts} V at {args.scale:g} times peak power "
              f"(limit {limit_pct:g}%) {'ok' if total_pct <= limit_pct else 'OVER'}, at {name} ({x:.1f}, {y:.1f}){parts}")
        if args.maps:
            points = [(x, y, drop) for _, x, y, drop, _ in places]
            scale = max(limit_pct / 100.0 * args.volts, worst)
            draw_map(f"{args.maps}/ir_{rail}.png", points, args.die, limit_pct / 100.0 * args.volts)
            print(f"ir {rail:<6} map {args.maps}/ir_{rail}.png, blue 0 to red {scale * 1e3:.1f} mV")
    print(f"ir: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
sources = commands.add_parser("sources")
sources.add_argument("config")
sources.add_argument("net")
sources.add_argument("output")
sources.add_argument("--volts", type=float, required=True)
sources.add_argument("--size", type=float, default=1.6)
joints = commands.add_parser("joints")
joints.add_argument("currents")
joints.add_argument("output")
joints.add_argument("--layer", required=True, help="the block's pin layer")
summary = commands.add_parser("report")
summary.add_argument("--volts", type=float, required=True)
summary.add_argument("--scale", type=float, default=1.25)
summary.add_argument("--def", dest="def_file", required=True, help="the top's DEF, for the die and block origins")
summary.add_argument("--maps", help="folder for ir_RAIL.png")
summary.add_argument("rail", nargs="+")
args = parser.parse_args()
if args.command == "sources":
    write_sources(args)
elif args.command == "joints":
    write_joints(args)
else:
    sys.exit(report(args))
