#!/usr/bin/env python3
"""Functional patch between two netlists

usage: netlist_patch.py OLD.v NEW.v LAYOUT.v PATCH.tcl REPORT.txt LIBERTY...
"""

import gzip
import hashlib
import random
import re
import subprocess
import sys


# Read pin directions and sequential cells from Liberty
def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*(\w+)")
    function_pattern = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    sequential_pattern = re.compile(r"^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = {"inputs": set(), "outputs": set(), "sequential": False, "functions": {}}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and pin is not None:
                    kind = match.group(1)
                    if kind == "input":
                        cell["inputs"].add(pin)
                    elif kind in ("output", "inout"):
                        cell["outputs"].add(pin)
                    continue
                match = function_pattern.match(line)
                if match and pin is not None:
                    cell["functions"][pin] = match.group(1)
                    continue
                if sequential_pattern.search(line):
                    cell["sequential"] = True
    return cells


# Read a flat structural netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements = text.split(";")
    ports = {}
    instances = {}
    aliases = []
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    instance_pattern = re.compile(r"^\s*" + identifier + r"\s+" + identifier + r"\s*\((.*)\)\s*$", re.S)
    connection_pattern = re.compile(r"\.\s*" + identifier + r"\s*\(\s*([^()]*?)\s*\)", re.S)
    for statement in statements:
        words = statement.strip()
        if not words:
            continue
        head = words.split()[0]
        if head in ("input", "output", "inout"):
            body = words[len(head):].strip()
            width = None
            match = re.match(r"^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", body, re.S)
            if match:
                width = (int(match.group(1)), int(match.group(2)))
                body = match.group(3)
            for name in body.replace("\n", " ").split(","):
                name = name.strip()
                if not name:
                    continue
                if width is None:
                    ports[clean(name)] = head
                else:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (clean(name), bit)] = head
            continue
        if head in ("module", "endmodule", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        if head == "assign":
            match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", words, re.S)
            if not match:
                raise SystemExit("netlist_patch: can't read '%s' in %s" % (words[:80], path))
            aliases.append((clean(match.group(1)), clean(match.group(2))))
            continue
        if head.startswith("endmodule"):
            continue
        match = instance_pattern.match(words)
        if not match:
            raise SystemExit("netlist_patch: can't read '%s' in %s" % (words[:80], path))
        cell = clean(match.group(1))
        name = clean(match.group(2))
        pins = {}
        for pin, net in connection_pattern.findall(match.group(3)):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{} \n").split(",")]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (clean(pin), len(bits) - 1 - index)] = bit
            elif net:
                pins[clean(pin)] = clean(net)
        instances[name] = (cell, pins)
    return ports, instances, aliases


# Name without escapes and spaces
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
FUNCTIONS = {}


# Random patterns of one input, seeded from its name
def pattern(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    return generator.getrandbits(PATTERNS)


# Liberty function as a Python expression over pin values
def compiled(cell, pin, function):
    key = (cell, pin)
    if key not in FUNCTIONS:
        if function is None:
            raise SystemExit("netlist_patch: cell %s has no function on %s" % (cell, pin))
        text = function.replace("!", "~").replace("*", "&").replace("+", "|")
        text = re.sub(r"(\b[A-Za-z_]\w*|\))\s*'", r"~\1", text)
        FUNCTIONS[key] = compile(text, "%s.%s" % (cell, pin), "eval")
    return FUNCTIONS[key]


# Logic function of a cell, without its drive strength and threshold
def kind(cell):
    match = re.match(r"^([A-Z0-9]+?)x(p\d+|\d+(p\d+)?)f?_ASAP7_75t_(R|L|SL)$", cell)
    return match.group(1) if match else cell


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def constant(net):
    match = re.match(r"^\d*'[bB]([01])$", net)
    return match.group(1) if match else None


# Netlist with drivers, loads and endpoint values
class Design:
    def __init__(self, path, cells):
        self.ports, self.instances, aliases = read_netlist(path)
        self.cells = cells
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                raise SystemExit("netlist_patch: no Liberty for cell %s of %s" % (cell, name))
            for pin, net in pins.items():
                net = self.resolve(net)
                pin = re.sub(r"\[\d+\]$", "", pin)
                if pin in cells[cell]["outputs"]:
                    self.driver[net] = (name, pin)
                elif pin in cells[cell]["inputs"]:
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    raise SystemExit("netlist_patch: pin %s of %s (%s) has no direction" % (pin, name, cell))
        self.memo = {}

    def rename(self, names):
        for new_name, old_name in names.items():
            self.instances[old_name] = self.instances.pop(new_name)
        for net, (name, pin) in list(self.driver.items()):
            if name in names:
                self.driver[net] = (names[name], pin)
        for net, loads in self.loads.items():
            self.loads[net] = [(names.get(name, name), pin) for name, pin in loads]
        self.memo = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def stateful(self, name):
        return self.cells[self.instances[name][0]]["sequential"] or not self.cells[self.instances[name][0]]["combinational"]

    # Source of a net: a register's or macro's pin, a port, a constant or a gate
    def source(self, net):
        net = self.resolve(net)
        value = constant(net)
        if value is not None:
            return ("constant", value)
        if net in self.driver:
            name, pin = self.driver[net]
            if self.stateful(name):
                return ("register", name, pin)
            return ("gate", name, pin)
        if self.ports.get(net) == "input":
            return ("port", net)
        return ("undriven", net)

    # Value of a net under the shared random patterns
    # Registers, macro outputs and input ports are the patterns' inputs, each
    # seeded from its name, so both netlists see the same values at the same
    # registers and ports.
    def value(self, net):
        net = self.resolve(net)
        if net in self.memo:
            return self.memo[net]
        active = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            source = self.source(current)
            if source[0] == "constant":
                self.memo[current] = MASK if source[1] == "1" else 0
                continue
            if source[0] != "gate":
                self.memo[current] = pattern(repr(source[1:]))
                continue
            name, pin = source[1], source[2]
            cell, pins = self.instances[name]
            inputs = sorted(p for p in pins if base(p) in self.cells[cell]["inputs"])
            children = [self.resolve(pins[p]) for p in inputs]
            if not expanded:
                if current in active:
                    raise SystemExit("netlist_patch: combinational loop through %s" % current)
                active.add(current)
                stack.append((current, True))
                stack.extend((child, False) for child in children if child not in self.memo)
                continue
            active.discard(current)
            function = compiled(cell, pin, self.cells[cell]["functions"].get(pin))
            values = {p: self.memo[c] for p, c in zip(inputs, children)}
            self.memo[current] = eval(function, {}, values) & MASK
        return self.memo[net]

    # Every input pin of a register, clock gate or macro, and every output port
    def endpoints(self):
        points = {}
        for name, (cell, pins) in self.instances.items():
            if not self.stateful(name):
                continue
            for pin, net in pins.items():
                if base(pin) in self.cells[cell]["inputs"]:
                    points["%s/%s" % (name, pin)] = self.resolve(net)
        for port, direction in self.ports.items():
            if direction == "output":
                points["port:" + port] = self.resolve(port)
        return points


# Liberty function as an SMT-LIB term
def smt_term(function, arguments):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^'&|01]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            term = either()
            take()
        elif token == "!":
            term = "(not %s)" % primary()
        elif token == "0":
            term = "false"
        elif token == "1":
            term = "true"
        else:
            term = arguments[token]
        while peek() == "'":
            take()
            term = "(not %s)" % term
        return term

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(xor %s)" % " ".join(terms)

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

    return either()


# Comb gates of a net's cone
def cone(design, net):
    nets = []
    seen = set()
    queue = [design.resolve(net)]
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        nets.append(current)
        source = design.source(current)
        if source[0] == "gate":
            cell, pins = design.instances[source[1]]
            for pin, child in pins.items():
                if base(pin) in design.cells[cell]["inputs"]:
                    queue.append(design.resolve(child))
    return nets


# Cone nets, each after the nets that drive it
def post_order(design, net):
    order = []
    done = set()
    stack = [(design.resolve(net), False)]
    while stack:
        current, expanded = stack.pop()
        if current in done:
            continue
        if expanded:
            done.add(current)
            order.append(current)
            continue
        stack.append((current, True))
        source = design.source(current)
        if source[0] == "gate":
            cell, pins = design.instances[source[1]]
            for pin, child in pins.items():
                if base(pin) in design.cells[cell]["inputs"] and design.resolve(child) not in done:
                    stack.append((design.resolve(child), False))
    return order


# Prove endpoints that the patterns could not tell apart
# An endpoint whose cone holds a net with values that the other netlist has
# nowhere may differ only on inputs that the patterns missed, such as a read
# of one register address. Each such endpoint is proved by the SMT solver.
def prove_changes(old, new, old_points, new_points, changed, patch_path):
    for design in (old, new):
        for name, (cell, pins) in design.instances.items():
            for pin in design.cells[cell]["outputs"]:
                if pin in pins:
                    design.value(pins[pin])
    old_values = set(old.memo.values())
    new_values = set(new.memo.values())
    novel_new = {net for net, value in new.memo.items() if value not in old_values}
    novel_old = {net for net, value in old.memo.items() if value not in new_values}
    suspects = []
    for point in sorted(new_points):
        if point in changed:
            continue
        if any(net in novel_new for net in cone(new, new_points[point])) or \
           any(net in novel_old for net in cone(old, old_points[point])):
            suspects.append(point)
    print("netlist patch: %d endpoints to prove" % len(suspects))
    if not suspects:
        return []

    answers = prove_pairs(old, new, [(old_points[point], new_points[point]) for point in suspects], patch_path + ".smt2")
    differ = [point for point, answer in zip(suspects, answers) if answer != "unsat"]
    print("netlist patch: %d proved equal, %d differ or undecided" % (len(suspects) - len(differ), len(differ)))
    return differ


# Prove pairs of nets equal, one from each netlist, by the SMT solver
# Returns the solver's answer for each pair: unsat where they are equal.
def prove_pairs(old, new, pairs, smt_path):
    lines = ["(set-option :produce-models false)"]
    leaves = {}
    defined = set()

    def term(design, prefix, net):
        net = design.resolve(net)
        source = design.source(net)
        if source[0] == "constant":
            return "true" if source[1] == "1" else "false"
        if source[0] != "gate":
            key = repr(source[1:])
            if key not in leaves:
                leaves[key] = "leaf_%d" % len(leaves)
                lines.append("(declare-const %s Bool)" % leaves[key])
            return leaves[key]
        return "%s_%s" % (prefix, re.sub(r"[^\w]", "_", net))

    def define(design, prefix, net):
        for current in post_order(design, net):
            source = design.source(current)
            name = term(design, prefix, current)
            if source[0] != "gate" or name in defined:
                continue
            defined.add(name)
            cell, pins = design.instances[source[1]]
            arguments = {}
            for pin, child in pins.items():
                if base(pin) in design.cells[cell]["inputs"]:
                    arguments[pin] = term(design, prefix, child)
            lines.append("(define-fun %s () Bool %s)" % (name, smt_term(design.cells[cell]["functions"][source[2]], arguments)))

    for pair in pairs:
        old_net, new_net = pair[0], pair[1]
        inverted = len(pair) > 2 and pair[2]
        define(old, "old", old_net)
        define(new, "new", new_net)
        new_term = term(new, "new", new_net)
        if inverted:
            new_term = "(not %s)" % new_term
        lines.append("(push 1)")
        lines.append("(assert (not (= %s %s)))" % (term(old, "old", old_net), new_term))
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    with open(smt_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", "-T:600", smt_path], capture_output=True, text=True)
    answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown", "timeout")]
    if len(answers) != len(pairs):
        raise SystemExit("netlist patch: the SMT solver answered %d of %d proofs: %s"
                         % (len(answers), len(pairs), result.stdout[-400:] + result.stderr[-400:]))
    return answers


def main():
    if len(sys.argv) < 7:
        raise SystemExit(__doc__.strip().splitlines()[-1])
    old_path, new_path, layout_path, patch_path, report_path = sys.argv[1:6]
    cells = read_liberty(sys.argv[6:])
    for cell in cells.values():
        cell["combinational"] = (bool(cell["outputs"]) and not cell["sequential"]
                                 and all(pin in cell["functions"] for pin in cell["outputs"]))
    print("netlist patch: read %d cells from Liberty" % len(cells))

    # Read both netlists and sign every endpoint
    old = Design(old_path, cells)
    new = Design(new_path, cells)
    print("netlist patch: %d instances before, %d after" % (len(old.instances), len(new.instances)))
    # Match registers by name, without the suffix of their inferred kind
    # A register that gains a clear or an enable keeps its name but changes
    # its suffix ($_DFF_P_ to $_SDFF_PP0_), so the new netlist's names are
    # taken back to the old ones.
    old_registers = {}
    for name in old.instances:
        if old.stateful(name):
            old_registers[register_name(name)] = name
    renamed = {}
    for name in new.instances:
        if new.stateful(name) and register_name(name) in old_registers and old_registers[register_name(name)] != name:
            renamed[name] = old_registers[register_name(name)]
    new.rename(renamed)
    print("netlist patch: %d registers renamed to their old instance names" % len(renamed))
    old_points = old.endpoints()
    new_points = new.endpoints()
    missing = sorted(set(old_points) - set(new_points))
    added = sorted(set(new_points) - set(old_points))
    if missing or added:
        raise SystemExit("netlist patch: endpoints differ by name (%d gone, %d new), e.g. %s"
                         % (len(missing), len(added), (missing + added)[:5]))
    for name, (cell, pins) in new.instances.items():
        if new.stateful(name) and (name not in old.instances or kind(old.instances[name][0]) != kind(cell)):
            raise SystemExit("netlist patch: register or macro %s is new or changed its cell" % name)

    # Find the endpoints whose logic changed
    changed = sorted(point for point in new_points
                     if new.value(new_points[point]) != old.value(old_points[point]))
    changed = sorted(set(changed) | set(prove_changes(old, new, old_points, new_points, changed, patch_path)))
    for point in changed:
        if point.startswith("port:"):
            raise SystemExit("netlist patch: output port %s changed; the script patches register and macro inputs only" % point)
    print("netlist patch: %d of %d endpoints changed" % (len(changed), len(new_points)))

    # Index the old registers, ports and gates by the values they carry
    # A net that is nearly constant under the patterns could match another
    # function by chance, so only nets with both values on at least 1% of the
    # patterns are reused; the rest of a cone is copied.
    def balanced(value):
        ones = bin(value).count("1")
        return PATTERNS // 100 <= ones <= PATTERNS - PATTERNS // 100

    # Gates that layout removed or renamed can't be reused
    laid_out = set()
    for match in re.finditer(r"^\s*\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", open(layout_path).read(), re.M):
        laid_out.add(clean(match.group(1)))
    print("netlist patch: %d instances in the layout's netlist" % len(laid_out))
    old_gates = {}
    for name, (cell, pins) in old.instances.items():
        if name not in laid_out:
            if old.stateful(name):
                raise SystemExit("netlist patch: register or macro %s is not in the layout" % name)
            continue
        for pin in cells[cell]["outputs"]:
            if pin in pins:
                value = old.value(pins[pin])
                if not balanced(value):
                    continue
                if old.stateful(name):
                    old_gates[value] = ("register", name, pin)
                else:
                    old_gates.setdefault(value, ("old", name, pin))
    for port, direction in old.ports.items():
        if direction == "input" and balanced(old.value(port)):
            old_gates[old.value(port)] = ("port", port)

    # Walk the new cones; reuse old gates and registers, copy the rest
    # A reuse rests on equal values under the patterns, so each is proved;
    # a net whose reuse fails the proof is copied in the next walk.
    # An inverting gate whose inputs all run inverted in the release takes
    # its dual on those nets instead: the release's repeaters carry a data
    # bit's inverse up the spine, so NOR2 of the bits becomes AND2 of their
    # inverses, with no inverter at the new gate.
    duals = {"NOR2": "AND2x2", "NAND2": "OR2x2", "NOR3": "AND3x1", "NAND3": "OR3x1"}
    complements = {}
    for value, found in list(old_gates.items()):
        complements.setdefault(value ^ MASK, found)
    blocked = set()
    blocked_duals = set()
    for walk in range(1, 11):
        created = {}
        order = []
        sources = {}
        net_count = [0]

        def source_of(net):
            net = new.resolve(net)
            if net in sources:
                return sources[net]
            source = new.source(net)
            if source[0] == "gate":
                existing = None if net in blocked else old_gates.get(new.value(net))
                if existing is not None:
                    result = existing
                else:
                    result = ("new", "eco_net_%d" % net_count[0])
                    net_count[0] += 1
                    name, pin = source[1], source[2]
                    cell, pins = new.instances[name]
                    inputs = sorted(p for p in pins if base(p) in cells[cell]["inputs"])
                    inverse = [complements.get(new.value(pins[p])) for p in inputs]
                    dual = duals.get(kind(cell))
                    if dual is not None:
                        dual = re.sub(r"^[A-Z0-9]+x\w+?(_ASAP7_75t_\w+)$", dual + r"\1", cell)
                    if name not in created and dual in cells and net not in blocked_duals and None not in inverse:
                        created[name] = (dual, dict(zip(inputs, inverse)), {})
                        order.append(name)
                        for p, found in zip(inputs, inverse):
                            dual_inputs.append((name, new.resolve(pins[p]), found))
                    if name not in created:
                        created[name] = None
                        connections = {}
                        for input_pin in sorted(p for p in pins if base(p) in cells[cell]["inputs"]):
                            connections[input_pin] = source_of(pins[input_pin])
                        created[name] = (cell, connections, {})
                        order.append(name)
            elif source[0] == "register":
                result = ("register", source[1], source[2])
            elif source[0] == "port":
                result = ("port", source[1])
            elif source[0] == "constant":
                result = ("constant", source[1])
            else:
                raise SystemExit("netlist patch: net %s has no driver in the new netlist" % net)
            sources[net] = result
            if result[0] == "new":
                name = new.driver[net][0]
                created[name][2][new.driver[net][1]] = result[1]
            return result

        dual_inputs = []
        reconnect = []
        for point in changed:
            result = source_of(new_points[point])
            reconnect.append((point, result))

        # Prove every reuse of an old net for a gate of the new netlist
        reuses = [(net, result) for net, result in sorted(sources.items())
                  if result[0] in ("old", "register", "port") and new.source(net)[0] == "gate"]
        pairs = []
        for net, result in reuses:
            if result[0] == "port":
                pairs.append((result[1], net))
            else:
                pairs.append((old.instances[result[1]][1][result[2]], net))
        for name, net, found in dual_inputs:
            if found[0] == "port":
                pairs.append((found[1], net, True))
            else:
                pairs.append((old.instances[found[1]][1][found[2]], net, True))
        answers = prove_pairs(old, new, pairs, "%s.reuse%d.smt2" % (patch_path, walk))
        failed = [net for (net, result), answer in zip(reuses, answers[:len(reuses)]) if answer != "unsat"]
        failed_duals = set()
        for (name, net, found), answer in zip(dual_inputs, answers[len(reuses):]):
            if answer != "unsat":
                failed_duals.add(new.resolve([n for n, (d, _) in new.driver.items() if d == name][0]))
        print("netlist patch: walk %d, %d gates to add (%d duals), %d reuses proved, %d failed" %
              (walk, len(order), len({name for name, _, _ in dual_inputs}),
               len(pairs) - len(failed) - len(failed_duals), len(failed) + len(failed_duals)))
        if not failed and not failed_duals:
            break
        blocked.update(failed)
        blocked_duals.update(failed_duals)
    else:
        raise SystemExit("netlist patch: reuses still failed their proofs after ten walks")

    # Write the edits as Tcl lists for the layout script
    def token(result):
        return "{%s}" % " ".join(result)

    with open(patch_path, "w") as patch:
        patch.write("# Functional patch, generated by scripts/eco/netlist_patch.py; do not edit\n")
        patch.write("# from %s to %s\n\n" % (old_path, new_path))
        patch.write("set eco_cells {\n")
        for index, name in enumerate(order):
            cell, connections, outputs = created[name]
            inputs = " ".join("%s %s" % (pin, token(value)) for pin, value in sorted(connections.items()))
            outs = " ".join("%s %s" % (pin, net) for pin, net in sorted(outputs.items()))
            patch.write("  {eco_cell_%d %s {%s} {%s} {%s}}\n" % (index, cell, name, inputs, outs))
        patch.write("}\n\n")
        patch.write("set eco_endpoints {\n")
        for point, result in reconnect:
            patch.write("  {%s %s}\n" % (point, token(result)))
        patch.write("}\n")

    # Report what changed
    counts = {}
    for name in order:
        counts[created[name][0]] = counts.get(created[name][0], 0) + 1
    reused = sum(1 for value in sources.values() if value[0] in ("old", "register", "port"))
    with open(report_path, "w") as report:
        report.write("netlist patch from %s to %s\n" % (old_path, new_path))
        report.write("endpoints changed: %d of %d\n" % (len(changed), len(new_points)))
        groups = {}
        for point in changed:
            key = re.sub(r"\[\d+\]", "[*]", point)
            groups[key] = groups.get(key, 0) + 1
        for key, count in sorted(groups.items()):
            report.write("  %-60s %5d\n" % (key, count))
        report.write("gates to add: %d\n" % len(order))
        for cell, count in sorted(counts.items()):
            report.write("  %-30s %5d\n" % (cell, count))
        report.write("old gates reused: %d\n" % reused)
        report.write("cells in the netlists: %d before, %d after\n" % (len(old.instances), len(new.instances)))
    print("netlist patch: %d gates to add, %d old gates reused, %d endpoints to reconnect" % (len(order), reused, len(reconnect)))


if __name__ == "__main__":
    main()
