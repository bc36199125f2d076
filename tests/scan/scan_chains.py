#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
SCAN_CELLS = re.compile(r"sg13g2_sdf\w+$")
BUFFER_CELLS = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER_CELLS = re.compile(r"sg13g2_inv_\d+$")
CELL_OUTPUTS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}


class Stream:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.items = TOKEN.findall(text)
        self.index = 0

    def __iter__(self):
        return self

    def __next__(self):
        if self.index >= len(self.items):
            raise StopIteration
        self.index += 1
        return self.items[self.index - 1]

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def skip_to(self, token):
        while next(self) != token:
            pass

    def range(self):
        next(self)
        high = int(next(self))
        low = high
        if next(self) == ":":
            low = int(next(self))
            next(self)
        return high, low


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    # a connection as bit names, most significant first
    def expression(self, stream):
        token = next(stream)
        if token == "{":
            bits = []
            while True:
                bits += self.expression(stream)
                if next(stream) == "}":
                    return bits
        if token == ")":
            return None
        if "'" in token:
            return [f"const {token}"] * int(token.split("'")[0])
        name = token.lstrip("\\")
        if stream.peek() == "[":
            return self.bits(name, *stream.range())
        if self.widths.get(name):
            return self.bits(name, *self.widths[name])
        return [name]


def parse(path):
    stream = Stream(open(path).read())
    modules = {}
    module = None
    for token in stream:
        if token == "module":
            module = Module(next(stream))
            modules[module.name] = module
            stream.skip_to(";")
        elif token == "endmodule":
            module = None
        elif module is None:
            continue
        elif token in ("input", "output", "inout", "wire"):
            width = stream.range() if stream.peek() == "[" else None
            while True:
                name = next(stream).lstrip("\\")
                module.widths[name] = width
                if token != "wire":
                    module.ports[name] = token
                if next(stream) == ";":
                    break
        elif token == "assign":
            left = module.expression(stream)
            next(stream)
            right = module.expression(stream)
            next(stream)
            module.aliases += list(zip(left, right))
        else:
            cell = token
            name = next(stream).lstrip("\\")
            if next(stream) != "(":
                stream.skip_to(";")
                continue
            pins = {}
            while True:
                token = next(stream)
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = next(stream)
                next(stream)
                bits = module.expression(stream)
                if bits is not None:
                    next(stream)
                    pins[pin] = bits
            next(stream)
            module.instances[name] = (cell, pins)
    return modules


class Netlist:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if self.is_output(cell, pin):
                    continue
                for position, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    self.loads.setdefault(self.find(bit), []).append((name, pin_bit))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def is_output(self, cell, pin):
        if cell in self.blocks:
            return self.blocks[cell].ports.get(pin) == "output"
        return pin in CELL_OUTPUTS or pin.endswith("_DOUT")

    def output_ports(self, net):
        found = []
        for port, kind in self.module.ports.items():
            width = self.module.widths[port]
            bits = [port] if width is None else self.module.bits(port, *width)
            found += [bit for bit in bits if kind == "output" and self.find(bit) == net]
        return found

    # every chain input below a net, through buffers and inverters, with the inversions on the way
    def sinks(self, net, inverted=False, depth=24):
        found = []
        for name, pin in self.loads.get(net, []):
            cell, pins = self.module.instances[name]
            if pin == "SCD" or (cell in self.blocks and pin.startswith("scan_in")):
                found.append((name, pin, inverted))
            elif BUFFER_CELLS.match(cell) and pin == "A" and depth > 0:
                found += self.sinks(self.find(pins["X"][0]), inverted, depth - 1)
            elif INVERTER_CELLS.match(cell) and pin == "A" and depth > 0:
                found += self.sinks(self.find(pins["Y"][0]), not inverted, depth - 1)
        for port in self.output_ports(net):
            if port.startswith("scan_out"):
                found.append((None, port, inverted))
        return found

    # follow chain index from its scan-in port to its scan-out port
    def walk(self, index, block_chains):
        net = self.find(f"scan_in[{index}]")
        cells = []
        parts = []
        length = 0
        inverted = False
        while True:
            found = self.sinks(net)
            if len(found) != 1:
                where = ", ".join(f"{name or 'port'} {pin}" for name, pin, _ in found) or "nothing"
                return None, f"chain {index}: after {length} flops the net {net} reaches {where}"
            name, pin, flipped = found[0]
            inverted ^= flipped
            if name is None:
                if pin != f"scan_out[{index}]":
                    return None, f"chain {index} ends at {pin}"
                return (cells, parts, length, inverted), None
            cell, pins = self.module.instances[name]
            if cell in self.blocks:
                if pin != f"scan_in[{index}]":
                    return None, f"chain {index} enters {name} at {pin}"
                block_length, block_inverted = block_chains[cell][index]
                parts.append(block_length)
                length += block_length
                inverted ^= block_inverted
                outputs = pins["scan_out"]
                net = self.find(outputs[len(outputs) - 1 - index])
                continue
            if not SCAN_CELLS.match(cell):
                return None, f"chain {index} reaches {name} ({cell}) at {pin}"
            if name in cells:
                return None, f"chain {index} loops at {name}"
            cells.append(name)
            length += 1
            net = self.find(pins["Q"][0])


def chains(module, blocks, block_chains):
    netlist = Netlist(module, blocks)
    count = max(module.widths["scan_in"]) + 1
    results = []
    faults = []
    on_chains = set()
    for index in range(count):
        result, fault = netlist.walk(index, block_chains)
        if fault:
            faults.append(fault)
        else:
            results.append((index, *result))
            on_chains.update(result[0])
    scan_cells = {name for name, (cell, _) in module.instances.items() if SCAN_CELLS.match(cell)}
    missed = sorted(scan_cells - on_chains)
    if missed and not faults:
        faults.append(f"{len(missed)} scan flops of {module.name} on no chain, first {missed[0]}")
    return results, faults, len(scan_cells)


def main():
    parser = argparse.ArgumentParser(description="walk the scan chains of a netlist and give their lengths")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block placed in the top")
    parser.add_argument("--args", help="write the lengths as plusargs for the testbench")
    options = parser.parse_args()

    blocks = {}
    block_chains = {}
    for path in options.block:
        for name, module in parse(path).items():
            results, faults, _ = chains(module, {}, {})
            if faults:
                sys.exit(f"scan chains: FAIL {name}: {faults[0]}")
            blocks[name] = module
            block_chains[name] = [(length, inverted) for _, _, _, length, inverted in results]
            print(f"scan chains: {name} from {path}: lengths {' '.join(str(length) for length, _ in block_chains[name])}")

    modules = parse(options.netlist)
    if options.top not in modules:
        sys.exit(f"scan chains: no module {options.top} in {options.netlist}")
    module = modules[options.top]
    results, faults, flops = chains(module, blocks, block_chains)

    for index, cells, parts, length, inverted in results:
        inside = "".join(f" + {part}" for part in parts)
        note = ", inverted" if inverted else ""
        print(f"scan chains: chain {index} length {length} ({len(cells)} own flops{inside}){note}")
    for fault in faults:
        print(f"scan chains: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"scan chains: {len(results)} chains hold all {flops} scan flops of {options.top}")

    if options.args:
        with open(options.args, "w") as out:
            for index, _, _, length, inverted in results:
                out.write(f"+length{index}={length} +inverted{index}={int(inverted)}\n")


if __name__ == "__main__":
    main()
