#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("dump", help="VCD with one $dumpon section for each window")
parser.add_argument("folder")
parser.add_argument("names", nargs="+", help="window names, in the order of the sections")
args = parser.parse_args()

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
