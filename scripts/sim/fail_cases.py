#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]+|[A-Za-z_][\w$]*)[ \t]*\((?=\s*\.)", re.M)
PIN = re.compile(r"[\s,]*\.(\w+)\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}
BENCHES = {"power": ("power-cycle-sim", "power_cycle.log", "POWER CYCLE PASS"),
           "reset": ("reset-cycle-sim", "reset_cycle.log", "RESET CYCLE PASS")}


# An escaped name ends at white space.
def reference(net):
    return net + " " if net.startswith("\\") else net


# NETLIST EDITS
# Each edit replaces a span of the netlist's text, so that a copy differs
# from the netlist only where its case changes it.
class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.replacements = []
        self.declarations = []
        self.additions = []
        self.instances = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            pins, position = {}, match.end()
            while (pin := PIN.match(self.text, position)) is not None:
                depth, end = 1, pin.end()
                while depth:
                    depth += {"(": 1, ")": -1}.get(self.text[end], 0)
                    end += 1
                pins[pin.group(1)] = (pin.end(), end - 1)
                position = end
            name = match.group(2).strip().lstrip("\\")
            self.instances[name] = (match.group(1), pins)
            for pin, span in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[self.net(span)] = (name, pin)
        for target, source in ASSIGN.findall(self.text):
            self.drivers.setdefault(target, (None, source))

    def net(self, span):
        return self.text[span[0]:span[1]].strip()

    def instance(self, pattern):
        names = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(names) != 1:
            sys.exit(f"fail cases: {len(names)} instances match {pattern}")
        return names[0]

    def pin(self, instance, pin):
        return self.net(self.instances[instance][1][pin])

    def connect(self, instance, pin, net):
        self.replacements.append((*self.instances[instance][1][pin], reference(net)))

    def driver(self, net):
        if net not in self.drivers:
            sys.exit(f"fail cases: no driver of {net}")
        name, pin = self.drivers[net]
        return self.driver(pin) if name is None else name

    def register_output(self, register):
        return self.pin(self.instance(rf"{re.escape(register)}\$\S*"), "QN")

    # Back through buffers to the net where a signal begins.
    def source(self, net):
        while net in self.drivers:
            name = self.driver(net)
            if not re.match(r"(BUF|HB)", self.instances[name][0]):
                break
            net = self.pin(name, "A")
        return net

    def add(self, cell, **inputs):
        number = len(self.additions)
        output = f"fail_case_net{number}"
        connections = "".join(f".{pin}({reference(net)}), " for pin, net in inputs.items())
        self.declarations.append(f" wire {output};")
        self.additions.append(f" {cell} fail_case_cell{number} ({connections}"
                              f".{'QN' if cell.startswith('DFF') else 'Y'}({output}));")
        return output

    # An open input reads as unknown at a cell.
    def unknown(self):
        open_input = f"fail_case_open{len(self.additions)}"
        self.declarations.append(f" wire {open_input};")
        return self.add("BUFx2_ASAP7_75t_R", A=open_input)

    def write(self, path):
        text = self.text
        for start, end, net in sorted(self.replacements, reverse=True):
            text = text[:start] + net + text[end:]
        header = text.index(";", text.index("module ")) + 1
        footer = text.rindex("endmodule")
        Path(path).write_text(text[:header] + "\n" + "\n".join(self.declarations) + text[header:footer] +
                              "\n".join(self.additions) + "\n" + text[footer:])


# The solver's netlist is read only by the cases that edit it.
class LazyNetlist:
    def __init__(self, path):
        self.path = path
        self.netlist = None

    def __getattr__(self, name):
        if self.netlist is None:
            self.netlist = Netlist(self.path)
        return getattr(self.netlist, name)


# Cell inputs that a net reaches through buffers and inverters, each with
# whether it sees the net's own polarity.
def fanout(netlist, net):
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, span in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(netlist.net(span), []).append((name, cell, pin))
    found, stack = [], [(net, True)]
    while stack:
        net, same = stack.pop()
        for name, cell, pin in sorted(loads.get(net, [])):
            if re.match(r"(BUF|HB)", cell):
                stack.append((netlist.pin(name, "Y"), same))
            elif cell.startswith("INV"):
                stack.append((netlist.pin(name, "Y"), not same))
            else:
                found.append((name, pin, same))
    return found


# Net of one bit of a solver port, most significant bit first in the netlist.
def solver_bit(top, port, bit):
    nets = [net.strip() for net in top.pin("u_solver", port).strip("{}").split(",")]
    return nets[len(nets) - 1 - bit]


def port_buffer(top, port):
    name = top.driver(port)
    if "A" not in top.instances[name][1]:
        sys.exit(f"fail cases: {port} is not driven by a buffer")
    return name


def tie_output(top, port, net):
    top.connect(port_buffer(top, port), "A", net)


def gate_output(top, port, cell, other):
    buffer = port_buffer(top, port)
    top.connect(buffer, "A", top.add(cell, A=top.pin(buffer, "A"), B=other))


def gate_solver_reset(top, cell, other):
    top.connect("u_solver", "rst_n", top.add(cell, A=top.pin("u_solver", "rst_n"), B=other))


# A cell that reads the net itself, else one that reads a buffered copy.
def first_load(top, net, cells):
    for follow in (False, True):
        for name, (cell, pins) in top.instances.items():
            if re.match(cells, cell):
                for pin, span in pins.items():
                    read = top.source(top.net(span)) if follow else top.net(span)
                    if pin not in OUTPUT_PINS and read == net:
                        return name, pin
    sys.exit(f"fail cases: no {cells} cell reads {net}")


# CASES
# Each edit takes the top and the solver netlist, and changes what its case
# needs.
def reset_unknown(top, solver):
    top.connect("u_solver", "rst_n", top.unknown())


def reset_low(top, solver):
    top.connect("u_solver", "rst_n", "1'b0")


def reset_high(top, solver):
    top.connect("u_solver", "rst_n", "1'b1")


def reset_short(top, solver):
    gate_solver_reset(top, "OR2x2_ASAP7_75t_R",
                      top.add("INVx1_ASAP7_75t_R", A=top.register_output("u_power.u_core.count[4]")))


def reset_long(top, solver):
    gate_solver_reset(top, "AND2x2_ASAP7_75t_R", top.register_output("u_power.u_core.isolation"))


def reset_extra(top, solver):
    gate_solver_reset(top, "AND2x2_ASAP7_75t_R", top.add("INVx1_ASAP7_75t_R", A=top.pin("u_solver", "det_valid")))


def clock_unknown(top, solver):
    mask = top.add("OR2x2_ASAP7_75t_R", A=top.unknown(), B=top.register_output("u_power.u_core.count[0]"))
    top.connect("u_solver", "clk", top.add("AND2x2_ASAP7_75t_R", A=top.pin("u_solver", "clk"), B=mask))


def clock_unknown_after_reset(top, solver):
    isolation = top.add("INVx1_ASAP7_75t_R", A=top.register_output("u_power.u_core.isolation"))
    mask = top.add("OR2x2_ASAP7_75t_R", A=top.unknown(), B=isolation)
    top.connect("u_solver", "clk", top.add("AND2x2_ASAP7_75t_R", A=top.pin("u_solver", "clk"), B=mask))


def covariance_gate_open(top, solver):
    solver.connect("u_gate_cov_mem.u_cell", "ENA", "1'b1")


def covariance_gate_late(top, solver):
    gate = "u_gate_cov_mem.u_cell"
    late = solver.add("DFFHQNx1_ASAP7_75t_R", CLK=solver.pin(gate, "CLK"), D=solver.pin(gate, "ENA"))
    solver.connect(gate, "ENA", solver.add("INVx1_ASAP7_75t_R", A=late))


# Where each cut has its own gate behind the bank's, the first cut's gate
# open as well, so that its clock reaches the cut's pins.
CUT_GATE = "u_cov_mem0.u_gate0.u_cell"


def covariance_cut_gate_open(top, solver):
    covariance_gate_open(top, solver)
    solver.connect(CUT_GATE, "ENA", "1'b1")


# The isolation enable tied off at the clamp of phase[0], which is sampled in
# every cycle.
def phase_unclamped(top, solver):
    name, pin, same = clamp_enable(top, "phase", 0)
    top.connect(name, pin, "1'b0" if same else "1'b1")


def pready_unknown(top, solver):
    tie_output(top, "pready", top.unknown())


def data_unknown(top, solver):
    tie_output(top, "res_data[0]", top.add("AND2x2_ASAP7_75t_R", A=top.unknown(), B="csi_valid"))


def pslverr_on_pready(top, solver):
    tie_output(top, "pslverr", top.pin(port_buffer(top, "pready"), "A"))


def pmic_ack_low(top, solver):
    buffer, pin = first_load(top, "pmic_ack", r"(BUF|HB)")
    top.connect(buffer, pin, "1'b0")


def res_valid_on_csi_valid(top, solver):
    tie_output(top, "res_valid", "csi_valid")


def csi_ready_high(top, solver):
    tie_output(top, "csi_ready", "1'b1")


def csi_ready_after_edge(top, solver):
    gate_output(top, "csi_ready", "OR2x2_ASAP7_75t_R", top.register_output("u_power.u_core.count[0]"))


# High while the sequencer's count is odd, as it is once the solver is up,
# until the first clk edge of a reset clears the count.
def csi_ready_slow_fall(top, solver):
    count_odd = top.add("INVx1_ASAP7_75t_R", A=top.register_output("u_power.u_core.count[0]"))
    gate_output(top, "csi_ready", "OR2x2_ASAP7_75t_R", count_odd)


def csi_ready_late(top, solver):
    gate_output(top, "csi_ready", "AND2x2_ASAP7_75t_R", top.register_output("u_power.u_core.isolation"))


def res_valid_high(top, solver):
    tie_output(top, "res_valid", "1'b1")


def res_irq_high(top, solver):
    tie_output(top, "res_irq", "1'b1")


def res_irq_low(top, solver):
    tie_output(top, "res_irq", "1'b0")


def pmic_req_on_rst_n(top, solver):
    gate_output(top, "pmic_req", "AND2x2_ASAP7_75t_R", "rst_n")


def pmic_req_high(top, solver):
    tie_output(top, "pmic_req", "1'b1")


def pready_high(top, solver):
    tie_output(top, "pready", "1'b1")


# ISOLATION ENABLE
def gate_isolation(top, cell, other):
    top.connect("u_iso_gate", "A", top.add(cell, A=top.pin("u_iso_gate", "A"), B=other))


def isolation_registered(top):
    return top.add("INVx1_ASAP7_75t_R", A=top.add("DFFHQNx1_ASAP7_75t_R", CLK="clk", D=top.pin("u_iso_gate", "A")))


def isolation_early(top, solver):
    gate_isolation(top, "AND2x2_ASAP7_75t_R", top.add("INVx1_ASAP7_75t_R", A=top.pin("u_solver", "rst_n")))


def isolation_late(top, solver):
    gate_isolation(top, "OR2x2_ASAP7_75t_R", isolation_registered(top))


def isolation_rises_late(top, solver):
    gate_isolation(top, "AND2x2_ASAP7_75t_R", isolation_registered(top))


def isolation_on_job_start(top, solver):
    gate_isolation(top, "OR2x2_ASAP7_75t_R", top.pin("u_solver", "job_start"))


def isolation_on_job_busy(top, solver):
    busy = top.add("INVx1_ASAP7_75t_R", A=top.register_output("u_capture.job_busy"))
    gate_isolation(top, "OR2x2_ASAP7_75t_R", busy)


def isolation_held_by_presetn(top, solver):
    gate_isolation(top, "AND2x2_ASAP7_75t_R", "presetn")


def isolation_on_psel(top, solver):
    gate_isolation(top, "OR2x2_ASAP7_75t_R", "psel")


def isolation_stuck(top, solver):
    top.connect("u_iso_gate", "A", "1'b1")


# The enable input of the clamp on one bit of a solver output
def clamp_enable(top, port, bit):
    data = solver_bit(top, port, bit)
    for name, pin, same in fanout(top, top.pin("u_iso_gate", "Y")):
        if any(top.source(top.net(span)) == data for other, span in top.instances[name][1].items()
               if other not in OUTPUT_PINS and other != pin):
            return name, pin, same
    sys.exit(f"fail cases: no clamp of the solver's {port}[{bit}]")


def data_clamp_open(top, solver):
    name, pin, same = clamp_enable(top, "det_data", 0)
    top.connect(name, pin, "1'b0" if same else "1'b1")


def data_clamp_unknown(top, solver):
    name, pin, same = clamp_enable(top, "det_data", 0)
    top.connect(name, pin, top.unknown())


# REGISTERS AND STATISTICS
def register_instance(top, register):
    return top.instance(rf"{re.escape(register)}\$\S*")


# The register keeps a 1 while the port is high, whatever its next value.
def hold_register(top, register, port):
    instance = register_instance(top, register)
    kept = top.add("AND2x2_ASAP7_75t_R", A=top.add("INVx1_ASAP7_75t_R", A=top.pin(instance, "QN")), B=port)
    top.connect(instance, "D", top.add("OR2x2_ASAP7_75t_R", A=top.pin(instance, "D"), B=kept))


def irq_enable_kept_on_presetn(top, solver):
    hold_register(top, "u_regs.irq_enable[3]", "rst_n")


def repeated_kept_on_rst_n(top, solver):
    hold_register(top, "u_regs.u_core.repeated[0]", "presetn")


# RESULTS cleared while presetn is low, with its clock gate open then.
def results_cleared_on_presetn(top, solver):
    for bit in range(16):
        instance = register_instance(top, f"u_regs.u_core.results[{bit}]")
        top.connect(instance, "D", top.add("AND2x2_ASAP7_75t_R", A=top.pin(instance, "D"), B="presetn"))
    gate = "u_regs.u_core.u_results_clock_gate.u_cell"
    reset = top.add("INVx1_ASAP7_75t_R", A="presetn")
    top.connect(gate, "ENA", top.add("OR2x2_ASAP7_75t_R", A=top.pin(gate, "ENA"), B=reset))


def repeat_not_counted(top, solver):
    top.connect(register_instance(top, "u_capture.job_repeated"), "D", "1'b0")


def cycles_select_zero(top, solver):
    for bit in range(16):
        top.connect(register_instance(top, f"u_stats.cycles_select[{bit}]"), "D", "1'b0")


# det_valid reaches its clamp through an OR with 0.
def valid_through_or(top, solver):
    name, pin, same = clamp_enable(top, "det_valid", 0)
    data = next(other for other, span in top.instances[name][1].items()
                if other not in OUTPUT_PINS and other != pin and
                top.source(top.net(span)) == solver_bit(top, "det_valid", 0))
    top.connect(name, data, top.add("OR2x2_ASAP7_75t_R", A=top.pin(name, data), B="1'b0"))


def pmic_req_on_power(top, solver):
    enable = top.add("INVx1_ASAP7_75t_R", A=top.register_output("u_regs.power_enable"))
    gate_output(top, "pmic_req", "AND2x2_ASAP7_75t_R", enable)


def pmic_req_on_presetn(top, solver):
    gate_output(top, "pmic_req", "AND2x2_ASAP7_75t_R", "presetn")


def scan_out_ungated(top, solver):
    gate = "u_scan_out_gate0"
    pin = "A" if top.source(top.pin(gate, "A")) == "test_mode" else "B"
    top.connect(gate, pin, "1'b1")


# Bad cases folders: one count too few, or wrong words for the cases that
# the benches check.
def cases_count(folder):
    (folder / "count.hex").write_text("00000001\n")


def cases_words(folder):
    lines = (folder / "jobs.hex").read_text().splitlines()
    for index in (0, 4):
        lines[index] = lines[index][:-1] + format(int(lines[index][-1], 16) ^ 1, "x")
    (folder / "jobs.hex").write_text("\n".join(lines) + "\n")


ON_POWER_ON = "power-on reset"
FIRST_LIMIT = "+error_limit=1"
CASES = [
    # Solver reset, both benches
    ("reset-unknown", reset_unknown, None, FIRST_LIMIT,
     {"power": [r"solver reset [xz] at a solver clock edge"], "reset": [r"solver reset [xz] at a solver clock edge"]}),
    ("clock-unknown", clock_unknown, None, FIRST_LIMIT,
     {bench: [rf"solver clock x in the {ON_POWER_ON} after edge \d+"] for bench in BENCHES}),
    ("clock-unknown-after-reset", clock_unknown_after_reset, None, FIRST_LIMIT,
     {bench: [rf"solver clock x after clk edge 3 of the {ON_POWER_ON}"] for bench in BENCHES}),
    ("reset-short", reset_short, None, FIRST_LIMIT,
     {bench: [rf"the {ON_POWER_ON} was released after 1[0-7] edges with rst_n high, not 18"] for bench in BENCHES}),
    ("reset-long", reset_long, None, "+error_limit=2",
     {bench: [rf"the {ON_POWER_ON} was released after 19 edges with rst_n high, not 18",
              r"isolation released 0 clk edges after the solver reset, not 1"] for bench in BENCHES}),
    ("reset-never-released", reset_low, None, "+error_limit=3",
     {bench: [rf"solver ready with the {ON_POWER_ON} not released after \d+ edges",
              r"isolation released at clk edge \d+ with no solver reset release before it"] for bench in BENCHES}),
    ("reset-missing", reset_high, None, "+error_limit=100000 +timeout_ns=3000",
     {bench: [rf"solver ready, but the {ON_POWER_ON} never began"] for bench in BENCHES}),
    ("reset-uncaused", reset_extra, None, {"power": "+error_limit=3", "reset": "+error_limit=5"},
     {bench: [r"solver reset \d+ began with no power-up or rst_n to cause it",
              r"clamp fail_case_cell\d+ \(det_valid\) gives 1 with the isolation enable 1",
              r"isolation enable 0 with the solver reset asserted after clk edge \d+ \(solver reset\)"]
      for bench in BENCHES}),
    ("cov-gate-open", covariance_gate_open, None, FIRST_LIMIT,
     {bench: [rf"a solver SRAM clock was not 0 in the {ON_POWER_ON} at edges 3-18: covariance"] for bench in BENCHES}),
    ("cov-gate-late", covariance_gate_late, None, {"power": FIRST_LIMIT, "reset": "+error_limit=2"},
     {"power": [rf"a solver SRAM clock was not 0 in the {ON_POWER_ON} at edges 3: covariance"],
      "reset": [rf"a solver SRAM clock was not 0 in the {ON_POWER_ON} at edges 3: covariance",
                r"a solver SRAM clock was not 0 in the rst_n reset 2 \(during a job\) at edges 3: covariance"]}),

    # Outputs and registers, both benches
    ("phase-clamp-open", phase_unclamped, None, "+error_limit=2",
     {bench: [r"always-on register \S+ became unknown",
              r"clamp \S+ \(phase\[0\]\) gives x with the isolation enable 1"] for bench in BENCHES}),
    ("pready-unknown", pready_unknown, None, "+timeout_ns=3000",
     {bench: [r"control output unknown at the release of the resets", r"control output unknown: .* pready x"]
      for bench in BENCHES}),
    ("res-data-unknown", data_unknown, None, FIRST_LIMIT,
     {bench: [r"output res_data bit 0 became unknown"] for bench in BENCHES}),
    ("pslverr-on-pready", pslverr_on_pready, None, FIRST_LIMIT,
     {bench: [r"APB read of 0x008: pslverr 1"] for bench in BENCHES}),
    ("pmic-ack-low", pmic_ack_low, None, FIRST_LIMIT,
     {bench: [r"timeout waiting for solver ready"] for bench in BENCHES}),
    ("res-valid-on-csi-valid", res_valid_on_csi_valid, None, "",
     {"power": [r"a result appeared while the solver was off", r"POWER CYCLE FAIL: \d+ errors"],
      "reset": [r"\d+ result words before rst_n reset 2", r"\d+ result words after rst_n reset 2, not 1",
                r"RESET CYCLE FAIL: \d+ errors"]}),
    ("time-limit", None, None, "+timeout_ns=2000",
     {"power": [r"POWER CYCLE FAIL: timeout"], "reset": [r"RESET CYCLE FAIL: timeout"]}),
    ("cases-count", None, cases_count, "",
     {bench: [r"cases in \S+: 1, cases asked for 0 and 4"] for bench in BENCHES}),
    ("cases-words", None, cases_words, FIRST_LIMIT,
     {"power": [r"result 0 \(case 0\): 0x\w+, model 0x\w+", r"POWER CYCLE FAIL: stopped after 1 errors"],
      "reset": [r"result 0 \(case 4\): 0x\w+, model 0x\w+", r"RESET CYCLE FAIL: stopped after 1 errors"]}),

    # rst_n alone, its own bench
    ("csi-ready-high", csi_ready_high, None, FIRST_LIMIT,
     {"reset": [rf"csi_ready 1 0.1 ns after rst_n fell in the {ON_POWER_ON}, not 0"]}),
    ("csi-ready-slow-fall", csi_ready_slow_fall, None, "+error_limit=5",
     {"reset": [r"csi_ready 1 0.1 ns after rst_n fell in the rst_n reset 1 \(solver idle\), not 0"]}),
    ("csi-ready-after-edge", csi_ready_after_edge, None, "+error_limit=5",
     {"reset": [r"csi_ready 1 after clk edge 1 in the rst_n reset 1 \(solver idle\), not 0"]}),
    ("csi-ready-late", csi_ready_late, None, FIRST_LIMIT,
     {"reset": [rf"csi_ready 0 after clk edge 3 from the release of the {ON_POWER_ON}"]}),
    ("res-valid-high", res_valid_high, None, FIRST_LIMIT,
     {"reset": [rf"res_valid 1 after clk edge 1 in the {ON_POWER_ON}, not 0"]}),
    ("res-irq-high", res_irq_high, None, FIRST_LIMIT,
     {"reset": [rf"res_irq 1 [\d.]+ ns after pclk edge 1 in the {ON_POWER_ON}, not 0"]}),
    ("res-irq-low", res_irq_low, None, "+error_limit=5",
     {"reset": [r"res_irq 0 [\d.]+ ns after the power interrupt was enabled",
                r"res_irq 0 and pmic_req 1 before the rst_n reset 1 \(solver idle\), not 1",
                r"res_irq 0 [\d.]+ ns after solver ready after rst_n reset 1"]}),
    ("pmic-req-on-rst-n", pmic_req_on_rst_n, None, FIRST_LIMIT,
     {"reset": [r"pmic_req changed to 0 after rst_n fell in the rst_n reset 1 \(solver idle\)"]}),
    ("pmic-req-high", pmic_req_high, None, FIRST_LIMIT,
     {"reset": [rf"pmic_req 1 after pclk edge 1 in the {ON_POWER_ON}, not 0"]}),
    ("pready-high", pready_high, None, FIRST_LIMIT,
     {"reset": [rf"pready 1 after pclk edge 1 in the {ON_POWER_ON}, not 0"]}),
    ("scan-out-ungated", scan_out_ungated, None, FIRST_LIMIT,
     {"reset": [r"scan_out \S+ with test_mode 0"]}),

    # Isolation enable, both benches include its watch
    ("isolation-released-early", isolation_early, None, {"power": "+error_limit=2", "reset": ""},
     {"power": [r"isolation released 0 clk edges after the solver reset, not 1",
                r"isolation rose 0 clk edges before the solver reset fell in a power-down, not 1"],
      "reset": [r"isolation released 0 clk edges after the solver reset, not 1",
                r"isolation enable never sampled in the release state"]}),
    ("isolation-released-late", isolation_late, None, FIRST_LIMIT,
     {"reset": [r"isolation released 2 clk edges after the solver reset, not 1"]}),
    ("isolation-rises-late", isolation_rises_late, None, "+error_limit=10",
     {"reset": [r"isolation enable x at u_iso_gate Y and \d+ more inputs after clk edge 1",
                r"isolation enable 0 with the solver reset asserted after clk edge \d+ \(rst_n alone\)",
                r"isolation rose at clk edge 4 after presetn fell, not 3"]}),
    ("isolation-on-job-start", isolation_on_job_start, None, FIRST_LIMIT,
     {"reset": [r"isolation rose at clk edge \d+ and fell at \d+ with no solver reset"]}),
    ("isolation-on-job-busy", isolation_on_job_busy, None, FIRST_LIMIT,
     {"reset": [r"isolation rose at clk edge \d+ with no solver reset after it"]}),
    ("isolation-held-by-presetn", isolation_held_by_presetn, None, "",
     {"reset": [r"isolation did not rise while presetn alone was low",
                r"isolation enable 0 with the solver reset asserted after clk edge \d+ \(presetn alone\)"]}),
    ("isolation-on-psel", isolation_on_psel, None, FIRST_LIMIT,
     {"reset": [r"isolation enable changed [\d.]+ ns after clk edge \d+"]}),
    ("isolation-stuck", isolation_stuck, None, "+error_limit=2",
     {"reset": [r"isolation still 1 8 clk edges after the solver reset was released",
                r"STATUS 0x\w+ shows the solver ready with the isolation enable 1"]}),
    ("data-clamp-open", data_clamp_open, None, "",
     {"reset": [r"clamp \S+ \(det_data\[0\]\) gives x with the isolation enable 1 after clk edge \d+",
                r"clamp \S+ \(det_data\[0\]\) gives 1 with the isolation enable 1 after clk edge \d+",
                r"RESET CYCLE FAIL: 2 errors"]}),
    ("data-clamp-unknown", data_clamp_unknown, None, FIRST_LIMIT,
     {"reset": [r"clamp \S+ \(det_data\[0\]\) gives x with the isolation enable 1 after clk edge \d+"]}),
    ("valid-through-or", valid_through_or, None, "",
     {"reset": [r"the solver's det_valid reaches fail_case_cell0 \(OR2x2_ASAP7_75t_R\), which is no AND or NOR clamp"]}),

    # POWER.on written 0 during a job, the power-cycle bench
    ("pmic-req-on-power", pmic_req_on_power, None, FIRST_LIMIT,
     {"power": [r"pmic_req fell with 0 result words taken, before the word of the job that ran at the power-down"]}),

    # presetn alone and the read-back after rst_n alone, on the rst_n bench
    ("pmic-req-on-presetn", pmic_req_on_presetn, None, FIRST_LIMIT,
     {"reset": [r"pmic_req changed to 0 while presetn alone was low"]}),
    ("irq-enable-kept-on-presetn", irq_enable_kept_on_presetn, None, FIRST_LIMIT,
     {"reset": [r"IRQ_ENABLE 0x8 after presetn alone \(during a job\), not 0x0"]}),
    ("results-cleared-on-presetn", results_cleared_on_presetn, None, FIRST_LIMIT,
     {"reset": [r"RESULTS 0x0 after presetn alone \(during a job\), not 0x1"]}),
    ("repeat-not-counted", repeat_not_counted, None, FIRST_LIMIT,
     {"reset": [r"REPEATED 0x0 before rst_n reset 3, not 0x1"]}),
    ("cycles-select-zero", cycles_select_zero, None, FIRST_LIMIT,
     {"reset": [r"CYCLES_SELECT 0x0 before rst_n reset 3, where a count of the last job was due"]}),
    ("repeated-kept-on-rst-n", repeated_kept_on_rst_n, None, FIRST_LIMIT,
     {"reset": [r"REPEATED 0x1 after rst_n reset 3, not 0x0"]}),
]

# Cases of the memory derivative's gates, run on a solver that has them
CUT_GATE_CASES = [
    ("cov-cut-gate-open", covariance_cut_gate_open, None, FIRST_LIMIT,
     {bench: [rf"a solver SRAM clock was not 0 in the {ON_POWER_ON} at edges 3-18: covariance "
              r"\(u_gate_cov_mem GCLK, u_cov_mem0\.u_gate0 GCLK, u_cov_mem0\.u_cut0 rclk, u_cov_mem0\.u_cut0 wclk\)"]
      for bench in BENCHES}),
]


# RUNS
# Every run must fail, miss its bench's pass line and hold each expected line.
def run_case(case, bench, arguments, folder):
    name, edit, cases, flags, expected = case
    target, log_name, pass_line = BENCHES[bench]
    top_netlist, solver_netlist = arguments.top, arguments.solver
    if edit is not None:
        top, solver = Netlist(arguments.top), LazyNetlist(arguments.solver)
        edit(top, solver)
        if top.replacements:
            top_netlist = folder / "top.v"
            top.write(top_netlist)
        if solver.netlist is not None:
            solver_netlist = folder / "solver.v"
            solver.write(solver_netlist)
    cases_folder = "tests/cases"
    if cases is not None:
        cases_folder = folder / "cases"
        cases_folder.mkdir(exist_ok=True)
        for source in Path("tests/cases").glob("*.hex"):
            (cases_folder / source.name).write_bytes(source.read_bytes())
        cases(cases_folder)
    if isinstance(flags, dict):
        flags = flags[bench]
    # A log left by an earlier run must not be read as this one's.
    simulation = folder / bench
    shutil.rmtree(simulation, ignore_errors=True)
    command = ["make", "--no-print-directory", target, f"NETLIST_SIM={simulation}", f"TOP_NETLIST={top_netlist}",
               f"SOLVER_NETLIST={solver_netlist}", f"NETLIST_CASES={cases_folder}", f"NETLIST_SIM_FLAGS={flags}",
               f"NETLIST_SIM_THREADS={arguments.threads}"]
    # The target's own output counts too, for a case that stops it before the bench.
    start = time.time()
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    status = run.returncode
    seconds = time.time() - start
    (folder / f"make_{bench}.log").write_text(run.stdout)
    log = simulation / log_name
    text = (log.read_text() if log.exists() else "") + run.stdout
    missing = [pattern for pattern in expected[bench] if not re.search(pattern, text)]
    problems = []
    if status == 0:
        problems.append("the run passed")
    if re.search(rf"^{pass_line}$", text, re.M):
        problems.append(f"the log has '{pass_line}'")
    if not text:
        problems.append(f"no log {log}")
    problems += [f"no line matches '{pattern}'" for pattern in missing]
    first = next((line.strip() for line in text.splitlines() if re.search(expected[bench][0], line)), "")
    return name, bench, seconds, problems, first


def main():
    parser = argparse.ArgumentParser(description="Runs the netlist benches on bad inputs, each of which must fail.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--solver", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("names", nargs="*", help="cases to run, all by default")
    arguments = parser.parse_args()
    cases = CASES + (CUT_GATE_CASES if CUT_GATE in Path(arguments.solver).read_text() else [])
    known = {case[0] for case in cases}
    unknown_names = [name for name in arguments.names if name not in known]
    if unknown_names:
        sys.exit(f"fail cases: no case {', '.join(unknown_names)}")
    runs = []
    for number, case in enumerate(cases):
        if arguments.names and case[0] not in arguments.names:
            continue
        for bench in case[4]:
            folder = Path(arguments.out) / f"{number:02d}_{case[0]}_{bench}"
            folder.mkdir(parents=True, exist_ok=True)
            runs.append((case, bench, folder))
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: run_case(run[0], run[1], arguments, run[2]), runs))
    failures = 0
    for name, bench, seconds, problems, first in results:
        if problems:
            failures += 1
            print(f"NOT SEEN  {bench:5}  {name} ({seconds:.0f} s): {'; '.join(problems)}")
        else:
            print(f"failed    {bench:5}  {name} ({seconds:.0f} s): {first}")
    print(f"fail cases: {len(results) - failures} of {len(results)} runs failed as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
