#!/usr/bin/env python3
import re
import sys
from pathlib import Path

from fail_cases import Netlist, fanout

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(", re.M)
STORAGE = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)\w*_ASAP7_75t_")
KIT_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
MACRO_WORDS = {}
MACRO_CLOCKS = {}
SRAM_GATES = (("u_gate_cov_mem", "u_cov_mem", "covariance"), ("u_gate_eig_mem", "u_eig_mem", "eigenvector"),
              ("u_gate_scan_mem", "u_scan_mem", "scan"))
SPARE = re.compile(r"\\?spare_")
SOLVER_OUTPUTS = ("csi_rd_en", "csi_rd_addr", "det_valid", "det_data", "phase", "scan_out")


# Words and clock pins of each SRAM, from its behavioural model
def read_models(models):
    for model in models:
        text = Path(model).read_text()
        name = re.search(r"^\s*module\s+(\w+)", text, re.M)
        words = re.search(r"\breg\s+\[[^]]*\]\s*memory\s*\[\s*0\s*:\s*(\d+)\s*\]", text)
        clocks = list(dict.fromkeys(re.findall(r"@\(\s*posedge\s+(\w+)\s*\)", text)))
        if not name or not words or not clocks:
            sys.exit(f"{model}: no module with a memory array and a clock")
        MACRO_WORDS[name.group(1)] = int(words.group(1)) + 1
        MACRO_CLOCKS[name.group(1)] = tuple(clocks)


def instances(netlist):
    for cell, name in INSTANCE.findall(Path(netlist).read_text()):
        name = name.strip()
        yield cell, name + " " if name.startswith("\\") else name


# Register outputs of the top, one bit each, and the enable and latched
# enable of each of its clock gates, with their names for reports. Spare
# cells are left out: their clock is tied, so they never hold a value.
def always_on(netlist, output):
    cells = [(cell, name) for cell, name in instances(netlist) if not SPARE.match(name)]
    flops = [name for cell, name in cells if STORAGE.match(cell) and not cell.startswith("ICG")]
    gates = [name for cell, name in cells if cell.startswith("ICG")]
    if not flops:
        sys.exit(f"{netlist}: no registers found")
    if not gates:
        sys.exit(f"{netlist}: no clock gates found")
    bits = [(f"dut.{name}.QN", name.strip().lstrip(chr(92))) for name in flops]
    for name in gates:
        label = name.strip().lstrip(chr(92))
        bits.append((f"dut.{name}.ENA", label + " enable"))
        bits.append((f"dut.{name}.int_fwire_IQ", label + " latch"))
    lines = [f"localparam int ALWAYS_ON_FLOPS = {len(bits)};",
             "wire [ALWAYS_ON_FLOPS-1:0] always_on_state = {"]
    lines += [f"  {path}," for path, _ in reversed(bits[1:])]
    lines += [f"  {bits[0][0]}", "};", "string always_on_names [ALWAYS_ON_FLOPS] = '{"]
    lines += [f'  "{label}",' for _, label in bits[:-1]]
    lines += [f'  "{bits[-1][1]}"', "};"]
    Path(output).write_text("\n".join(lines) + "\n")
    return len(flops), len(gates)


# A change of a kit cell's notifier makes its stored bit unknown, which is
# how the cell models a lost supply.
def solver_unknown(netlist, output):
    cells = 0
    lines = ["task automatic make_solver_unknown();"]
    for cell, name in instances(netlist):
        if STORAGE.match(cell):
            path = f"dut.u_solver.{name}.notifier"
            lines.append(f"  {path} = ({path} === 1'b0);")
            cells += 1
        elif cell != "module" and not KIT_CELL.match(cell) and cell not in MACRO_WORDS:
            sys.exit(f"{netlist}: no SRAM model of {cell}, the cell of {name.strip()}")
        elif cell in MACRO_WORDS:
            lines.append(f"  for (int word = 0; word < {MACRO_WORDS[cell]}; word++)")
            lines.append(f"    dut.u_solver.{name}.memory[word] = 'x;")
            lines.append(f"  dut.u_solver.{name}.read_word = 'x;")
    lines.append("endtask")
    if cells == 0:
        sys.exit(f"{netlist}: no registers found")
    Path(output).write_text("\n".join(lines) + "\n")
    return cells


# Output of each solver SRAM gate, of every gate inside the memories behind
# it, where each cut has its own, and every clock pin of those SRAMs, with the
# gate's group for reports.
def sram_clocks(netlist, output):
    cells = list(instances(netlist))
    names = {name.strip().lstrip(chr(92)): name for _, name in cells}
    clocks = []
    for gate, memory, group in SRAM_GATES:
        cell_name = f"{gate}.u_cell"
        if cell_name not in names:
            sys.exit(f"{netlist}: no clock gate {cell_name}")
        clocks.append((f"dut.u_solver.{names[cell_name]}.GCLK", f"{gate} GCLK", group))
        behind = re.compile(rf"{memory}\d*\.")
        macros = [(cell, name) for cell, name in cells
                  if cell in MACRO_CLOCKS and behind.match(name.strip().lstrip(chr(92)))]
        if not macros:
            sys.exit(f"{netlist}: no SRAM behind {gate}")
        for cell, name in cells:
            label = name.strip().lstrip(chr(92))
            if cell.startswith("ICG") and behind.match(label) and not SPARE.match(name):
                clocks.append((f"dut.u_solver.{name}.GCLK", f"{label.removesuffix('.u_cell')} GCLK", group))
        for cell, name in macros:
            for pin in MACRO_CLOCKS[cell]:
                clocks.append((f"dut.u_solver.{name}.{pin}", f"{name.strip().lstrip(chr(92))} {pin}", group))
    lines = [f"localparam int SRAM_CLOCKS = {len(clocks)};",
             "wire [SRAM_CLOCKS-1:0] sram_clocks = {"]
    lines += [f"  {path}," for path, _, _ in reversed(clocks[1:])]
    lines += [f"  {clocks[0][0]}", "};"]
    for field, array in ((1, "sram_clock_names"), (2, "sram_clock_groups")):
        lines += [f"string {array} [SRAM_CLOCKS] = '{{"]
        lines += [f'  "{clock[field]}",' for clock in clocks[:-1]]
        lines += [f'  "{clocks[-1][field]}"', "};"]
    Path(output).write_text("\n".join(lines) + "\n")
    return len(clocks)


# An identifier as a hierarchical path needs its escape back.
def path_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# A vector of hierarchical paths, bit 0 first, and an array of their labels
def vector(name, label_name, paths, labels):
    lines = [f"localparam int {name.upper()} = {len(paths)};",
             f"wire [{name.upper()}-1:0] {name} = {{"]
    lines += [f"  {path}," for path in reversed(paths[1:])]
    lines += [f"  {paths[0]}", "};", f"string {label_name} [{name.upper()}] = '{{"]
    lines += [f'  "{label}",' for label in labels[:-1]]
    lines += [f'  "{labels[-1]}"', "};"]
    return lines


# The isolation enable at the output of u_iso_gate and at every cell input
# that it reaches through buffers and inverters, each in the enable's own
# polarity. The clamps are found from the other side, as the cells that
# each solver output reaches, so that a clamp cut off from the enable is
# still watched.
def isolation_pins(netlist, output):
    top = Netlist(netlist)
    for cell in ("u_iso_gate", "u_solver"):
        if cell not in top.instances:
            sys.exit(f"{netlist}: no cell {cell}")
    clamps = {}
    for port in SOLVER_OUTPUTS:
        nets = [net.strip() for net in top.pin("u_solver", port).strip("{}").split(",")]
        for index, net in enumerate(nets):
            bit = port if len(nets) == 1 else f"{port}[{len(nets) - 1 - index}]"
            for name, pin, same in fanout(top, net):
                if name == "u_solver":
                    continue
                if not re.match(r"(AND|NOR)\d", top.instances[name][0]):
                    sys.exit(f"{netlist}: the solver's {bit} reaches {name} ({top.instances[name][0]}), "
                             "which is no AND or NOR clamp")
                clamps.setdefault(name, []).append(bit)
    if not clamps:
        sys.exit(f"{netlist}: no clamp on the solver's outputs")

    pins = [("dut.u_iso_gate.Y", "u_iso_gate Y")]
    for name, pin, same in fanout(top, top.pin("u_iso_gate", "Y")):
        label = f"{name} {pin}" + (f" ({', '.join(clamps[name])})" if name in clamps else "")
        pins.append((f"{'' if same else '~'}dut.{path_name(name)}.{pin}", label))
    if len(pins) == 1:
        sys.exit(f"{netlist}: the isolation enable reaches no cell")

    names = sorted(clamps)
    lines = vector("isolation_pins", "isolation_pin_names", [path for path, _ in pins], [label for _, label in pins])
    lines += vector("clamp_outputs", "clamp_names", [f"dut.{path_name(name)}.Y" for name in names],
                    [f"{name} ({', '.join(clamps[name])})" for name in names])
    Path(output).write_text("\n".join(lines) + "\n")
    return len(pins) - 1, len(clamps)


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: netlist_state.py TOP_NETLIST SOLVER_NETLIST OUTPUT_FOLDER SRAM_MODEL...")
    top_netlist, solver_netlist, folder = sys.argv[1:4]
    read_models(sys.argv[4:])
    flops, gates = always_on(top_netlist, Path(folder) / "always_on_state.svh")
    cells = solver_unknown(solver_netlist, Path(folder) / "solver_unknown.svh")
    clocks = sram_clocks(solver_netlist, Path(folder) / "solver_sram_clocks.svh")
    enables, clamps = isolation_pins(top_netlist, Path(folder) / "isolation_pins.svh")
    print(f"{flops} always-on registers, {gates} always-on clock gates (enable and latch each), "
          f"{cells} solver registers and clock gates, {clocks} solver SRAM clocks, "
          f"{enables} cell inputs on the isolation enable, {clamps} clamps")


if __name__ == "__main__":
    main()
