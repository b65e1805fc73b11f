#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


# FUNCTIONS
# Each register group is matched, first rule first, against its name inside the unit
# with the generate indices removed (g_lane.u_lane.factor_a). The last rule of a unit
# takes its control registers.

DATAPATH_LANE = [
    ('Data operands (factor_a..d)', r'(.*\.)?factor_[a-d]'),
    ('Coefficients (coef_re, coef_im)', r'(.*\.)?coef_(re|im)'),
    ('Operation codes (op_*)', r'(.*\.)?op_.*'),
    ('Partial products (a..d high, low)', r'(.*\.)?[a-d]_(high|low)'),
    ('Sums (sum_re, sum_im)', r'(.*\.)?sum_(re|im)'),
    ('Results (result_re, result_im)', r'(.*\.)?result_(re|im)'),
    ('Control', r'.*'),
]

FUNCTIONS = {
    'u_jacobi': [
        ('Column caches (cache_*)', r'cache_[rv]_(re|im)'),
        ('Cache reads into the x operands (jac_x_*)', r'jac_x_(re|im)'),
        ('Load and write-back words', r'(load_cov|load_eig|cov|eig)_word|back_.*'),
        ('Operand and result pipelines', r'jac_[yz]_.*|jac_op|word_.*|product_.*|mul_phase_.*|pending.*|tag'),
        ('SRAM address and schedule', r'.*'),
    ],
    'u_pivot': [
        ('Diagonal file and read ports', r'diagonal|[ab]_next|diag_read_data'),
        ('Coefficients (cos, sin, phase)', r'(cos|sin|sin_negative)_hold|phase_(re|im)'),
        ('Gain and diagonal update', r'gain_.*|rho.*|total|half|other|sum_ab|[abpq]_hold'),
        ('CORDIC with shift, quadrant and normalization',
         r'engine_.*|phase_.*|shift.*|quadrant_.*|delta.*|g_(re|im)|active|start_select|zero_pivot|negative'),
        ('Control', r'.*'),
    ],
    'u_cov': [
        ('Accumulators (held, sum, running, addend)', r'held|sum_(re|im)|running_(re|im)|addend_(re|im)'),
        ('Forward-backward and store words', r'(forward|store)_(re|im)'),
        ('Tone buffers (buffer, a_tone, data_word, stash)', r'buffer_(re|im)|a_tone|data_word|stash_y|previous_b_upper'),
        ('Lane operands (cov_x, cov_y, cov_op)', r'cov_[xy]_(re|im)|cov_op'),
        ('Rounding and normalization', r'round_.*|size_(re|im)|largest|half_(shifted|exact)|shift|shifted_seen|normalize_.*'),
        ('Write data (cov_wr_data, diag_load_data)', r'cov_wr_data|diag_load_data'),
        ('SRAM address and schedule', r'.*'),
    ],
    'u_array': DATAPATH_LANE,
    'u_lane': DATAPATH_LANE,
    'u_scan': [
        ('Steering-vector generator (u_steer)', r'u_steer\..*'),
        ('Column entries (entry)', r'entry'),
        ('Steering coefficients (coefficient_*)', r'coefficient_(re|im)'),
        ('Magnitudes (size)', r'size'),
        ('Squarer (operand, product_*)', r'operand|product_(high|low)'),
        ('Score totals (total)', r'total'),
        ('Write data (ram_wr_data, even_score)', r'ram_wr_data|even_score'),
        ('Column copies (copy_*)', r'copy_.*'),
        ('Address, angles and schedule', r'.*'),
    ],
}

NO_REGISTER = 'No register of the unit (outputs, SRAM pins)'


# LIBERTY

LIB_CELL = re.compile(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
LIB_PIN = re.compile(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
LIB_AREA = re.compile(r'\s*area\s*:\s*"?([-+0-9.eE]+)')
LIB_DIRECTION = re.compile(r'\s*direction\s*:\s*"?(\w+)')
LIB_CLOCK = re.compile(r'\s*clock\s*:\s*"?true')
LIB_FLOP = re.compile(r'\s*ff\s*\(')
LIB_LATCH = re.compile(r'\s*latch\s*\(')
LIB_GATE = re.compile(r'\s*clock_gating_integrated_cell\s*:')


class LibCell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.kind = 'logic'


def open_text(path):
    try:
        with open(path, 'rb') as handle:
            magic = handle.read(2)
    except OSError as error:
        raise InputError(f'{path}: {error.strerror}')
    if magic == b'\x1f\x8b':
        return gzip.open(path, 'rt')
    return open(path, 'rt')


def read_liberty(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        direction = None
        with open_text(path) as handle:
            for line in handle:
                if '/*' in line:
                    line = re.sub(r'/\*.*?\*/', '', line)
                if cell is None:
                    match = LIB_CELL.match(line)
                    if match:
                        cell = LibCell(match.group(1))
                        cell_depth = depth
                elif pin is None and depth == cell_depth + 1:
                    match = LIB_PIN.match(line)
                    if match:
                        pin = match.group(1)
                        pin_depth = depth
                        direction = None
                    elif LIB_AREA.match(line):
                        cell.area = float(LIB_AREA.match(line).group(1))
                    elif LIB_FLOP.match(line):
                        cell.kind = 'flop'
                    elif LIB_LATCH.match(line):
                        cell.kind = 'latch'
                    elif LIB_GATE.match(line):
                        cell.kind = 'gate'
                elif pin is not None and depth == pin_depth + 1:
                    match = LIB_DIRECTION.match(line)
                    if match:
                        direction = match.group(1)
                        if direction == 'input':
                            cell.inputs.add(pin)
                        elif direction == 'output':
                            cell.outputs.add(pin)
                    elif LIB_CLOCK.match(line):
                        cell.clocks.add(pin)

                depth += line.count('{') - line.count('}')
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    if cell.area is None:
                        raise InputError(f'{path}: cell {cell.name} has no area')
                    cells.setdefault(cell.name, cell)
                    cell = None
        if cell is not None or depth != 0:
            raise InputError(f'{path}: ends inside a group (truncated Liberty)')
    return cells


# NETLIST

TOKEN = re.compile(r'''
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<punct>[()\[\]{},;.:=\#])
  | (?P<other>.)
''', re.S | re.X)

DECLARATIONS = {'input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1'}


class Instance:
    __slots__ = ('type', 'name', 'pins')

    def __init__(self, type_name, name, pins):
        self.type = type_name
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise InputError(f'{path}: {error.strerror}')
        self.tokens = self.tokenize()
        self.current = next(self.tokens, None)
        self.instances = []
        self.module = None
        self.parse()

    def tokenize(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == 'space':
                continue
            if kind == 'other':
                self.fail(match.start(), f'unexpected character {match.group()!r}')
            yield kind, match.group(), match.start()

    def fail(self, offset, message):
        line = self.text.count('\n', 0, offset) + 1
        raise InputError(f'{self.path}:{line}: {message}')

    def advance(self):
        token = self.current
        if token is None:
            self.fail(len(self.text), 'file ends inside a statement (truncated netlist)')
        self.current = next(self.tokens, None)
        return token

    def expect(self, value):
        kind, text, offset = self.advance()
        if text != value:
            self.fail(offset, f'expected {value!r}, found {text!r}')
        return offset

    def identifier(self):
        kind, text, offset = self.advance()
        if kind not in ('name', 'escaped'):
            self.fail(offset, f'expected a name, found {text!r}')
        return text

    def parse(self):
        if self.current is None:
            raise InputError(f'{self.path}: empty netlist')
        self.expect('module')
        self.module = self.identifier()
        self.skip_to(';')
        while True:
            kind, text, offset = self.advance()
            if text == 'endmodule':
                break
            if text in DECLARATIONS:
                self.skip_to(';')
            elif text == 'assign':
                self.fail(offset, 'assign statements are not handled')
            elif kind in ('name', 'escaped'):
                self.instance(text, offset)
            else:
                self.fail(offset, f'unexpected {text!r}')
        if self.current is not None:
            self.fail(self.current[2], 'more than one module (the netlist must be flat)')

    def skip_to(self, value):
        while self.advance()[1] != value:
            pass

    def instance(self, type_name, offset):
        if self.current is not None and self.current[1] == '#':
            self.fail(offset, f'parameterized instance of {type_name}')
        name = self.identifier()
        pins = {}
        self.expect('(')
        while True:
            kind, text, here = self.advance()
            if text == ')':
                break
            if text == ',':
                continue
            if text != '.':
                self.fail(here, f'{name}: expected a named connection, found {text!r}')
            pin = self.identifier()
            self.expect('(')
            if self.current is not None and self.current[1] == ')':
                self.advance()
                continue
            pins[pin] = self.expression()
            self.expect(')')
        self.expect(';')
        self.instances.append(Instance(type_name, name.lstrip('\\'), pins))

    def expression(self):
        kind, text, offset = self.advance()
        if text == '{':
            nets = []
            while True:
                nets.extend(self.expression())
                kind, text, offset = self.advance()
                if text == '}':
                    return nets
                if text != ',':
                    self.fail(offset, f'expected , or }} in a concatenation, found {text!r}')
        if kind == 'number':
            return [None]
        if kind == 'escaped':
            return [text]
        if kind != 'name':
            self.fail(offset, f'expected a net, found {text!r}')
        if self.current is None or self.current[1] != '[':
            return [text]
        self.advance()
        first = int(self.number())
        last = first
        if self.current is not None and self.current[1] == ':':
            self.advance()
            last = int(self.number())
        self.expect(']')
        step = -1 if first > last else 1
        return [f'{text}[{bit}]' for bit in range(first, last + step, step)]

    def number(self):
        kind, text, offset = self.advance()
        if kind != 'number' or not text.isdigit():
            self.fail(offset, f'expected a bit index, found {text!r}')
        return text


# UNITS

def hierarchy(name):
    return name.split('.')[:-1]


def resolve_units(names, netlist):
    prefixes = set()
    for instance in netlist.instances:
        parts = hierarchy(instance.name)
        for length in range(1, len(parts) + 1):
            prefixes.add('.'.join(parts[:length]))
    resolved = []
    for name in names:
        if name in prefixes:
            resolved.append((name, name))
            continue
        found = sorted(p for p in prefixes if p.split('.')[-1] == name)
        if not found:
            raise InputError(f'{netlist.path}: no cells of unit {name}')
        if len(found) > 1:
            raise InputError(f'unit {name} is ambiguous: {", ".join(found)}')
        resolved.append((name, found[0]))
    return resolved


def unit_of(name, paths):
    best = None
    for path in paths:
        if name.startswith(path + '.') and (best is None or len(path) > len(best)):
            best = path
    return best


def group_of(name, path):
    relative = name[len(path) + 1:]
    relative = re.sub(r'\$_[A-Z0-9]+_[A-Z0-9]*_?$', '', relative)
    return re.sub(r'(\[\d+\])+$', '', relative)


def flop_enabled(name):
    match = re.search(r'\$_([A-Z]+)_[A-Z0-9]*_?$', name)
    return bool(match) and match.group(1).endswith('E')


def function_table(unit, path):
    for key in (path, unit, re.sub(r'\[\d+\]', '', path.split('.')[-1])):
        if key in FUNCTIONS:
            return FUNCTIONS[key]
    return None


def function_of(name, table):
    # A register of a sub-instance with a table of its own (u_pivot inside u_jacobi) is
    # matched against that table, so the unit's catch-all rule does not take it.
    parts = re.sub(r'\[\d+\]', '', name).split('.')
    rules, prefix, rest = table, '', '.'.join(parts)
    for depth in range(len(parts) - 2, -1, -1):
        inner = FUNCTIONS.get(parts[depth])
        if inner is not None:
            if inner is not table:
                rules, prefix = inner, parts[depth] + ': '
            rest = '.'.join(parts[depth + 1:])
            break
    for label, pattern in rules:
        if re.fullmatch(pattern, rest):
            return prefix + label
    return 'Other registers'


# CONES

class Design:
    def __init__(self, netlist, library, paths):
        self.cells = netlist.instances
        self.library = library
        self.unit = [unit_of(cell.name, paths) for cell in self.cells]
        self.drivers = {}
        self.readers = defaultdict(list)

        for index, cell in enumerate(self.cells):
            lib = library.get(cell.type)
            if lib is None:
                if self.unit[index] is not None:
                    raise InputError(f'no Liberty area for {cell.type} ({cell.name})')
                continue
            for pin, nets in cell.pins.items():
                if pin not in lib.inputs and pin not in lib.outputs:
                    raise InputError(f'{cell.name}: {cell.type} has no pin {pin}')
                for net in nets:
                    if net is None:
                        continue
                    if pin in lib.outputs:
                        if net in self.drivers:
                            raise InputError(f'net {net} has two drivers')
                        self.drivers[net] = (index, pin)
                    else:
                        self.readers[net].append((index, pin))

    def kind(self, index):
        return self.library[self.cells[index].type].kind

    def output_nets(self, index):
        lib = self.library[self.cells[index].type]
        return [net for pin in lib.outputs for net in self.cells[index].pins.get(pin, []) if net]

    def input_nets(self, index):
        lib = self.library[self.cells[index].type]
        pins = lib.inputs - lib.clocks
        return [net for pin in pins for net in self.cells[index].pins.get(pin, []) if net]


class Row:
    def __init__(self):
        self.cells = 0.0
        self.area = 0.0
        self.flops = 0
        self.enabled = 0
        self.gated = 0
        self.inverters = 0
        self.holds = 0


def breakdown(design, path):
    members = [i for i, unit in enumerate(design.unit) if unit == path]
    member_set = set(members)
    group = {}
    for index in members:
        if design.kind(index) in ('flop', 'latch'):
            group[index] = group_of(design.cells[index].name, path)

    # clock gates and the groups behind them
    gated_groups = {}
    gated_flops = set()
    for index in members:
        if design.kind(index) != 'gate':
            continue
        found = set()
        stack = [index]
        while stack:
            gate = stack.pop()
            for net in design.output_nets(gate):
                for reader, pin in design.readers.get(net, []):
                    if reader not in member_set:
                        continue
                    if reader in group:
                        found.add(group[reader])
                        gated_flops.add(reader)
                    elif design.kind(reader) == 'gate':
                        stack.append(reader)
        gated_groups[index] = frozenset(found)

    # inverters right on a flop output
    inverter_of = {}
    for index in members:
        cell = design.cells[index]
        if design.kind(index) != 'logic' or not cell.type.startswith('INV'):
            continue
        nets = design.input_nets(index)
        driver = design.drivers.get(nets[0]) if len(nets) == 1 else None
        if driver and driver[0] in group:
            inverter_of[index] = driver[0]

    # fan-in cones, by reverse propagation from the register inputs
    def direct(index):
        found = set()
        readers = []
        for net in design.output_nets(index):
            for reader, pin in design.readers.get(net, []):
                if reader not in member_set:
                    continue
                lib = design.library[design.cells[reader].type]
                if pin in lib.clocks:
                    continue
                if reader in group:
                    found.add(group[reader])
                elif reader in gated_groups:
                    found |= gated_groups[reader]
                else:
                    readers.append(reader)
        return found, readers

    cone = {}
    state = {}
    interned = {}
    for start in members:
        if start in group or start in gated_groups or start in cone:
            continue
        stack = [start]
        while stack:
            index = stack[-1]
            if index in cone:
                stack.pop()
                continue
            if index not in state:
                found, readers = direct(index)
                state[index] = (found, readers)
                for reader in readers:
                    if reader in cone:
                        continue
                    if reader in state:
                        raise InputError(f'combinational loop through {design.cells[reader].name}')
                    stack.append(reader)
                continue
            found, readers = state.pop(index)
            for reader in readers:
                found |= cone[reader]
            key = frozenset(found)
            cone[index] = interned.setdefault(key, key)
            stack.pop()

    # hold multiplexers of enabled flops without a clock gate
    outputs = defaultdict(set)
    for index in group:
        outputs[index].update(design.output_nets(index))
    for inverter, flop in inverter_of.items():
        outputs[flop].update(design.output_nets(inverter))
    hold_of = {}
    for index, name in group.items():
        if index in gated_flops or not flop_enabled(design.cells[index].name):
            continue
        own = outputs[index]
        for net in design.input_nets(index):
            driver = design.drivers.get(net)
            if driver and driver[0] in cone and own & set(design.input_nets(driver[0])):
                hold_of[driver[0]] = name

    rows = defaultdict(Row)
    for index in members:
        cell = design.cells[index]
        area = design.library[cell.type].area
        if index in group:
            row = rows[group[index]]
            row.cells += 1
            row.area += area
            row.flops += 1
            row.enabled += flop_enabled(cell.name)
            row.gated += index in gated_flops
            continue
        if index in inverter_of:
            owners = [group[inverter_of[index]]]
            rows[owners[0]].inverters += 1
        elif index in gated_groups:
            owners = sorted(gated_groups[index])
        else:
            owners = sorted(cone[index])
        if index in hold_of:
            rows[hold_of[index]].holds += 1
        if not owners:
            owners = [None]
        for owner in owners:
            rows[owner].cells += 1 / len(owners)
            rows[owner].area += area / len(owners)
    return rows, len(members)


# REPORT

def merge(rows, unit, path):
    table = function_table(unit, path)
    order = [label for label, pattern in table] if table else []
    order += [f'{key}: {label}' for key, rules in FUNCTIONS.items() if rules is not table
              for label, pattern in rules]
    functions = defaultdict(Row)
    functions[NO_REGISTER] = Row()
    assignment = {}
    for name, row in rows.items():
        if name is None:
            label = NO_REGISTER
        elif table is None:
            label = name
        else:
            label = function_of(name, table)
        assignment[name] = label
        target = functions[label]
        for field in ('cells', 'area', 'flops', 'enabled', 'gated', 'inverters', 'holds'):
            setattr(target, field, getattr(target, field) + getattr(row, field))
    if table is None:
        order = sorted((label for label in functions if label != NO_REGISTER),
                       key=lambda label: -functions[label].area)
    order = [label for label in order if label in functions]
    order += sorted(label for label in functions if label not in order and label != NO_REGISTER)
    order.append(NO_REGISTER)
    return functions, order, assignment


def format_table(title, functions, order, count):
    total = Row()
    for row in functions.values():
        for field in ('cells', 'area', 'flops', 'enabled', 'gated', 'inverters', 'holds'):
            setattr(total, field, getattr(total, field) + getattr(row, field))
    if abs(total.cells - count) > 1e-6:
        raise InputError(f'{title}: rows hold {total.cells:.3f} cells of {count}')

    header = ['Function', 'Cells', 'Flops', 'Enabled', 'Gated', 'QN inverters', 'Hold muxes',
              'Area (um2)', 'Share']
    lines = []
    for label in order + ['Total']:
        row = total if label == 'Total' else functions[label]
        share = 100.0 * row.area / total.area if total.area else 0.0
        lines.append([label, f'{round(row.cells):,}', f'{row.flops:,}', f'{row.enabled:,}',
                      f'{row.gated:,}', f'{row.inverters:,}', f'{row.holds:,}',
                      f'{row.area:,.1f}', f'{share:.1f}%'])
    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = ' '.join('=' * width for width in widths)

    def render(line):
        cells = [line[0].ljust(widths[0])] + [line[i].rjust(widths[i]) for i in range(1, len(line))]
        return ' '.join(cells).rstrip()

    text = [f'.. table:: {title}', '']
    body = [rule, render(header), rule] + [render(line) for line in lines] + [rule]
    text += ['   ' + line for line in body]
    return '\n'.join(text) + '\n'


def main():
    parser = argparse.ArgumentParser(description='Cells, flops and area of units by function.')
    parser.add_argument('netlist')
    parser.add_argument('--units', required=True, help='comma-separated unit instance names')
    parser.add_argument('--lib-files', nargs='+', required=True, help='Liberty files, gzip or plain')
    parser.add_argument('--list-groups', action='store_true',
                        help='also list every register group with its function')
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)
        library = read_liberty(options.lib_files)
        units = resolve_units([unit for unit in options.units.split(',') if unit], netlist)
        paths = [path for unit, path in units]
        design = Design(netlist, library, paths)

        for unit, path in units:
            rows, count = breakdown(design, path)
            if count == 0:
                raise InputError(f'{netlist.path}: no cells of unit {unit}')
            inner = [other for other in paths if other.startswith(path + '.')]
            title = f'``{path}``' + (f' without ``{"``, ``".join(inner)}``' if inner else '')
            functions, order, assignment = merge(rows, unit, path)
            print(format_table(title, functions, order, count))
            if options.list_groups:
                for name in sorted(assignment, key=lambda n: (n is None, n or '')):
                    row = rows[name]
                    print(f'  {name or "-":40} {row.flops:6} {row.cells:9.1f} {row.area:9.1f}  {assignment[name]}')
                print()
    except InputError as error:
        print(f'area_breakdown: {error}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
