#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

Compares the netlist of the routed layout (old) with the netlist of the changed RTL (new), synthesized
with the release script, and writes the edits that bring the routed database to the new function:

  remove INST                      a register of the old netlist that the new one no longer has
  cell NAME MASTER                 a gate of the new netlist with no equal in the old one
  pin NAME PIN REF                 an input of such a gate
  rewire INST PIN REF              a register, macro or output whose input changed
  note TEXT                        counts, for the log

REF is 'new NET' (the output of a new gate), 'drv INST PIN' (an existing driver, found in the database by
name), 'port NAME' or 'const 0|1'.  Names are written as the database stores them (brackets escaped).

Two nets are equal when their fan-in cones are: the same gate kinds (drive strength and buffers ignored)
over the same registers, ports and constants.  Gate names of the two differ; register names do not.  The old
side is the layout's own netlist and not its synthesis netlist, because timing repair rebuilds gates in place
under their names (a gate of the synthesis netlist can drive the complement in the layout).
"""
import argparse
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)


def lef_pins(path):
    """direction of each pin of each cell in a LEF file"""
    dirs = defaultdict(dict)
    macro = pin = None
    for line in open(path):
        tok = line.split()
        if not tok:
            continue
        if tok[0] == 'MACRO':
            macro = tok[1]
        elif tok[0] == 'PIN' and macro:
            pin = tok[1]
        elif tok[0] == 'DIRECTION' and macro and pin:
            dirs[macro][pin] = tok[1].upper()
        elif tok[0] == 'END' and len(tok) > 1 and tok[1] == pin:
            pin = None
    return dirs




def norm(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].strip()
        return name.replace('[', '\\[').replace(']', '\\]')
    return name


class Netlist:
    def __init__(self, path, dirs):
        self.cells = {}            # name -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}           # net -> (cell, pin) or ('PORT', name)
        self.loads = defaultdict(list)
        text = open(path).read()
        for kind, rng, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
            for n in names.split(','):
                n = n.strip()
                if rng:
                    hi, lo = map(int, rng[1:-1].split(':'))
                    bits = [f'{n}[{i}]' for i in range(min(hi, lo), max(hi, lo) + 1)]
                else:
                    bits = [n]
                (self.inputs if kind == 'input' else self.outputs).update(bits)
        # one instance a match, with its pins on one line or on many
        for m in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S):
            master, name, body = m.group(1), norm(m.group(2)), m.group(3)
            pins = {}
            for pm in re.finditer(r'\.(\w+)\(([^()]*)\)', body):
                net = pm.group(2).strip()
                if net.startswith('{'):
                    # a bus pin: the first element is the highest bit
                    parts = [x.strip() for x in net.strip('{} ').split(',')]
                    for i, part in enumerate(reversed(parts)):
                        pins[f'{pm.group(1)}[{i}]'] = norm(part)
                else:
                    pins[pm.group(1)] = norm(net) if net else None
            self.cells[name] = (master, pins)
        for p in self.inputs:
            self.driver[p] = ('PORT', p)
        for name, (master, pins) in self.cells.items():
            d = dirs.get(master)
            if d is None:
                raise SystemExit(f'no LEF view of {master}')
            for pin, net in pins.items():
                if net is None:
                    continue
                if d.get(pin) == 'OUTPUT':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def is_sequential(master):
    return bool(re.search(r'dfrbp|sdfrbp|dllr|dlh|slgcp|lgcp|RM_IHPSG13', master))


def base_kind(master):
    if re.match(r'sg13g2_(buf|dlygate)', master):
        return 'BUF'
    return re.sub(r'_\d+$', '', master)


class Signer:
    """structural signature of every net: an integer, equal for equal cones"""
    def __init__(self, nl, dirs):
        self.nl = nl
        self.dirs = dirs
        self.table = {}
        self.sig = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def of(self, net):
        if net is None:
            return self.intern(('NONE',))
        if net in self.sig:
            return self.sig[net]
        stack = [net]
        while stack:
            n = stack[-1]
            if n in self.sig:
                stack.pop()
                continue
            drv = self.nl.driver.get(n)
            if drv is None:
                m = re.match(r"1'b([01])", n)
                self.sig[n] = self.intern(('CONST', m.group(1)) if m else ('UNDRIVEN', n))
                stack.pop()
                continue
            cell, pin = drv
            if cell == 'PORT':
                self.sig[n] = self.intern(('PORT', pin))
                stack.pop()
                continue
            master, pins = self.nl.cells[cell]
            kind = base_kind(master)
            if is_sequential(master) or kind in ('sg13g2_tielo', 'sg13g2_tiehi'):
                key = ('TIE', kind) if 'tie' in kind else ('REG', cell, pin)
                self.sig[n] = self.intern(key)
                stack.pop()
                continue
            ins = [(p, pins[p]) for p in sorted(pins) if self.dirs[master].get(p) != 'OUTPUT']
            todo = [x for _, x in ins if x is not None and x not in self.sig]
            if todo:
                stack.extend(todo)
                continue
            if kind == 'BUF':
                self.sig[n] = self.of(ins[0][1])
            else:
                self.sig[n] = self.intern((kind, pin) + tuple((p, self.of(x)) for p, x in ins))
            stack.pop()
        return self.sig[net]


def lib_functions(path):
    """output functions of the combinational cells of a Liberty file, as Python expressions"""
    funcs = defaultdict(dict)
    cell = pin = None
    for line in open(path):
        m = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if m:
            cell = m.group(1)
            continue
        m = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if m:
            pin = m.group(1)
            continue
        m = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if m and cell and pin:
            expr = m.group(1)
            if re.search(r'IQ|int_|CLK', expr):
                continue
            expr = re.sub(r'\b0\b', 'Z', re.sub(r'\b1\b', 'O', expr))
            expr = expr.replace('!', '~').replace('*', '&').replace('+', '|')
            funcs[cell][pin] = compile(expr, cell, 'eval')
    return funcs


class Simulator:
    """the nets' values over random words given to registers, macros and ports alike in both netlists"""
    WIDTH = 256

    def __init__(self, nl, dirs, funcs, seed=1):
        self.nl = nl
        self.dirs = dirs
        self.funcs = funcs
        self.seed = seed
        self.val = {}
        self.mask = (1 << self.WIDTH) - 1

    def leaf(self, key):
        import hashlib
        h = hashlib.sha256(repr((self.seed, key)).encode()).digest() * (self.WIDTH // 256)
        return int.from_bytes(h, 'little') & self.mask

    def of(self, net):
        if net is None:
            return 0
        if net in self.val:
            return self.val[net]
        stack = [net]
        while stack:
            n = stack[-1]
            if n in self.val:
                stack.pop()
                continue
            drv = self.nl.driver.get(n)
            m = re.match(r"1'b([01])", n)
            if m:
                self.val[n] = self.mask if m.group(1) == '1' else 0
                stack.pop()
                continue
            if drv is None:
                self.val[n] = self.leaf(('UNDRIVEN', n))
                stack.pop()
                continue
            cell, pin = drv
            if cell == 'PORT':
                self.val[n] = self.leaf(('PORT', pin))
                stack.pop()
                continue
            master, pins = self.nl.cells[cell]
            if is_sequential(master):
                self.val[n] = self.leaf((cell, pin))
                stack.pop()
                continue
            fn = self.funcs.get(master, {}).get(pin)
            if fn is None:
                raise SystemExit(f'no function for {master} {pin}')
            ins = {p: x for p, x in pins.items() if self.dirs[master].get(p) != 'OUTPUT'}
            todo = [x for x in ins.values() if x is not None and x not in self.val]
            if todo:
                stack.extend(todo)
                continue
            env = {p: self.val.get(x, 0) for p, x in ins.items()}
            env['Z'] = 0
            env['O'] = self.mask
            self.val[n] = eval(fn, {}, env) & self.mask
            stack.pop()
        return self.val[net]


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument('--old', required=True)
    ap.add_argument('--new', required=True)
    ap.add_argument('--lef', action='append', required=True)
    ap.add_argument('--lib', required=True, help='Liberty file of the standard cells, for their functions')
    ap.add_argument('--layout-only', action='append', default=[],
                    help='pattern of cells and outputs that only the layout has (scan), left as they are')
    ap.add_argument('--prefix', default='eco1_')
    ap.add_argument('--match-values', action='store_true', help='reuse old nets whose random-word values match')
    ap.add_argument('--output', required=True)
    args = ap.parse_args()

    dirs = {}
    for lef in args.lef:
        dirs.update(lef_pins(lef))
    old = Netlist(args.old, dirs)
    new = Netlist(args.new, dirs)
    so = Signer(old, dirs)
    sn = Signer(new, dirs)
    sn.table = so.table          # one table, so that equal cones get equal numbers
    # Synthesis restructures logic far from the change, so a cone counts as changed when it gives other
    # values on 256 random words at the registers, macros and ports; the equivalence checks of the result
    # prove the cones that are taken as unchanged.
    funcs = lib_functions(args.lib)
    po = Simulator(old, dirs, funcs)
    pn = Simulator(new, dirs, funcs)

    # the old netlist's nets by signature, driven by a gate that is not a buffer
    by_sig = {}
    for net, drv in old.driver.items():
        if drv[0] != 'PORT' and base_kind(old.cells[drv[0]][0]) == 'BUF':
            continue
        by_sig.setdefault(so.of(net), net)

    # and by their values, where those are far from constant: a cone that synthesis built anew but
    # whose function the old netlist has already
    by_value = {}
    if args.match_values:
        for net, drv in old.driver.items():
            if drv[0] != 'PORT' and base_kind(old.cells[drv[0]][0]) == 'BUF':
                continue
            v = po.of(net)
            if 64 <= bin(v).count('1') <= Simulator.WIDTH - 64:
                by_value.setdefault(v, net)

    out = []
    made = {}
    count = defaultdict(int)

    def ref(net):
        """a reference to a net of the database with the function of this net of the new netlist"""
        if net is None:
            return None
        m = re.match(r"1'b([01])", net)
        if m:
            return f'const {m.group(1)}'
        s = sn.of(net)
        hit = by_sig.get(s)
        if hit is None:
            hit = by_value.get(pn.of(net))
            if hit is not None:
                count['nets matched by value'] += 1
        if hit is not None:
            drv = old.driver[hit]
            if drv[0] == 'PORT':
                return f'port {drv[1]}'
            return f'drv {drv[0]} {drv[1]}'
        drv = new.driver.get(net)
        if drv is None:
            raise SystemExit(f'new net {net} has no driver')
        if drv[0] == 'PORT':
            return f'port {drv[1]}'
        cell, pin = drv
        master, pins = new.cells[cell]
        if base_kind(master) == 'BUF':
            ins = [x for p, x in pins.items() if dirs[master].get(p) != 'OUTPUT']
            return ref(ins[0])
        if is_sequential(master):
            raise SystemExit(f'register {cell} of the new netlist is not in the old one')
        if cell not in made:
            name = args.prefix + cell.strip('_').replace('\\', '')
            made[cell] = name
            out.append(f'cell {name} {master}')
            count['cells added'] += 1
            for p in sorted(pins):
                if dirs[master].get(p) == 'OUTPUT':
                    continue
                out.append(f'pin {name} {p} {ref(pins[p])}')
            out.append(f'outpin {name} {pin}')
        return f'new {made[cell]} {pin}'

    # registers and macros that the change removes
    from fnmatch import fnmatchcase

    def layout_only(name):
        return any(fnmatchcase(name.replace('\\', ''), pat) for pat in args.layout_only)

    for name, (master, _) in sorted(old.cells.items()):
        if is_sequential(master) and name not in new.cells and not layout_only(name):
            out.append(f'remove {name}')
            count['registers removed'] += 1
    # inputs of registers, macros and outputs whose cone changed
    for name, (master, pins) in sorted(new.cells.items()):
        if not is_sequential(master):
            continue
        if name not in old.cells:
            raise SystemExit(f'register {name} of the new netlist is not in the old one')
        opins = old.cells[name][1]
        for p in sorted(pins):
            if dirs[master].get(p) == 'OUTPUT':
                continue
            if po.of(opins.get(p)) != pn.of(pins[p]):
                out.append(f'rewire {name} {p} {ref(pins[p])}')
                count['register inputs rewired'] += 1
    for port in sorted(new.outputs):
        if layout_only(port):
            continue
        if po.of(port if port in old.driver else None) != pn.of(port if port in new.driver else None):
            out.append(f'rewire_port {port} {ref(port)}')
            count['outputs rewired'] += 1
    for k, v in count.items():
        out.insert(0, f'note {v} {k}')
    with open(args.output, 'w') as f:
        f.write('# written by scripts/eco_cones.py\n')
        f.write('\n'.join(out) + '\n')
    for k, v in count.items():
        print(f'{k}: {v}')


if __name__ == '__main__':
    main()
