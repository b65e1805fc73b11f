#!/usr/bin/env python3
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_models.py OUTPUT MODEL_FILE...")
    output = Path(sys.argv[1])
    primitives = {}
    modules = []
    for name in sys.argv[2:]:
        text = Path(name).read_text()
        for match in BLOCK.finditer(text):
            kind, block_name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(block_name, match.group(0))
            elif block_name.endswith("_ASAP7_75t_R"):
                modules.append(match.group(0))
    if not modules:
        sys.exit("no cell modules found")

    lines = ["`timescale 1ns/1ps"]
    lines.extend(primitives.values())
    # The kit models RVT only. LVT and SLVT cells have the same function, so
    # they are copies of the RVT modules under their own suffix.
    for flavour in FLAVOURS:
        lines.append("`celldefine")
        for block in modules:
            lines.append(block.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour, 1))
        lines.append("`endcelldefine")
    output.write_text("\n".join(lines) + "\n")
    print(f"{output}: {len(modules)} cells x {len(FLAVOURS)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
