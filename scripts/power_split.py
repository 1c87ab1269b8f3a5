#!/usr/bin/env python3
"""Where the power of a sign-off power run goes: by class, by unit, by flop activity, and clock-gating candidates."""
import argparse
import os
import re
import sys
from collections import defaultdict

CLASSES = ['flop clock part', 'flop data part', 'lockup latches', 'clock tree', 'clock gates', 'other logic',
           'SRAMs', 'leakage']
BUCKETS = [(0.0, 0.01, 'below 1%'), (0.01, 0.05, '1% to 5%'), (0.05, 0.20, '5% to 20%'),
           (0.20, float('inf'), '20% and over')]
CANDIDATE_LIMIT = 0.20
QUIET_LIMIT = 0.05
FREE_TOLERANCE = 0.005
TOP_GROUPS = 40
CLOCK_TREE_NAME = re.compile(r'(clkbuf|clkload)')
INDEX = re.compile(r'\[\d+\]')


class InputError(Exception):
    pass


# power table

def read_power(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            raise InputError(f'{path}:1: unexpected header {header}')
        for number, line in enumerate(table, 2):
            field = line.rstrip('\n').split('\t')
            if len(field) != 6:
                raise InputError(f'{path}:{number}: expected 6 fields, got {len(field)}: {line.strip()!r}')
            try:
                internal, switching, leakage, total = (float(value) for value in field[2:])
            except ValueError:
                raise InputError(f'{path}:{number}: not a number in {line.strip()!r}')
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
                raise InputError(f'{path}:{number}: total is not the sum of its parts')
            if field[0] in instances:
                raise InputError(f'{path}:{number}: instance {field[0]} listed twice')
            instances[field[0]] = (field[1], internal, switching, leakage, total)
    if not instances:
        raise InputError(f'{path}: no instances')
    return instances


def liberty_paths(power_tcl):
    text = open(power_tcl).read()
    found = re.search(r'set ::so::libs \[list ([^\]]*)\]', text)
    if not found:
        raise InputError(f'{power_tcl}: no "set ::so::libs [list ...]" line')
    return re.findall(r'"([^"]+)"', found.group(1))


# activity

ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    with open(path) as tcl:
        for number, line in enumerate(tcl, 1):
            line = line.strip()
            if not line:
                continue

            # the loop that applies the array ends the data
            if line.startswith('foreach '):
                break
            found = ACTIVITY.fullmatch(line)
            if not found:
                raise InputError(f'{path}:{number}: cannot parse {line[:120]!r}')
            key = re.sub(r'\\(.)', r'\1', found.group(1))
            try:
                activity[key] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise InputError(f'{path}:{number}: not a number in {line[:120]!r}')
    if not activity:
        raise InputError(f'{path}: no activity')
    return activity


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)


class Cell:
    def __init__(self):
        self.kind = 'logic'
        self.direction = {}
        self.clock_pins = set()
        self.function = {}
        self.state = None

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction in ('output', 'inout')]

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == 'input']


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r'/\*.*?\*/', ' ', open(path).read(), flags=re.S)
        tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != '\\']
        stack = []
        cell = None
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == '}':
                if not stack:
                    raise InputError(f'{path}: unbalanced braces')
                group = stack.pop()
                if group[0] == 'cell':
                    cell = None
                position += 1
                continue

            # group: name ( args ) {
            if tokens[position + 1:position + 2] == ['('] and token not in ('{', '}', ';', ':', ','):
                close = tokens.index(')', position)
                args = [value.strip('"') for value in tokens[position + 2:close] if value != ',']
                if tokens[close + 1:close + 2] == ['{']:
                    stack.append((token, args))
                    if token == 'cell':
                        cell = cells.setdefault(args[0], Cell())
                    elif cell and token in ('ff', 'latch'):
                        cell.kind = 'flop' if token == 'ff' else 'latch'
                        cell.state = args[0]
                    elif cell and token == 'memory':
                        cell.kind = 'memory'
                    position = close + 2
                else:
                    position = close + 1
                continue

            # attribute: name : value
            if tokens[position + 1:position + 2] == [':'] and cell and len(tokens) > position + 2:
                value = tokens[position + 2].strip('"')
                group, args = stack[-1]
                if group == 'cell' and token == 'clock_gating_integrated_cell':
                    cell.kind = 'gate'
                elif group in ('pin', 'bus') and len(stack) >= 2 and stack[-2][0] == 'cell':
                    for pin in args:
                        if token == 'direction':
                            cell.direction[pin] = value
                        elif token == 'clock' and value == 'true':
                            cell.clock_pins.add(pin)
                        elif token == 'function':
                            cell.function[pin] = value
                position += 3
                continue
            position += 1
        if stack:
            raise InputError(f'{path}: unbalanced braces')
    return cells


# netlist

STATEMENT = re.compile(r'\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^\s(){}]*)\s*\)')
DECLARATION = re.compile(r'\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)', re.S)


def net_names(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        parts = [part.strip() for part in expression[1:-1].split(',')]
    else:
        parts = [expression]
    return [part[1:] if part.startswith('\\') else part for part in parts if part]


def read_netlist(path, cells):
    text = re.sub(r'//[^\n]*', '', open(path).read())
    instances = {}
    ports = {}
    statements = text.split(';')
    for number, statement in enumerate(statements):
        stripped = statement.strip()
        if not stripped or stripped == 'endmodule':
            continue
        if number == 0:
            if not stripped.startswith('module '):
                raise InputError(f'{path}: no module header')
            continue
        declaration = DECLARATION.fullmatch(stripped)
        if declaration:
            if declaration.group(1) == 'wire':
                continue
            names = [name.strip().lstrip('\\') for name in declaration.group(5).split(',')]
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f'{name}[{bit}]'] = declaration.group(1)
                else:
                    ports[name] = declaration.group(1)
            continue
        found = STATEMENT.fullmatch(stripped)
        if not found:
            raise InputError(f'{path}: cannot parse statement {stripped[:120]!r}')
        master, name, body = found.group(1), found.group(2).lstrip('\\'), found.group(3)
        if master not in cells:
            raise InputError(f'{path}: instance {name} of {master}, which no Liberty file holds')
        connections = {}
        for connection in CONNECTION.finditer(body):
            connections[connection.group(1)] = net_names(connection.group(2))
        if CONNECTION.sub('', body).replace(',', '').strip():
            raise InputError(f'{path}: cannot parse the connections of {name}')
        for pin in connections:
            if pin not in cells[master].direction:
                raise InputError(f'{path}: instance {name}: {master} has no pin {pin}')
        instances[name] = (master, connections)
    if not instances:
        raise InputError(f'{path}: no instances')
    return instances, ports


def net_loads(instances, ports, cells):
    loads = defaultdict(list)
    for name, direction in ports.items():
        if direction != 'input':
            loads[name].append((None, name))
    for name, (master, connections) in instances.items():
        for pin, nets in connections.items():
            for net in nets:
                if re.fullmatch(r"\d*'[bh][0-9a-fA-FxzXZ]+", net):
                    continue
                if cells[master].direction[pin] == 'input':
                    loads[net].append((name, pin))
    return loads


# classes

def clock_tree(instances, cells, loads):
    outputs = {}
    for name, (master, connections) in instances.items():
        cell = cells[master]
        if cell.kind != 'logic' or not cell.inputs():
            continue
        outputs[name] = [net for pin in cell.outputs() for net in connections.get(pin, [])]

    # a cell is in the tree when every load of its outputs is a clock pin or the input of a tree cell, and
    # loads on cells without outputs (antenna diodes) do not count
    def is_sink(load, tree):
        instance, pin = load
        if instance is None:
            return False
        cell = cells[instances[instance][0]]
        return pin in cell.clock_pins or instance in tree or not cell.outputs()

    tree = set()
    changed = True
    while changed:
        changed = False
        for name, nets in outputs.items():
            if name in tree or not nets:
                continue
            sinks = [load for net in nets for load in loads.get(net, [])]
            real = [load for load in sinks if load[0] is None or cells[instances[load[0]][0]].outputs()]
            if real and all(is_sink(load, tree) for load in sinks):
                tree.add(name)
                changed = True

    by_name = {name for name, nets in outputs.items()
               if CLOCK_TREE_NAME.match(name) or any(net.startswith('clknet') for net in nets)}
    return tree | by_name, tree, by_name


def base_name(instance):
    return instance.split('$', 1)[0]


def unit_of(instance, split_units):
    parts = re.split(r'\.(?![^\[]*\])', instance)
    if len(parts) < 2:
        return None
    if parts[0] in split_units and len(parts) > 2 and '[' in parts[1]:
        return f'{parts[0]}.{parts[1]}'
    return parts[0]


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        if abs(rows[pivot][column]) < 1e-12 * max(1.0, max(abs(v) for v in rows[pivot][:size])):
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fit_flops(flops):
    # fit in units of 1e8 transitions/s and uW to keep the normal equations well scaled
    by_cell = defaultdict(list)
    for flop in flops:
        by_cell[flop['cell']].append(flop)
    fits = {}
    for cell, members in sorted(by_cell.items()):
        matrix = [[0.0] * 3 for _ in range(3)]
        vector = [0.0] * 3
        for flop in members:
            x = (flop['clock_rate'] / 1e8, flop['q_rate'] / 1e8, 1.0)
            y = flop['dynamic'] * 1e6
            for i in range(3):
                vector[i] += x[i] * y
                for j in range(3):
                    matrix[i][j] += x[i] * x[j]
        solution = solve(matrix, vector) if len(members) >= 3 else None
        if solution is None:
            raise InputError(f'cannot fit {cell}: {len(members)} flops without enough spread of clock and Q rates')
        a, b, c = solution
        residual = [flop['dynamic'] * 1e6 - (a * flop['clock_rate'] / 1e8 + b * flop['q_rate'] / 1e8 + c)
                    for flop in members]
        mean = sum(flop['dynamic'] for flop in members) * 1e6 / len(members)
        spread = sum((flop['dynamic'] * 1e6 - mean) ** 2 for flop in members)
        square = sum(r * r for r in residual)
        fits[cell] = {'clock': a * 1e-14, 'q': b * 1e-14, 'constant': c * 1e-6, 'flops': len(members),
                      'rms': (square / len(members)) ** 0.5 * 1e-6, 'r2': 1 - square / spread if spread else 0.0}
    return fits


# candidates

def pattern_regex(pattern):
    return re.compile('.*'.join(re.escape(part) for part in pattern.split('*')))


def read_candidates(path):
    candidates = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.startswith('#'):
                continue
            field = line.rstrip('\n').split('\t')
            if len(field) != 3 or not all(value.strip() for value in field):
                raise InputError(f'{path}:{number}: expected pattern, enable and condition separated by tabs')
            candidates.append((field[0].strip(), field[1].strip(), field[2].strip()))
    if not candidates:
        raise InputError(f'{path}: no candidates')
    return candidates


def enable_duty(enable, activity):
    # a sum of terms bounds an OR of signals from above, and a difference gives A and not B where B implies A
    duty = 0.0
    pins = 0
    terms = re.split(r'\s+([+-])\s+', enable.strip())
    for sign, term in zip(['+'] + terms[1::2], terms[0::2]):
        try:
            value = float(term)
        except ValueError:
            if '*' in term:
                regex = pattern_regex(term)
                keys = [key for key in activity if regex.fullmatch(key)]
            else:
                keys = [term] if term in activity else []
            if not keys:
                raise InputError(f'enable term {term!r} matches no pin of the activity')
            value = sum(activity[key][1] for key in keys) / len(keys)
            pins += len(keys)
        if not 0.0 <= value <= 1.0:
            raise InputError(f'duty {term} is outside 0 to 1')
        duty += value if sign == '+' else -value
    if duty < -1e-9:
        raise InputError(f'enable {enable!r} gives a negative duty')
    return min(max(duty, 0.0), 1.0), pins


# analysis

def flop_activity(instances, cells, power, activity, clock_transitions):
    cycle_rate = clock_transitions / 2
    flops = []
    for name, (master, _) in instances.items():
        cell = cells[master]
        if cell.kind != 'flop':
            continue
        clock_pins = sorted(cell.clock_pins)
        q_pins = [pin for pin in cell.outputs() if cell.function.get(pin) == cell.state]
        if len(clock_pins) != 1 or len(q_pins) != 1:
            raise InputError(f'{master}: expected one clock pin and one output of {cell.state}')
        clock_key, q_key = f'{name}.{clock_pins[0]}', f'{name}.{q_pins[0]}'
        for key in (clock_key, q_key):
            if key not in activity:
                raise InputError(f'flop {name}: no activity for {key}')
        _, internal, switching, _, total = power[name]
        base = base_name(name)
        clock_rate = activity[clock_key][0]
        flops.append({'name': name, 'cell': master, 'base': base, 'group': INDEX.sub('[*]', base),
                      'clock_rate': clock_rate, 'q_rate': activity[q_key][0], 'q_duty': activity[q_key][1],
                      'toggle': activity[q_key][0] / cycle_rate, 'dynamic': internal + switching, 'total': total,
                      'free': abs(clock_rate - clock_transitions) <= FREE_TOLERANCE * clock_transitions})
    if not flops:
        raise InputError('no flops in the netlist')
    fits = fit_flops(flops)
    for flop in flops:
        fit = fits[flop['cell']]
        flop['clock_part'] = fit['clock'] * flop['clock_rate']
        flop['fitted'] = flop['clock_part'] + fit['q'] * flop['q_rate'] + fit['constant']
    return flops, fits


def split_classes(power, cells, flops, tree):
    sums = dict.fromkeys(CLASSES, 0.0)
    counts = dict.fromkeys(CLASSES, 0)
    by_name = {flop['name']: flop for flop in flops}
    for name, (master, internal, switching, leakage, _) in power.items():
        kind = cells[master].kind
        dynamic = internal + switching
        sums['leakage'] += leakage
        counts['leakage'] += 1
        if kind == 'flop':
            clock_part = by_name[name]['clock_part']
            sums['flop clock part'] += clock_part
            sums['flop data part'] += dynamic - clock_part
            counts['flop clock part'] += 1
            counts['flop data part'] += 1
            continue
        group = {'latch': 'lockup latches', 'gate': 'clock gates', 'memory': 'SRAMs'}.get(kind)
        if group is None:
            group = 'clock tree' if name in tree else 'other logic'
        sums[group] += dynamic
        counts[group] += 1
    return sums, counts


def assign_units(instances, cells, loads, tree, split_units):
    unit = {}
    for name, (master, _) in instances.items():
        if name in tree:
            unit[name] = '(clock tree)'
        elif unit_of(name, split_units):
            unit[name] = unit_of(name, split_units)
        elif cells[master].kind != 'logic':
            unit[name] = '(top level)'

    # cells without a unit in their name take the units that their outputs reach through other such cells, and a
    # load that is still open on the search path closes a loop and is left out
    reach = {}
    opened = set()
    for start in instances:
        if start in unit or start in reach:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if name in reach:
                stack.pop()
                continue
            opened.add(name)
            master, connections = instances[name]
            pending = []
            found = set()
            for pin in cells[master].outputs():
                for net in connections.get(pin, []):
                    for load, _ in loads.get(net, []):
                        if load is None:
                            found.add('(top level)')
                        elif load in unit:
                            if unit[load] != '(clock tree)':
                                found.add(unit[load])
                        elif load in reach:
                            found |= reach[load]
                        elif load not in opened:
                            pending.append(load)
            if pending:
                stack.extend(pending)
                continue
            reach[name] = found
            opened.discard(name)
            stack.pop()

    given = {}
    for name, found in reach.items():
        if not found:
            given[name] = '(without loads)'
        elif len(found) == 1:
            given[name] = next(iter(found))
        else:
            given[name] = '(shared by units)'
    return unit, given


def unit_rows(power, flops, unit, given):
    by_name = {flop['name']: flop for flop in flops}
    rows = defaultdict(lambda: {'flops': 0, 'quiet': 0, 'flop_power': 0.0, 'named': 0.0, 'given': 0.0})
    for name, entry in power.items():
        if name in unit:
            row = rows[unit[name]]
            row['named'] += entry[4]
        else:
            row = rows[given[name]]
            row['given'] += entry[4]
        if name in by_name:
            row['flops'] += 1
            row['quiet'] += by_name[name]['toggle'] < QUIET_LIMIT
            row['flop_power'] += entry[4]
    return rows


# output

def list_table(out, header, rows):
    out.extend(['.. list-table::', '   :header-rows: 1', ''])
    for row in [header] + rows:
        out.append(f'   * - {row[0]}')
        for value in row[1:]:
            out.append(f'     - {value}')
    out.append('')


def mw(watts):
    # the antenna diodes' small negative power must not print as -0.000
    return f'{round(watts * 1e3, 3) + 0.0:.3f}'


def share(part, whole):
    return f'{100 * part / whole:.1f}%'


def literal(name):
    return name if name.startswith('(') else f'``{name}``'


def heading(out, title):
    out.extend([title, '-' * len(title), ''])


def total(flops, key='total'):
    return sum(flop[key] for flop in flops)


def write_classes(out, power, sums, counts, tree, fits, flops, clock_transitions):
    whole = sum(entry[4] for entry in power.values())
    heading(out, 'Power by class')
    rows = [[name, f'{counts[name]:,}', mw(sums[name]), share(sums[name], whole)] for name in CLASSES]
    rows.append(['total', f'{len(power):,}', mw(sum(sums.values())), share(sum(sums.values()), whole)])
    list_table(out, ['Class', 'Instances', 'Power (mW)', 'Share'], rows)

    tree, by_net, by_name = tree
    out.append(f'The clock tree holds {len(tree):,} cells. {len(by_net):,} of them drive only clock pins or other '
               f'tree cells, and {len(by_name):,} are named ``clkbuf`` or ``clkload`` or drive a ``clknet`` net '
               f'({len(by_name - by_net):,} named cells fail the load test, and {len(by_net - by_name):,} tree '
               f'cells are not so named). Every class but leakage is internal and switching power. A driver '
               f'carries the switching power of its net, so the clock tree includes the clock pins of the flops, '
               f'and a flop includes the net on its Q.')
    out.append('')

    out.append('Each flop is split with a least-squares fit over the flops of its cell, internal plus switching '
               'power = a x clock transitions/s + b x Q transitions/s + c. The clock part is a times the flop\'s '
               'clock rate, and the data part is the rest of its internal and switching power.')
    out.append('')
    rows = []
    for cell, fit in fits.items():
        rows.append([f'``{cell}``', f'{fit["flops"]:,}', f'{fit["clock"] * 1e15:.2f}', f'{fit["q"] * 1e15:.2f}',
                     f'{fit["constant"] * 1e6:.3f}', f'{fit["clock"] * clock_transitions * 1e6:.3f}',
                     f'{fit["rms"] * 1e6:.3f}', f'{fit["r2"]:.3f}'])
    list_table(out, ['Cell', 'Flops', 'a (fJ per clock transition)', 'b (fJ per Q transition)', 'c (uW)',
                     'Clock part on a free clock (uW)', 'Residual, rms (uW)', 'R2'], rows)

    holding = sum(flop['clock_part'] * max(0.0, 1 - flop['q_rate'] / (flop['clock_rate'] / 2))
                  for flop in flops if flop['clock_rate'] > 0)
    out.append(f'Of the flop clock part, {holding * 1e3:.3f} mW ({share(holding, whole)} of the total) falls in '
               f'clock cycles in which the flop keeps its value (clock part x (1 - Q transitions per cycle of '
               f'its own clock)).')
    out.append('')

    # the fit has no term for the state of Q, on which the Liberty clock power depends
    out.append(f'The residual depends on the duty of Q. Free-running flops whose Q toggles in under '
               f'{BUCKETS[0][1]:.0%} of cycles, by the fraction of time that Q is 1:')
    out.append('')
    bands = [(0.0, 0.01, 'below 0.01'), (0.01, 0.3, '0.01 to 0.3'), (0.3, 0.7, '0.3 to 0.7'),
             (0.7, 0.99, '0.7 to 0.99'), (0.99, 1.01, '0.99 and over')]
    rows = []
    for low, high, label in bands:
        members = [flop for flop in flops if flop['free'] and flop['toggle'] < BUCKETS[0][1]
                   and low <= flop['q_duty'] < high]
        if members:
            rows.append([label, f'{len(members):,}', f'{1e6 * total(members, "dynamic") / len(members):.3f}',
                         f'{1e6 * total(members, "fitted") / len(members):.3f}'])
    list_table(out, ['Q duty', 'Flops', 'Measured, mean (uW)', 'Fitted, mean (uW)'], rows)


def write_units(out, rows):
    heading(out, 'Power by unit')
    out.append('Cells whose names carry no unit (synthesized gates, buffers of the flow) are given to the unit '
               'that all paths from their outputs reach first. Those that reach several units are shared, and '
               'the clock tree stands apart. Power is total power, leakage included.')
    out.append('')
    table = []
    for name, row in sorted(rows.items(), key=lambda item: -(item[1]['named'] + item[1]['given'])):
        table.append([literal(name), f'{row["flops"]:,}', f'{row["quiet"]:,}', mw(row['flop_power']),
                      mw(row['named']), mw(row['given']), mw(row['named'] + row['given'])])
    list_table(out, ['Unit', 'Flops', f'Flops below {QUIET_LIMIT:.0%}', 'Flop power (mW)',
                     'Cells named in unit (mW)', 'Cells given to unit (mW)', 'Total (mW)'], table)


def write_histogram(out, flops):
    heading(out, 'Flop activity')
    out.append('Flops by Q toggles per core cycle. Free flops have a clock pin that toggles every core cycle, '
               'the others are behind a clock gate or on a divided clock. Power is the flops\' total power.')
    out.append('')
    rows = []
    for low, high, label in BUCKETS + [(0.0, float('inf'), 'all')]:
        members = [flop for flop in flops if low <= flop['toggle'] < high]
        free = [flop for flop in members if flop['free']]
        other = [flop for flop in members if not flop['free']]
        rows.append([label, f'{len(free):,}', mw(total(free)), mw(total(free, 'clock_part')), f'{len(other):,}',
                     mw(total(other)), f'{len(members):,}', mw(total(members))])
    list_table(out, ['Q toggles per core cycle', 'Free flops', 'Power (mW)', 'Clock part (mW)',
                     'Gated or divided flops', 'Power (mW)', 'Flops', 'Power (mW)'], rows)


def write_groups(out, ranked):
    heading(out, 'Candidate register groups')
    out.append(f'Free flops whose Q toggles in under {CANDIDATE_LIMIT:.0%} of core cycles, grouped by name with '
               f'every index replaced by ``[*]``, largest power first.')
    out.append('')

    def row(label, members):
        return [label, f'{len(members):,}', mw(total(members)), mw(total(members, 'clock_part')),
                f'{100 * total(members, "toggle") / len(members):.2f}%']

    rows = [row(f'``{name}``', members) for name, members in ranked[:TOP_GROUPS]]
    rest = [flop for _, members in ranked[TOP_GROUPS:] for flop in members]
    if rest:
        rows.append(row(f'{len(ranked) - TOP_GROUPS:,} other groups', rest))
    every = [flop for _, members in ranked for flop in members]
    if every:
        rows.append(row(f'all {len(ranked):,} groups', every))
    list_table(out, ['Group', 'Flops', 'Power (mW)', 'Clock part (mW)', 'Mean Q rate'], rows)


def write_enables(out, chosen):
    heading(out, 'Enables of the candidate groups')
    out.append('The enable is the signal that loads the register, or for a register that loads every cycle the '
               'signal that marks when its new value is used. Its duty is the fraction of time that it is 1 in '
               'the activity, the mean over the pins that a pattern matches. A sum of terms is an upper bound '
               'for an OR, and a difference gives A and not B where B implies A. The idle fraction is 1 minus '
               'the duty. The saving is an estimate, the clock part of each free flop of the group times the '
               'idle fraction. It leaves out the clock tree\'s share and the power of the gate itself.')
    out.append('')
    rows = []
    saving_sum = 0.0
    for pattern, enable, condition, members, duty, pins in chosen:
        free = [flop for flop in members if flop['free']]
        saving = total(free, 'clock_part') * (1 - duty)
        saving_sum += saving
        source = f'``{enable}``' + (f' ({pins} pins)' if pins > 1 else '') if pins else f'constant {enable}'
        rows.append([f'``{pattern}``', f'{len(members):,} ({len(free):,} free)', mw(total(members)),
                     mw(total(free, 'clock_part')), source, f'{duty:.4f}', f'{1 - duty:.4f}', mw(saving),
                     condition])
    rows.append(['all', f'{sum(len(c[3]) for c in chosen):,}', mw(sum(total(c[3]) for c in chosen)), '', '', '', '',
                 mw(saving_sum), ''])
    list_table(out, ['Group', 'Flops', 'Power (mW)', 'Clock part (mW)', 'Enable', 'Duty', 'Idle',
                     'Saving (mW, estimate)', 'Load condition'], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--power', required=True, help="sign-off's power folder (instances.tsv, power.tcl)")
    parser.add_argument('--activity', required=True, help='activity.tcl that the power run sourced')
    parser.add_argument('--netlist', required=True, help='layout netlist of the same run (final.v)')
    parser.add_argument('--candidates', help='groups to gate: pattern, enable, load condition, tab-separated')
    parser.add_argument('--output', required=True, help='reStructuredText file to write')
    parser.add_argument('--clock', default='clk_core', help='core clock port')
    parser.add_argument('--split-units', default='u_lane_array,u_partial_sum_store',
                        help='units listed by their generate scopes (band[i], bank[i])')
    parser.add_argument('--title', default='Power by class, unit and activity')
    args = parser.parse_args()

    table_path = os.path.join(args.power, 'instances.tsv')
    tcl_path = os.path.join(args.power, 'power.tcl')
    inputs = [table_path, args.activity, args.netlist] + ([args.candidates] if args.candidates else [])
    try:
        for path in inputs + [tcl_path]:
            if not os.path.isfile(path):
                raise InputError(f'{path}: missing')
        power = read_power(table_path)
        activity = read_activity(args.activity)
        libraries = liberty_paths(tcl_path)
        for path in libraries:
            if not os.path.isfile(path):
                raise InputError(f'{path}: missing (named in power.tcl)')
        cells = read_liberty(libraries)
        instances, ports = read_netlist(args.netlist, cells)
        candidates = read_candidates(args.candidates) if args.candidates else []

        # the netlist leaves out fill cells, which have no pins
        for name, entry in power.items():
            if name not in instances and entry[0] in cells and not cells[entry[0]].direction:
                instances[name] = (entry[0], {})
        missing = sorted(set(power) ^ set(instances))
        if missing:
            raise InputError(f'{len(missing)} instances are in only one of instances.tsv and the netlist, '
                             f'first {missing[:3]}')
        if args.clock not in activity or activity[args.clock][0] <= 0:
            raise InputError(f'no transitions on the clock port {args.clock}')
        clock_transitions = activity[args.clock][0]

        flops, fits = flop_activity(instances, cells, power, activity, clock_transitions)
        loads = net_loads(instances, ports, cells)
        tree = clock_tree(instances, cells, loads)
        sums, counts = split_classes(power, cells, flops, tree[0])
        unit, given = assign_units(instances, cells, loads, tree[0], set(filter(None, args.split_units.split(','))))
        units = unit_rows(power, flops, unit, given)

        groups = defaultdict(list)
        for flop in flops:
            if flop['free'] and flop['toggle'] < CANDIDATE_LIMIT:
                groups[flop['group']].append(flop)
        ranked = sorted(groups.items(), key=lambda item: -total(item[1]))

        chosen = []
        for pattern, enable, condition in candidates:
            regex = pattern_regex(pattern)
            members = [flop for flop in flops if regex.fullmatch(flop['base'])]
            if not members:
                raise InputError(f'candidate pattern {pattern!r} matches no flop')
            chosen.append((pattern, enable, condition, members) + enable_duty(enable, activity))
    except (OSError, InputError) as error:
        print(f'power_split: FAIL: {error}', file=sys.stderr)
        return 1

    whole = sum(entry[4] for entry in power.values())
    out = [f'.. generated by scripts/power_split.py from {", ".join(inputs)}', '']
    out.extend([args.title, '=' * len(args.title), ''])
    out.append(f'The power table holds {len(power):,} instances and {whole * 1e3:.3f} mW, of which '
               f'{sum(e[1] for e in power.values()) * 1e3:.3f} mW is internal, '
               f'{sum(e[2] for e in power.values()) * 1e3:.3f} mW switching and {sums["leakage"] * 1e3:.3f} mW '
               f'leakage. A core cycle is two transitions of ``{args.clock}`` ({clock_transitions:.6g} '
               f'transitions/s). A flop is free when its clock pin is within {FREE_TOLERANCE:.1%} of that rate, '
               f'and its Q rate is Q transitions per core cycle.')
    out.append('')
    write_classes(out, power, sums, counts, tree, fits, flops, clock_transitions)
    write_units(out, units)
    write_histogram(out, flops)
    write_groups(out, ranked)
    if chosen:
        write_enables(out, chosen)

    with open(args.output, 'w') as result:
        result.write('\n'.join(out).rstrip('\n') + '\n')
    print(f'power_split: wrote {args.output}: {whole * 1e3:.3f} mW, {len(flops):,} flops, '
          f'{len(ranked):,} candidate groups, {len(chosen)} enables')
    return 0


if __name__ == '__main__':
    sys.exit(main())
