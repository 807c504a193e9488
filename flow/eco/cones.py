"""Compares the fan-in cones of two synthesized netlists of the top and writes
the functional patch that the layout applies.

Every endpoint (a register's data pin, a clock gate's enable, a macro's input
pin, an output port) is compared between the netlists as a function of its
cone's leaves: registers, ports, macro pins and constants, matched by name.
Synthesis restructures logic that the RTL change does not touch, so equal
structure proves an endpoint unchanged, and otherwise equal random
simulation is followed by a proof with z3. An endpoint that is not proved
unchanged has changed. The patch rebuilds the changed cones from the new
netlist, and takes every signal of a new cone that an old gate is proved to
compute from that gate instead.
"""

import argparse
import collections
import gzip
import hashlib
import json
import pathlib
import re
import sys

sys.setrecursionlimit(100000)

CELL_SUFFIX = re.compile(r"^(.*?)x(?:p\d+|\d+(?:p\d+)?)f?_ASAP7_75t_[A-Z]+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI|FA|HA)\d*$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
TRANSPARENT = re.compile(r"^(BUF|HB)\d*$")
TIES = {"TIEHI": "1", "TIELO": "0"}


def function_of(master):
    match = CELL_SUFFIX.match(master)
    return match.group(1) if match else master


def register_name(instance):
    """The register's RTL name: synthesis appends the kind of flop after a $."""
    return instance.split("$", 1)[0]


def read_directions(lef_files):
    directions = collections.defaultdict(dict)
    for path in lef_files:
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def bits_of_constant(word):
    size, rest = word.split("'", 1)
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    size = int(size)
    return ["const:" + str((value >> index) & 1) for index in reversed(range(size))]


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.directions = directions
        self.parse(pathlib.Path(path).read_text())

    def expand(self, items):
        """A connection as a list of bit nets, most significant first."""
        bits = []
        for item in items:
            if isinstance(item, list):
                bits.extend(self.expand(item))
            elif "'" in item:
                bits.extend(bits_of_constant(item))
            elif item in self.widths and "[" not in item:
                high, low = self.widths[item]
                step = -1 if high >= low else 1
                bits.extend(f"{item}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(item)
        return bits

    def parse(self, text):
        words = tokens(text)
        position = 0

        def name(word):
            return word[1:] if word.startswith("\\") else word

        def expression():
            nonlocal position
            word = words[position]
            if word == "{":
                position += 1
                parts = []
                while words[position] != "}":
                    if words[position] == ",":
                        position += 1
                        continue
                    parts.append(expression())
                position += 1
                return parts
            position += 1
            base = name(word)
            if position < len(words) and words[position] == "[":
                index = words[position + 1]
                position += 3
                return f"{base}[{index}]"
            return base

        while position < len(words):
            word = words[position]
            if word in ("module", "endmodule"):
                if word == "module":
                    while words[position] != ";":
                        position += 1
                position += 1
                continue
            if word in ("input", "output", "wire", "inout"):
                kind = word
                position += 1
                width = None
                if words[position] == "[":
                    width = (int(words[position + 1]), int(words[position + 3]))
                    position += 5
                while words[position] != ";":
                    if words[position] != ",":
                        net = name(words[position])
                        if width:
                            self.widths[net] = width
                        if kind in ("input", "output"):
                            self.ports[net] = kind
                    position += 1
                position += 1
                continue
            if word == "assign":
                raise SystemExit(f"cones: {self.path} has an assign, which the patch does not take")
            master = word
            instance = name(words[position + 1])
            position += 2
            if words[position] != "(":
                raise SystemExit(f"cones: cannot read the instance {instance} in {self.path}")
            position += 1
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    raise SystemExit(f"cones: positional connection on {instance} in {self.path}")
                pin = words[position + 1]
                position += 3
                if words[position] == ")":
                    position += 1
                    continue
                value = expression()
                position += 1
                bits = self.expand(value if isinstance(value, list) else [value])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - offset}]"] = bit
            position += 2
            self.cells[instance] = (master, pins)

        for port, kind in self.ports.items():
            for bit in self.expand([port]):
                if kind == "input":
                    self.drivers[bit] = ("port", bit, None)
                else:
                    self.loads[bit].append(("port", bit, None))
        for instance, (master, pins) in self.cells.items():
            known = self.directions.get(master)
            if known is None:
                raise SystemExit(f"cones: no LEF gives the pins of {master}")
            for pin, net in pins.items():
                direction = known.get(pin) or known.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise SystemExit(f"cones: {master} has no pin {pin}")
                if net.startswith("const:"):
                    continue
                if direction == "output":
                    self.drivers[net] = ("cell", instance, pin)
                else:
                    self.loads[net].append(("cell", instance, pin))

    def kind(self, instance):
        master = self.cells[instance][0]
        if master not in self.directions or SEQUENTIAL.match(master):
            return "sequential"
        if master.startswith(("dmt_lane", "fakeregfile")):
            return "macro"
        return "gate"


class Keys:
    """Structural keys of the nets of one netlist."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        if net.startswith("const:"):
            return net
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return "undriven:" + net
        kind, instance, pin = driver
        if kind == "port":
            return "port:" + instance
        master, pins = self.netlist.cells[instance]
        function = function_of(master)
        if function in TIES:
            return "const:" + TIES[function]
        cell_kind = self.netlist.kind(instance)
        if cell_kind == "sequential":
            return f"reg:{register_name(instance)}:{pin}"
        if cell_kind == "macro":
            return f"macro:{instance}:{pin}"
        return None

    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            self.memo[net] = leaf
            return leaf
        _, instance, pin = self.netlist.drivers[net]
        master, pins = self.netlist.cells[instance]
        function = function_of(master)
        directions = self.netlist.directions[master]
        inputs = sorted(p for p in pins if directions.get(p) == "input")
        if TRANSPARENT.match(function):
            value = self.key(pins[inputs[0]])
        else:
            keyed = [(p, self.key(pins[p])) for p in inputs]
            if SYMMETRIC.match(function):
                body = sorted(k for _, k in keyed)
            elif GROUPED.match(function):
                groups = collections.defaultdict(list)
                for p, k in keyed:
                    groups[p[0]].append(k)
                body = sorted(sorted(group) for group in groups.values())
            else:
                body = keyed
            text = json.dumps([function, pin, body])
            value = "gate:" + hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = value
        return value


def endpoints(netlist):
    """Every pin that ends a cone: data and enable pins of sequential cells,
    macro inputs and output ports, with the net that reaches it."""
    found = {}
    for instance, (master, pins) in netlist.cells.items():
        kind = netlist.kind(instance)
        if kind == "gate":
            continue
        directions = netlist.directions.get(master, {})
        for pin, net in pins.items():
            if directions.get(pin, directions.get(re.sub(r"\[\d+\]$", "", pin))) != "input":
                continue
            if kind == "sequential":
                name = f"reg:{register_name(instance)}:{pin}"
            else:
                name = f"macro:{instance}:{pin}"
            found[name] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            for bit in netlist.expand([port]):
                driver = netlist.drivers.get(bit)
                found["port:" + bit] = bit if driver else "const:0"
    return found


def read_functions(lib_files):
    """Output functions of the combinational cells, by cell and pin."""
    functions = collections.defaultdict(dict)
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                line = line.strip()
                if line.startswith("cell ("):
                    cell = line[6:line.index(")")].strip().strip('"')
                elif line.startswith("pin ("):
                    pin = line[5:line.index(")")].strip().strip('"')
                elif line.startswith("function :") and cell and pin:
                    functions[cell][pin] = line.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
    return functions


EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """A Liberty function as a tree: ('var', pin), ('const', bit), ('not', x),
    ('and', x, y), ('or', x, y), ('xor', x, y)."""
    items = EXPRESSION.findall(text)
    if "".join(items) != re.sub(r"\s+", "", text):
        raise SystemExit(f"cones: cannot read the function {text}")
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        word = take()
        if word == "!":
            node = ("not", primary())
        elif word == "(":
            node = either()
            if take() != ")":
                raise SystemExit(f"cones: unbalanced function {text}")
        elif word in "01":
            node = ("const", int(word))
        else:
            node = ("var", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and (peek() in "*&" or peek() == "!" or peek() == "(" or re.match(r"\w", peek())):
            if peek() in "*&":
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() is not None and peek() in "+|":
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(items):
        raise SystemExit(f"cones: cannot read the function {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {smt(tree[1], names)} {smt(tree[2], names)})"


class Logic:
    """Simulation and proof terms of one netlist's nets, from its leaves."""

    def __init__(self, netlist, keys, functions, side, words, mask):
        self.netlist = netlist
        self.keys = keys
        self.functions = functions
        self.side = side
        self.words = words
        self.mask = mask
        self.values = {}
        self.trees = {}

    def tree(self, master, pin):
        if (master, pin) not in self.trees:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit(f"cones: no Liberty function for {master}/{pin}")
            self.trees[master, pin] = parse_function(text)
        return self.trees[master, pin]

    def inputs(self, net):
        _, instance, pin = self.netlist.drivers[net]
        master, pins = self.netlist.cells[instance]
        return master, pin, pins

    def leaf(self, net):
        leaf = self.keys.leaf(net)
        if leaf is not None and leaf.startswith("undriven:"):
            leaf = f"undriven:{self.side}:{net}"
        return leaf

    def value(self, net):
        if net in self.values:
            return self.values[net]
        leaf = self.leaf(net)
        if leaf is not None:
            result = self.words(leaf)
        else:
            master, pin, pins = self.inputs(net)
            tree = self.tree(master, pin)
            directions = self.netlist.directions[master]
            values = {p: self.value(n) for p, n in pins.items() if directions.get(p) == "input"}
            result = evaluate(tree, values, self.mask)
        self.values[net] = result
        return result


class Prover:
    """One z3 session: leaves are shared constants, and each netlist's nets
    are defined once, as the queries need them."""

    def __init__(self, timeout_ms):
        import subprocess
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.send(f"(set-option :print-success false)\n(set-option :timeout {timeout_ms})")
        self.leaves = {}
        self.defined = {}
        self.queries = collections.Counter()

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def leaf_term(self, leaf):
        if leaf == "const:0":
            return "false"
        if leaf == "const:1":
            return "true"
        if leaf not in self.leaves:
            name = f"leaf{len(self.leaves)}"
            self.leaves[leaf] = name
            self.send(f"(declare-const {name} Bool)")
        return self.leaves[leaf]

    def term(self, logic, net):
        if net.startswith("const:"):
            return self.leaf_term(net)
        key = (logic.side, net)
        if key in self.defined:
            return self.defined[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (logic.side, current) in self.defined:
                stack.pop()
                continue
            leaf = logic.leaf(current)
            if leaf is not None:
                self.defined[logic.side, current] = self.leaf_term(leaf)
                stack.pop()
                continue
            master, pin, pins = logic.inputs(current)
            waiting = [n for p, n in pins.items() if p != pin and not n.startswith("const:")
                       and (logic.side, n) not in self.defined and logic.netlist.directions[master].get(p) == "input"]
            if waiting:
                stack.extend(waiting)
                continue
            names = {}
            for p, n in pins.items():
                if logic.netlist.directions[master].get(p) == "input":
                    names[p] = self.leaf_term(n) if n.startswith("const:") else self.defined[logic.side, n]
            name = f"{logic.side}{len(self.defined)}"
            self.send(f"(define-fun {name} () Bool {smt(logic.tree(master, pin), names)})")
            self.defined[logic.side, current] = name
            stack.pop()
        return self.defined[key]

    def equal(self, first, first_net, second, second_net):
        """True only if z3 proves the two nets equal for all leaf values."""
        a = self.term(first, first_net)
        b = self.term(second, second_net)
        self.send(f"(push 1)\n(assert (distinct {a} {b}))\n(check-sat)\n(pop 1)")
        answer = self.process.stdout.readline().strip()
        self.queries[answer] += 1
        if answer not in ("sat", "unsat", "unknown"):
            raise SystemExit(f"cones: z3 answered '{answer}'")
        return answer == "unsat"

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--layout", required=True, help="the start layout's netlist")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout-ms", type=int, default=20000)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.lib)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old_keys = Keys(old)
    new_keys = Keys(new)
    old_ends = endpoints(old)
    new_ends = endpoints(new)

    # the same random words for a leaf of either netlist
    width = 2048
    mask = (1 << width) - 1
    words = {}

    def word(leaf):
        if leaf == "const:0":
            return 0
        if leaf == "const:1":
            return mask
        if leaf not in words:
            seed = int.from_bytes(hashlib.sha256(leaf.encode()).digest(), "big")
            value = 0
            for round_index in range(width // 256):
                value = (value << 256) | int.from_bytes(hashlib.sha256(f"{seed}:{round_index}".encode()).digest(), "big")
            words[leaf] = value
        return words[leaf]

    old_logic = Logic(old, old_keys, functions, "o", word, mask)
    new_logic = Logic(new, new_keys, functions, "n", word, mask)
    prover = Prover(args.timeout_ms)

    def value(logic, net):
        return word(net) if net.startswith("const:") else logic.value(net)

    def key(keys, net):
        return net if net.startswith("const:") else keys.key(net)

    old_registers = {register_name(i): i for i in old.cells if old.kind(i) == "sequential"}
    new_registers = {register_name(i): i for i in new.cells if new.kind(i) == "sequential"}
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    for name in set(old_registers) & set(new_registers):
        old_master = function_of(old.cells[old_registers[name]][0])
        new_master = function_of(new.cells[new_registers[name]][0])
        if old_master != new_master:
            raise SystemExit(f"cones: register {name} changed from {old_master} to {new_master}")

    changed = []
    proved = 0
    for name, net in sorted(new_ends.items()):
        register = name.split(":")[1] if name.startswith("reg:") else None
        if register in added:
            changed.append(name)
            continue
        if name not in old_ends:
            raise SystemExit(f"cones: {name} is new, but its cell is not a new register")
        old_net = old_ends[name]
        if key(old_keys, old_net) == key(new_keys, net):
            continue
        if value(old_logic, old_net) != value(new_logic, net):
            changed.append(name)
            continue
        if old_net.startswith("const:") or net.startswith("const:"):
            changed.append(name)
            continue
        if prover.equal(old_logic, old_net, new_logic, net):
            proved += 1
        else:
            changed.append(name)
    for name in old_ends:
        register = name.split(":")[1] if name.startswith("reg:") else None
        if name not in new_ends and register not in removed:
            raise SystemExit(f"cones: {name} is gone, but its cell is still there")

    # clocks stay as the layout built them: a new register takes a leaf of
    # its clock's tree, and a changed clock is not patched
    for name in list(changed):
        if not name.endswith((":CLK", ":wclk", ":rclk", ":lane_clk")):
            continue
        register = name.split(":")[1]
        if register in added:
            changed.remove(name)
        else:
            raise SystemExit(f"cones: the clock of {name} changed, which the patch does not take")

    # old gates by the simulated value of the net they drive, in name order
    # so that the choice repeats; the layout's repair took some away
    laid = layout_cells(args.layout)
    candidates = collections.defaultdict(list)
    for net in sorted(old.drivers):
        kind, instance, pin = old.drivers[net]
        if kind != "cell" or old.kind(instance) != "gate":
            continue
        function = function_of(old.cells[instance][0])
        if function in TIES or TRANSPARENT.match(function):
            continue
        if instance not in laid or function_of(laid[instance]) != function:
            continue
        candidates[old_logic.value(net)].append((net, instance, pin))

    # rebuild each changed cone from the new netlist, down to leaves and
    # old gates proved to give the same signal
    built = {}
    built_cells = {}
    cells = []
    reused = set()

    def source(net):
        """A reference to the signal of a new-netlist net in the patched layout."""
        if net.startswith("const:"):
            return net
        if net in built:
            return built[net]
        leaf = new_keys.leaf(net)
        if leaf is not None:
            if leaf.startswith("undriven:"):
                raise SystemExit(f"cones: {net} has no driver in the new netlist")
            built[net] = leaf
            return leaf
        signal = new_logic.value(net)
        if signal in (0, mask):
            if prover.equal(new_logic, net, new_logic, "const:1" if signal else "const:0"):
                built[net] = "const:1" if signal else "const:0"
                return built[net]
        for old_net, instance, pin in candidates.get(signal, [])[:4]:
            if prover.equal(old_logic, old_net, new_logic, net):
                reused.add(instance)
                built[net] = f"gate:{instance}:{pin}"
                return built[net]
        _, instance, pin = new.drivers[net]
        master, pins = new.cells[instance]
        if TRANSPARENT.match(function_of(master)):
            built[net] = source(pins["A"])
            return built[net]
        if instance in built_cells:
            built[net] = f"new:{built_cells[instance]}:{pin}"
            return built[net]
        directions = new.directions[master]
        name = f"eco_{len(built_cells)}"
        built_cells[instance] = name
        built[net] = f"new:{name}:{pin}"
        connections = {}
        for other_pin, other_net in pins.items():
            if directions.get(other_pin) == "input":
                connections[other_pin] = source(other_net)
        cells.append((name, master, instance, pin, connections))
        return built[net]

    connections_of_end = {}
    for name in changed:
        net = new_ends[name]
        connections_of_end[name] = source(net) if not net.startswith("const:") else net

    # new registers
    new_flops = []
    for name in added:
        instance = new_registers[name]
        master, pins = new.cells[instance]
        new_flops.append((name, instance, master, clock_source(new, new_logic, pins.get("CLK"), candidates, prover,
                                                              old_logic)))
    prover.close()

    with open(args.tcl, "w") as out:
        out.write(f"# written by flow/eco/cones.py from {args.old} and {args.new}\n")
        out.write("set eco_removed {\n")
        for name in removed:
            out.write(f"  {{{old_registers[name]}}}\n")
        out.write("}\n")
        out.write("set eco_flops {\n")
        for name, instance, master, clock in new_flops:
            out.write(f"  {{{{{instance}}} {master} {{{clock}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, master, origin, pin, connections in cells:
            pairs = " ".join(f"{p} {{{s}}}" for p, s in sorted(connections.items()))
            out.write(f"  {{{name} {master} {{{origin}}} {{{pairs}}}}}\n")
        out.write("}\n")
        out.write("set eco_ends {\n")
        for name in changed:
            out.write(f"  {{{{{name}}} {{{connections_of_end[name]}}}}}\n")
        out.write("}\n")

    report = {
        "old": args.old,
        "new": args.new,
        "endpoints": len(new_ends),
        "restructured_proved": proved,
        "queries": dict(prover.queries),
        "changed": changed,
        "registers_added": added,
        "registers_removed": removed,
        "cells_built": len(cells),
        "gates_reused": sorted(reused),
    }
    pathlib.Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"cones: {len(changed)} of {len(new_ends)} endpoints changed ({proved} restructured but proved equal), "
          f"{len(added)} registers added, {len(removed)} removed, {len(cells)} cells to build, "
          f"{len(reused)} old gates reused; z3 answers {dict(prover.queries)}")


def layout_cells(path):
    """Cell names and masters of a netlist that the layout wrote."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match and not match.group(1).startswith(("FILLER", "TAPCELL", "module")):
                name = match.group(2)
                cells[name[1:] if name.startswith("\\") else name] = match.group(1)
    return cells


def clock_source(netlist, logic, net, candidates, prover, old_logic):
    """The cell or port that makes a new register's clock, past buffers: the
    old gate proved to give the same clock, a clock gate, or a port."""
    for depth in range(100):
        driver = netlist.drivers.get(net)
        if driver is None:
            raise SystemExit(f"cones: clock net {net} has no driver")
        kind, instance, pin = driver
        if kind == "port":
            return "port:" + instance
        master, pins = netlist.cells[instance]
        function = function_of(master)
        if TRANSPARENT.match(function):
            net = pins["A"]
            continue
        if function.startswith("ICG"):
            return f"icg:{instance}:{pin}"
        for old_net, old_instance, old_pin in candidates.get(logic.value(net), []):
            if prover.equal(old_logic, old_net, logic, net):
                return f"gate:{old_instance}:{old_pin}"
        raise SystemExit(f"cones: the clock of a new register comes from {instance}, which no old gate matches")
    raise SystemExit(f"cones: no clock source within 100 buffers of {net}")


if __name__ == "__main__":
    main()
