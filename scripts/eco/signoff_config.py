#!/usr/bin/env python3
"""Sign-off configuration of an ECO, made from its level's: same limits, the ECO's files and a [frozen] table."""
import argparse
import json
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="the level's configuration, such as signoff/toa_solver.toml")
    parser.add_argument("target", help="configuration to write")
    parser.add_argument("--base", required=True, help="build folder of the signed-off release")
    parser.add_argument("--layout", required=True, help="folder of the ECO's 6_final files")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--design", required=True, help="design description of the patched copy, to write")
    parser.add_argument("--patched", nargs="+", default=[], help="patched source files, each replacing rtl/NAME")
    parser.add_argument("--keep", nargs="+", required=True, help="what [frozen] keeps")
    parser.add_argument("--changed", nargs="*", default=[], help="registers of the base whose logic the ECO changes")
    parser.add_argument("--record", required=True, help="the ECO's record, whose spare registers are new logic")
    arguments = parser.parse_args()

    text = open(arguments.level).read()
    settings = tomllib.loads(text)
    level = settings["files"]["def"].split("/")[-2]

    # Design description with the patched units in place of the released ones
    design = json.load(open(settings["design"]))
    replaced = 0
    for patched in arguments.patched:
        original = "rtl/" + patched.split("/")[-1]
        for files in (design["files"], design.get("bench", {}).get("files", [])):
            for index, name in enumerate(files):
                if name == original:
                    files[index] = patched
                    replaced += 1
    if replaced < len(arguments.patched):
        print(f"{settings['design']}: {replaced} of {len(arguments.patched)} patched files found")
        return 1
    with open(arguments.design, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")

    # Files of the ECO, and the release's views for everything else
    base = arguments.base.rstrip("/")
    if base != "build":
        text = re.sub(r'"build/(toa_[a-z]+/)', rf'"{base}/\1', text)
    files = {"synth": arguments.synth, "def": f"{arguments.layout}/6_final.def", "gds": f"{arguments.layout}/6_final.gds"}
    section = re.search(r"^\[files\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
    if section is None:
        print(f"{arguments.level}: no [files] table")
        return 1
    lines = "".join(f'{key} = "{value}"\n' for key, value in files.items())
    text = text[:section.start(1)] + lines + "\n" + text[section.end(1):]
    text, count = re.subn(r'^design = ".*"$', f'design = "{arguments.design}"', text, count=1, flags=re.M)
    if count != 1:
        print(f"{arguments.level}: no design line")
        return 1

    registers = list(arguments.changed)
    for line in open(arguments.record):
        words = line.split()
        if words[:1] == ["spare"] and words[2] == "dff":
            registers.append(words[3])
    keep = ", ".join(f'"{item}"' for item in arguments.keep)
    changed = ", ".join(f'"{item}"' for item in registers)
    text = text.rstrip("\n") + f'''

# Metal-only ECO on the signed-off {level}: every cell of the base stays where it is, fill included, and
# the logic of every register is the base's but for those that the patch changes and the spare registers
# that it uses.
[frozen]
start = "{base}/{level}/6_final.def"
keep = [{keep}]
except = [{changed}]
reason = "a metal-only ECO rewires spare cells that the base already holds, and changes the logic of the registers excepted"
'''
    with open(arguments.target, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
