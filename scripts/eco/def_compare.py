#!/usr/bin/env python3
"""Instances of a metal-only ECO's DEF against those of its base: same master, status, origin and orientation."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^-\s+(?P<name>\S+)\s+(?P<master>\S+)(?:\s+\+.*)?\s*;$")
PLACEMENT = re.compile(r"\+\s+(?P<status>PLACED|FIXED|COVER)\s+\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s+(?P<orient>[NSEWF]+)\b")


def components(path):
    placed = {}
    declared = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                break
        if declared is None:
            raise ValueError(f"{path}: no COMPONENTS section")
        statement = ""
        for line in stream:
            line = line.strip()
            if line.startswith("END COMPONENTS"):
                break
            statement = f"{statement} {line}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if match is None:
                raise ValueError(f"{path}: unparsed component: {statement[:120]}")
            name = match["name"]
            if name in placed:
                raise ValueError(f"{path}: component {name} appears twice")
            placement = PLACEMENT.search(statement)
            if placement is None:
                placed[name] = (match["master"], "UNPLACED", None, None, None)
            else:
                placed[name] = (match["master"], placement["status"], int(placement["x"]), int(placement["y"]),
                                placement["orient"])
            statement = ""
        else:
            raise ValueError(f"{path}: no END COMPONENTS")
    if statement:
        raise ValueError(f"{path}: unterminated component: {statement[:120]}")
    if not any(entry[1] != "UNPLACED" for entry in placed.values()):
        raise ValueError(f"{path}: no placed component")
    if len(placed) != declared:
        raise ValueError(f"{path}: {len(placed)} components read, {declared} declared")
    return placed


def describe(entry):
    master, status, x, y, orient = entry
    if status == "UNPLACED":
        return f"{master} unplaced"
    return f"{master} {status} ({x} {y}) {orient}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="DEF of the signed-off base")
    parser.add_argument("eco", help="DEF of the ECO")
    parser.add_argument("--report", help="file for the full list of differences")
    parser.add_argument("--show", type=int, default=10, help="differences printed of each kind")
    arguments = parser.parse_args()

    try:
        base = components(arguments.base)
        eco = components(arguments.eco)
    except (OSError, ValueError) as error:
        print(f"DEF compare: {error}")
        return 1

    faults = {"removed": [], "added": [], "master": [], "status": [], "moved": [], "orientation": []}
    for name, entry in base.items():
        if name not in eco:
            faults["removed"].append(f"{name}: {describe(entry)}")
            continue
        other = eco[name]
        if other[0] != entry[0]:
            faults["master"].append(f"{name}: {entry[0]} became {other[0]}")
        if other[1] != entry[1]:
            faults["status"].append(f"{name}: {entry[1]} became {other[1]}")
        if other[2:4] != entry[2:4]:
            faults["moved"].append(f"{name}: ({entry[2]} {entry[3]}) became ({other[2]} {other[3]})")
        if other[4] != entry[4]:
            faults["orientation"].append(f"{name}: {entry[4]} became {other[4]}")
    for name, entry in eco.items():
        if name not in base:
            faults["added"].append(f"{name}: {describe(entry)}")

    lines = [f"{kind} {text}" for kind, texts in faults.items() for text in texts]
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("".join(f"{line}\n" for line in lines))
    count = len(lines)
    print(f"DEF compare: {len(base)} base instances, {len(eco)} ECO instances, {count} differences")
    for kind, texts in faults.items():
        if texts:
            print(f"  {kind}: {len(texts)}")
            for text in texts[:arguments.show]:
                print(f"    {text}")
    print("DEF compare " + ("FAILED" if count else "passed"))
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
