#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist from each scan_out bit back to its scan_in."""

import argparse
import re
import sys


class TraceError(Exception):
    pass


# Liberty: pin directions and functions of each cell

def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = {"pins": {}, "state": False}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                pin = {"direction": None, "function": None}
                cell["pins"][match.group(2)] = pin
                continue
            if re.match(r'\s*(ff|latch)\s*\(', line):
                cell["state"] = True
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin is not None:
                pin["direction"] = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin is not None:
                pin["function"] = match.group(1).replace(" ", "")
    if not cells:
        raise TraceError(f"no cells in {path}")
    return cells


# Netlist: the flat Verilog that OpenROAD writes

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def tokens_of(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb) with msb/lsb None for a scalar
        self.vectors = {}      # wire or port name -> (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bit, ...] msb first})
        self.assigns = []      # ([bit, ...], [bit, ...])


def read_netlist(path, modules):
    with open(path) as stream:
        tokens = tokens_of(stream.read())
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise TraceError(f"{path}: expected {value} near {' '.join(tokens[position:position + 8])}")
        position += 1

    def range_of():
        nonlocal position
        if tokens[position] != "[":
            return None
        msb = int(tokens[position + 1])
        lsb = int(tokens[position + 3])
        expect("[")
        position += 1
        expect(":")
        position += 1
        expect("]")
        return msb, lsb

    def bits_of(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += bits_of(module)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if re.match(r"\d+'", token):
            position += 1
            base = token[token.index("'") + 1].lower()
            width = int(token[:token.index("'")])
            digits = token[token.index("'") + 2:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10}[base]))[2:]
            digits = digits.rjust(width, "0")[-width:]
            return ["constant" + digit for digit in digits]
        position += 1
        name = token[1:] if token.startswith("\\") else token
        if tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            position += 3
            return [f"{name}[{first}]"]
        if name in module.vectors:
            msb, lsb = module.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                span = range_of()
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(tokens[position].lstrip("\\"))
                    position += 1
                position += 1
                for name in names:
                    if span is not None:
                        module.vectors[name] = span
                    if token != "wire":
                        module.ports[name] = (token, *(span or (None, None)))
            elif token == "assign":
                position += 1
                left = bits_of(module)
                expect("=")
                right = bits_of(module)
                expect(";")
                module.assigns.append((left, right))
            else:
                cell = token.lstrip("\\")
                name = tokens[position + 1].lstrip("\\")
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position].lstrip("\\")
                    position += 1
                    expect("(")
                    pins[pin] = bits_of(module) if tokens[position] != ")" else []
                    expect(")")
                expect(")")
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1


# Connectivity of one module

class Graph:
    def __init__(self, module, cells, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise TraceError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.union(a, b)
        self.drivers = {}
        for name, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(name, msb, lsb):
                    self.add_driver(bit, ("port", bit))
        for bit in ("constant0", "constant1"):
            self.add_driver(bit, ("constant", bit))
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = self.pin_bit(cell, pin, index, len(bits), cells, modules)
                    if self.direction(cell, pin, cells, modules) == "output":
                        self.add_driver(bit, ("instance", cell, name, pin_bit, pins))

    @staticmethod
    def port_bits(name, msb, lsb):
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    @staticmethod
    def pin_bit(cell, pin, index, count, cells, modules):
        if cell in modules and pin in modules[cell].ports:
            _, msb, lsb = modules[cell].ports[pin]
            if msb is not None:
                step = -1 if msb >= lsb else 1
                return f"{pin}[{msb + step * index}]"
        return pin

    @staticmethod
    def direction(cell, pin, cells, modules):
        if cell in modules:
            if pin not in modules[cell].ports:
                raise TraceError(f"module {cell} has no port {pin}")
            return modules[cell].ports[pin][0]
        if cell in cells:
            if pin not in cells[cell]["pins"]:
                raise TraceError(f"cell {cell} has no pin {pin}")
            return cells[cell]["pins"][pin]["direction"]
        raise TraceError(f"no Liberty cell or netlist module {cell}")

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def add_driver(self, bit, driver):
        self.drivers.setdefault(self.find(bit), []).append(driver)

    def driver_of(self, bit):
        found = self.drivers.get(self.find(bit), [])
        if len(found) != 1:
            raise TraceError(f"net {bit} in {self.module.name} has {len(found)} drivers")
        return found[0]


class Tracer:
    def __init__(self, cells, modules):
        self.cells = cells
        self.modules = modules
        self.graphs = {}
        self.chains = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.cells, self.modules)
        return self.graphs[name]

    def classify(self, cell, pin):
        """Scan flop, buffer or inverter: (kind, inverting, next input pin)"""
        pins = self.cells[cell]["pins"]
        function = pins[pin]["function"] or ""
        inputs = [name for name, data in pins.items() if data["direction"] == "input"]
        if self.cells[cell]["state"] and "SCD" in pins and "SCE" in pins:
            return "flop", function.startswith("!") or function.endswith("N"), "SCD"
        if len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}"):
            return "buffer", function.startswith("!"), inputs[0]
        return None, False, None

    def chain(self, module_name, index):
        """Length, inversion, start bit and flops of the chain that ends on scan_out[index]"""
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        graph = self.graph(module_name)
        bit = f"scan_out[{index}]"
        if "scan_out" not in graph.module.ports:
            raise TraceError(f"{module_name} has no scan_out port")
        length = 0
        inverted = False
        flops = []
        visited = set()
        while True:
            net = graph.find(bit)
            if net in visited:
                raise TraceError(f"{module_name} scan_out[{index}]: loop at {bit}")
            visited.add(net)
            driver = graph.driver_of(bit)
            if driver[0] == "port":
                start = driver[1]
                break
            if driver[0] == "constant":
                raise TraceError(f"{module_name} scan_out[{index}]: driven by a constant after {length} flops")
            _, cell, name, pin, pins = driver
            if cell in self.modules:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise TraceError(f"{module_name} scan_out[{index}]: reaches {name}/{pin} of {cell}")
                inner = self.chain(cell, int(match.group(1)))
                inner_start = re.fullmatch(r"scan_in\[(\d+)\]", inner["start"])
                if not inner_start:
                    raise TraceError(f"{cell} scan_out[{match.group(1)}] starts at {inner['start']}")
                length += inner["length"]
                inverted ^= inner["inverted"]
                flops.append(f"{name}:{inner['length']}")
                _, msb, lsb = self.modules[cell].ports["scan_in"]
                bits = pins["scan_in"]
                position = int(inner_start.group(1))
                bit = bits[msb - position if msb >= lsb else position - msb]
                continue
            kind, inverting, next_pin = self.classify(cell, pin)
            if kind is None:
                raise TraceError(f"{module_name} scan_out[{index}]: passes through {cell} {name}/{pin} "
                                 f"after {length} flops")
            inverted ^= inverting
            if kind == "flop":
                length += 1
                flops.append(name)
            if next_pin not in pins or len(pins[next_pin]) != 1:
                raise TraceError(f"{module_name} scan_out[{index}]: {name}/{next_pin} is not connected")
            bit = pins[next_pin][0]
        result = {"length": length, "inverted": inverted, "start": start, "flops": flops[::-1]}
        self.chains[key] = result
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", help="file for the flush harness's chain plusargs")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            cells.update(read_liberty(path))
        modules = {}
        for path in args.netlists:
            read_netlist(path, modules)
        if args.top not in modules:
            raise TraceError(f"no module {args.top} in {' '.join(args.netlists)}")
        top = modules[args.top]
        if "scan_out" not in top.ports or top.ports["scan_out"][1] is None:
            raise TraceError(f"{args.top} has no scan_out bus")
        count = top.ports["scan_out"][1] + 1
    except (TraceError, OSError, ValueError, IndexError) as error:
        print(f"SCAN-TRACE FAIL: {error}")
        return 1

    tracer = Tracer(cells, modules)
    failures = 0
    plusargs = [f"+chains={count}"]
    for index in range(count):
        try:
            chain = tracer.chain(args.top, index)
        except TraceError as error:
            print(f"chain {index}: {error}")
            failures += 1
            plusargs.append(f"+length{index}=0 +invert{index}=0")
            continue
        flops = chain["flops"]
        print(f"chain {index}: {chain['length']} flops from {chain['start']} to scan_out[{index}]"
              f"{', inverted' if chain['inverted'] else ''}, first {flops[0] if flops else '-'}, "
              f"last {flops[-1] if flops else '-'}")
        if chain["start"] != f"scan_in[{index}]":
            print(f"chain {index}: starts at {chain['start']}, expected scan_in[{index}]")
            failures += 1
        if chain["length"] == 0:
            print(f"chain {index}: no flop between scan_in[{index}] and scan_out[{index}]")
            failures += 1
        plusargs.append(f"+length{index}={chain['length']} +invert{index}={int(chain['inverted'])}")
    if args.plusargs:
        with open(args.plusargs, "w") as stream:
            stream.write(" ".join(plusargs) + "\n")
    total = sum(chain["length"] for (name, _), chain in tracer.chains.items() if name == args.top)
    if failures:
        print(f"SCAN-TRACE FAIL: {failures} of {count} chains of {args.top} broken")
        return 1
    print(f"SCAN-TRACE PASS: {count} chains of {args.top}, {total} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
