#!/usr/bin/env python3
"""Compare the outline and pins of two LEF abstracts of the same block."""

import argparse
import re
import sys


def read_abstract(path):
    macros = {}
    macro = pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (words[1], words[3])
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    sys.exit(f"{path}:{number}: a shape before any LAYER")
                numbers = re.findall(r"-?[0-9.]+", line)
                pin["shapes"].append((layer, words[0], tuple(f"{float(value):.4f}" for value in numbers)))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
                pin["shapes"].sort()
                pin = None
                layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                macro = None
    if not macros:
        sys.exit(f"{path}: no MACRO")
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    before = read_abstract(arguments.before)
    after = read_abstract(arguments.after)
    differences = []
    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after:
            differences.append(f"macro {name} only in {'after' if name in after else 'before'}")
            continue
        old, new = before[name], after[name]
        if old["size"] != new["size"]:
            differences.append(f"{name}: size {old['size']} against {new['size']}")
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            if pin not in old["pins"] or pin not in new["pins"]:
                differences.append(f"{name}: pin {pin} only in {'after' if pin in new['pins'] else 'before'}")
            elif old["pins"][pin] != new["pins"][pin]:
                differences.append(f"{name}: pin {pin} differs")
        if not old["pins"]:
            differences.append(f"{name}: no pins read")
        print(f"lef {name}: size {new['size'][0]} x {new['size'][1]} um, {len(new['pins'])} pins, "
              f"{sum(len(pin['shapes']) for pin in new['pins'].values())} pin shapes")
    for line in differences:
        print(f"lef differs: {line}")
    print("lef pins " + ("differ" if differences else "identical"))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
