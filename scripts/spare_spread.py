#!/usr/bin/env python3

import argparse
import gzip
import math
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")


def read_def(path, unplaced_allowed=False):
    units = None
    cells = []
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                entry, pending = pending, ""
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
                if not match:
                    if unplaced_allowed and re.match(r"\s*-\s+\S+\s+\S+\s*(\+ UNPLACED\s*)?;", entry):
                        continue
                    if "+ UNPLACED" in entry or " + " not in entry:
                        raise SystemExit(f"{path}: unplaced or unparsed component: {entry.strip()[:100]}")
                    raise SystemExit(f"{path}: unparsed component: {entry.strip()[:100]}")
                name, master, status, x, y, orient = match.groups()
                cells.append((name.replace("\\", ""), master, status, int(x), int(y), orient))
    if units is None or not cells:
        raise SystemExit(f"{path}: no units or no components")
    return units, cells


def read_def_pins_and_loads(path, driver):
    # Port locations, and the cells on the net that DRIVER (INST/PIN) drives.
    pins = {}
    loads = []
    section = None
    entry = ""
    inst, outputs = driver if driver else ("", set())
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END PINS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            text, entry = entry, ""
            if section == "pins":
                match = re.match(r"\s*-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    pins[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
            elif inst:
                members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0])
                if any(member == inst and pin in outputs for member, pin in members):
                    loads.extend(member.replace("\\", "") for member, _ in members if member not in (inst, "PIN"))
    return pins, loads


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_leakage(paths, masters):
    # The leakage group with no state condition on the power pin, that is
    # the cell's leakage averaged over its states.
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        group = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                if cell not in masters or cell in leakage:
                    continue
                if re.match(r"\s*leakage_power\s*\(\s*\)\s*\{", line):
                    group = {}
                elif group is not None:
                    match = re.match(r"\s*(value|when|related_pg_pin)\s*:\s*\"?([^\";]+)\"?\s*;", line)
                    if match:
                        group[match.group(1)] = match.group(2)
                    elif "}" in line:
                        if "when" not in group and group.get("related_pg_pin") == "VDD" and "value" in group:
                            leakage[cell] = float(group["value"])
                        group = None
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the corner that leakage is given at")
    parser.add_argument("--leakage-unit-nw", type=float, default=1e-3, help="Liberty leakage unit in nW (ASAP7: pW)")
    parser.add_argument("--kinds", required=True, help="kind:master list, as SPARE_KINDS")
    parser.add_argument("--max-distance", type=float, default=20.0)
    parser.add_argument("--min-share", type=float, default=1.0)
    parser.add_argument("--max-share", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", required=True, help="name of the level, for the keys of signoff/pending")
    parser.add_argument("--pending", help="list of open items: a listed miss is reported as open, not failed")
    parser.add_argument("--near-loads", help="INST=LEF: the first cells on the outputs of a hardened block (its isolation clamps) get their nearest cluster reported")
    parser.add_argument("--clusters", help="CSV to write: each cluster with the lower-left corner of its register in um")
    parser.add_argument("--start", help="DEF of the floorplan: every spare must stand there as it does at the end")
    parser.add_argument("--outside", help="INST: no spare may overlap this hardened block")
    parser.add_argument("--near-ports", nargs="*", default=[], help="LABEL=REGEX of ports whose nearest cluster is reported")
    args = parser.parse_args()

    units, cells = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    kinds = dict(entry.split(":") for entry in args.kinds.split())
    kinds["tie"] = None

    spares = defaultdict(list)
    logic = []
    standard = 0
    boxes = {}
    for name, master, status, x, y, orient in cells:
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x / units, y / units, x / units + width, y / units + height)
        if "_ASAP7_75t_" not in master:
            continue
        centre = (x / units + width / 2, y / units + height / 2)
        match = SPARE.match(name)
        if match:
            kind = match.group(2)
            if kind not in kinds:
                raise SystemExit(f"spare {name} is of no listed kind")
            if kind != "tie" and master != kinds[kind]:
                raise SystemExit(f"spare {name} is {master}, not {kinds[kind]}")
            if status not in ("FIXED", "FIRM"):
                raise SystemExit(f"spare {name} is {status}, not fixed")
            spares[kind].append((name, master, centre))
            standard += 1
            continue
        if PHYSICAL.match(master):
            continue
        standard += 1
        logic.append((name, centre))

    if not spares:
        raise SystemExit(f"{args.def_file}: no spare cells")
    missing = [kind for kind in kinds if kind not in spares]
    if missing:
        raise SystemExit(f"{args.def_file}: no spare of kind {', '.join(missing)}")

    masters = {entry[1] for group in spares.values() for entry in group}
    leakage = read_leakage(args.lib, masters)
    for master in masters:
        if master not in leakage:
            raise SystemExit(f"no leakage for {master} in the Liberty given")

    # Largest distance from a logic cell to the nearest spare of each kind,
    # cell centre to cell centre, through a grid of buckets.
    bucket = 10.0
    worst = {}
    for kind, group in spares.items():
        grid = defaultdict(list)
        for name, master, (x, y) in group:
            grid[(int(x // bucket), int(y // bucket))].append((x, y))
        far = (0.0, "")
        for name, (x, y) in logic:
            bx, by = int(x // bucket), int(y // bucket)
            nearest = math.inf
            ring = 0
            while True:
                for i in range(bx - ring, bx + ring + 1):
                    for j in range(by - ring, by + ring + 1):
                        if max(abs(i - bx), abs(j - by)) != ring:
                            continue
                        for sx, sy in grid.get((i, j), ()):
                            nearest = min(nearest, math.hypot(sx - x, sy - y))
                if nearest <= ring * bucket or ring > 100:
                    break
                ring += 1
            if nearest > far[0]:
                far = (nearest, name)
        worst[kind] = far

    count = sum(len(group) for group in spares.values())
    functional = count - len(spares["tie"])
    share = 100.0 * count / standard
    farthest = max(worst.values())
    lines = [f"spare cells of {args.def_file}",
             f"{'kind':8} {'master':26} {'cells':>6} {'area_um2':>9} {'leak_nW':>9} {'farthest_um':>12}"]
    total_area = 0.0
    total_leak = 0.0
    for kind in kinds:
        group = spares[kind]
        master = group[0][1]
        area = sum(sizes[entry[1]][0] * sizes[entry[1]][1] for entry in group)
        leak = sum(leakage[entry[1]] for entry in group) * args.leakage_unit_nw
        total_area += area
        total_leak += leak
        lines.append(f"{kind:8} {master:26} {len(group):6d} {area:9.2f} {leak:9.2f} {worst[kind][0]:12.2f}")
    lines.append(f"{'total':8} {'':26} {count:6d} {total_area:9.2f} {total_leak:9.2f} {farthest[0]:12.2f}")
    lines.append(f"clusters {len(spares['tie'])}, placed standard cells {standard} (fill, tap and decap not counted)")
    lines.append(f"share {share:.2f}% with the ties, {100.0 * functional / standard:.2f}% without")
    lines.append(f"farthest logic cell from a spare kind: {farthest[1]} at {farthest[0]:.2f} um")

    # Nearest cluster (its tie cell) to named loads and ports.
    ties = [centre for name, master, centre in spares["tie"]]
    def nearest_cluster(point):
        return min(math.hypot(point[0] - x, point[1] - y) for x, y in ties)
    if args.near_loads or args.near_ports:
        driver = None
        if args.near_loads:
            inst, lef = args.near_loads.split("=", 1)
            outputs = set()
            pin = None
            with open(lef) as handle:
                for line in handle:
                    match = re.match(r"\s*PIN (\S+)", line)
                    if match:
                        pin = match.group(1)
                    if re.match(r"\s*DIRECTION OUTPUT", line) and pin:
                        outputs.add(pin)
            if not outputs:
                raise SystemExit(f"no output pins in {lef}")
            driver = (inst, outputs)
        pins, loads = read_def_pins_and_loads(args.def_file, driver)
        if args.near_loads:
            if not loads:
                raise SystemExit(f"no loads on {args.near_loads}")
            where = {name: centre for name, centre in logic}
            distances = [nearest_cluster(where[name]) for name in loads if name in where]
            if not distances:
                raise SystemExit(f"no standard cell on the outputs of {inst}")
            lines.append(f"first cells on the outputs of {inst}: {len(loads)} cells, nearest cluster at most {max(distances):.2f} um, "
                         f"median {sorted(distances)[len(distances) // 2]:.2f} um")
        for entry in args.near_ports:
            label, pattern = entry.split("=", 1)
            chosen = [(x / units, y / units) for name, (x, y) in pins.items() if re.fullmatch(pattern, name)]
            if not chosen:
                raise SystemExit(f"no port matches {pattern}")
            distances = [nearest_cluster(point) for point in chosen]
            lines.append(f"ports {label} ({len(chosen)}): nearest cluster at most {max(distances):.2f} um, "
                         f"at least {min(distances):.2f} um")

    failures = []
    if args.start:
        _, start_cells = read_def(args.start, unplaced_allowed=True)
        before = {name: (master, x, y, orient) for name, master, status, x, y, orient in start_cells if SPARE.match(name)}
        after = {name: (master, x, y, orient) for name, master, status, x, y, orient in cells if SPARE.match(name)}
        changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        lines.append(f"spares changed since {args.start}: {len(changed)} of {len(after)}")
        if changed:
            failures.append((f"own:spare_kept_{args.level}", f"{len(changed)} spares added, removed, moved or resized since the floorplan, such as {changed[0]}"))
    if args.outside:
        if args.outside not in boxes:
            raise SystemExit(f"no instance {args.outside}")
        left, bottom, right, top = boxes[args.outside]
        inside = [name for kind in spares for name, _, _ in spares[kind]
                  if boxes[name][0] < right and boxes[name][2] > left and boxes[name][1] < top and boxes[name][3] > bottom]
        lines.append(f"spares over {args.outside}: {len(inside)}")
        if inside:
            failures.append((f"own:spare_region_{args.level}", f"{len(inside)} spares over {args.outside}, such as {inside[0]}"))
    if farthest[0] > args.max_distance:
        failures.append((f"own:spare_reach_{args.level}",
                         f"a logic cell lies {farthest[0]:.2f} um from its nearest spare of a kind (limit {args.max_distance})"))
    if not args.min_share <= share <= args.max_share:
        failures.append((f"own:spare_share_{args.level}", f"share {share:.2f}% outside {args.min_share}% to {args.max_share}%"))
    listed = set()
    if args.pending:
        with open(args.pending) as handle:
            listed = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    failed = [text for key, text in failures if key not in listed]
    lines.extend(f"OPEN {text} (listed as {key})" for key, text in failures if key in listed)
    lines.extend(f"FAIL {text}" for text in failed)
    lines.append("SPARES FAIL" if failed else ("SPARES OPEN" if failures else "SPARES PASS"))
    if args.clusters:
        with open(args.clusters, "w") as handle:
            handle.write("cluster,x_um,y_um\n")
            for name, master, status, x, y, orient in sorted(cells):
                match = SPARE.match(name)
                if match and match.group(2) == "dff":
                    handle.write(f"spare_{match.group(1)},{x / units:.3f},{y / units:.3f}\n")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
