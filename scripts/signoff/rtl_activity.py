#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+\\?(\S+)\s*\(")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, help="PREFIX=FILE, PREFIX empty for the top")
parser.add_argument("--output", required=True)
parser.add_argument("dump", help="RTL VCD of one window, as written by split_windows.py")
args = parser.parse_args()

# NETLIST NAMES
# A register keeps its RTL name with the mapped flop type appended, a clock
# gate cell and a macro keep the RTL instance name, so each maps by name onto
# an RTL signal: the register itself, or the cell's output port.
wanted = {}
for entry in args.netlist:
    prefix, _, netlist = entry.partition("=")
    hierarchy = prefix + "/" if prefix else ""
    try:
        text = open(netlist)
    except OSError as error:
        sys.exit(f"activity: cannot read {netlist}: {error.strerror}")
    for line in text:
        match = INSTANCE.match(line)
        if not match:
            continue
        master, name = match.groups()
        rtl_prefix = prefix + "." if prefix else ""
        if SEQUENTIAL.match(master) and REGISTER_SUFFIX.search(name):
            wanted[rtl_prefix + REGISTER_SUFFIX.sub("", name)] = (hierarchy + name, master, "register")
        elif master.startswith("ICG"):
            wanted[rtl_prefix + name + ".GCLK"] = (hierarchy + name, master, "GCLK")
if not wanted:
    sys.exit("activity: no registers found in the netlists")

# DUMP
try:
    dump = open(args.dump)
except OSError as error:
    sys.exit(f"activity: cannot read {args.dump}: {error.strerror}")

UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
scopes = []
bits = {}
picoseconds = None
for line in dump:
    words = line.split()
    if not words:
        continue
    if words[0] == "$timescale":
        scale = re.match(r"(\d+)\s*([a-z]+)", " ".join(words[1:]).replace("$end", "").strip())
        picoseconds = int(scale.group(1)) * UNITS[scale.group(2)]
    elif words[0] == "$scope":
        scopes.append(words[2])
    elif words[0] == "$upscope":
        scopes.pop()
    elif words[0] == "$var":
        width, code, name = int(words[2]), words[3], words[4]
        path = ".".join(scopes[2:] + [name])
        names = [path]
        if len(words) > 6 and words[5].startswith("["):
            high, _, low = words[5].strip("[]").partition(":")
            low = int(low or high)
            high = int(high)
            step = -1 if high >= low else 1
            names = [f"{path}[{index}]" for index in range(high, low + step, step)]
        elif width > 1:
            names = [f"{path}[{index}]" for index in range(width - 1, -1, -1)]
        # Synthesis names the bits of an array element by one index over the
        # element's bits, so held[1][2] [23:0] gives held[1][48] to held[1][71].
        element = re.match(r"^(.*)\[(\d+)\]$", path)
        for position, bit_name in enumerate(names):
            if bit_name not in wanted and element and width > 1 and bit_name != path:
                bit = width - 1 - position
                bit_name = f"{element.group(1)}[{int(element.group(2)) * width + bit}]"
            if bit_name in wanted:
                bits.setdefault(code, []).append((position, bit_name))
    elif words[0] == "$enddefinitions":
        break

toggles = {name: 0 for name in wanted}
high_time = {name: 0 for name in wanted}
value = {}
since = {}
now = 0


def change(name, new):
    old = value.get(name)
    if old == "1":
        high_time[name] += now - since[name]
    if old is not None and old != new and old in "01" and new in "01":
        toggles[name] += 1
    value[name] = new
    since[name] = now


for line in dump:
    if line[0] == "#":
        now = int(line[1:])
        continue
    if line[0] == "$":
        continue
    if line[0] in "bB":
        digits, code = line[1:].split()
        entries = bits.get(code)
        if entries:
            width = max(position for position, _ in entries) + 1
            digits = digits.rjust(width, "0" if digits[0] == "1" else digits[0])
            offset = len(digits) - width
            for position, name in entries:
                change(name, digits[offset + position])
    elif line[0] in "01xXzZ":
        entries = bits.get(line[1:].strip())
        if entries:
            for _, name in entries:
                change(name, line[0])
if picoseconds is None:
    sys.exit(f"activity: {args.dump} has no $timescale")
duration = now
if duration <= 0:
    sys.exit(f"activity: {args.dump} spans no time")
for name in wanted:
    if value.get(name) == "1":
        high_time[name] += now - since[name]

# ACTIVITY
# Densities are transitions per picosecond, the library's time unit.
found = 0
with open(args.output, "w") as output:
    for name, (instance, master, kind) in sorted(wanted.items()):
        if name not in value:
            continue
        found += 1
        density = toggles[name] / (duration * picoseconds)
        output.write(f"{instance}\t{kind}\t{density:.6e}\t{high_time[name] / duration:.4f}\n")
print(f"activity: {found} of {len(wanted)} registers and clock gates found in {args.dump} ({duration * picoseconds / 1000:.0f} ns)")
if found < 0.9 * len(wanted):
    sys.exit("activity: fewer than 90% of the registers map onto the RTL dump")
