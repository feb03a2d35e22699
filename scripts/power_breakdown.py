#!/usr/bin/env python3
"""Power breakdown of one sign-off power run, by unit and by cell class.

Reads the sign-off run's report (power figures) and its per-instance power
table, the final netlist that the run read, and the Liberty files of its
cells, and writes two tables: the per-instance power summed by unit and by
cell class.

Units. A named instance belongs to the deepest listed unit that prefixes its
hierarchical name (u_front.u_dedup.* to u_dedup, u_front.* to u_front); a
named instance under no listed unit is the level's own logic. Synthesis and
the layout flow leave most gates and every inserted buffer without a unit in
its name (_12345_, fanout12, clkbuf_leaf_3_clk). Such a cell is split among
the units of the named registers, clock gates, macros and output ports that
its output reaches through other cells without a unit, in proportion to how
many of them each unit has.

Classes. Macros (an SRAM or a hardened block), clock gates (integrated clock
gating cells), flops (cells with a flip-flop or latch group in Liberty),
clock buffers and inverters (buffers and inverters whose input is on a clock
net: a clock port's net, a clock buffer's output or a clock gate's output),
hold buffers (the flow's hold repair names its cells hold*), physical cells
(fill, tap, decap, antenna; no output) and other logic.

A hardened block's power is not in the instance table: --block CELL=REPORT
gives its instances the power_mw of that block's own run, as the sign-off
power check does. The tables' sum must equal the run's power_mw within
0.05%, and every line of the instance table and every statement of the
netlist must be read, or the script exits 1.
"""

import argparse
import collections
import json
import re
import sys


class Unreadable(Exception):
    pass


def read_liberty(path, directions, kinds):
    """Pin directions and cell kinds (ff, latch, icg, comb) of a Liberty file."""
    cell = None
    depth = 0
    cell_depth = None
    pin_stack = []
    with open(path) as handle:
        content = handle.read()
    # One statement or brace to a line, whatever the file's layout.
    content = re.sub(r'/\*.*?\*/', ' ', content, flags=re.S)
    content = re.sub(r'\\\n', ' ', content)
    content = re.sub(r'([{;])', r'\1\n', content).replace('}', '\n}\n')
    for line in content.split('\n'):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
        if match and cell is None:
            cell = match.group(1)
            cell_depth = depth
            directions.setdefault(cell, {})
            kinds.setdefault(cell, 'comb')
        elif cell is not None:
            match = re.match(r'(pin|bus|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if match:
                pin_stack.append((match.group(1), match.group(2), depth))
            if re.match(r'(ff|ff_bank|latch|latch_bank)\s*\(', text):
                kinds[cell] = 'seq'
            if re.match(r'clock_gating_integrated_cell\s*:', text):
                kinds[cell] = 'icg'
            match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', text)
            if match and pin_stack and pin_stack[-1][0] in ('pin', 'bus'):
                for name in pin_stack[-1][1].split(','):
                    directions[cell][name.strip()] = match.group(1)
        depth += text.count('{') - text.count('}')
        while pin_stack and depth <= pin_stack[-1][2]:
            pin_stack.pop()
        if cell is not None and depth <= cell_depth:
            cell = None
            pin_stack = []
    if not directions:
        raise Unreadable(f'{path}: no cell')


def read_block_ports(path, directions, kinds):
    """Port directions of a hardened block from its netlist's module header."""
    module = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*module\s+(\w+)', line)
            if match:
                module = match.group(1)
                directions.setdefault(module, {})
                kinds[module] = 'block'
                continue
            match = re.match(r'\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?([\w$\\\[\]]+)\s*;', line)
            if match and module:
                directions[module][match.group(3)] = match.group(1)
            if re.match(r'\s*(wire|sg13g2_|endmodule)', line):
                break
    if not module:
        raise Unreadable(f'{path}: no module header')


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def split_nets(text):
    """Nets of one connection: a net, a bit select, a constant or a concatenation."""
    text = text.strip()
    if text == '':
        return []
    if text.startswith('{'):
        if not text.endswith('}'):
            raise Unreadable(f'concatenation {text[:60]}')
        inner = text[1:-1]
        return [net for part in inner.split(',') for net in split_nets(part)]
    if re.match(r"^\d+'[bhd][0-9a-fA-FxzXZ]+$", text):
        return []
    return [clean(text)]


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: [nets]}), and its ports."""
    with open(path) as handle:
        body = handle.read()
    body = re.sub(r'//[^\n]*', '', body)
    statements = body.split(';')
    instances = {}
    ports = {}
    in_module = False
    for statement in statements:
        text = ' '.join(statement.split())
        if not text:
            continue
        if text.startswith('module '):
            in_module = True
            continue
        if text == 'endmodule':
            in_module = False
            continue
        if not in_module:
            raise Unreadable(f'statement outside a module: {text[:80]}')
        match = re.match(r'^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$', text)
        if match:
            name = clean(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = match.group(1)
            else:
                ports[name] = match.group(1)
            continue
        if re.match(r'^wire\s', text):
            continue
        if text.startswith('endmodule'):
            text = text[len('endmodule'):].strip()
            in_module = False
            if not text:
                continue
        match = re.match(r'^assign\s+(.+?)\s*=\s*(.+)$', text)
        if match:
            # A feedthrough: the left side is driven by the right.
            instances[f'assign:{match.group(1)}'] = ('assign', {'A': split_nets(match.group(2)),
                                                                'X': split_nets(match.group(1))})
            continue
        match = re.match(r'^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', text)
        if not match:
            raise Unreadable(f'netlist statement: {text[:80]}')
        cell, name, conns = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', conns):
            pins[pin] = split_nets(net)
        if conns.strip() and not pins:
            raise Unreadable(f'connections of {name}: {conns[:80]}')
        instances[name] = (cell, pins)
    if not instances:
        raise Unreadable(f'{path}: no instance')
    return instances, ports


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            raise Unreadable(f'{path}: header {header}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise Unreadable(f'{path}:{number}: {len(fields)} fields')
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Unreadable(f'{path}:{number}: {line.strip()[:80]}')
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Unreadable(f'{path}: no instance')
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--report', required=True, help="the sign-off run's report.json")
    parser.add_argument('--instances', required=True, help='power/instances.tsv of that run')
    parser.add_argument('--netlist', required=True, help='the final netlist that the run read')
    parser.add_argument('--liberty', action='append', required=True, help='Liberty of the cells and SRAMs')
    parser.add_argument('--block', action='append', default=[],
                        help='CELL=NETLIST=REPORT: a hardened block, its netlist and its own run')
    parser.add_argument('--clock', action='append', required=True, help='clock ports')
    parser.add_argument('--units', required=True, help='comma-separated unit paths')
    parser.add_argument('--level', required=True, help="the level's name, for its own logic")
    parser.add_argument('--out', help='also write the tables here')
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        figures = report['figures']
        power_mw = figures['power_mw']
        rows = read_instances(args.instances)
        directions, kinds = {}, {}
        for path in args.liberty:
            read_liberty(path, directions, kinds)
        block_mw = {}
        for spec in args.block:
            parts = spec.split('=')
            if len(parts) != 3:
                raise Unreadable(f'--block {spec}')
            read_block_ports(parts[1], directions, kinds)
            block_mw[parts[0]] = json.load(open(parts[2]))['figures']['power_mw']
        instances, ports = read_netlist(args.netlist)
    except (Unreadable, KeyError, OSError, json.JSONDecodeError) as error:
        print(f'power_breakdown: cannot read: {error}', file=sys.stderr)
        return 1

    units = sorted(args.units.split(','), key=lambda unit: -len(unit))
    own = f'{args.level} (own)'

    def unit_of(name):
        for unit in units:
            if name == unit or name.startswith(unit + '.'):
                return unit.split('.')[-1]
        return None

    # Drivers and loads of each net
    drivers = {}
    loads = collections.defaultdict(list)
    problems = []
    for name, (cell, pins) in instances.items():
        if cell == 'assign':
            for net in pins['X']:
                drivers[net] = name
            for net in pins['A']:
                loads[net].append((name, 'A'))
            continue
        if cell not in directions:
            problems.append(f'cell {cell} of {name} has no Liberty or netlist')
            continue
        for pin, nets in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                problems.append(f'pin {cell}/{pin} has no direction')
                continue
            for net in nets:
                if direction == 'output':
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    physical = re.compile(r'sg13g2_(fill|decap|antenna|tap)')
    for name, (cell, _values) in rows.items():
        # The netlist leaves out fill, tap and antenna cells.
        if name not in instances and not physical.match(cell):
            problems.append(f'instance {name} of the power table is not in the netlist')
    for name, (cell, pins) in instances.items():
        if cell != 'assign' and name not in rows:
            problems.append(f'instance {name} of the netlist has no power')
    if problems:
        for problem in problems[:20]:
            print(f'power_breakdown: {problem}', file=sys.stderr)
        print(f'power_breakdown: {len(problems)} lines not read', file=sys.stderr)
        return 1

    def is_buffer(cell):
        return bool(re.match(r'sg13g2_(buf|inv|clkbuf|clkinv)_\d+$', cell))

    # Clock nets: a clock port's net, then through buffers, inverters and gates
    clock_nets = set(args.clock)
    frontier = list(args.clock)
    clock_cells = set()
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if is_buffer(cell) and name not in clock_cells:
                clock_cells.add(name)
                outputs = [n for p, ns in instances[name][1].items()
                           if directions[cell].get(p) == 'output' for n in ns]
            elif kinds.get(cell) == 'icg' and pin == 'CLK':
                outputs = [n for p, ns in instances[name][1].items()
                           if directions[cell].get(p) == 'output' for n in ns]
            elif cell == 'assign':
                outputs = instances[name][1]['X']
            else:
                continue
            for out in outputs:
                if out not in clock_nets:
                    clock_nets.add(out)
                    frontier.append(out)

    def class_of(name, cell):
        kind = kinds.get(cell)
        if kind == 'block' or cell.startswith('RM_IHPSG13'):
            return 'macros'
        if kind == 'icg':
            return 'clock gates'
        if kind == 'seq':
            return 'flops'
        if name in clock_cells:
            return 'clock buffers and inverters'
        if name.startswith('hold'):
            return 'hold buffers'
        if physical.match(cell):
            return 'physical cells'
        return 'other logic'

    # Units: named instances first, then the reach of every other cell
    named = {}
    for name, (cell, pins) in instances.items():
        if cell == 'assign':
            continue
        unit = unit_of(name)
        if unit is not None:
            named[name] = unit
        elif kinds.get(cell) in ('seq', 'icg', 'block') or cell.startswith('RM_IHPSG13'):
            named[name] = own

    output_ports = {port for port, direction in ports.items() if direction == 'output'}
    reach_memo = {}

    def reach(name):
        """Named endpoints (as a frozenset) that the output of name reaches."""
        if name in reach_memo:
            return reach_memo[name]
        reach_memo[name] = frozenset()
        found = set()
        stack = [name]
        visiting = {name}
        result = set()
        # Iterative walk: unit-less cells pass their loads on.
        while stack:
            current = stack.pop()
            cell, pins = instances[current]
            if cell == 'assign':
                outs = pins['X']
            else:
                outs = [n for p, ns in pins.items() if directions[cell].get(p) == 'output' for n in ns]
            for net in outs:
                if net in output_ports:
                    result.add(('port', net))
                for load, _pin in loads.get(net, []):
                    if load in named:
                        result.add(('inst', load))
                    elif load in reach_memo and load not in visiting:
                        result |= reach_memo[load]
                    elif load not in visiting:
                        visiting.add(load)
                        stack.append(load)
        reach_memo[name] = frozenset(result)
        return reach_memo[name]

    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    unit_class = collections.defaultdict(float)
    total = [0.0, 0.0, 0.0, 0.0]
    for name, (cell, values) in rows.items():
        values = list(values)
        if cell in block_mw:
            values = [0.0, 0.0, 0.0, block_mw[cell] / 1000.0]
        klass = class_of(name, cell)
        if klass == 'physical cells':
            shares = {'(physical cells)': 1.0}
        elif name in named:
            shares = {named[name]: 1.0}
        elif False:
            shares = {'(physical cells)': 1.0}
        else:
            ends = reach(name)
            counts = collections.Counter()
            for kind, end in ends:
                counts[named[end] if kind == 'inst' else own] += 1
            if not counts:
                shares = {'(reaches no register)': 1.0}
            else:
                whole = sum(counts.values())
                shares = {unit: count / whole for unit, count in counts.items()}
        for index in range(4):
            total[index] += values[index]
        entry = by_class[klass]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index]
        for unit, share in shares.items():
            entry = by_unit[unit]
            entry[0] += share
            for index in range(4):
                entry[index + 1] += values[index] * share
            unit_class[(unit, klass)] += values[3] * share

    total_mw = total[3] * 1000.0
    lines = []
    lines.append(f"Power breakdown of {args.level}: power_mw {power_mw:.3f} in the run's report, "
                 f"{total_mw:.3f} summed here")
    lines.append(f"workload_ns {figures.get('workload_ns')}, period_ns {figures.get('period_ns')}")
    for key in ('internal', 'switching', 'leakage', 'clock', 'sequential', 'combinational', 'macro'):
        lines.append(f"  {key}_power_mw {figures[key + '_power_mw']:.3f}")
    classes = ['clock buffers and inverters', 'clock gates', 'flops', 'hold buffers', 'macros',
               'other logic', 'physical cells']
    lines.append('')
    short = ['clock tree', 'gates', 'flops', 'hold', 'macros', 'logic', 'physical']
    lines.append(f"{'unit':28s} {'cells':>8s} {'mW':>8s} {'share':>6s}  " +
                 '  '.join(f'{c:>10s}' for c in short))
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1][4]):
        mw = entry[4] * 1000.0
        lines.append(f'{unit:28s} {entry[0]:8.0f} {mw:8.3f} {mw / total_mw * 100:5.1f}%  ' +
                     '  '.join(f'{unit_class[(unit, c)] * 1000.0:10.3f}' for c in classes))
    lines.append('')
    lines.append(f"{'class':28s} {'cells':>8s} {'mW':>8s} {'share':>6s} {'internal':>9s} "
                 f"{'switching':>9s} {'leakage':>9s}")
    for klass in classes:
        entry = by_class.get(klass, [0, 0.0, 0.0, 0.0, 0.0])
        mw = entry[4] * 1000.0
        lines.append(f'{klass:28s} {entry[0]:8d} {mw:8.3f} {mw / total_mw * 100:5.1f}% '
                     f'{entry[1] * 1000:9.3f} {entry[2] * 1000:9.3f} {entry[3] * 1000:9.4f}')
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write(text)
    if abs(total_mw - power_mw) > 0.0005 * power_mw:
        print(f'power_breakdown: the tables sum to {total_mw:.4f} mW, the run gave {power_mw:.4f} mW',
              file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
