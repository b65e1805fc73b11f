#!/usr/bin/env python3
"""Liberty view with the leakage of its final netlist added.

The timing model carries no power. This copy gets cell_leakage_power and
one leakage_power group for each supply pin, from the leakage reports of
flow/views_leakage.tcl. A hardened block named in the report adds the
figures of its own report, given with --block, under the rail that feeds it.

    python3 flow/views_power.py [--block CELL=REPORT] MODEL.lib REPORT OUT.lib
"""

import argparse
import re
import sys

UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}
KINDS = {"standard": "standard cells", "memory": "SRAMs"}
KEYS = ("design", "run", "corner", "sdc", "held", "without_liberty", "design_leakage")


def fail(message):
    sys.exit(f"views_power: {message}")


def read_report(path):
    report = {"leakage": {}, "blocks": []}
    with open(path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key in ("design", "corner", "sdc") and len(fields) == 2:
            report[key] = fields[1]
        elif key in ("run", "held"):
            report[key] = " ".join(fields[1:])
        elif key == "leakage" and len(fields) == 5 and fields[2] in KINDS:
            report["leakage"][(fields[1], fields[2])] = (int(fields[3]), float(fields[4]))
        elif key == "block" and len(fields) == 4:
            report["blocks"].append(tuple(fields[1:]))
        elif key == "without_liberty" and len(fields) == 2:
            report[key] = int(fields[1])
        elif key == "design_leakage" and len(fields) == 2:
            report[key] = float(fields[1])
        else:
            fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    missing = [key for key in KEYS if key not in report]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    summed = sum(watts for _, watts in report["leakage"].values())
    if abs(summed - report["design_leakage"]) > 1e-6 * report["design_leakage"]:
        fail(f"{path}: the rails sum to {summed:.6e} W, the design to {report['design_leakage']:.6e} W")
    match = re.fullmatch(r"liberty_\w+_(func|shift)\.sdc", report["sdc"])
    if not match:
        fail(f"{path}: {report['sdc']} names no mode")
    report["mode"] = match.group(1)
    return report


def add(watts, rail, kind, count, value):
    total = watts.setdefault(rail, {}).setdefault(kind, [0, 0.0])
    total[0] += count
    total[1] += value


def closing_brace(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    fail("a group runs past the end of the file")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("model")
    parser.add_argument("report")
    parser.add_argument("out")
    arguments = parser.parse_args()

    # RAILS
    report = read_report(arguments.report)
    watts = {}
    for (rail, kind), (count, value) in report["leakage"].items():
        add(watts, rail, kind, count, value)
    block_reports = dict(item.partition("=")[::2] for item in arguments.block)
    sources = [arguments.report]
    runs = [report["run"]]
    for rail, instance, master in report["blocks"]:
        if master not in block_reports:
            fail(f"{arguments.report} names {instance} ({master}), and no --block report is given for it")
        path = block_reports.pop(master)
        block = read_report(path)
        found = (block["design"], block["mode"], block["corner"], len(block["blocks"]))
        if found != (master, report["mode"], report["corner"], 0):
            fail(f"{path} is {' '.join(map(str, found[:3]))} with {found[3]} blocks, "
                 f"against {master} {report['mode']} {report['corner']} with none")
        for (_, kind), (count, value) in block["leakage"].items():
            add(watts, rail, kind, count, value)
        sources.append(f"{instance} {path}")
        if block["run"] not in runs:
            runs.append(block["run"])
    if block_reports:
        fail(f"--block {', '.join(block_reports)} is not named in {arguments.report}")

    # LIBERTY
    with open(arguments.model) as handle:
        text = handle.read()
    unit = re.search(r"leakage_power_unit\s*:\s*\"?1(\w+)\"?\s*;", text)
    if not unit or unit.group(1) not in UNITS:
        fail(f"{arguments.model} has no leakage_power_unit in {', '.join(UNITS)}")
    scale = UNITS[unit.group(1)]
    if re.search(r"\b(cell_leakage_power|leakage_power)\s*[:(]", text):
        fail(f"{arguments.model} already has leakage")
    library = re.search(r"\blibrary\s*\(\s*\"?(\w+)\"?\s*\)", text)
    expected = "_".join([report["design"]] + (["shift"] if report["mode"] == "shift" else []) + [report["corner"]])
    if not library or library.group(1) != expected:
        fail(f"{arguments.model} is library {library.group(1) if library else 'none'}, and the report is for {expected}")
    cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^\n]*\n", text))
    if len(cells) != 1 or cells[0].group(1) != report["design"]:
        fail(f"{arguments.model} does not hold exactly the cell {report['design']}")
    cell_start = text.index("{", cells[0].start())
    cell_text = text[cell_start:closing_brace(text, cell_start)]
    supplies = []
    after_pins = None
    for match in re.finditer(r"pg_pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", cell_text):
        end = closing_brace(cell_text, match.end() - 1)
        if re.search(r"pg_type\s*:\s*\w*power\s*;", cell_text[match.end():end]):
            supplies.append(match.group(1))
        after_pins = cell_start + end + 1
    if not supplies or sorted(watts) != sorted(supplies):
        fail(f"the reports have leakage on {', '.join(sorted(watts)) or 'no rail'}, "
             f"and the cell's supply pins are {', '.join(sorted(supplies)) or 'none'}")

    # The figure and its sources head the cell, and the groups follow the
    # last supply pin.
    indent = re.match(r"[ \t]*", text[cells[0].end():]).group(0)
    rail_watts = {rail: sum(value for _, value in kinds.values()) for rail, kinds in watts.items()}
    lines = [f"/* Leakage added by flow/views_power.py: the timer's leakage of the final netlists at {report['corner']} in the",
             f"   {report['mode']} mode ({report['sdc']}, held {report['held'] or 'no port'}), "
             f"by flow/views_leakage.tcl on {' and '.join(runs)}."]
    for rail in supplies:
        parts = [f"{label} {watts[rail][kind][0]} {watts[rail][kind][1] * 1e6:.3f} uW"
                 for kind, label in KINDS.items() if kind in watts[rail]]
        lines.append(f"   {rail}: {', '.join(parts)}")
    lines.append(f"   Cells without Liberty (fill, tap, decap) count as zero: {report['without_liberty']} in {report['design']}.")
    lines.append(f"   Reports: {', '.join(sources)}.")
    lines.append("   The view carries no internal or switching power. */")
    lines.append(f"cell_leakage_power : {sum(rail_watts.values()) / scale:.3f};")
    head = "".join(f"{indent}{line}\n" for line in lines)
    groups = "".join(f"\n{indent}leakage_power () {{\n{indent}  value : {rail_watts[rail] / scale:.3f};\n"
                     f"{indent}  related_pg_pin : \"{rail}\";\n{indent}}}" for rail in supplies)
    start = cells[0].end()
    result = text[:start] + head + text[start:after_pins] + groups + text[after_pins:]
    with open(arguments.out, "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
