#!/usr/bin/env python3
"""Scan chain tracer for gate-level netlists."""

import argparse
import fnmatch
import re
import sys
from collections import deque

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(.)",
    re.S,
)

FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
# the gate that holds a scan output low while scan_en is low (A: chain, B: scan_en)
OUT_GATE = re.compile(r"^AND2x")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class NetlistError(Exception):
    pass


def tokens(text):
    """Split Verilog text into tokens, dropping comments and attributes."""
    for match in TOKEN.finditer(text):
        escaped, number, name, other = match.groups()
        if escaped:
            yield escaped[1:]
        elif number:
            yield "#" + number
        elif name:
            yield name
        elif other:
            yield other


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and item != expected:
            raise NetlistError(f"expected '{expected}', found '{item}'")
        self.position += 1
        return item

    def skip_to(self, end):
        while self.take() != end:
            pass

    def number(self):
        item = self.take()
        if not item.startswith("#"):
            raise NetlistError(f"expected a number, found '{item}'")
        return int(item[1:])

    def range(self):
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_balanced()
        if self.peek() == "(":
            self.skip_balanced()
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, item)
            elif item == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif item in ("parameter", "localparam", "specify", "initial", "always"):
                raise NetlistError(f"module {module.name} is not a gate-level netlist ('{item}')")
            else:
                self.instance(module, item)

    def skip_balanced(self):
        self.take("(")
        depth = 1
        while depth:
            item = self.take()
            if item == "(":
                depth += 1
            elif item == ")":
                depth -= 1

    def declaration(self, module, kind):
        if self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bits = None
        if self.peek() == "[":
            bits = self.range()
        while True:
            name = self.take()
            module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.peek() == "=":
                self.take()
                self.expression(module)
            item = self.take()
            if item == ";":
                return
            if item != ",":
                raise NetlistError(f"unexpected '{item}' in a declaration of {module.name}")

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_balanced()
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            connections[pin] = bits
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self, module):
        """Return the bits of an expression, most significant first."""
        item = self.peek()
        if item == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                item = self.take()
                if item == "}":
                    return bits
                if item != ",":
                    raise NetlistError(f"unexpected '{item}' in a concatenation")
        if item.startswith("#"):
            self.take()
            text = item[1:]
            if "'" not in text:
                return [None]
            width = int(text.split("'")[0] or 32)
            return [None] * width
        name = self.take()
        if self.peek() == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        declared = module.ranges.get(name)
        if declared is None:
            return [(name, None)]
        msb, lsb = declared
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Design:
    """Connectivity of one module, with nets joined through assigns."""

    def __init__(self, module, modules, scan_in, scan_out):
        self.module = module
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                if a is not None and b is not None:
                    self.join(a, b)
        self.loads = {}
        self.outputs = {}
        for cell, name, connections in module.instances:
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    if bit is not None:
                        self.loads.setdefault(self.find(bit), []).append((cell, name, pin, index, len(bits)))
        for port, kind in module.ports.items():
            if kind == "output":
                for bit in self.port_bits(port):
                    self.outputs.setdefault(self.find(bit), []).append(bit)
        self.pins = {(name, pin): bits for cell, name, connections in module.instances for pin, bits in connections.items()}
        self.drivers = {}
        for cell, name, connections in module.instances:
            for pin, bits in connections.items():
                if cell in modules:
                    output = modules[cell].ports.get(pin) == "output"
                else:
                    output = pin in OUTPUT_PINS
                if output:
                    for bit in bits:
                        if bit is not None:
                            self.drivers[self.find(bit)] = (cell, name)
        self.inputs = {}
        for port, kind in module.ports.items():
            if kind == "input":
                for position, bit in enumerate(self.port_bits(port)):
                    self.inputs[self.find(bit)] = (port, position)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[a] = b

    def port_bits(self, port):
        declared = self.module.ranges.get(port)
        if declared is None:
            return [(port, None)]
        msb, lsb = declared
        step = -1 if msb >= lsb else 1
        return [(port, index) for index in range(msb, lsb + step, step)]

    def pin_bit(self, name, pin, position=0):
        bits = self.pins.get((name, pin), [])
        return bits[position] if position < len(bits) else None


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Tracer:
    def __init__(self, modules, scan_in, scan_out, enable="scan_en"):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.enable = enable
        self.designs = {}
        self.cache = {}

    def design(self, name):
        if name not in self.designs:
            self.designs[name] = Design(self.modules[name], self.modules, self.scan_in, self.scan_out)
        return self.designs[name]

    def terminals(self, design, net):
        """Find where a scan path goes next, through buffers and inverters."""
        found = []
        queue = deque([(design.find(net), 0)])
        seen = set()
        while queue:
            net, parity = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for bit in design.outputs.get(net, []):
                if bit[0] == self.scan_out:
                    found.append(("out", bit, parity))
            for cell, name, pin, index, width in design.loads.get(net, []):
                if (BUFFER.match(cell) or INVERTER.match(cell) or OUT_GATE.match(cell)) and pin == "A":
                    out = design.pin_bit(name, "Y")
                    if out is not None:
                        queue.append((design.find(out), parity ^ (1 if INVERTER.match(cell) else 0)))
                elif FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, parity))
                elif cell in self.modules and pin == self.scan_in:
                    sub = self.modules[cell]
                    msb, lsb = sub.ranges.get(pin) or (0, 0)
                    step = -1 if msb >= lsb else 1
                    port_index = list(range(msb, lsb + step, step))[index] if sub.ranges.get(pin) else None
                    found.append(("block", (cell, name, port_index), parity))
        return found

    def trace(self, module_name, start):
        """Follow one chain from an input bit; return (end bit, flops, inversions)."""
        key = (module_name, start)
        if key in self.cache:
            return self.cache[key]
        design = self.design(module_name)
        net = design.find(start)
        flops = []
        inversions = 0
        visited = set()
        while True:
            found = self.terminals(design, net)
            if not found:
                raise NetlistError(f"{module_name}: chain from {bit_name(start)} stops at net {bit_name(net)}"
                                   f" after {len(flops)} flops")
            if len(found) > 1:
                places = ", ".join(str(item[1]) for item in found[:4])
                raise NetlistError(f"{module_name}: chain from {bit_name(start)} forks at net {bit_name(net)} ({places})")
            kind, where, parity = found[0]
            inversions += parity
            if kind == "out":
                result = (where, flops, inversions)
                self.cache[key] = result
                return result
            if kind == "flop":
                if where in visited:
                    raise NetlistError(f"{module_name}: chain from {bit_name(start)} loops at {where}")
                visited.add(where)
                flops.append(where)
                inversions += 1
                out = design.pin_bit(where, "QN")
                if out is None:
                    raise NetlistError(f"{module_name}: scan flop {where} has no output net")
                net = out
                continue
            cell, name, port_index = where
            end, inner, inner_inversions = self.trace(cell, (self.scan_in, port_index))
            flops.extend(f"{name}/{flop}" for flop in inner)
            inversions += inner_inversions
            sub = self.modules[cell]
            declared = sub.ranges.get(self.scan_out)
            position = 0
            if declared:
                msb, lsb = declared
                step = -1 if msb >= lsb else 1
                position = list(range(msb, lsb + step, step)).index(end[1])
            out = design.pin_bit(name, self.scan_out, position)
            if out is None:
                raise NetlistError(f"{module_name}: {name}.{bit_name(end)} is not connected")
            net = out

    def enable_tree(self, module_name, start):
        """Follow the scan enable through buffers, inverters and blocks."""
        key = ("enable", module_name, start)
        if key in self.cache:
            return self.cache[key]
        design = self.design(module_name)
        tree = {"flops": 0, "inverted": 0, "gates": 0, "outputs": 0, "buffers": 0, "widest": 0}
        queue = deque([(design.find(start), 0)])
        seen = set()
        while queue:
            net, parity = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            loads = design.loads.get(net, [])
            tree["widest"] = max(tree["widest"], len(loads))
            for cell, name, pin, index, width in loads:
                if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    tree["buffers"] += 1
                    out = design.pin_bit(name, "Y")
                    if out is not None:
                        queue.append((design.find(out), parity ^ (1 if INVERTER.match(cell) else 0)))
                elif FLOP.match(cell) and pin == "SE":
                    tree["inverted" if parity else "flops"] += 1
                elif cell.startswith("ICG") and pin == "SE":
                    tree["gates"] += 1
                elif OUT_GATE.match(cell) and pin == "B":
                    tree["outputs"] += 1
                elif cell in self.modules and pin == self.enable:
                    inner = self.enable_tree(cell, (pin, None))
                    tree["flops"] += inner["inverted" if parity else "flops"]
                    tree["inverted"] += inner["flops" if parity else "inverted"]
                    tree["gates"] += inner["gates"]
                    tree["outputs"] += inner["outputs"]
                    tree["buffers"] += inner["buffers"]
                    tree["widest"] = max(tree["widest"], inner["widest"])
        self.cache[key] = tree
        return tree

    def module_clock_root(self, module_name, net):
        """Trace a clock net back to a port of the module or to the cell that names the domain."""
        if net is None:
            return ("net", "a constant")
        key = ("clock", module_name, net)
        if key in self.cache:
            return self.cache[key]
        design = self.design(module_name)
        root = None
        for _ in range(256):
            net = design.find(net)
            if net in design.inputs:
                root = ("port",) + design.inputs[net]
                break
            if net not in design.drivers:
                root = ("net", bit_name(net))
                break
            cell, name = design.drivers[net]
            if (BUFFER.match(cell) or INVERTER.match(cell)) and design.pin_bit(name, "A") is not None:
                net = design.pin_bit(name, "A")
            elif CLOCK_GATE.match(cell) and design.pin_bit(name, "CLK") is not None:
                net = design.pin_bit(name, "CLK")
            else:
                root = ("cell", name)
                break
        self.cache[key] = root
        return root

    def clock_domain(self, top, flop):
        """Name the clock domain of a flop given by its path from the top."""
        path = flop.split("/")
        modules = [top]
        for instance in path[:-1]:
            cell = next(cell for cell, name, _ in self.modules[modules[-1]].instances if name == instance)
            modules.append(cell)
        level = len(path) - 1
        root = self.module_clock_root(modules[level], self.design(modules[level]).pin_bit(path[-1], "CLK"))
        while root[0] == "port" and level > 0:
            level -= 1
            parent = self.design(modules[level])
            root = self.module_clock_root(modules[level], parent.pin_bit(path[level], root[1], root[2]))
        prefix = "/".join(path[:level])
        name = root[1] if root[0] != "port" else bit_name((root[1], None))
        return f"{prefix}/{name}" if prefix else name

    def count_flops(self, module_name):
        """Count scan and other flops, through the hierarchy."""
        scan = 0
        plain = {}
        for cell, name, connections in self.modules[module_name].instances:
            if cell in self.modules:
                inner_scan, inner_plain = self.count_flops(cell)
                scan += inner_scan
                for kind, count in inner_plain.items():
                    plain[kind] = plain.get(kind, 0) + count
            elif FLOP.match(cell):
                scan += 1
            elif PLAIN_FLOP.match(cell):
                plain[cell] = plain.get(cell, 0) + 1
        return scan, plain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--enable-fanout", type=int, default=100, help="largest fanout allowed in the enable tree")
    parser.add_argument("--sync-first", default="*u_first", help="name pattern of synchronizer first stages")
    parser.add_argument("--plain", default="DFFASRHQN*", help="cells that may stay off the chains")
    parser.add_argument("--table", help="chain table to write")
    parser.add_argument("--memory", help="chain lengths and polarities for the testbench")
    parser.add_argument("--list", help="every chain's flops in shift order")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # Read the netlists
    modules = {}
    for path in args.netlists:
        print(f"chains: reading {path}", flush=True)
        with open(path) as handle:
            try:
                modules.update(Parser(handle.read()).modules())
            except NetlistError as error:
                sys.exit(f"chains: {path}: {error}")
    if args.top not in modules:
        sys.exit(f"chains: no module {args.top} in the netlists")
    top = modules[args.top]
    for cell, name, connections in top.instances:
        if cell not in modules and (args.scan_in in connections or args.scan_out in connections):
            sys.exit(f"chains: {name} is a {cell}, whose netlist was not given")

    # Trace each chain from its scan input
    tracer = Tracer(modules, args.scan_in, args.scan_out, args.enable)
    if args.scan_in not in top.ports or args.scan_out not in top.ports:
        sys.exit(f"chains: {args.top} has no {args.scan_in} and {args.scan_out} ports")
    design = tracer.design(args.top)
    chains = []
    failed = 0
    for bit in reversed(design.port_bits(args.scan_in)):
        try:
            end, flops, inversions = tracer.trace(args.top, bit)
        except NetlistError as error:
            print(f"chains: FAIL {error}")
            failed += 1
            continue
        if end[1] != bit[1]:
            print(f"chains: FAIL {bit_name(bit)} ends at {bit_name(end)}")
            failed += 1
            continue
        if not flops:
            print(f"chains: FAIL {bit_name(bit)} reaches {bit_name(end)} through no flop")
            failed += 1
            continue
        domains = sorted({tracer.clock_domain(args.top, flop) for flop in flops})
        if len(domains) > 1:
            print(f"chains: FAIL {bit_name(bit)} mixes clock domains {', '.join(domains[:4])}")
            failed += 1
        if fnmatch.fnmatchcase(flops[-1].split("/")[-1], args.sync_first):
            print(f"chains: FAIL {bit_name(bit)} ends on synchronizer first stage {flops[-1]}")
            failed += 1
        chains.append((bit[1] or 0, flops, inversions % 2, domains[0]))
        print(f"chains: {bit_name(bit)} -> {bit_name(end)}: {len(flops)} flops on {domains[0]}, "
              f"{'inverting' if inversions % 2 else 'non-inverting'}, {flops[0]} ... {flops[-1]}", flush=True)

    # Check that every scan flop is on a chain
    scan, plain = tracer.count_flops(args.top)
    on_chains = sum(len(flops) for _, flops, _, _ in chains)
    print(f"chains: {len(chains)} chains, {on_chains} of {scan} scan flops on them")
    for cell, count in sorted(plain.items()):
        allowed = fnmatch.fnmatchcase(cell, args.plain)
        print(f"chains: {count} {cell} stay off the chains{'' if allowed else ' (FAIL: not a reset synchronizer flop)'}")
        if not allowed:
            failed += 1
    if on_chains != scan and not failed:
        print(f"chains: FAIL {scan - on_chains} scan flops are on no chain")
        failed += 1
    if not chains:
        print("chains: FAIL no chain found")
        failed += 1

    # Check that the scan enable reaches every scan flop through a buffer tree
    if args.enable not in top.ports:
        print(f"chains: FAIL {args.top} has no {args.enable} port")
        failed += 1
    else:
        tree = tracer.enable_tree(args.top, (args.enable, None))
        print(f"chains: {args.enable} reaches {tree['flops']} scan flops and {tree['gates']} clock gates "
              f"through {tree['buffers']} buffers and inverters, largest fanout {tree['widest']}")
        if tree["flops"] != scan:
            print(f"chains: FAIL {args.enable} reaches {tree['flops']} of {scan} scan flops "
                  f"({tree['inverted']} through an odd number of inverters)")
            failed += 1
        if tree["widest"] > args.enable_fanout:
            print(f"chains: FAIL {args.enable} has a net with {tree['widest']} loads, "
                  f"over {args.enable_fanout}, so it has no buffer tree")
            failed += 1

    # Write the table and the testbench memory
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("bit\tflops\tinverting\tdomain\tfirst\tlast\n")
            for index, flops, parity, domain in chains:
                handle.write(f"{index}\t{len(flops)}\t{parity}\t{domain}\t{flops[0]}\t{flops[-1]}\n")
    if args.list:
        with open(args.list, "w") as handle:
            for index, flops, parity, domain in chains:
                for position, flop in enumerate(flops):
                    handle.write(f"{index}\t{position}\t{flop}\n")
    if args.memory:
        with open(args.memory, "w") as handle:
            lengths = {index: (parity << 31) | len(flops) for index, flops, parity, domain in chains}
            for index in range(max(lengths) + 1 if lengths else 0):
                handle.write(f"{lengths.get(index, 0):08x}\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
