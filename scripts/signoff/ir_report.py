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
    return [(float(row["X location"]), float(row["Y location"]), float(row["Voltage"])) for row in rows]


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


def report(args):
    failed = False
    args.die, origins = read_def(args.def_file)
    for entry in args.rail:
        # RAIL=LIMIT_PCT:LEVEL[@SHARE_PCT]:CSV[:INSTANCE],... with the upper level first.
        # The drops of the levels of one rail add up, so each lower level's map
        # starts from the worst drop above it.
        rail, _, spec = entry.partition("=")
        limit_text, _, levels = spec.partition(":")
        limit_pct = float(limit_text)
        total_pct = 0.0
        above = 0.0
        points = []
        for level_spec in levels.split(","):
            fields = level_spec.split(":")
            level, _, share = fields[0].partition("@")
            path = fields[1]
            x0, y0 = 0.0, 0.0
            if len(fields) > 2:
                if fields[2] not in origins or origins[fields[2]][2] != "N":
                    sys.exit(f"ir: {fields[2]} is not placed unrotated in {args.def_file}")
                x0, y0 = origins[fields[2]][:2]
            level_limit = float(share) if share else None
            voltages = read_voltages(path)
            ground = rail == "VSS"
            drops = [(x + x0, y + y0, (v if ground else args.volts - v) * args.scale) for x, y, v in voltages]
            worst = max(drop for _, _, drop in drops)
            pct = 100.0 * worst / args.volts
            total_pct += pct
            verdict = ""
            if level_limit is not None:
                verdict = "ok" if pct <= level_limit else "OVER"
                failed |= pct > level_limit
                verdict = f"(share {level_limit:g}%) {verdict}"
            print(f"ir {rail:<6} {level:<10} worst drop {worst * 1e3:6.2f} mV {pct:5.2f}% {verdict}")
            points.extend((x, y, drop + above) for x, y, drop in drops)
            above += worst
        verdict = "ok" if total_pct <= limit_pct else "OVER"
        failed |= total_pct > limit_pct
        print(f"ir {rail:<6} total      {total_pct:5.2f}% of {args.volts} V at {args.scale:g} times peak power (limit {limit_pct:g}%) {verdict}")
        if args.maps:
            scale = max(limit_pct / 100.0 * args.volts, max(drop for _, _, drop in points))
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
summary = commands.add_parser("report")
summary.add_argument("--volts", type=float, required=True)
summary.add_argument("--scale", type=float, default=1.25)
summary.add_argument("--def", dest="def_file", required=True, help="the top's DEF, for the die and block origins")
summary.add_argument("--maps", help="folder for ir_RAIL.png")
summary.add_argument("rail", nargs="+")
args = parser.parse_args()
if args.command == "sources":
    write_sources(args)
else:
    sys.exit(report(args))
