#!/usr/bin/env python3
"""Registers that the equivalence checker paired under different names, one pair a line."""
import json
import sys

report = json.load(open(sys.argv[1]))
registers = report.get("registers")
if registers is None or report.get("verdict") != "EQUIVALENT":
    sys.exit(f"{sys.argv[1]}: no register pairing of an equivalent result")
for golden, candidate in registers["renamed"]:
    print(f"{golden} {candidate}")
for golden, candidate in registers.get("turned", []):
    print(f"{golden} {candidate} complement")
