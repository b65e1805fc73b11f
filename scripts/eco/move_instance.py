#!/usr/bin/env python3
"""Copy of a DEF with one component moved, the bad input of the ECO's layout compares."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="DEF to copy")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("instance", help="component name as the DEF spells it")
    parser.add_argument("--dx", type=int, default=0, help="move in database units")
    parser.add_argument("--dy", type=int, default=0, help="move in database units")
    arguments = parser.parse_args()

    placement = re.compile(r"^(\s*-\s+" + re.escape(arguments.instance) +
                           r"\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$")
    moved = 0
    in_components = False
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            match = placement.match(line) if in_components else None
            if match:
                x = int(match[2]) + arguments.dx
                y = int(match[3]) + arguments.dy
                line = f"{match[1]}{x} {y}{match[4]}\n"
                moved += 1
            target.write(line)
    if moved != 1:
        print(f"{arguments.source}: {moved} placements of {arguments.instance}, not 1")
        return 1
    print(f"{arguments.target}: {arguments.instance} moved by ({arguments.dx} {arguments.dy})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
