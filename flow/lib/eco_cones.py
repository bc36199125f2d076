#!/usr/bin/env python3
"""Plan a functional ECO: compare a resynthesized netlist with a routed database's netlist and write the
edits that copy the changed and new registers' fan-in cones into the database.

usage: eco_cones.py NEW.v START.v START.def LIBERTY OUT.tcl REPORT.txt [--prefix NAME] [--inserted PATTERNS]

PATTERNS (comma separated, such as scan_in*,scan_out*) name the ports and macro pins of logic that the layout
inserted and the RTL lacks, which are left out of the comparison.

Every endpoint (register data and reset input, output port, macro input) is evaluated on random values of
the start points (register outputs, macro outputs, input ports) in both netlists, and then compared by the
equivalence check, with registers paired by name, macros compared at their pins and scan_en held at 0. A
difference that random values show and the check passes stops the planner. An endpoint whose function
differs, and every register that the start lacks, takes the cone of the new netlist, down to the nets that
both netlists share. Buffers and inverter pairs of the start are seen through. The edits are
written as Tcl lists for the layout stage, which applies them, sweeps the dead gates and places the cells.
"""

import fnmatch
import math
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

ROUNDS = 4
WIDTH = 256
MASK = (1 << WIDTH) - 1

CLOCK_LEAF_LIMIT = 8
LEAF_REACH = 80.0
ADDED_LOADS = 8


# liberty: pins, directions and output functions of every cell

def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find('{', index)
            close = text.find('}', index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        body = text[start:index]
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
            pin_name = pin.group(1)
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk.split('timing')[0])
            pins[pin_name] = (direction.group(1) if direction else 'input', function.group(1) if function else None)
        sequential = bool(re.search(r'\n\s*(ff|latch|statetable)\s*\(', body))
        dont_use = bool(re.search(r'dont_use\s*:\s*true', body))
        cells[name] = {'pins': pins, 'sequential': sequential, 'dont_use': dont_use}
    return cells


def parse_function(expression):
    """A Liberty function as a tree of ('not', x), ('and', a, b), ('or', a, b), ('xor', a, b), ('pin', name)
    and ('constant', 0 or 1)."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'&*|+^()]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == '!':
            value = ('not', primary())
        elif token == '(':
            value = either()
            take()
        elif token in ('0', '1'):
            value = ('constant', int(token))
        else:
            value = ('pin', token)
        while peek() == "'":
            take()
            value = ('not', value)
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ('|', '+', '^', ')'):
            if peek() in ('&', '*'):
                take()
            value = ('and', value, primary())
        return value

    def exclusive():
        value = product()
        while peek() == '^':
            take()
            value = ('xor', value, product())
        return value

    def either():
        value = exclusive()
        while peek() in ('|', '+'):
            take()
            value = ('or', value, exclusive())
        return value

    return either()


def python_form(tree):
    kind = tree[0]
    if kind == 'pin':
        return f'v["{tree[1]}"]'
    if kind == 'constant':
        return 'M' if tree[1] else '0'
    if kind == 'not':
        return f'(M ^ {python_form(tree[1])})'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({python_form(tree[1])} {operator} {python_form(tree[2])})'


def compile_function(expression):
    return python_form(parse_function(expression))


# structural verilog: instances with pin to net-bit connections, ports and assigns

def tokenize(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]", text)


def read_netlist(path):
    tokens = tokenize(open(path).read())
    ranges = {}
    inputs, outputs = [], []
    instances = {}
    assigns = []
    index = 0

    def name_of(token):
        return token[1:] if token.startswith('\\') else token

    def expression():
        """Net bits of a connection, most significant first."""
        nonlocal index
        token = tokens[index]
        if token == '{':
            index += 1
            bits = []
            while tokens[index] != '}':
                if tokens[index] == ',':
                    index += 1
                    continue
                bits.extend(expression())
            index += 1
            return bits
        if "'" in token:
            index += 1
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace('_', '')
            number = int(digits, {'b': 2, 'h': 16, 'd': 10}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = name_of(token)
        index += 1
        if index < len(tokens) and tokens[index] == '[':
            bit = int(tokens[index + 1])
            if tokens[index + 2] == ':':
                low = int(tokens[index + 3])
                index += 5
                step = -1 if bit >= low else 1
                return [f'{name}[{b}]' for b in range(bit, low + step, step)]
            index += 3
            return [f'{name}[{bit}]']
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f'{name}[{b}]' for b in range(high, low + step, step)]
        return [name]

    while index < len(tokens):
        token = tokens[index]
        if token in ('module', 'endmodule'):
            if token == 'module':
                while tokens[index] != ';':
                    index += 1
            index += 1
        elif token in ('input', 'output', 'wire', 'inout'):
            index += 1
            span = None
            if tokens[index] == '[':
                span = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ';':
                if tokens[index] != ',':
                    name = name_of(tokens[index])
                    if span:
                        ranges[name] = span
                    if token in ('input', 'output'):
                        bits = [f'{name}[{b}]' for b in range(min(span), max(span) + 1)] if span else [name]
                        (inputs if token == 'input' else outputs).extend(bits)
                index += 1
            index += 1
        elif token == 'assign':
            index += 1
            left = expression()
            index += 1
            right = expression()
            index += 1
            assigns.extend(zip(left, right))
        else:
            master = token
            name = name_of(tokens[index + 1])
            index += 3
            pins = {}
            while tokens[index] != ')':
                if tokens[index] == '.':
                    pin = tokens[index + 1]
                    index += 3
                    if tokens[index] == ')':
                        bits = []
                    else:
                        bits = expression()
                    index += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(reversed(bits)):
                            pins[f'{pin}[{offset}]'] = bit
                else:
                    index += 1
            index += 2
            instances[name] = (master, pins)
    return {'inputs': inputs, 'outputs': outputs, 'instances': instances, 'assigns': assigns}


def database_name(name):
    """A name as the database keeps it: a flattened hierarchical name has its brackets escaped."""
    if '.' in name and '\\[' not in name:
        return name.replace('[', '\\[').replace(']', '\\]')
    return name


def register_key(name):
    return name.split('$')[0]


def generated_name(name):
    return re.fullmatch(r'_\d+_', name) is not None


class Design:
    """Connectivity and evaluation of one netlist."""

    def __init__(self, netlist, cells):
        self.cells = cells
        self.instances = netlist['instances']
        self.inputs = netlist['inputs']
        self.outputs = netlist['outputs']
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in netlist['assigns']:
            alias[find(left)] = find(right)
        self.find = find
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                net = find(net)
                pins[pin] = net
                if cell is None:
                    direction = 'output' if self.blackbox_output(master, pin) else 'input'
                else:
                    direction = cell['pins'].get(pin, ('input', None))[0]
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.output_nets = {find(net) for net in self.outputs}

    blackbox_outputs = {}

    def blackbox_output(self, master, pin):
        return box_output(master, pin.split('[')[0])

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.cells.get(master)
        if cell is None:
            return 'macro'
        if cell['sequential']:
            return 'register'
        if not any(direction == 'output' for direction, _ in cell['pins'].values()):
            return 'physical'
        return 'logic'

    def endpoints(self):
        """Register data and reset inputs, macro inputs and output ports, with their nets."""
        points = {}
        for name, (master, pins) in self.instances.items():
            kind = self.kind(name)
            if kind == 'register':
                key = register_key(name)
                for pin in ('D', 'RESET_B', 'GATE'):
                    if pin in pins:
                        points[('register', key, pin)] = pins[pin]
            elif kind == 'macro':
                for pin, net in pins.items():
                    if not self.blackbox_output(master, pin):
                        points[('macro', name, pin)] = net
        for port in self.outputs:
            points[('port', port, '')] = self.find(port)
        return points

    def source_key(self, net):
        """The start point that drives a net, or None behind logic."""
        net = self.find(net)
        if net in ("1'b0", "1'b1"):
            return ('constant', net, '')
        if net in self.inputs:
            return ('port', net, '')
        if net not in self.driver:
            return ('open', net, '')
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind == 'register':
            return ('register', register_key(name), pin)
        if kind == 'macro':
            return ('macro', name, pin)
        return None

    def evaluate(self, values, nets):
        """Values of the given nets, with start points taken from values (random where missing)."""
        cache = {}
        functions = {}

        def value_of(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in cache:
                    stack.pop()
                    continue
                key = self.source_key(current)
                if key is not None:
                    cache[current] = start_value(key)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                cell = self.cells[master]
                missing = [pins[p] for p, (direction, _) in cell['pins'].items()
                           if direction == 'input' and p in pins and pins[p] not in cache]
                if missing:
                    stack.extend(missing)
                    continue
                v = {p: cache[pins[p]] for p, (direction, _) in cell['pins'].items()
                     if direction == 'input' and p in pins}
                function = cell['pins'][pin][1]
                if function is None:
                    raise RuntimeError(f'eco_cones: no function for {master}/{pin}')
                code = functions.get((master, pin))
                if code is None:
                    code = compile(compile_function(function), master, 'eval')
                    functions[(master, pin)] = code
                cache[current] = eval(code, {'M': MASK}, {'v': v}) & MASK
                stack.pop()
            return cache[net]

        def start_value(key):
            kind, name, pin = key
            if kind == 'constant':
                return MASK if name == "1'b1" else 0
            if kind == 'register' and pin == 'Q_N':
                return MASK ^ start_value((kind, name, 'Q'))
            if kind == 'register':
                pin = 'Q'
            key = (kind, name, pin)
            if key not in values:
                values[key] = random.getrandbits(WIDTH)
            return values[key]

        return {net: value_of(net) for net in nets}


def box_output(master, pin):
    """Whether a macro's pin drives: the memories' read data, and the outputs listed for a block."""
    if master.startswith('RM_IHPSG13_'):
        return pin in ('A_DOUT', 'B_DOUT')
    return pin in Design.blackbox_outputs.get(master, set())


def write_boxes(path, designs):
    """Empty modules for the macros, with the pins that the netlists connect."""
    ports = defaultdict(dict)
    for design in designs:
        for name, (master, pins) in design.instances.items():
            if design.kind(name) != 'macro':
                continue
            for pin in pins:
                base, _, bit = pin.partition('[')
                ports[master].setdefault(base, set()).add(int(bit[:-1]) if bit else None)
    with open(path, 'w') as out:
        for master in sorted(ports):
            out.write(f'(* blackbox *)\nmodule {master}({", ".join(sorted(ports[master]))});\n')
            for base, bits in sorted(ports[master].items()):
                if None in bits and len(bits) > 1:
                    raise SystemExit(f'eco_cones: {master}/{base} is connected both as a bit and as a bus')
                direction = 'output' if box_output(master, base) else 'input'
                span = '' if bits == {None} else f'[{max(bits)}:0] '
                out.write(f'  {direction} {span}{base};\n')
            out.write('endmodule\n')


def write_start_copy(path, start_path, new, start, names):
    """The start netlist with a register for each named register of the new netlist that it lacks.

    The equivalence check pairs registers by name and leaves undecided every point that reads an unpaired
    register, so each new register gets a partner here that holds its own value and that nothing reads. Its
    output is then a free input to both sides, as the register is to the new netlist's cones."""
    lines = []
    for index, name in enumerate(names):
        master, pins = new.instances[name]
        outputs = [pin for pin, (direction, _) in new.cells[master]['pins'].items()
                   if direction == 'output' and pin in pins]
        connections = {pin: f'eco_partner_{index}_{pin}' for pin in outputs}
        for pin, net in pins.items():
            if pin in connections:
                continue
            if pin == 'D':
                connections[pin] = connections[outputs[0]]
            elif new.find(net) in new.inputs and new.find(net) in start.inputs:
                connections[pin] = new.find(net)
            else:
                connections[pin] = "1'b1"
        for pin in outputs:
            lines.append(f'  wire {connections[pin]};')
        listed = ', '.join(f'.{pin}({net})' for pin, net in sorted(connections.items()))
        lines.append(f'  {master} \\{name} ({listed});')
    text = open(start_path).read()
    end = text.rindex('endmodule')
    with open(path, 'w') as out:
        out.write(text[:end] + '\n'.join(lines) + '\n' + text[end:])


def differing_endpoints(new, start, new_path, start_path, liberty_path, work, keys, cloned=False):
    """The given endpoints of the new netlist whose functions differ from the start's, by the equivalence
    check with registers paired by name and scan held off."""
    os.makedirs(work, exist_ok=True)
    new_registers = {register_key(name): name for name in new.instances if new.kind(name) == 'register'}
    start_keys = {register_key(name) for name in start.instances if start.kind(name) == 'register'}
    partners = sorted(name for key, name in new_registers.items() if key not in start_keys)
    write_start_copy(os.path.join(work, 'start.v'), start_path, new, start, partners)
    write_boxes(os.path.join(work, 'boxes.v'), [new, start])
    top = re.search(r'\bmodule\s+(\w+)', open(new_path).read()).group(1)
    physical = sorted({master for design in (new, start) for name, (master, _) in design.instances.items()
                       if design.kind(name) == 'physical'})
    command = [sys.executable, 'tools/eco_compare.py', os.path.join(work, 'start.v'), new_path,
               os.path.join(work, 'boxes.v'), liberty_path, os.path.join(work, 'run'), '--top', top,
               '--constant', 'scan_en=0'] + (['--cloned-gates'] if cloned else []) + \
        [f'--ignore={master}' for master in physical]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f'eco_cones: the equivalence check gave no answer for every endpoint '
                         f'({(result.stderr or result.stdout).strip()[-300:]})')
    print(result.stdout.strip())

    # the check's points against the planner's endpoints
    counts = {}
    differ = set()
    for line in open(os.path.join(work, 'run', 'points.txt')):
        words = line.split()
        if words[0] == 'points':
            counts[words[1]] = int(words[2])
        else:
            differ.add(tuple(words[1:]))
    register_pins = sum(1 for name, (master, pins) in new.instances.items() if new.kind(name) == 'register'
                        for pin in pins if new.cells[master]['pins'].get(pin, ('input', None))[0] == 'input')
    box_pins = sum(1 for key in new.endpoints() if key[0] == 'macro')
    expected = {'ports': len(new.outputs), 'register_pins': register_pins, 'box_pins': box_pins}
    if counts != expected:
        raise SystemExit(f'eco_cones: the equivalence check compared {counts}, and the netlist has {expected}')

    def point(key):
        kind, name, pin = key
        if kind == 'port':
            return ('port', name)
        if kind == 'register':
            return ('pin', new_registers[name], pin)
        return ('pin', name, pin)

    named = {point(key) for key in new.endpoints()}
    unknown = sorted(differ - named - {('pin', name, 'CLK') for name in new_registers.values()})
    if unknown:
        raise SystemExit(f'eco_cones: the equivalence check names {len(unknown)} points that the planner '
                         f'lacks, such as {unknown[0]}')
    clocks = sorted(name for name in new_registers.values() if ('pin', name, 'CLK') in differ
                    and register_key(name) in start_keys)
    if clocks:
        raise SystemExit(f'eco_cones: {len(clocks)} registers change their clock, such as {clocks[0]}')
    return {key for key in keys if point(key) in differ}


def main():
    arguments = sys.argv[1:]
    prefix = 'eco'
    inserted = []
    if '--inserted' in arguments:
        at = arguments.index('--inserted')
        inserted = arguments[at + 1].split(',')
        del arguments[at:at + 2]
    if '--prefix' in arguments:
        at = arguments.index('--prefix')
        prefix = arguments[at + 1]
        del arguments[at:at + 2]
    new_path, start_path, def_path, liberty_path, out_path, report_path = arguments
    random.seed(11)
    cells = read_liberty(liberty_path)
    Design.blackbox_outputs = {'jdec_lane': set()}
    start_netlist = read_netlist(start_path)
    new_netlist = read_netlist(new_path)
    lane_outputs = set()
    for lef_pin in re.findall(r'output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)', open('rtl/lane/jdec_lane.sv').read()):
        lane_outputs.add(lef_pin)
    Design.blackbox_outputs['jdec_lane'] = lane_outputs
    start = Design(start_netlist, cells)
    new = Design(new_netlist, cells)

    # changed endpoints
    def compared(key):
        kind, name, pin = key
        label = name if kind == 'port' else pin
        return not any(fnmatch.fnmatchcase(label, pattern) for pattern in inserted)

    start_points = {key: net for key, net in start.endpoints().items() if compared(key)}
    new_points = {key: net for key, net in new.endpoints().items() if compared(key)}
    changed = []
    added = []
    for key, net in new_points.items():
        if key not in start_points:
            if key[0] == 'register':
                added.append(key)
            else:
                raise SystemExit(f'eco_cones: {key} has no counterpart in the start')
    # The clock tree builder copies clock gates of large groups (NAME_copyN). A copy has the original's
    # function, and the equivalence check pairs it with the original.
    cloned = {key for key in start_points if key[0] == 'register' and key not in new_points
              and re.fullmatch(r'(.+)_copy\d+', key[1]) and (key[0], key[1].rsplit('_copy', 1)[0], key[2]) in new_points}
    missing = [key for key in start_points if key not in new_points and key[0] == 'register' and key not in cloned]
    if missing:
        raise SystemExit(f'eco_cones: {len(missing)} endpoints of the start are gone, such as {missing[:3]}')
    shared = [key for key in new_points if key in start_points]
    differs = set()
    for _ in range(ROUNDS):
        values = {}
        new_values = new.evaluate(values, [new_points[key] for key in shared])
        start_values = start.evaluate(values, [start_points[key] for key in shared])
        for key in shared:
            if new_values[new_points[key]] != start_values[start_points[key]]:
                differs.add(key)
    proved = differing_endpoints(new, start, new_path, start_path, liberty_path,
                                 os.path.join(os.path.dirname(out_path), 'eco_compare'), shared, bool(cloned))
    if differs - proved:
        raise SystemExit(f'eco_cones: random values show {len(differs - proved)} endpoints to differ that the '
                         f'equivalence check passes, such as {sorted(differs - proved)[0]}')
    changed = sorted(proved)
    added_registers = sorted({key[1] for key in added})
    for key in changed:
        if key[0] != 'register' or key[2] != 'D':
            raise SystemExit(f'eco_cones: {key} changes, and only register data inputs may')

    # the new netlist's registers by key
    new_registers = {register_key(name): name for name in new.instances if new.kind(name) == 'register'}
    start_registers = {register_key(name): name for name in start.instances if start.kind(name) == 'register'}

    # cones of the new netlist, down to nets that the start has
    def shared_net(net):
        """The start's net for a net of the new netlist that both have, or None."""
        net = new.find(net)
        if net in ("1'b0", "1'b1"):
            return None
        if net in new.inputs:
            return ('port', net)
        name, pin = new.driver[net]
        kind = new.kind(name)
        if kind == 'register':
            key = register_key(name)
            if key in added_registers:
                return ('new', key, pin)
            return ('instance', start_registers[key], pin)
        if kind == 'macro' or (not generated_name(name) and name in start.instances
                               and start.instances[name][0] == new.instances[name][0]):
            return ('instance', name, pin)
        return None

    cone_cells = []
    seen = set()
    roots = [new_points[('register', key, 'D')] for key in (k[1] for k in changed)]
    for key in added_registers:
        for pin, net in new.instances[new_registers[key]][1].items():
            if pin not in ('Q', 'Q_N', 'CLK'):
                roots.append(net)
    stack = list(roots)
    while stack:
        net = new.find(stack.pop())
        if net in ("1'b0", "1'b1") or shared_net(net) is not None:
            continue
        name, pin = new.driver[net]
        if name in seen:
            continue
        seen.add(name)
        cone_cells.append(name)
        master, pins = new.instances[name]
        for input_pin, (direction, _) in cells[master]['pins'].items():
            if direction == 'input' and input_pin in pins:
                stack.append(pins[input_pin])

    banned = {name for name, cell in cells.items() if cell['dont_use']} | {'sg13g2_a21oi_2'}
    bad = sorted({new.instances[name][0] for name in cone_cells} & banned)
    if bad:
        raise SystemExit(f'eco_cones: the cones use cells kept out of the layout: {bad}')

    # places of the start, from its DEF
    places = {}
    units = 1000.0
    text = open(def_path).read()
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    units = float(match.group(1))
    for component in re.finditer(r'^\s*- (\S+) (\S+)(.*?);', text.split('COMPONENTS', 1)[1].split('END COMPONENTS')[0], re.M | re.S):
        location = re.search(r'\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', component.group(3))
        if location:
            name = component.group(1).replace('\\', '')
            places[name] = (int(location.group(1)) / units, int(location.group(2)) / units)
    pins_text = text.split('\nPINS', 1)[1].split('END PINS')[0]
    for pin in re.finditer(r'- (\S+) \+ NET.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', pins_text, re.S):
        places['port:' + pin.group(1).replace('\\', '')] = (int(pin.group(2)) / units, int(pin.group(3)) / units)

    def place_of_start_net(net):
        spots = []
        if net in start.driver:
            spots.append(places.get(start.driver[net][0]))
        else:
            spots.append(places.get('port:' + net))
        spots.extend(places.get(name) for name, _ in start.loads[net][:16])
        spots = [spot for spot in spots if spot]
        return centroid(spots)

    def centroid(spots):
        if not spots:
            return None
        return (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))

    # names in the database
    cell_name = {name: f'{prefix}_cell_{index}' for index, name in enumerate(sorted(cone_cells))}
    for key in added_registers:
        cell_name[new_registers[key]] = database_name(new_registers[key])
    net_name = {}

    def start_net_of(reference):
        kind = reference[0]
        if kind == 'port':
            return start.find(reference[1])
        _, name, pin = reference
        net = start.instances[name][1].get(pin)
        return start.find(net) if net else None

    # anchor places: the start nets that each new cell touches
    new_cells = list(cone_cells) + [new_registers[key] for key in added_registers]
    anchors = defaultdict(list)
    links = defaultdict(set)
    drivers_of_net = {}
    for name in new_cells:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            net = new.find(net)
            # a new register sits by the logic that feeds it
            if pin == 'CLK' or (name not in cone_cells and pin in ('Q', 'Q_N', 'RESET_B')):
                continue
            reference = shared_net(net) if net not in ("1'b0", "1'b1") else None
            if reference is not None and reference[0] != 'new':
                start_net = start_net_of(reference)
                if start_net:
                    spot = place_of_start_net(start_net)
                    if spot:
                        anchors[name].append(spot)
            elif net in new.driver:
                drivers_of_net[net] = new.driver[net][0]
                links[name].add(net)
    # loads in the start of changed registers' cones
    for key in (k[1] for k in changed):
        root = new.find(new_points[('register', key, 'D')])
        if root in new.driver and new.driver[root][0] in cell_name:
            spot = places.get(start_registers[key])
            if spot:
                anchors[new.driver[root][0]].append(spot)
    members = defaultdict(set)
    for name in new_cells:
        for net in links[name]:
            members[net].add(name)
            if drivers_of_net[net] in cone_cells:
                members[net].add(drivers_of_net[net])
    everything = [spot for spots in anchors.values() for spot in spots]
    middle = centroid(everything)
    position = {name: centroid(anchors[name]) or middle for name in new_cells}
    for _ in range(30):
        moved = {}
        for name in new_cells:
            spots = list(anchors[name])
            for net in sorted(links[name]):
                spots.extend(position[other] for other in sorted(members[net]) if other != name)
            moved[name] = centroid(spots) or position[name]
        position = moved

    # start nets seen through buffers and inverter pairs, nearest first
    def buffer_like(master):
        cell = cells.get(master)
        if not cell or cell['sequential']:
            return None
        outputs = [(pin, function) for pin, (direction, function) in cell['pins'].items() if direction == 'output']
        inputs = [pin for pin, (direction, _) in cell['pins'].items() if direction == 'input']
        if len(outputs) != 1 or len(inputs) != 1 or outputs[0][1] is None:
            return None
        function = outputs[0][1].replace(' ', '')
        if function == inputs[0]:
            return 'buffer'
        if function in (f'!{inputs[0]}', f"{inputs[0]}'", f'!({inputs[0]})'):
            return 'inverter'
        return None

    kept_drivers = re.compile(r'^(reset_hold|hold|clkbuf|ctrl_clock_delay)')

    def equivalents(net, every_buffer=False):
        """A start net and its copies behind buffers and inverter pairs."""
        found = [net]
        seen_nets = {(net, 0)}
        frontier = [(net, 0)]
        while frontier:
            current, inverted = frontier.pop()
            for name, pin in start.loads[current]:
                master, pins = start.instances[name]
                kind = buffer_like(master)
                if kind is None or (kind == 'inverter' and every_buffer):
                    continue
                if kind and kept_drivers.match(name) and not every_buffer:
                    continue
                output = next(p for p, (d, _) in cells[master]['pins'].items() if d == 'output')
                if output not in pins:
                    continue
                following = pins[output]
                if not every_buffer and (following in start.output_nets
                                         or any(start.kind(n) == 'macro' for n, _ in start.loads[following])):
                    continue
                parity = inverted ^ (kind == 'inverter')
                if (following, parity) in seen_nets:
                    continue
                seen_nets.add((following, parity))
                frontier.append((following, parity))
                if parity == 0:
                    found.append(following)
        return found

    def driver_place(net):
        if net in start.driver:
            return places.get(start.driver[net][0])
        return places.get('port:' + net)

    def net_places(net):
        spots = [driver_place(net)] + [places.get(name) for name, _ in start.loads[net]]
        return [spot for spot in spots if spot]

    def nearest(nets, spot):
        def distance(net):
            spots = net_places(net)
            if not spots or spot is None:
                return 0.0
            return min(abs(x - spot[0]) + abs(y - spot[1]) for x, y in spots)
        return min(nets, key=distance)

    added_loads = defaultdict(int)

    def nearest_load_net(net, spot):
        """The nearest of a start net's copies behind buffers that feeds logic, off the ports."""
        copies = equivalents(net)
        def feeds_logic(candidate):
            return any(buffer_like(start.instances[name][0]) != 'buffer' for name, _ in start.loads[candidate])
        def on_port(candidate):
            return candidate in start.inputs or candidate in start.output_nets
        preferred = [c for c in copies if feeds_logic(c) and not on_port(c)]
        roomy = [c for c in preferred if added_loads[c] < ADDED_LOADS]
        choice = nearest(roomy or preferred or copies, spot)
        added_loads[choice] += 1
        return choice

    # clock leaves of core_clk with room for more sinks
    def clock_root(net):
        seen_nets = set()
        while net not in seen_nets:
            seen_nets.add(net)
            if net in start.inputs:
                return net
            if net not in start.driver:
                return None
            name, _ = start.driver[net]
            master, pins = start.instances[name]
            if buffer_like(master) is None:
                return None
            source = next(p for p, (d, _) in cells[master]['pins'].items() if d == 'input')
            net = pins[source]
        return None

    leaves = {}
    for net, loads in start.loads.items():
        if net not in start.driver or not start.driver[net][0].startswith('clkbuf_leaf'):
            continue
        if clock_root(net) != 'core_clk':
            continue
        leaves[net] = len(loads)

    edits = []
    report = []
    report.append(f'changed endpoints: {len(changed)}')
    for key in changed:
        report.append(f'changed {key[1]} {key[2]}')
    report.append(f'new registers: {len(added_registers)}')
    for key in added_registers:
        report.append(f'new {key} {new.instances[new_registers[key]][0]}')
    report.append(f'cone cells: {len(cone_cells)}')

    scan_twin = {'sg13g2_dfrbp_2': 'sg13g2_sdfrbp_2', 'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2'}

    # cells
    for name in sorted(new_cells, key=lambda n: cell_name[n]):
        master = new.instances[name][0]
        if name in cone_cells:
            edits.append(('cell', cell_name[name], master, position[name]))
        else:
            if master not in scan_twin:
                raise SystemExit(f'eco_cones: no scan twin for the new register {name} ({master})')
            edits.append(('cell', cell_name[name], scan_twin[master], position[name]))

    # connections
    new_nets = {}
    opened = []

    def database_net(net, spot):
        net = new.find(net)
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f'eco_cones: a cone cell reads the constant {net}; synthesis ties with cells')
        reference = shared_net(net)
        if reference is None or reference[0] == 'new':
            if net not in new_nets:
                new_nets[net] = f'{prefix}_net_{len(new_nets)}'
            return ('new', new_nets[net])
        start_net = start_net_of(reference)
        if start_net is None:
            _, name, pin = reference
            opened.append((name, pin))
            return ('open', database_name(name), pin, f'{prefix}_net_open_{len(opened)}')
        return ('start', database_name(nearest_load_net(start_net, spot)))

    clock_loads = []
    for name in sorted(new_cells, key=lambda n: cell_name[n]):
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if pin == 'CLK' and name not in cone_cells:
                if new.find(net) != 'core_clk':
                    raise SystemExit(f'eco_cones: {name} is clocked by {net}, not core_clk')
                clock_loads.append(name)
                continue
            direction = cells[master]['pins'].get(pin, ('input', None))[0]
            target = database_net(net, position[name])
            if direction == 'output' and target[0] == 'start':
                raise SystemExit(f'eco_cones: {name}/{pin} would drive the start net {target[1]}')
            edits.append(('connect', cell_name[name], pin, target))
        if name not in cone_cells:
            enable = nearest_load_net(start.find('scan_en'), position[name])
            edits.append(('connect', cell_name[name], 'SCE', ('start', database_name(enable))))

    # changed registers: data from the new cone
    for key in (k[1] for k in changed):
        register = start_registers[key]
        root = new_points[('register', key, 'D')]
        target = database_net(root, places.get(register))
        edits.append(('reconnect', database_name(register), 'D', target))

    # clocks: the nearest core_clk leaf with room, or a new leaf beside the new registers
    spare = dict((net, CLOCK_LEAF_LIMIT - count) for net, count in leaves.items() if count < CLOCK_LEAF_LIMIT)
    clock_plan = defaultdict(list)
    unplaced = []
    for name in clock_loads:
        spot = position[name]
        options = [net for net, room in spare.items() if room > 0 and driver_place(net)
                   and abs(driver_place(net)[0] - spot[0]) + abs(driver_place(net)[1] - spot[1]) <= LEAF_REACH]
        if options:
            leaf = nearest(options, spot)
            spare[leaf] -= 1
            clock_plan[leaf].append(name)
        else:
            unplaced.append(name)
    new_leaves = []
    # a new leaf hangs on the nearest net that feeds leaves and has room
    parents = {}
    for leaf in leaves:
        driver = start.driver[leaf][0]
        master, pins = start.instances[driver]
        source = next(p for p, (d, _) in cells[master]['pins'].items() if d == 'input')
        parents[pins[source]] = (len(start.loads[pins[source]]), master)
    while unplaced:
        group = unplaced[:CLOCK_LEAF_LIMIT]
        unplaced = unplaced[CLOCK_LEAF_LIMIT:]
        spot = centroid([position[name] for name in group])
        options = [net for net, (count, _) in parents.items() if count < CLOCK_LEAF_LIMIT]
        if not options:
            raise SystemExit('eco_cones: no clock net with room for a new leaf')
        parent = nearest(options, spot)
        master = parents[parent][1]
        leaf_name = f'{prefix}_clock_leaf_{len(new_leaves)}'
        leaf_net = f'{prefix}_clock_leaf_net_{len(new_leaves)}'
        edits.append(('cell', leaf_name, master, spot))
        source = next(p for p, (d, _) in cells[master]['pins'].items() if d == 'input')
        output = next(p for p, (d, _) in cells[master]['pins'].items() if d == 'output')
        edits.append(('connect', leaf_name, source, ('start', database_name(parent))))
        edits.append(('connect', leaf_name, output, ('new', leaf_net)))
        parents[parent] = (parents[parent][0] + 1, master)
        for name in group:
            edits.append(('connect', cell_name[name], 'CLK', ('new', leaf_net)))
        new_leaves.append((leaf_name, parent, len(group)))
    for leaf, names in clock_plan.items():
        for name in names:
            edits.append(('connect', cell_name[name], 'CLK', ('start', database_name(leaf))))
        report.append(f'clock {leaf}: {leaves[leaf]} sinks, {len(names)} new')
    for leaf_name, parent, count in new_leaves:
        report.append(f'clock new leaf {leaf_name} on {parent}: {count} new')

    # scan: each new register goes into the chain of the nearest top core_clk scan register, ahead of it,
    # with no chain taking more than its share
    scan_registers = []
    for name, (master, pins) in start.instances.items():
        if 'SCD' in pins and 'CLK' in pins and start.kind(name) == 'register':
            leaf = start.find(pins['CLK'])
            if leaf in leaves:
                scan_registers.append(name)
    chain_of = {}
    for index in range(8):
        net = start.find(f'scan_in[{index}]')
        length = 0
        while True:
            successor = None
            for candidate in equivalents(net, every_buffer=True):
                for name, pin in start.loads[candidate]:
                    if pin == 'SCD':
                        successor = name
            if successor is None:
                break
            chain_of[successor] = index
            length += 1
            net = start.find(start.instances[successor][1]['Q'])
        report.append(f'scan chain {index}: {length} top registers')
    share = math.ceil(len(added_registers) / 8) if added_registers else 0
    taken = defaultdict(int)
    candidates = [name for name in scan_registers if name in chain_of]
    for key in sorted(added_registers, key=lambda k: (position[new_registers[k]][1], position[new_registers[k]][0])):
        spot = position[new_registers[key]]
        options = [name for name in candidates if taken[chain_of[name]] < share]
        after = min(options, key=lambda n: abs(places[n][0] - spot[0]) + abs(places[n][1] - spot[1]))
        taken[chain_of[after]] += 1
        edits.append(('scan', cell_name[new_registers[key]], database_name(after)))
        report.append(f'scan {key}: chain {chain_of[after]}, ahead of {after}')

    with open(out_path, 'w') as out:
        out.write('# generated by flow/lib/eco_cones.py from the resynthesized netlist and the start database\n')
        for edit in edits:
            kind = edit[0]
            if kind == 'cell':
                _, name, master, spot = edit
                out.write(f'lappend eco_cells [list {{{name}}} {master} {spot[0]:.3f} {spot[1]:.3f}]\n')
            elif kind in ('connect', 'reconnect'):
                _, name, pin, target = edit
                out.write(f'lappend eco_{kind}s [list {{{name}}} {pin} {{{" ".join(target)}}}]\n')
            elif kind == 'scan':
                _, name, after = edit
                out.write(f'lappend eco_scan [list {{{name}}} {{{after}}}]\n')
    with open(report_path, 'w') as out:
        out.write('\n'.join(report) + '\n')
    print('\n'.join(line for line in report if not line.startswith(('changed ', 'new ', 'scan ', 'clock '))))
    print(f'eco_cones: {len(changed)} changed registers, {len(added_registers)} new, {len(cone_cells)} cone cells')


if __name__ == '__main__':
    main()
