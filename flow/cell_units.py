#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

LANES = 8

PORT_UNITS = [
    ("u_tx_mapper", "host beat buffer, gearbox and bit-loading mapper"),
    ("u_rx_demapper", "bit-loading demapper and beat assembly"),
    ("u_phy_rate", "rate handshake with the PHY"),
    ("u_lane_clock", "lane clock switch"),
    ("u_tx_rptr_sync", "TX read pointer synchronizer"),
    ("u_rx_wptr_sync", "RX write pointer synchronizer"),
    ("u_status_sync", "status synchronizer"),
    ("u_tx_sram", "TX SRAM macro"),
    ("u_rx_sram", "RX SRAM macro"),
]
TOP_UNITS = [
    ("u_regs", "AHB-Lite registers"),
    ("u_router", "host stream router"),
    ("u_arbiter", "host stream arbiter"),
    ("u_reset_ctrl", "reset control"),
    ("other", "logic that reaches no unit"),
]
# cells of the layout flow, by their names
ADDED = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts)|_trunk_\d+$|^scan_clk_(drop|fabric)_\d+$|^pll_[ab]_lane_\d+"
                              r"|^lane_\d+_sram|^fab_clk_(port|sram_\d+_(tx|rx))$|^eco_clock_buffer_\d+$")),
    ("hold buffers", re.compile(r"^(eco_scan_|scan_)?hold\d+$")),
    ("repair buffers and gates", re.compile(r"^(rebuffer|load_slew|max_length|wire|split|clone|remap|gate)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^(port|scan_in|scan_out)_buffer")),
    ("tie cells", None),
]
PHYSICAL = [("taps", "tap cells"), ("fill", "filler and decap cells")]
FILL = ("FILLER", "DECAP")
TAP = ("TAPCELL",)
TIE = ("TIEHI", "TIELO")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+?)\s*$", re.S)
TERM = re.compile(r"\\\S+|[A-Za-z_][\w$]*(\s*\[\s*\d+\s*(:\s*\d+\s*)?\])?|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+")


def fail(message):
    sys.exit("cell_units: " + message)


# Liberty views

def read_liberty(paths):
    directions = {}
    clock_pins = set()
    registers = set()
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            handle = opener(path, "rt")
        except OSError as error:
            fail("cannot read %s: %s" % (path, error))
        with handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    directions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if match:
                    pin = re.sub(r"\[.*", "", match.group(2))
                    continue
                if re.match(r"\s*(ff|latch)\s*\(", line):
                    registers.add(cell)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin:
                    directions[cell].setdefault(pin, match.group(1))
                    continue
                if pin and re.match(r"\s*clock\s*:\s*true", line):
                    clock_pins.add((cell, pin))
    return directions, clock_pins, registers


# netlists

def statements(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail("%s: expected one flat module, found %d" % (path, len(modules)))
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    return [part for part in body.split(";") if part.strip()]


def expand(expression, widths, path):
    nets = []
    for item in (part.strip() for part in expression.strip().strip("{}").split(",")):
        if not item:
            continue
        if not TERM.fullmatch(item):
            fail("%s: unparsed connection: %s" % (path, item))
        if item.startswith("\\"):
            nets.append(item)
        elif "'" in item or item.isdigit():
            continue
        elif "[" in item:
            name, low, high = re.match(r"([\w$]+)\s*\[\s*(\d+)\s*(?::\s*(\d+))?", item).groups()
            if high is None:
                nets.append("%s[%s]" % (name, low))
            else:
                first, last = sorted((int(low), int(high)))
                nets.extend("%s[%d]" % (name, bit) for bit in range(first, last + 1))
        elif item in widths:
            low, high = widths[item]
            nets.extend("%s[%d]" % (item, bit) for bit in range(low, high + 1))
        else:
            nets.append(item)
    return nets


def read_netlist(path, connections):
    widths = {}
    instances = []
    for statement in statements(path):
        word = statement.split(None, 1)[0]
        if word in KEYWORDS:
            match = DECLARATION.match(statement)
            if match and match.group(2):
                low, high = sorted((int(match.group(3)), int(match.group(4))))
                for name in match.group(5).split(","):
                    widths[name.strip()] = (low, high)
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail("%s: unparsed statement: %s" % (path, " ".join(statement.split())[:120]))
        pins = None
        if connections:
            pins = {pin: expand(expression, widths, path) for pin, expression in PIN.findall(match.group(3))}
        instances.append((match.group(2).lstrip("\\"), match.group(1), pins))
    if not instances:
        fail("%s: no instances" % path)
    return instances


# units

def unit_of(name):
    match = re.match(r"u_port_(\d+)[./](u_\w+)", name)
    if match:
        return int(match.group(1)), match.group(2)
    match = re.match(r"(u_\w+)", name)
    if match and not match.group(1).startswith("u_lane_"):
        return None, match.group(1)
    return None


def part_of(name):
    match = re.match(r"u_port_\d+[./]u_\w+[./]([A-Za-z_]\w*)", name)
    return match.group(1) if match else None


# Clock pins are left out, so that a clock mux is not drawn into the unit of the
# registers it clocks.
class Graph:
    def __init__(self, instances, directions, clock_pins):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = []
        self.outputs = []
        for index, (name, kind, pins) in enumerate(instances):
            if kind not in directions:
                fail("no Liberty view of %s (%s)" % (kind, name))
            cell_inputs, cell_outputs = [], []
            for pin, nets in pins.items():
                direction = directions[kind].get(pin)
                if direction is None:
                    fail("pin %s of %s has no direction in its Liberty view" % (pin, kind))
                if direction == "output":
                    cell_outputs.extend(nets)
                    for net in nets:
                        self.drivers[net] = index
                elif (kind, pin) not in clock_pins:
                    cell_inputs.extend(nets)
                    for net in nets:
                        self.loads[net].append(index)
            self.inputs.append(cell_inputs)
            self.outputs.append(cell_outputs)

    def fan_in(self, index):
        return (self.drivers[net] for net in self.inputs[index] if net in self.drivers)

    def fan_out(self, index):
        return (load for net in self.outputs[index] for load in self.loads[net])


# The logic in front of one key's register and clock gate inputs takes that key. Logic
# that feeds several keys, or none, takes the key that drives most of its inputs, so a
# bus that one unit fans out to several stays with that unit. Ties go by name order.
def spread(graph, keys, candidates):
    def grow(frontier, neighbours, unanimous):
        mixed = set()
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for index in frontier:
                for other in neighbours(index):
                    if other in candidates and other not in keys and other not in mixed:
                        votes[other][keys[index]] += 1
            chosen = {}
            for other, counter in votes.items():
                if unanimous and len(counter) > 1:
                    mixed.add(other)
                    continue
                best = max(counter.values())
                chosen[other] = sorted((key for key, count in counter.items() if count == best), key=str)[0]
            keys.update(chosen)
            frontier = list(chosen)

    grow(list(keys), graph.fan_in, True)
    grow(list(keys), graph.fan_out, False)
    return keys


# counts

def count_synthesized(instances, graph, macros, registers):
    keys = {}
    candidates = set()
    for index, (name, kind, pins) in enumerate(instances):
        unit = unit_of(name)
        if kind in macros:
            continue
        if unit:
            keys[index] = unit
        else:
            candidates.add(index)
    spread(graph, keys, candidates)
    for index, (name, kind, pins) in enumerate(instances):
        if kind in macros:
            keys[index] = unit_of(name) or (None, "block " + kind)
        keys.setdefault(index, (None, "other"))
    cells = collections.Counter(keys.values())
    flops = collections.Counter(keys[index] for index, (name, kind, pins) in enumerate(instances)
                                if kind in registers)
    return keys, cells, flops


# lane 0 only, by the third level of the register names
def count_parts(instances, graph, keys, unit, registers):
    members = {index for index, key in keys.items() if key == (0, unit)}
    parts = {}
    for index in members:
        part = part_of(instances[index][0])
        if part:
            parts[index] = part
    spread(graph, parts, members - set(parts))
    cells = collections.Counter(parts.get(index, "other") for index in members)
    flops = collections.Counter(parts.get(index, "other") for index in members if instances[index][1] in registers)
    return cells, flops


def added_kind(name, kind):
    if kind.startswith(TIE):
        return "tie cells"
    for label, pattern in ADDED:
        if pattern and pattern.search(name):
            return label
    return None


def read_patch(path):
    """New cell name to the instance of the patched synthesis that it was
    built from, from the cone patch that flow/eco/cones.py writes."""
    origins = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    if "set eco_cells {" not in text:
        fail("%s has no list of new cells" % path)
    for match in re.finditer(r"^  \{(eco_\d+) \S+ \{([^}]*)\}", text, re.M):
        origins[match.group(1)] = match.group(2)
    if not origins:
        fail("%s lists no new cell" % path)
    return origins


def count_final(path, instances, keys, release=None, origins=None):
    """Cells of the final netlist by unit. After an ECO, a cell that the
    release layout kept takes its unit from the release synthesis (the two
    syntheses number their gates alike, so its name says nothing in the new
    one), and a cell that the patch built takes it from the instance of the
    patched synthesis that it copies."""
    by_name = {instances[index][0]: key for index, key in keys.items()}
    cells = collections.Counter()
    unknown = []
    for name, kind, pins in read_netlist(path, False):
        if kind.startswith(FILL):
            cells[(None, "fill")] += 1
        elif kind.startswith(TAP):
            cells[(None, "taps")] += 1
        elif release is not None and name in release:
            cells[release[name]] += 1
        elif origins is not None and name in origins and origins[name] in by_name:
            cells[by_name[origins[name]]] += 1
        elif name in by_name:
            cells[by_name[name]] += 1
        elif added_kind(name, kind):
            cells[(None, added_kind(name, kind))] += 1
        else:
            unknown.append("%s (%s)" % (name, kind))
    if unknown:
        fail("%d cells of %s are neither synthesized nor of a known kind of added cell, such as %s"
             % (len(unknown), path, ", ".join(unknown[:5])))
    return cells


# tables

def list_table(caption, header, body):
    lines = [".. list-table:: " + caption, "   :header-rows: 1", ""]
    for row in [header] + body:
        for position, cell in enumerate(row):
            lines.append((("   * - " if position == 0 else "     - ") + str(cell)).rstrip())
    return "\n".join(lines) + "\n"


def number(value):
    return "{:,}".format(value)


def count_text(value):
    return number(value) if value else ""


def lanes(table, unit):
    return [table.get((lane, unit), 0) for lane in range(LANES)]


def spread_text(values):
    low, high = min(values), max(values)
    return number(low) if low == high else "%s to %s" % (number(low), number(high))


def summary(tables, flops, blocks, caption):
    names = list(tables)
    header = ["Unit", "Contents", "Flops", "Cells a lane, synthesized"] + [name.capitalize() for name in names]
    body = []
    for unit, contents in PORT_UNITS:
        body.append(["``u_port_N.%s``" % unit, contents, count_text(sum(lanes(flops, unit))),
                     spread_text(lanes(tables[names[0]], unit))]
                    + [number(sum(lanes(tables[name], unit))) for name in names])
    for unit, contents in TOP_UNITS:
        counts = [tables[name].get((None, unit), 0) for name in names]
        if any(counts):
            body.append(["``%s``" % unit if unit.startswith("u_") else unit, contents,
                         count_text(flops.get((None, unit), 0)), ""] + [number(value) for value in counts])
    for block in blocks:
        body.append(["``%s``" % block, "lane partitions", "", ""]
                    + [number(tables[name].get((None, "block " + block), 0)) for name in names])
    for label, pattern in ADDED:
        counts = [tables[name].get((None, label), 0) for name in names]
        if any(counts):
            body.append([label, "added by the layout flow", "", ""] + [number(value) for value in counts])
    physical = {label for label, contents in PHYSICAL}
    body.append(["total", "without taps and fill", number(sum(flops.values())), ""]
                + [number(sum(value for key, value in tables[name].items() if key[1] not in physical))
                   for name in names])
    for label, contents in PHYSICAL:
        counts = [tables[name].get((None, label), 0) for name in names]
        if any(counts):
            body.append([label, contents, "", ""] + [count_text(value) for value in counts])
    return list_table(caption, header, body)


def per_lane(tables):
    out = []
    for name, table in tables.items():
        header = ["Unit"] + ["Lane %d" % lane for lane in range(LANES)]
        body = [["``%s``" % unit] + [number(value) for value in lanes(table, unit)] for unit, contents in PORT_UNITS]
        out.append(list_table("%s cells of each lane's units" % name.capitalize(), header, body))
    return "\n".join(out)


def parts_table(unit, cells, flops, smallest):
    body = []
    rest_cells = rest_flops = 0
    for part, value in sorted(cells.items(), key=lambda item: (-item[1], item[0])):
        if value >= smallest and part != "other":
            body.append(["``%s``" % part, number(flops.get(part, 0)), number(value)])
        else:
            rest_cells += value
            rest_flops += flops.get(part, 0)
    body.append(["the rest", number(rest_flops), number(rest_cells)])
    body.append(["total", number(sum(flops.values())), number(sum(cells.values()))])
    return list_table("Synthesized cells of ``u_port_0.%s`` by register group" % unit,
                      ["Registers", "Flops", "Cells"], body)


def check_units(tables, blocks):
    known = {(None, unit) for unit, contents in TOP_UNITS}
    known |= {(lane, unit) for unit, contents in PORT_UNITS for lane in range(LANES)}
    known |= {(None, "block " + block) for block in blocks}
    known |= {(None, label) for label, pattern in ADDED + PHYSICAL}
    for name, table in tables.items():
        extra = sorted(set(table) - known, key=str)
        if extra:
            fail("the %s netlist has cells of units that the table does not list: %s"
                 % (name, ", ".join("%s %s" % key for key in extra)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist of the top")
    parser.add_argument("--final", help="final netlist of the top's layout")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty view of cells and macros of the synthesized netlist")
    parser.add_argument("--macro", action="append", default=[], help="cell name of a memory macro")
    parser.add_argument("--block", action="append", default=[], help="cell name of a hardened partition")
    parser.add_argument("--caption", default="Cells of the top by unit")
    parser.add_argument("--per-lane", help="file for the table of each lane's units")
    parser.add_argument("--parts", action="append", default=[], metavar="UNIT",
                        help="a lane unit to break down by register group")
    parser.add_argument("--parts-file", help="file for the register group tables")
    parser.add_argument("--release-synth", help="after an ECO: the synthesized netlist of the release top")
    parser.add_argument("--patch", help="after an ECO: the cone patch, which names each new cell's origin")
    args = parser.parse_args()
    if args.parts and not args.parts_file:
        parser.error("--parts needs --parts-file")
    if bool(args.release_synth) != bool(args.patch):
        parser.error("--release-synth and --patch go together")

    directions, clock_pins, registers = read_liberty(args.liberty)
    instances = read_netlist(args.synth, True)
    graph = Graph(instances, directions, clock_pins)
    keys, cells, flops = count_synthesized(instances, graph, set(args.macro) | set(args.block), registers)
    tables = {"synthesized": cells}
    release = origins = None
    if args.release_synth:
        release_instances = read_netlist(args.release_synth, True)
        release_keys, _, _ = count_synthesized(release_instances, Graph(release_instances, directions, clock_pins),
                                               set(args.macro) | set(args.block), registers)
        release = {release_instances[index][0]: key for index, key in release_keys.items()}
        origins = read_patch(args.patch)
    if args.final:
        tables["final"] = count_final(args.final, instances, keys, release, origins)
    check_units(tables, args.block)

    print(summary(tables, flops, args.block, args.caption), end="")
    if args.per_lane:
        with open(args.per_lane, "w") as handle:
            handle.write(per_lane(tables))
    if args.parts:
        out = []
        for unit in args.parts:
            if unit not in dict(PORT_UNITS):
                fail("%s is not a lane unit" % unit)
            out.append(parts_table(unit, *count_parts(instances, graph, keys, unit, registers), smallest=100))
        with open(args.parts_file, "w") as handle:
            handle.write("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
