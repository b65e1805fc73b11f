#!/usr/bin/env python3
"""Copy of a netlist without the spare cells that drive nothing, for the equivalence proof of an ECO."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(spare_\w+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    kept = []
    removed = 0

    def drop_free(match):
        nonlocal removed
        pins = set(PIN.findall(match[3]))
        if pins & OUTPUT_PINS:
            kept.append(match[2])
            return match[0]
        removed += 1
        return ""

    text = INSTANCE.sub(drop_free, text)
    with open(arguments.target, "w") as stream:
        stream.write(text)
    print(f"{arguments.target}: {removed} free spares removed, {len(kept)} spares kept: {' '.join(sorted(kept))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
