#!/usr/bin/env python3
import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("dump", help="VCD with one $dumpon section for each window")
parser.add_argument("folder")
parser.add_argument("names", nargs="+", help="window names, in the order of the sections")
parser.add_argument("--cut", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"),
                    help="keep only this span of a dump with one section, in simulation time")
args = parser.parse_args()
if args.cut and (len(args.names) != 1 or args.cut[1] <= args.cut[0]):
    sys.exit("split: --cut takes one window name and a span that ends after it starts")

try:
    source = open(args.dump)
except OSError as error:
    sys.exit(f"split: cannot read {args.dump}: {error.strerror}")

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
header = []
nanoseconds = None
for line in source:
    header.append(line)
    if line.startswith("$timescale") or (header[-2:-1] == ["$timescale\n"]):
        words = line.replace("$timescale", "").replace("$end", "").split()
        if words:
            number = "".join(ch for ch in words[0] if ch.isdigit())
            unit = words[0][len(number):] or (words[1] if len(words) > 1 else "")
            nanoseconds = int(number) * UNITS[unit]
    if line.startswith("$enddefinitions"):
        break
else:
    sys.exit(f"split: {args.dump} has no $enddefinitions")
if nanoseconds is None:
    sys.exit(f"split: {args.dump} has no $timescale")


# Each window's span in simulation time goes beside its dump, for the toggle
# counts of the power script.
def write_span(name, start_ns, end_ns):
    with open(f"{args.folder}/{name}.span", "w") as span:
        span.write(f"{start_ns:.3f} {end_ns:.3f}\n")


# CUT
# The values up to the start of the span are collected, so that the span
# starts from the full set of values like any other window. The window is
# written under a temporary name until it is complete.
def cut(name, cut_from, cut_to):
    values = {}
    output = None
    written = None
    in_section = False
    now = 0
    path = f"{args.folder}/{name}.vcd"

    def finish():
        if written != cut_to - cut_from:
            output.write(f"#{cut_to - cut_from}\n")
        output.close()
        os.replace(f"{path}.new", path)
        write_span(name, cut_from * nanoseconds, cut_to * nanoseconds)
        print(f"split: {name} {cut_from * nanoseconds:g} to {cut_to * nanoseconds:g} ns")

    for line in source:
        if line.startswith("#"):
            now = int(line[1:])
            if output and now > cut_to:
                return finish()
            if in_section and not output and now >= cut_from:
                output = open(f"{path}.new", "w")
                output.writelines(header)
                output.write("#0\n$dumpvars\n")
                output.writelines(values.values())
                output.write("$end\n")
                written = 0
            if output and now > cut_from:
                output.write(f"#{now - cut_from}\n")
                written = now - cut_from
            continue
        if line.startswith("$dumpon"):
            if in_section or now > cut_from:
                sys.exit(f"split: {args.dump} does not hold {name} in one window")
            in_section = True
            continue
        if line.startswith("$dumpoff") and in_section:
            if output and now == cut_to:
                return finish()
            sys.exit(f"split: the window of {args.dump} ends before {name} does")
        if line.startswith("$"):
            continue
        if output:
            output.write(line)
        elif in_section:
            code = line.split()[1] if line[0] in "bBrR" else line[1:].strip()
            values[code] = line
    sys.exit(f"split: {args.dump} ends before {name} does")


if args.cut:
    cut(args.names[0], *(round(value / nanoseconds) for value in args.cut))
    sys.exit(0)

# Each section starts from the full set of values that $dumpon writes, and its
# times are counted from there, so every window reads as a dump of its own.
sections = 0
output = None
now = 0
start = 0
for line in source:
    if line.startswith("#"):
        now = int(line[1:])
        if output:
            output.write(f"#{now - start}\n")
        continue
    if line.startswith("$dumpon"):
        if sections == len(args.names):
            sys.exit(f"split: {args.dump} has more windows than the {len(args.names)} named")
        output = open(f"{args.folder}/{args.names[sections]}.vcd", "w")
        output.writelines(header)
        output.write("#0\n$dumpvars\n")
        start = now
        sections += 1
        continue
    if line.startswith("$dumpoff"):
        if output:
            output.close()
            write_span(args.names[sections - 1], start * nanoseconds, now * nanoseconds)
            print(f"split: {args.names[sections - 1]} {start * nanoseconds:.0f} to {now * nanoseconds:.0f} ns")
        output = None
        for line in source:
            if line.startswith("$end"):
                break
        continue
    if output:
        output.write(line)

if output:
    sys.exit(f"split: window {args.names[sections - 1]} has no end in {args.dump}")
if sections != len(args.names):
    sys.exit(f"split: {args.dump} has {sections} windows, not {len(args.names)}")
