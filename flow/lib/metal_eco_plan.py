#!/usr/bin/env python3
"""Plan a metal-only ECO on the spare cells of a routed base.

usage: metal_eco_plan.py NEW.v START.v START.def SPARES.txt LIBERTY OUT.tcl REPORT.txt
       [--prefix NAME] [--inserted PATTERNS] [--avoid FILE]

The changed endpoints come from the equivalence check, as in the functional ECO's planner. Each is rectified
at one pin of the logic that feeds it alone, its own data pin included, by a function of at most four nets of
the start, mapped onto the spare gate types. Those nets match nets of the new cone on simulation vectors, to
which a solver's counterexamples are added until each patch is proved. Spare cells named in the avoid file,
where the route found no way in, are passed over.
"""

import argparse
import fnmatch
import itertools
import math
import os
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict

# the functional ECO's planner is read as a module, and leaves no compiled copy in the tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import (Design, database_name, parse_function, read_liberty, read_netlist, register_key,  # noqa: E402
                       write_boxes, write_start_copy)

RANDOM_BITS = 2048
COUNTEREXAMPLES = 12
ROUNDS = 8
MOST_INPUTS = 4
MOST_GATES = 3
CONE_DEPTH = 8
UNPROTECTED = 100.0
SOLVER_SECONDS = 600

# spare gate types: pins in order and their function on truth tables
GATE_TYPES = {
    'inv': ('sg13g2_inv_2', ['A'], lambda m, a: m ^ a),
    'buf': ('sg13g2_buf_2', ['A'], lambda m, a: a),
    'nand2': ('sg13g2_nand2_2', ['A', 'B'], lambda m, a, b: m ^ (a & b)),
    'nor2': ('sg13g2_nor2_2', ['A', 'B'], lambda m, a, b: m ^ (a | b)),
    'a21oi': ('sg13g2_a21oi_1', ['A1', 'A2', 'B1'], lambda m, a1, a2, b1: m ^ ((a1 & a2) | b1)),
    'o21ai': ('sg13g2_o21ai_1', ['A1', 'A2', 'B1'], lambda m, a1, a2, b1: m ^ ((a1 | a2) & b1)),
    'mux2': ('sg13g2_mux2_1', ['A0', 'A1', 'S'], lambda m, a0, a1, s: (s & a1) | ((m ^ s) & a0)),
}
TYPE_OF_MASTER = {master: name for name, (master, _, _) in GATE_TYPES.items()}
FLOP_MASTER = 'sg13g2_sdfrbpq_2'
TIE_MASTER = 'sg13g2_tielo'
DIODE_MASTER = 'sg13g2_antennanp'
SPARE_NAME = re.compile(r'^(spare\d+)_')


def verilog_name(net):
    if re.fullmatch(r'[A-Za-z_]\w*(\[\d+\])?', net):
        return net
    return f'\\{net} '


def clock_source(design, net):
    """The input port that a clock net comes from, through buffers and clock gates."""
    net = design.find(net)
    for _ in range(64):
        if net in design.inputs:
            return net
        if net not in design.driver:
            return None
        pins = design.instances[design.driver[net][0]][1]
        source = pins.get('CLK', pins.get('A'))
        if source is None:
            return None
        net = design.find(source)
    return None


def fail(message):
    raise SystemExit(f'metal_eco_plan: {message}')


# the spare types against the library's own functions
def check_gate_types(cells):
    mask = (1 << 64) - 1
    for name, (master, pins, function) in GATE_TYPES.items():
        output = next(pin for pin, (direction, _) in cells[master]['pins'].items() if direction == 'output')
        tree = parse_function(cells[master]['pins'][output][1])
        values = {pin: random.getrandbits(64) for pin in pins}
        if evaluate_tree(tree, values, mask) != function(mask, *(values[pin] for pin in pins)):
            fail(f'{master} does not compute what the {name} type takes')


def evaluate_tree(tree, values, mask):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'constant':
        return mask if tree[1] else 0
    if kind == 'not':
        return mask ^ evaluate_tree(tree[1], values, mask)
    left = evaluate_tree(tree[1], values, mask)
    right = evaluate_tree(tree[2], values, mask)
    return {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]


class Model:
    """One netlist as functions of shared start points, evaluated on vectors and written for the solver."""

    def __init__(self, design, tag, alias):
        self.design = design
        self.tag = tag
        self.alias = alias
        self.trees = {}
        self.terms = []

    def key(self, net):
        key = self.design.source_key(net)
        if key is None:
            return None
        kind, name, pin = key
        if kind == 'register':
            name = self.alias.get(name, name)
            if pin == 'Q_N':
                return ('register_n', name, 'Q')
        return (kind, name, pin)

    def tree(self, master, pin):
        if (master, pin) not in self.trees:
            function = self.design.cells[master]['pins'][pin][1]
            if function is None:
                fail(f'no function for {master}/{pin}')
            self.trees[(master, pin)] = parse_function(function)
        return self.trees[(master, pin)]

    def inputs_of(self, net):
        name, pin = self.design.driver[net]
        master, pins = self.design.instances[name]
        return name, master, pin, pins

    def simulate(self, nets, point_value, mask, override=None, cache=None):
        """Values of nets on the vectors; override maps (instance, pin) to a value that the pin reads."""
        cache = {} if cache is None else cache
        override = override or {}
        for root in nets:
            stack = [self.design.find(root)]
            while stack:
                net = stack[-1]
                if net in cache:
                    stack.pop()
                    continue
                key = self.key(net)
                if key is not None:
                    cache[net] = point_value(key)
                    stack.pop()
                    continue
                name, master, pin, pins = self.inputs_of(net)
                tree = self.tree(master, pin)
                needed = [pins[p] for p in pins if p != pin and (name, p) not in override and pins[p] not in cache
                          and self.design.cells[master]['pins'].get(p, ('input',))[0] == 'input']
                if needed:
                    stack.extend(needed)
                    continue
                values = {p: override[(name, p)] if (name, p) in override else cache[pins[p]]
                          for p in pins if self.design.cells[master]['pins'].get(p, ('input',))[0] == 'input'}
                cache[net] = evaluate_tree(tree, values, mask)
                stack.pop()
        return cache

    def smt(self, root, names, lines, override=None):
        """Solver terms for the net, defined into lines; start points become variables in names."""
        override = override or {}
        stack = [self.design.find(root)]
        done = {}
        while stack:
            net = stack[-1]
            if net in done:
                stack.pop()
                continue
            key = self.key(net)
            if key is not None:
                done[net] = point_term(key, names)
                stack.pop()
                continue
            name, master, pin, pins = self.inputs_of(net)
            inputs = [p for p in pins if self.design.cells[master]['pins'].get(p, ('input',))[0] == 'input']
            needed = [pins[p] for p in inputs if (name, p) not in override and pins[p] not in done]
            if needed:
                stack.extend(needed)
                continue
            values = {p: override[(name, p)] if (name, p) in override else done[pins[p]] for p in inputs}
            term = f'{self.tag}{len(self.terms)}'
            self.terms.append(net)
            lines.append(f'(define-fun {term} () Bool {smt_tree(self.tree(master, pin), values)})')
            done[net] = term
            stack.pop()
        return done[self.design.find(root)]


def point_term(key, names):
    kind, name, pin = key
    if kind == 'constant':
        return 'true' if name == "1'b1" else 'false'
    base = ('register', name, pin) if kind == 'register_n' else key
    if base not in names:
        names[base] = f'p{len(names)}'
    return f'(not {names[base]})' if kind == 'register_n' else names[base]


def smt_tree(tree, values):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'constant':
        return 'true' if tree[1] else 'false'
    if kind == 'not':
        return f'(not {smt_tree(tree[1], values)})'
    return f'({kind} {smt_tree(tree[1], values)} {smt_tree(tree[2], values)})'


def solve(lines, names):
    """A model of the assertions as start point values, or None where there is none."""
    variables = sorted(names.values(), key=lambda v: int(v[1:]))
    text = [f'(declare-const {v} Bool)' for v in variables] + lines + ['(check-sat)']
    if variables:
        text.append(f'(get-value ({" ".join(variables)}))')
    try:
        result = subprocess.run(['z3', '-in', '-smt2', f'-T:{SOLVER_SECONDS}'], input='\n'.join(text),
                                capture_output=True, text=True, timeout=SOLVER_SECONDS + 60)
    except FileNotFoundError:
        fail('the Z3 solver (z3) is not on the path, and the patches cannot be proved without it')
    except subprocess.TimeoutExpired:
        fail(f'Z3 gave no verdict within {SOLVER_SECONDS} s, so a patch is unproved')
    verdict = result.stdout.split('\n', 1)[0].strip()
    if verdict == 'unsat':
        return None
    if verdict != 'sat':
        fail(f'Z3 gave no verdict ({(result.stdout + result.stderr).strip()[:300] or "no output"}), so a patch is unproved')
    values = dict(re.findall(r'\((p\d+) (true|false)\)', result.stdout))
    return {key: values[variable] == 'true' for key, variable in names.items() if variable in values}


# smallest circuits of spare types for a truth table with don't-cares

LEVELS = {}


def circuits(target, care, count, most_gates):
    """Circuits as nested tuples (type, inputs...) over inputs ('in', k) and ('tie',), cheapest first."""
    mask = (1 << (1 << count)) - 1
    if count not in LEVELS:
        leaves = {}
        for k in range(count):
            table = sum(1 << row for row in range(1 << count) if row >> k & 1)
            leaves.setdefault(table, ('in', k))
        leaves.setdefault(0, ('tie',))
        LEVELS[count] = [leaves]
    levels = LEVELS[count]
    for cost in range(most_gates + 1):
        if cost == len(levels):
            found = {}
            for name, (_, pins, function) in GATE_TYPES.items():
                for split in itertools.product(range(cost), repeat=len(pins)):
                    if sum(split) != cost - 1:
                        continue
                    for picks in itertools.product(*(levels[c].items() for c in split)):
                        table = function(mask, *(p[0] for p in picks)) & mask
                        if table not in found and all(table not in level for level in levels):
                            found[table] = (name,) + tuple(p[1] for p in picks)
            levels.append(found)
        matches = [tree for table, tree in levels[cost].items() if (table ^ target) & care == 0]
        if matches:
            return sorted(matches, key=lambda tree: (gate_types(tree).get('mux2', 0), str(tree)))
    return []


def gate_types(tree):
    counts = defaultdict(int)
    if tree[0] in GATE_TYPES:
        counts[tree[0]] += 1
        for child in tree[1:]:
            for name, number in gate_types(child).items():
                counts[name] += number
    return counts


def tree_gates(tree):
    return sum(gate_types(tree).values())


def tree_smt(tree, terms):
    if tree[0] == 'in':
        return terms[tree[1]]
    if tree[0] == 'tie':
        return 'false'
    children = [tree_smt(child, terms) for child in tree[1:]]
    expressions = {
        'inv': lambda a: f'(not {a})',
        'buf': lambda a: a,
        'nand2': lambda a, b: f'(not (and {a} {b}))',
        'nor2': lambda a, b: f'(not (or {a} {b}))',
        'a21oi': lambda a1, a2, b1: f'(not (or (and {a1} {a2}) {b1}))',
        'o21ai': lambda a1, a2, b1: f'(not (and (or {a1} {a2}) {b1}))',
        'mux2': lambda a0, a1, s: f'(ite {s} {a1} {a0})',
    }
    return expressions[tree[0]](*children)


# places of the start, from its DEF

def read_places(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    places = {}
    components = text.split('\nCOMPONENTS', 1)[1].split('END COMPONENTS')[0]
    for component in re.finditer(r'^\s*- (\S+) (\S+)(.*?);', components, re.M | re.S):
        location = re.search(r'\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', component.group(3))
        if location:
            places[component.group(1).replace('\\', '')] = (int(location.group(1)) / units,
                                                             int(location.group(2)) / units)
    pins = text.split('\nPINS', 1)[1].split('END PINS')[0]
    for pin in re.finditer(r'- (\S+) \+ NET.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', pins, re.S):
        places['port:' + pin.group(1).replace('\\', '')] = (int(pin.group(2)) / units, int(pin.group(3)) / units)
    return places


def main():
    parser = argparse.ArgumentParser(prog='metal_eco_plan.py')
    for name in ('new', 'start', 'start_def', 'spares', 'liberty', 'out', 'report'):
        parser.add_argument(name)
    parser.add_argument('--prefix', default='metal_eco')
    parser.add_argument('--inserted', default='')
    parser.add_argument('--avoid', default='')
    arguments = parser.parse_args()
    inserted = [pattern for pattern in arguments.inserted.split(',') if pattern]
    random.seed(15)
    work = os.path.join(os.path.dirname(os.path.abspath(arguments.out)), 'metal_eco_compare')
    os.makedirs(work, exist_ok=True)

    if shutil.which('z3') is None:
        fail('the Z3 solver (z3) is not on the path, and the patches cannot be proved without it')
    cells = read_liberty(arguments.liberty)
    check_gate_types(cells)
    lane_outputs = set(re.findall(r'output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)',
                                  open('rtl/lane/jdec_lane.sv').read()))
    Design.blackbox_outputs = {'jdec_lane': lane_outputs}
    start_netlist = read_netlist(arguments.start)
    new_netlist = read_netlist(arguments.new)
    start = Design(start_netlist, cells)
    new = Design(new_netlist, cells)
    places = read_places(arguments.start_def)

    # spare clusters: their cells, free gates and tie nets, found by master and name
    clusters = {}
    for line in open(arguments.spares).read().split('\n')[1:]:
        if line.strip():
            name, x, y, clocks, placed_for = line.split()
            clusters[name] = {'x': float(x), 'y': float(y), 'clocks': clocks.split(','), 'for': placed_for,
                              'gates': defaultdict(list), 'flops': {}, 'ties': [], 'diodes': [],
                              'protected': set()}
    avoided = set()
    if arguments.avoid and os.path.exists(arguments.avoid):
        avoided = {line.strip() for line in open(arguments.avoid) if line.strip()}
    tie_nets = set()
    for name, (master, pins) in start.instances.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(1) not in clusters:
            continue
        if master == TIE_MASTER:
            tie_nets.add(start.find(pins['L_LO']))
    for name, (master, pins) in sorted(start.instances.items()):
        match = SPARE_NAME.match(name)
        if not match or match.group(1) not in clusters:
            continue
        cluster = clusters[match.group(1)]
        if name in avoided:
            continue
        inputs = [pin for pin, (direction, _) in cells[master]['pins'].items() if direction == 'input']
        tied = all(start.find(pins.get(pin, "1'b0")) in tie_nets for pin in inputs if pin in pins)
        if master in TYPE_OF_MASTER:
            outputs = [pin for pin, (direction, _) in cells[master]['pins'].items() if direction == 'output']
            if tied and not any(start.loads[start.find(pins[pin])] for pin in outputs if pin in pins):
                cluster['gates'][TYPE_OF_MASTER[master]].append(name)
        elif master == FLOP_MASTER and start.find(pins['D']) in tie_nets:
            cluster['flops'][name] = clock_source(start, pins['CLK'])
        elif master == TIE_MASTER:
            cluster['ties'].append(start.find(pins['L_LO']))
        elif master == DIODE_MASTER and start.find(pins['A']) in tie_nets:
            cluster['diodes'].append(name)

    # changed endpoints, by the equivalence check
    def compared(key):
        kind, name, pin = key
        label = name if kind == 'port' else pin
        return not any(fnmatch.fnmatchcase(label, pattern) for pattern in inserted)

    def spare(name):
        return SPARE_NAME.match(name) is not None

    start_points = {key: net for key, net in start.endpoints().items()
                    if compared(key) and not spare(key[1])}
    new_points = {key: net for key, net in new.endpoints().items() if compared(key)}
    added = sorted({key[1] for key in new_points if key not in start_points and key[0] == 'register'})
    strays = [key for key in new_points if key not in start_points and key[0] != 'register']
    if strays:
        fail(f'{strays[0]} has no counterpart in the start')
    new_registers = {register_key(name): name for name in new.instances if new.kind(name) == 'register'}
    start_registers = {register_key(name): name for name in start.instances if start.kind(name) == 'register'}

    # The start's spare cells drive nothing that the comparison reads, and are left out of it. A spare flop's
    # output runs on in its scan chain, which then reads 0.
    compare_start = os.path.join(work, 'start_used.v')
    held = []
    for name, (master, pins) in start.instances.items():
        if spare(name):
            for pin, net in pins.items():
                if cells[master]['pins'].get(pin, ('input',))[0] == 'output' and start.loads[start.find(net)]:
                    held.append(start.find(net))
    text = open(arguments.start).read()
    text = re.sub(r'\n\s*sg13g2_\w+\s+\\?spare\d+_\w+\s*\(.*?\);', '', text, flags=re.S)
    end = text.rindex('endmodule')
    with open(compare_start, 'w') as out:
        out.write(text[:end] + ''.join(f'  assign {verilog_name(net)} = 1\'b0;\n' for net in held) + text[end:])
    partners = [new_registers[key] for key in added]
    write_start_copy(os.path.join(work, 'start.v'), compare_start, new, start, partners)
    write_boxes(os.path.join(work, 'boxes.v'), [new, start])
    physical = sorted({master for design in (new, start) for name, (master, _) in design.instances.items()
                       if design.kind(name) == 'physical'})
    top = re.search(r'\bmodule\s+(\w+)', open(arguments.new).read()).group(1)
    command = [sys.executable, 'tools/eco_compare.py', os.path.join(work, 'start.v'), arguments.new,
               os.path.join(work, 'boxes.v'), arguments.liberty, os.path.join(work, 'run'), '--top', top,
               '--constant', 'scan_en=0', '--cloned-gates'] + [f'--ignore={master}' for master in physical]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f'the equivalence check gave no answer ({(result.stderr or result.stdout).strip()[-400:]})')
    print(result.stdout.strip())
    differ = set()
    for line in open(os.path.join(work, 'run', 'points.txt')):
        words = line.split()
        if words[0] == 'differ':
            differ.add(tuple(words[1:]))

    def point(key):
        kind, name, pin = key
        if kind == 'port':
            return ('port', name)
        if kind == 'register':
            return ('pin', new_registers[name], pin)
        return ('pin', name, pin)

    changed = sorted(key for key in new_points if key in start_points and point(key) in differ)
    named = {point(key) for key in new_points}
    unknown = sorted(item for item in differ - named
                     if not (item[0] == 'pin' and item[2] == 'CLK')
                     and not any(fnmatch.fnmatchcase(item[-1], pattern) for pattern in inserted))
    if unknown:
        fail(f'the check names {len(unknown)} points that the planner lacks, such as {unknown[0]}')
    for key in changed:
        if key[0] != 'register' or key[2] != 'D':
            fail(f'{key} changes, and only register data inputs may')

    # new registers on spare flops: the cluster placed for their logic, with the register's clock
    alias = {}
    flop_of = {}
    for key in added:
        name = new_registers[key]
        clock = clock_source(new, new.instances[name][1]['CLK'])
        choices = [(cluster_name, flop) for cluster_name, cluster in sorted(clusters.items())
                   if fnmatch.fnmatchcase(key, cluster['for'])
                   for flop, source in cluster['flops'].items() if source == clock]
        if not choices:
            fail(f'no free spare flop of {clock} in a cluster placed for {key}')
        cluster_name, flop = choices[0]
        del clusters[cluster_name]['flops'][flop]
        alias[register_key(flop)] = key
        flop_of[key] = (cluster_name, flop)

    new_model = Model(new, 'n', {})
    start_model = Model(start, 's', alias)

    # vectors: random, and counterexamples with their neighbours, as bits of shared start point values
    vectors = {'width': RANDOM_BITS, 'points': {}, 'extra': []}

    def point_value(key):
        kind, name, pin = key
        if kind == 'constant':
            return vectors['mask'] if name == "1'b1" else 0
        if kind == 'register_n':
            return vectors['mask'] ^ point_value(('register', name, pin))
        base = (kind, name, pin)
        if base not in vectors['points']:
            value = random.getrandbits(RANDOM_BITS)
            for offset, assignment in vectors['extra']:
                bit = assignment.get(base)
                if bit is None:
                    bit = random.getrandbits(1)
                value |= bit << offset
            vectors['points'][base] = value
        return vectors['points'][base]

    def add_vectors(assignment):
        """The assignment and each single flip of it as new vectors."""
        keys = sorted(assignment)
        for flip in [None] + keys:
            chosen = dict(assignment)
            if flip is not None:
                chosen[flip] = not chosen[flip]
            offset = vectors['width']
            vectors['width'] += 1
            vectors['extra'].append((offset, chosen))
            for base, value in vectors['points'].items():
                bit = chosen.get(base)
                if bit is None:
                    bit = random.getrandbits(1)
                vectors['points'][base] = value | (bit << offset)

    def signatures():
        vectors['mask'] = (1 << vectors['width']) - 1
        start_values = start_model.simulate([net for net in start.driver] + list(start.inputs),
                                            point_value, vectors['mask'])
        new_values = new_model.simulate([net for net in new.driver] + list(new.inputs),
                                        point_value, vectors['mask'])
        return start_values, new_values

    # each changed or new register input with its cones
    targets = []
    for key in changed:
        register = start_registers[key[1]]
        targets.append({'key': key, 'register': register, 'pin': 'D',
                        'start_net': start.find(start.instances[register][1]['D']),
                        'new_net': new.find(new_points[key])})
    for key in added:
        cluster_name, flop = flop_of[key]
        for pin in ('D', 'RESET_B'):
            targets.append({'key': ('register', key, pin), 'register': flop, 'pin': pin,
                            'start_net': start.find(start.instances[flop][1][pin]),
                            'new_net': new.find(new.instances[new_registers[key]][1][pin]), 'added': True})

    def difference_models(target, count):
        found = []
        exclusions = []
        for _ in range(count):
            names = {}
            lines = []
            old = start_model.smt(target['start_net'], names, lines)
            fresh = new_model.smt(target['new_net'], names, lines)
            lines.append(f'(assert (not (= {old} {fresh})))')
            lines.extend(exclusions)
            model = solve(lines, names)
            if model is None:
                break
            found.append(model)
            exclusions.append('(assert (not (and ' + ' '.join(
                names[k] if v else f'(not {names[k]})' for k, v in sorted(model.items())) + ')))')
        return found

    # a new register's reset must be the spare flop's own
    for target in [t for t in targets if t['pin'] == 'RESET_B']:
        if difference_models(target, 1):
            fail(f'the spare flop {target["register"]} resets apart from {target["key"][1]}')
    targets = [t for t in targets if t['pin'] != 'RESET_B']
    for target in targets:
        if not target.get('added'):
            for model in difference_models(target, COUNTEREXAMPLES):
                add_vectors(model)

    # the start's cells that feed each target alone, with their depth
    def exclusive_cone(target):
        cone = {}
        frontier = [(target['start_net'], 0)]
        owner = {(target['register'], target['pin'])}
        while frontier:
            net, depth = frontier.pop(0)
            if start_model.key(net) is not None or net not in start.driver or depth >= CONE_DEPTH:
                continue
            name, _ = start.driver[net]
            if start.kind(name) != 'logic' or name in cone:
                continue
            if any((load, pin) not in owner for load, pin in start.loads[net]):
                continue
            if net in start.output_nets:
                continue
            cone[name] = depth
            master, pins = start.instances[name]
            for pin, input_net in pins.items():
                if cells[master]['pins'].get(pin, ('input',))[0] == 'input':
                    owner.add((name, pin))
                    frontier.append((start.find(input_net), depth + 1))
        return cone

    # places and reach
    def distance(spot, other):
        return abs(spot[0] - other[0]) + abs(spot[1] - other[1])

    def net_spots(net):
        spots = []
        if net in start.driver:
            spots.append(places.get(start.driver[net][0]))
        elif net in start.inputs:
            spots.append(places.get('port:' + net))
        spots.extend(places.get(name) for name, _ in start.loads[net][:32])
        return [spot for spot in spots if spot]

    def net_distance(net, spot):
        spots = net_spots(net)
        return min(distance(s, spot) for s in spots) if spots else 1e9

    # the start nets that share a value with a net of the new cone, nearest to the target first
    def candidate_leaves(target, new_values, by_value):
        spot = places.get(target['register'])
        leaves = {}
        seen = set()
        stack = [target['new_net']]
        while stack:
            net = new.find(stack.pop())
            if net in seen or net in ("1'b0", "1'b1"):
                continue
            seen.add(net)
            value = new_values[net]
            mask = vectors['mask']
            matches = by_value.get(value, []) + by_value.get(mask ^ value, [])
            key = new_model.key(net)
            if key is not None and key[0] in ('register', 'register_n'):
                name = key[1]
                matches = [n for n in matches if start_model.key(n) and start_model.key(n)[1] == name] or matches
            usable = [n for n in matches if n not in tie_nets]
            if usable:
                best = min(usable, key=lambda n: net_distance(n, spot))
                leaves[best] = net
                continue
            if key is not None:
                continue
            name, master, pin, pins = new_model.inputs_of(net)
            for input_pin, input_net in pins.items():
                if cells[master]['pins'].get(input_pin, ('input',))[0] == 'input':
                    stack.append(input_net)
        return list(leaves)

    def pick_function(members, care, goal, values, count_mask):
        """A truth table over the members where the goal is a function of them on the care bits."""
        table = 0
        seen = 0
        for row in range(1 << len(members)):
            selected = care
            for k, member in enumerate(members):
                selected &= values[member] if row >> k & 1 else count_mask ^ values[member]
                if not selected:
                    break
            if not selected:
                continue
            ones = selected & goal
            if ones and ones != selected:
                return None
            seen |= 1 << row
            if ones:
                table |= 1 << row
        return table, seen

    def rectify(target, start_values, new_values, by_value):
        """Patches of the target as pin, members and circuit, fewest gates and shortest reach first."""
        mask = vectors['mask']
        goal = new_values[target['new_net']]
        cone = exclusive_cone(target)
        leaves = candidate_leaves(target, new_values, by_value)
        for key in added:
            flop = flop_of[key][1]
            q = start.find(start.instances[flop][1]['Q'])
            if q not in leaves:
                leaves.append(q)
        spot = places.get(target['register'])
        # pins: the register's own, then the inputs of the cone's cells, nearest the register first
        pins = [(target['register'], target['pin'], None)]
        if not target.get('added'):
            for name in sorted(cone, key=lambda n: (cone[n], n)):
                master, cell_pins = start.instances[name]
                for pin in sorted(cell_pins):
                    if cells[master]['pins'].get(pin, ('input',))[0] == 'input':
                        pins.append((name, pin, name))
        options = []
        for name, pin, cell in pins:
            read = start.find(start.instances[name][1][pin])
            if cell is None:
                care = mask
                wanted = goal
            else:
                downstream = {cell}
                changed_cells = True
                while changed_cells:
                    changed_cells = False
                    for other in cone:
                        if other in downstream:
                            continue
                        other_pins = start.instances[other][1]
                        if any(start.driver.get(start.find(net), (None,))[0] in downstream
                               for p, net in other_pins.items()
                               if cells[start.instances[other][0]]['pins'].get(p, ('input',))[0] == 'input'):
                            downstream.add(other)
                            changed_cells = True
                cache = {net: value for net, value in start_values.items()
                         if net not in start.driver or start.driver[net][0] not in downstream}
                low = start_model.simulate([target['start_net']], point_value, mask, {(name, pin): 0},
                                           dict(cache))[target['start_net']]
                high = start_model.simulate([target['start_net']], point_value, mask, {(name, pin): mask},
                                            cache)[target['start_net']]
                if (goal ^ low) & (goal ^ high):
                    continue
                # where the pin decides, it must read 1 exactly where the start's high value is wanted
                care = low ^ high
                wanted = (mask ^ goal ^ high) & care
            forbidden = set()
            if cell is not None:
                for other in downstream:
                    master, other_pins = start.instances[other]
                    forbidden.update(start.find(net) for p, net in other_pins.items()
                                     if cells[master]['pins'].get(p, ('input',))[0] == 'output')
            pool = [net for net in leaves + [read] if net not in forbidden and net not in tie_nets]
            pool = list(dict.fromkeys(pool))
            values = {net: start_values[net] for net in pool}
            for size in range(0, MOST_INPUTS + 1):
                found = False
                for members in itertools.combinations(pool, size):
                    picked = pick_function(list(members), care, wanted, values, mask)
                    if picked is None:
                        continue
                    table, seen = picked
                    for tree in circuits(table, seen, size, MOST_GATES)[:1]:
                        reach = sum(net_distance(net, spot) for net in members)
                        options.append({'pin': (name, pin), 'members': list(members), 'tree': tree,
                                        'table': table, 'seen': seen, 'gates': tree_gates(tree), 'reach': reach,
                                        'read': read})
                        found = True
                if found:
                    break
        return sorted(options, key=lambda o: (o['gates'], o['reach']))

    def prove(target, option):
        names = {}
        lines = []
        terms = [start_model.smt(member, names, lines) for member in option['members']]
        patch = tree_smt(option['tree'], terms)
        name, pin = option['pin']
        if (name, pin) == (target['register'], target['pin']):
            old = patch
        else:
            old = start_model.smt(target['start_net'], names, lines, {(name, pin): patch})
        fresh = new_model.smt(target['new_net'], names, lines)
        lines.append(f'(assert (not (= {old} {fresh})))')
        return solve(lines, names)

    patches = {}
    for round_number in range(ROUNDS):
        start_values, new_values = signatures()
        by_value = defaultdict(list)
        for net, value in start_values.items():
            if net in start.driver or net in start.inputs:
                by_value[value].append(net)
        open_targets = [t for t in targets if t['key'] not in patches]
        if not open_targets:
            break
        for target in open_targets:
            options = rectify(target, start_values, new_values, by_value)
            if not options:
                fail(f'no patch of {MOST_GATES} spare gates on {MOST_INPUTS} nets for {target["key"]}')
            for option in options[:16]:
                counterexample = prove(target, option)
                if counterexample is None:
                    patches[target['key']] = (target, option)
                    break
                add_vectors(counterexample)
            print(f'metal_eco_plan: round {round_number}, {target["key"][1]} '
                  f'{"patched" if target["key"] in patches else "open"}, {len(options)} options')
    missing = [t['key'] for t in targets if t['key'] not in patches]
    if missing:
        fail(f'no proved patch for {missing}')

    # spare gates: each patch in the nearest cluster that has its types free
    prefix = arguments.prefix
    edits = []
    report = []
    net_count = [0]
    used = defaultdict(list)

    def new_net():
        net_count[0] += 1
        return f'{prefix}_net_{net_count[0]}'

    if avoided:
        report.append(f'passed over: {" ".join(sorted(avoided))}')
    report.append(f'changed endpoints: {len(changed)}')
    for key in changed:
        report.append(f'changed {key[1]} {key[2]}')
    for key in added:
        cluster_name, flop = flop_of[key]
        report.append(f'new register {key}: {flop} ({cluster_name} at {clusters[cluster_name]["x"]:.2f} '
                      f'{clusters[cluster_name]["y"]:.2f})')

    # clusters for the patches: the order of choice that gives the shortest reach in all
    def reach_of(key, cluster):
        target, option = patches[key]
        here = (cluster['x'], cluster['y'])
        sink = places.get(option['pin'][0]) or places.get(target['register'])
        reach = distance(here, sink)
        for member in option['members']:
            reach += min((distance(here, s) for s in net_spots(member)), default=0.0)
        return reach

    # A net that reaches a cluster whose diodes are gone counts as 100 um more, so that patches spread out
    # before they go without diodes.
    def allocate(order):
        stock = {name: {t: len(g) for t, g in cluster['gates'].items()} for name, cluster in clusters.items()}
        diodes = {name: len(cluster['diodes']) for name, cluster in clusters.items()}
        chosen = {}
        total = 0.0
        for key in order:
            needs = gate_types(patches[key][1]['tree'])
            nets = len(patches[key][1]['members']) + 1

            def cost(name):
                return reach_of(key, clusters[name]) + UNPROTECTED * max(0, nets - diodes[name])

            fitting = [c for c in clusters if all(stock[c].get(t, 0) >= n for t, n in needs.items())]
            if not fitting:
                return None, math.inf
            chosen[key] = min(fitting, key=cost)
            total += cost(chosen[key])
            for t, n in needs.items():
                stock[chosen[key]][t] -= n
            diodes[chosen[key]] = max(0, diodes[chosen[key]] - nets)
        return chosen, total

    gated = sorted(key for key in patches if patches[key][1]['gates'] > 0)
    orders = itertools.permutations(gated) if len(gated) <= 7 else [gated]
    chosen, total = min((allocate(order) for order in orders), key=lambda result: result[1])
    if chosen is None:
        fail('the clusters have too few free gates of the types that the patches take')
    for key in patches:
        if key not in chosen:
            chosen[key] = min(clusters, key=lambda c: reach_of(key, clusters[c]))
    tie_loads = {net: len(start.loads[net]) for net in tie_nets}

    for key in gated + sorted(key for key in patches if key not in gated):
        target, option = patches[key]
        name, pin = option['pin']
        sink_spot = places.get(name) or places.get(target['register'])
        spots = [net_spots(member) for member in option['members']]
        cluster_name = chosen[key]
        cluster = clusters[cluster_name]
        wires = defaultdict(lambda: 0.0)

        def place_tree(tree):
            """Spare gates for the tree; returns the net of its output."""
            if tree[0] == 'in':
                return database_name(option['members'][tree[1]])
            if tree[0] == 'tie':
                return None
            gate = cluster['gates'][tree[0]].pop(0)
            used[cluster_name].append(gate)
            master, pins, _ = GATE_TYPES[tree[0]]
            output = new_net()
            for input_pin, child in zip(pins, tree[1:]):
                net = place_tree(child)
                if net is not None:
                    tie_loads[start.find(start.instances[gate][1][input_pin])] -= 1
                    edits.append(('connect', gate, input_pin, net))
            output_pin = next(p for p, (d, _) in cells[master]['pins'].items() if d == 'output')
            edits.append(('connect', gate, output_pin, output))
            report.append(f'cell {gate} {master} {cluster_name} {cluster["x"]:.2f} {cluster["y"]:.2f} for {key[1]}')
            return output

        if option['gates'] == 0:
            tie = min(cluster['ties'], key=lambda net: tie_loads[net])
            tie_loads[tie] += 1
            net = place_tree(option['tree']) or database_name(tie)
            edits.append(('connect', database_name(name), pin, net))
            report.append(f'patch {key[1]} {key[2]} at {name}/{pin}: rewired to {net}')
            continue
        output = place_tree(option['tree'])
        edits.append(('connect', database_name(name), pin, output))
        wires[output] = distance((cluster['x'], cluster['y']), sink_spot)
        for member, member_spots in zip(option['members'], spots):
            wires[database_name(member)] = min((distance((cluster['x'], cluster['y']), s) for s in member_spots),
                                               default=0.0)
        function = ', '.join(f'{k} {database_name(m)}' for k, m in enumerate(option['members']))
        report.append(f'patch {key[1]} {key[2]} at {name}/{pin} (reads {option["read"]}): {option["tree"]}, '
                      f'inputs {function}')

        # diodes of the cluster onto the nets that reach it from afar
        for net in sorted(wires, key=lambda n: -wires[n]):
            if net in cluster['protected']:
                continue
            if not cluster['diodes']:
                report.append(f'no diode left in {cluster_name} for {net} ({wires[net]:.0f} um)')
                continue
            diode = cluster['diodes'].pop(0)
            tie_loads[start.find(start.instances[diode][1]['A'])] -= 1
            cluster['protected'].add(net)
            edits.append(('connect', diode, 'A', net))
            report.append(f'diode {diode} on {net} ({wires[net]:.0f} um from {cluster_name})')

    # new registers: the spare flop's data from its patch, its output as is
    for key in added:
        report.append(f'flop {flop_of[key][1]} for {key}')

    with open(arguments.out, 'w') as out:
        out.write('# generated by flow/lib/metal_eco_plan.py from the resynthesized netlist and the base\n')
        for _, instance, pin, net in edits:
            out.write(f'lappend metal_eco_connects [list {{{instance}}} {pin} {{{net}}}]\n')
    with open(arguments.report, 'w') as out:
        out.write('\n'.join(report) + '\n')
    print('\n'.join(report))
    print(f'metal_eco_plan: {len(changed)} changed registers, {len(added)} new, '
          f'{sum(len(v) for v in used.values())} spare gates in {len(used)} clusters')


if __name__ == '__main__':
    main()
