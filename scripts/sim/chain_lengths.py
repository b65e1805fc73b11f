#!/usr/bin/env python3
import re
import sys
from pathlib import Path

REPORT = re.compile(r"^scan chain (\d+) on (\w+): (\d+) flops", re.M)
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s", re.M)


def read_report(log, netlist):
    chains = {int(index): int(length) for index, _, length in REPORT.findall(Path(log).read_text())}
    if not chains:
        sys.exit(f"{log}: no scan chain report")
    flops = len(SCAN_FLOP.findall(Path(netlist).read_text()))
    if flops != sum(chains.values()):
        sys.exit(f"{netlist}: {flops} scan flops, but the chains of {log} hold {sum(chains.values())}")
    return chains


# The solver's chains reach the top's scan ports 2 to 7.
def main():
    if len(sys.argv) != 6:
        sys.exit("usage: chain_lengths.py TOP_LOG TOP_NETLIST SOLVER_LOG SOLVER_NETLIST OUTPUT")
    top_log, top_netlist, solver_log, solver_netlist, output = sys.argv[1:]
    top = read_report(top_log, top_netlist)
    solver = read_report(solver_log, solver_netlist)
    if sorted(top) != [0, 1] or sorted(solver) != list(range(6)):
        sys.exit(f"unexpected chains: top {sorted(top)}, solver {sorted(solver)}")

    lengths = [top[0], top[1]] + [solver[index] for index in range(6)]
    Path(output).write_text("".join(f"+chain{index}={length}\n" for index, length in enumerate(lengths)))
    print("chain lengths:", " ".join(str(length) for length in lengths))


if __name__ == "__main__":
    main()
