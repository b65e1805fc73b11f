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


# A block's network as its own run wrote it: resistors, the current of each
# pin and the sources on its pin layer.
def read_deck(path):
    import numpy
    index = {}
    ends = ([], [], [])
    injected = {}
    sources = []
    sinks = {}
    sink = None

    def node(name):
        return index.setdefault(name, len(index))

    try:
        text = open(path)
    except OSError as error:
        sys.exit(f"ir: cannot read {path}: {error.strerror}")
    for line in text:
        words = line.split()
        if line.startswith("* Sink for "):
            sink = words[3].rpartition("/")[0]
            continue
        if not words or words[0].startswith("*") or words[0].startswith("."):
            continue
        try:
            if words[0][0] == "R" and words[3].startswith("R="):
                ends[0].append(node(words[1]))
                ends[1].append(node(words[2]))
                ends[2].append(1.0 / float(words[3][2:]))
            elif words[0][0] == "I" and words[3] == "DC":
                # Current leaves the first node and enters the second.
                amps = float(words[4])
                if words[1] != "0":
                    injected[node(words[1])] = injected.get(node(words[1]), 0.0) - amps
                if words[2] != "0":
                    injected[node(words[2])] = injected.get(node(words[2]), 0.0) + amps
                sinks.setdefault(sink, []).append(node(words[2] if words[1] == "0" else words[1]))
            elif words[0][0] == "V" and words[2] == "0" and words[3] == "DC":
                sources.append((node(words[1]), float(words[4])))
            else:
                raise ValueError
        except (IndexError, ValueError, ZeroDivisionError):
            sys.exit(f"ir: unparsed line of {path}: {line.strip()}")
    if not ends[0] or not injected or not sources:
        sys.exit(f"ir: {path} holds no network with loads and sources")
    names = [None] * len(index)
    for name, number in index.items():
        names[number] = name
    start, end, conductance = (numpy.array(column) for column in ends)
    load = numpy.zeros(len(names))
    for number, amps in injected.items():
        load[number] = amps
    return names, start, end, conductance, load, sources, sinks


# The change of the node voltages when the sources move and the loads stay,
# by conjugate gradients with the diagonal as preconditioner. Branches that
# end in a pin carry no change of current, so they are cut off first and take
# the voltage of the node they hang on.
def shift_deck(deck, held, guess):
    import numpy
    names, start, end, conductance, *_ = deck
    size = len(names)
    fixed = numpy.zeros(size, dtype=bool)
    value = numpy.zeros(size)
    for number, volts in held.items():
        fixed[number] = True
        value[number] = volts
    alive = numpy.ones(len(start), dtype=bool)
    parent = numpy.full(size, -1)
    cuts = []
    while True:
        degree = numpy.bincount(start[alive], minlength=size) + numpy.bincount(end[alive], minlength=size)
        leaf = (degree == 1) & ~fixed
        at_start, at_end = alive & leaf[start], alive & leaf[end]
        if not (at_start.any() or at_end.any()):
            break
        parent[start[at_start]] = end[at_start]
        parent[end[at_end]] = start[at_end]
        cuts.append(numpy.concatenate((start[at_start], end[at_end])))
        alive &= ~(at_start | at_end)
    start, end, conductance = start[alive], end[alive], conductance[alive]
    diagonal = numpy.bincount(start, conductance, size) + numpy.bincount(end, conductance, size)
    free = (diagonal > 0) & ~fixed

    def apply(values):
        result = diagonal * values - numpy.bincount(start, conductance * values[end], size) \
            - numpy.bincount(end, conductance * values[start], size)
        result[~free] = 0.0
        return result

    solution = numpy.where(fixed, value, numpy.where(free, guess, 0.0))
    residual = -apply(solution)
    inverse = numpy.where(free, 1.0 / numpy.where(free, diagonal, 1.0), 0.0)
    scale = numpy.sqrt((apply(numpy.where(fixed, value, 0.0)) ** 2).sum())
    step = inverse * residual
    direction = step.copy()
    product = residual @ step
    for count in range(40000):
        if numpy.sqrt(residual @ residual) <= 1e-4 * scale:
            break
        mapped = apply(direction)
        alpha = product / (direction @ mapped)
        solution += alpha * direction
        residual -= alpha * mapped
        step = inverse * residual
        next_product = residual @ step
        direction = step + (next_product / product) * direction
        product = next_product
    else:
        sys.exit("ir: the feedback solve did not converge")
    for cut in reversed(cuts):
        solution[cut] = solution[parent[cut]]
    flow = conductance * (solution[start] - solution[end])
    out = numpy.bincount(start, flow, size) - numpy.bincount(end, flow, size)
    return solution, out, count


# One pass of the parent's drop back into the block: each source of the
# block's run is lowered by the parent's drop at its nearest joint with the
# block's loads as they are, and the change is added to the block's own run
# at every pin. The parent's drops stay those of the ideal pin layer.
def feedback(args):
    import numpy
    ground = args.rail == "VSS"
    _, origins = read_def(args.def_file)
    if args.instance not in origins or origins[args.instance][2] != "N":
        sys.exit(f"ir: {args.instance} is not placed unrotated in {args.def_file}")
    x0, y0 = origins[args.instance][:2]
    units = args.units

    prefix = f"{args.instance}_joint_{args.rail}_"
    joints = [(x - x0, y - y0, (v if ground else args.volts - v)) for name, x, y, v in read_voltages(args.top_csv)
              if name.startswith(prefix)]
    if not joints:
        sys.exit(f"ir: {args.top_csv} holds no joints of {args.instance}")
    above = joint_lookup(joints)

    deck = read_deck(args.deck)
    names, _, _, _, load, sources, sinks = deck
    nominal = 0.0 if ground else args.volts
    for _, volts in sources:
        if abs(volts - nominal) > 1e-9:
            sys.exit(f"ir: {args.deck} has a source at {volts} V, not {nominal} V")

    def place(name):
        _, layer, x, y = name.rsplit("_", 3)
        return int(x) / units, int(y) / units

    # Drops count positive on both rails.
    sign = 1.0 if ground else -1.0
    guess = numpy.zeros(len(names))
    for number, name in enumerate(names):
        guess[number] = sign * above(*place(name))
    held = {number: guess[number] for number, _ in sources}
    shift, out, count = shift_deck(deck, held, guess)
    shift *= sign
    moved = numpy.array([-sign * out[number] for number, _ in sources])
    drawn = abs(load.sum())

    by_place = {}
    for number, name in enumerate(names):
        if name.startswith("ITermNode_"):
            x, y = place(name)
            by_place[(round(x * units), round(y * units))] = number
    rows = []
    for name, x, y, volts in read_voltages(args.block_csv):
        # A macro draws at many nodes of its pin shapes and the block's run
        # gives one voltage for it, which takes the largest change among them.
        number = by_place.get((round(x * units), round(y * units)))
        if number is not None:
            change = shift[number]
        elif name in sinks:
            change = max(shift[node] for node in sinks[name])
        else:
            sys.exit(f"ir: pin {name} ({x}, {y}) of {args.block_csv} is not in {args.deck}")
        own = (volts if ground else args.volts - volts) * args.scale
        top = above(x, y) * args.scale
        rows.append((name, x + x0, y + y0, own, top, own + change * args.scale))
    print(f"ir feedback {args.rail:<6} {len(rows)} pins, {len(sources)} sources lowered by 0 to "
          f"{max(drop for *_, drop in joints) * args.scale * 1e3:.2f} mV, {count} steps")

    def worst(index):
        name, x, y, *figures = max(rows, key=lambda row: row[index])
        drop = figures[index - 3]
        return f"{drop * 1e3:6.2f} mV {100 * drop / args.volts:5.2f}% at {name} ({x:.1f}, {y:.1f})"

    rows = [row + (row[5] - row[4], row[3] + row[4]) for row in rows]
    print(f"ir feedback {args.rail:<6} toa_solver before {worst(3)}, after {worst(6)}")
    print(f"ir feedback {args.rail:<6} with top   before {worst(7)}, after {worst(5)}")
    # The block's loads stay, so the current that the lowered sources give up
    # is taken by the others.
    print(f"ir feedback {args.rail:<6} joints: {abs(moved).sum() / 2 * 1e3:.3f} mA of {drawn * 1e3:.3f} mA moved "
          f"({100 * abs(moved).sum() / 2 / drawn:.2f}%), largest {moved.max() * 1e3:+.3f} and {moved.min() * 1e3:+.3f} mA, "
          f"net {moved.sum() * 1e3:+.4f} mA")
    total_pct = 100 * max(row[5] for row in rows) / args.volts
    failed = total_pct > args.limit or abs(moved.sum()) > 1e-3 * drawn
    print(f"ir feedback {args.rail:<6} total after {total_pct:5.2f}% of {args.volts} V at {args.scale:g} times peak "
          f"power (limit {args.limit:g}%) {'OVER' if total_pct > args.limit else 'ok'}")
    if abs(moved.sum()) > 1e-3 * drawn:
        print(f"ir feedback {args.rail:<6} FAIL: the sources' change does not add up to zero")
    return 1 if failed else 0


# The top's VSS carries the return of every supply, and a block's rail in the
# top carries what the block's own run drew on it. The logs give each net's
# power to three digits, so each figure is held within the sum of half a unit
# of the last digit of the figures compared.
def read_net_power(path):
    powers = {}
    net = None
    try:
        text = open(path)
    except OSError as error:
        sys.exit(f"ir: cannot read {path}: {error.strerror}")
    for line in text:
        if line.startswith("Net "):
            net = line.split(":", 1)[1].strip()
        elif line.startswith("Total power") and net is not None:
            figure = line.split(":", 1)[1].split()[0]
            mantissa, _, exponent = figure.partition("e")
            digits = len(mantissa.partition(".")[2])
            powers[net] = (float(figure), 0.5 * 10.0 ** (int(exponent or 0) - digits))
            net = None
    return powers


def balance(args):
    top = read_net_power(args.top_log)
    block = read_net_power(args.block_log)
    for net in [args.ground] + args.supplies:
        if net not in top:
            sys.exit(f"ir: {args.top_log} gives no power of {net}")
    for net in args.block_rails:
        if net not in block or net not in top:
            sys.exit(f"ir: {args.top_log} and {args.block_log} do not both give the power of {net}")
    failed = False

    def held(what, watts, against, parts, rounding):
        off = watts - against
        ok = abs(off) <= rounding
        print(f"ir balance {what} {watts * 1e3:.2f} mW against {parts} = {against * 1e3:.2f} mW, "
              f"off {off * 1e3:+.2f} mW (allowed {rounding * 1e3:.2f} mW) {'ok' if ok else 'FAIL'}")
        return not ok

    watts, rounding = top[args.ground]
    against = sum(top[net][0] for net in args.supplies)
    rounding += sum(top[net][1] for net in args.supplies)
    failed |= held(f"{args.ground:<6} toa_top   ", watts, against,
                   " + ".join(f"{net} {top[net][0] * 1e3:.2f}" for net in args.supplies), rounding)
    for net in args.block_rails:
        failed |= held(f"{net:<6} toa_top   ", top[net][0], block[net][0], f"{net} of toa_solver's own run",
                       top[net][1] + block[net][1])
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
back = commands.add_parser("feedback")
back.add_argument("rail")
back.add_argument("deck", help="the block's network of the rail")
back.add_argument("block_csv", help="the block's pin voltages of its own run")
back.add_argument("top_csv", help="the top's voltages, with the block's joints")
back.add_argument("--instance", required=True)
back.add_argument("--def", dest="def_file", required=True, help="the top's DEF, for the block's origin")
back.add_argument("--volts", type=float, required=True)
back.add_argument("--scale", type=float, default=1.25)
back.add_argument("--limit", type=float, required=True, help="the rail's limit in percent")
back.add_argument("--units", type=float, default=1000.0, help="database units per micron of the block")
sums = commands.add_parser("balance")
sums.add_argument("top_log")
sums.add_argument("block_log")
sums.add_argument("--ground", default="VSS")
sums.add_argument("--supplies", nargs="+", required=True)
sums.add_argument("--block-rails", nargs="+", required=True, help="the top's rails that only the block draws on")
args = parser.parse_args()
if args.command == "sources":
    write_sources(args)
elif args.command == "joints":
    write_joints(args)
elif args.command == "feedback":
    sys.exit(feedback(args))
elif args.command == "balance":
    sys.exit(balance(args))
else:
    sys.exit(report(args))
