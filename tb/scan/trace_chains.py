#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\\\S+|\w+(?:\[\d+\])?|[(){},;.\[\]:]")
DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*)")
TABLE_FIELDS = ("chain", "in", "out", "flops", "falling", "inversions", "parity", "even", "odd", "latency", "trace")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def modules(text):
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        yield match.group(1), match.group(2)


def port_directions(body):
    ports = {}
    for statement in body.split(";"):
        for part in re.split(r",(?=\s*(?:input|output|inout)\b)", statement):
            match = DECLARATION.search(part)
            if not match:
                continue
            msb = int(match.group(3)) if match.group(3) else None
            lsb = int(match.group(4)) if match.group(4) else None
            for name in re.sub(r"\)\s*$", "", match.group(5)).split(","):
                name = name.split("=")[0].strip()
                if re.fullmatch(r"\\\S+|\w+", name):
                    ports[name] = (match.group(1), msb, lsb)
    return ports


# port directions of every cell and block, from their Verilog modules
def library(paths):
    cells = {}
    for path in paths:
        for name, body in modules(strip_comments(Path(path).read_text())):
            header = body[:body.find(";")]
            cells[name] = port_directions(header if re.search(r"\b(input|output)\b", header) else body)
    return cells


def cell_ports(cells, master):
    if master in cells:
        return cells[master]
    return cells.get(KIT_SUFFIX.sub("_ASAP7_75t_R", master))


def parse_netlist(path, top):
    text = strip_comments(Path(path).read_text())
    for name, body in modules(text):
        if name == top:
            break
    else:
        raise SystemExit(f"trace: {path} has no module {top}")
    rest = body.partition(";")[2]
    ports = port_directions(rest)
    instances = []
    aliases = []
    for statement in rest.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg)\b", statement):
            continue
        if statement.startswith("assign"):
            left, _, right = statement[len("assign"):].partition("=")
            aliases.append((left.strip(), right.strip()))
            continue
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            continue
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens) and tokens[position + 2] == "(":
                pin = tokens[position + 1]
                depth = 1
                position += 3
                value = []
                while position < len(tokens):
                    token = tokens[position]
                    depth += token == "("
                    depth -= token == ")"
                    if not depth:
                        break
                    value.append(token)
                    position += 1
                pins[pin] = value
            position += 1
        instances.append((tokens[0], tokens[1], pins))
    return ports, instances, aliases


# nets of a connection from the pin's lowest bit up
def bits_of(value, msb, lsb):
    items = [token for token in value if token not in "{},"]
    if msb is None:
        return items[:1] or [None]
    if len(items) == 1 and msb != lsb and not items[0].startswith("\\"):
        return [f"{items[0]}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]
    return list(reversed(items))


# clock edges in half cycles, from a bit driven just after rising edge 0
def rising_step(half):
    return 2 * (half // 2 + 1)


def falling_step(half):
    return 2 * ((half + 1) // 2) + 1


# counts that the lane's and the top's stitch stages print
def read_record(path):
    lane = re.compile(r"^stitch: chain (\d+), (\d+) flops \((\d+) falling-edge at the head\)")
    top = re.compile(r"^\s*chain (\d+):\s+(\d+) flops on \S+")
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = lane.match(line)
        if match:
            counts[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            continue
        match = top.match(line)
        if match:
            counts[int(match.group(1))] = (int(match.group(2)), None)
    return counts


def read_block_table(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["chain"] and fields[::2] == list(TABLE_FIELDS):
            values = dict(zip(fields[::2], fields[1::2]))
            table[int(values["out"])] = values
        elif fields[:1] == ["netlist"] and fields[-1] != "ok":
            table["netlist"] = "fail"
    return table


def main():
    parser = argparse.ArgumentParser(description="scan chains traced from each scan_out back to its scan_in")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog files that declare the cells and blocks")
    parser.add_argument("--chains", required=True, help="FIRST:LAST, the chains at the netlist's ports")
    parser.add_argument("--block", action="append", default=[], help="MODULE=TABLE, a block by its own chain table")
    parser.add_argument("--record", required=True, help="log of the stitch stage")
    parser.add_argument("--out", required=True, help="chain table for the bench")
    parser.add_argument("--order", help="flops of each chain from scan_in to scan_out")
    args = parser.parse_args()

    errors = []
    if not Path(args.record).is_file():
        raise SystemExit(f"trace: no stitch record {args.record}")
    record = read_record(args.record)
    if not record:
        errors.append(f"no chain counts in {args.record}")
    cells = library(args.cells)
    blocks = {}
    for item in args.block:
        module, _, table = item.partition("=")
        blocks[module] = read_block_table(table)
        if blocks[module].get("netlist") == "fail":
            errors.append(f"{module} failed its own trace")
    ports, instances, aliases = parse_netlist(args.netlist, args.top)

    # drivers of every net
    drivers = {}
    for name, (direction, msb, lsb) in ports.items():
        if direction == "input":
            for bit in bits_of([name], msb, lsb):
                drivers[bit] = ("port", bit, None)
    for left, right in aliases:
        drivers[left] = ("alias", right, None)
    by_name = {}
    scan_flops = set()
    other_flops = 0
    for master, name, pins in instances:
        definition = cell_ports(cells, master)
        if definition is None:
            errors.append(f"no module declares the ports of {master} ({name})")
            continue
        by_name[name] = (master, pins, definition)
        if re.match(r"SDF[HL]x", master):
            scan_flops.add(name)
        elif re.match(r"DFF|DHL|DLL|ICG", master):
            other_flops += 1
        for pin, value in pins.items():
            if pin not in definition:
                errors.append(f"{name}: {master} has no pin {pin}")
                continue
            direction, msb, lsb = definition[pin]
            if direction != "output":
                continue
            for index, bit in enumerate(bits_of(value, msb, lsb)):
                if bit is None:
                    continue
                if bit in drivers:
                    errors.append(f"net {bit} has two drivers")
                drivers[bit] = ("cell", name, pin if msb is None else (pin, index + min(msb, lsb)))

    def pin_net(name, pin, index=None):
        master, pins, definition = by_name[name]
        if pin not in pins:
            return None
        _, msb, lsb = definition[pin]
        bits = bits_of(pins[pin], msb, lsb)
        position = 0 if index is None else index - min(msb, lsb)
        return bits[position] if position < len(bits) else None

    for message in errors:
        print(f"trace: {message}")
    first, _, last = args.chains.partition(":")
    chain_numbers = range(int(first), int(last or first) + 1)
    on_chain = {}
    lines = []
    orders = []
    failed = bool(errors)

    for chain in chain_numbers:
        problems = []
        segments = []
        inversions = 0
        reached = False
        visited = set()
        net = f"scan_out[{chain}]"

        # back from scan_out through buffers, inverters, flops and blocks
        while True:
            if net is None:
                problems.append("an open pin on the path")
                break
            if net in visited:
                problems.append(f"the path loops at {net}")
                break
            visited.add(net)
            driver = drivers.get(net)
            if driver is None:
                problems.append(f"net {net} has no driver")
                break
            kind, name, pin = driver
            if kind == "port":
                if name == f"scan_in[{chain}]":
                    reached = True
                else:
                    problems.append(f"the path reaches port {name}")
                break
            if kind == "alias":
                net = name
                continue
            master = by_name[name][0]
            if master in blocks:
                block_pin, index = pin if isinstance(pin, tuple) else (pin, None)
                entry = blocks[master].get(index)
                if block_pin != "scan_out" or entry is None:
                    problems.append(f"{name}/{block_pin} is no chain of {master}")
                    break
                if entry["trace"] != "ok":
                    problems.append(f"{name} chain {index} failed its own trace")
                segments.append(("block", name, entry))
                inversions += int(entry["inversions"])
                net = pin_net(name, "scan_in", int(entry["in"]))
            elif re.match(r"SDF[HL]x", master) and pin == "QN":
                segments.append(("flop", name, "falling" if master.startswith("SDFL") else "rising"))
                if name in on_chain:
                    problems.append(f"{name} lies on chain {on_chain[name]} too")
                on_chain[name] = chain
                inversions += 1
                net = pin_net(name, "SI")
            elif re.match(r"(BUF|HB)", master):
                net = pin_net(name, "A")
            elif master.startswith("INV"):
                inversions += 1
                net = pin_net(name, "A")
            else:
                problems.append(f"net {net} is driven by {master} {name}/{pin}")
                break
        segments.reverse()

        # flops, edges and latency
        flops = falling = 0
        seen_rising = False
        even, odd = 0, 1
        for kind, name, detail in segments:
            if kind == "block":
                flops += int(detail["flops"])
                falling += int(detail["falling"])
                step = {0: int(detail["even"]), 1: int(detail["odd"])}
                even = even - even % 2 + step[even % 2]
                odd = odd - odd % 2 + step[odd % 2]
                continue
            flops += 1
            if detail == "falling":
                falling += 1
                if seen_rising:
                    problems.append(f"falling-edge flop {name} follows a rising-edge flop")
                even, odd = falling_step(even), falling_step(odd)
            else:
                seen_rising = True
                even, odd = rising_step(even), rising_step(odd)

        # the stitch stage's count for chains with flops of this level
        if any(kind == "flop" for kind, _, _ in segments) or chain in record:
            expected = record.get(chain)
            if expected is None:
                problems.append("the stitch record has no line for this chain")
            elif expected[0] != flops:
                problems.append(f"{flops} flops traced, the stitch stage recorded {expected[0]}")
            elif expected[1] is not None and expected[1] != falling:
                problems.append(f"{falling} falling-edge flops traced, the stitch stage recorded {expected[1]}")

        latency = even // 2 if reached else -1
        status = "ok" if reached and not problems else "fail"
        failed = failed or status != "ok"
        for problem in problems:
            print(f"trace: chain {chain}: {problem}")
        print(f"trace: chain {chain}: {flops} flops ({falling} falling-edge), {inversions} inversions, "
              f"latency {latency}, {status}")
        values = (chain, chain, chain, flops, falling, inversions, inversions % 2, even, odd, latency, status)
        lines.append(" ".join(f"{field} {value}" for field, value in zip(TABLE_FIELDS, values)))
        orders.append(f"chain {chain}: " + " ".join(name for kind, name, _ in segments))

    # every scan flop on exactly one chain
    for chain in sorted(set(record) - set(chain_numbers)):
        errors.append(f"the stitch stage recorded chain {chain}, which was not traced")
        print(f"trace: {errors[-1]}")
    orphans = sorted(scan_flops - set(on_chain))
    if orphans:
        print(f"trace: {len(orphans)} scan flops lie on no chain, such as {orphans[0]}")
    netlist_ok = not errors and not orphans
    failed = failed or not netlist_ok
    print(f"trace: {len(scan_flops)} scan flops, {len(orphans)} on no chain, "
          f"{other_flops} other flops, latches and clock gates")
    lines.append(f"netlist scan_flops {len(scan_flops)} off_chains {len(orphans)} other_flops {other_flops} "
                 f"trace {'ok' if netlist_ok else 'fail'}")

    Path(args.out).write_text("\n".join(lines) + "\n")
    if args.order:
        Path(args.order).write_text("\n".join(orders) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
