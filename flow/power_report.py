#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
FIGURE = re.compile(r"^FIGURE (\w+) ([-0-9.]+)$")
ERROR = re.compile(r"^ERROR at ([0-9.]+) ns: (.*)$")
WINDOW_END = re.compile(r"^POWER window end ([0-9.]+) ns, load from ([-0-9.]+) ns to ([-0-9.]+) ns$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
TIME_UNITS = {"1ps": 1e-12, "10ps": 1e-11, "100ps": 1e-10, "1ns": 1e-9, "10ns": 1e-8, "100ns": 1e-7}
GROUPS = ("clock", "sequential", "combinational", "macro")
LANES = 8


def fail(text):
    raise SystemExit(text)


# netlists

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlists(paths):
    modules = {}
    ports = {}
    for path in paths:
        text = open(path).read()
        for body in re.findall(r"\bmodule\s+(.*?)\bendmodule\b", text, re.S):
            head, _, rest = body.partition(";")
            name = plain(head.split("(")[0])
            cells = []
            ports[name] = set()
            for statement in rest.split(";"):
                declaration = re.match(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*$", statement)
                if declaration:
                    ports[name].add(plain(declaration.group(2)))
                    continue
                match = STATEMENT.match(statement)
                if not match or match.group(1) in KEYWORDS:
                    continue
                pins = [(pin, plain(net)) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()]
                cells.append((plain(match.group(1)), plain(match.group(2)), pins))
            modules[name] = cells
    return modules, ports


def module_maps(modules):
    # per module: each net with the leaf cell pins on it, and each child
    # instance with its module
    maps = {}
    for name, cells in modules.items():
        net_pins = {}
        children = {}
        for cell, instance, pins in cells:
            if cell in modules:
                children[instance] = cell
                continue
            for pin, net in pins:
                net_pins.setdefault(net, []).append((instance, pin))
        maps[name] = (net_pins, children)
    return maps


# activity files

def read_saif(path):
    header = {}
    root = {"nets": {}, "children": {}}
    stack = []
    in_net = False
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line:
            continue
        if line.startswith("(INSTANCE "):
            node = {"nets": {}, "children": {}}
            parent = stack[-1] if stack else root
            parent["children"][line.split(None, 1)[1].replace("\\", "")] = node
            stack.append(node)
        elif line == "(NET":
            in_net = True
        elif line == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net:
            match = ENTRY.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed activity line: {line}")
            stack[-1]["nets"][match.group(1).replace("\\", "")] = match.group(2, 3, 4, 5)
        elif line.startswith(("(DURATION ", "(TIMESCALE ")):
            key, value = line[1:-1].split(" ", 1)
            header[key] = value
        elif not line.startswith(("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(DESIGN", "(PROGRAM_NAME", "(DIVIDER")):
            fail(f"{path}:{number}: unparsed line: {line}")
    if stack or "DURATION" not in header or "TIMESCALE" not in header:
        fail(f"{path}: the activity file is incomplete")
    if header["TIMESCALE"].replace(" ", "") not in TIME_UNITS:
        fail(f"{path}: unknown time scale {header['TIMESCALE']}")
    return header, root


def saif_instance(name):
    # the reader looks an instance up by its token as it stands, which must
    # then be the netlist reader's own name, with brackets and dividers escaped
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def saif_pin(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def entry(name, values):
    t0, t1, tx, tc = values
    return f"({name} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))"


def write_level(out, node, module, maps, counts, depth, ports):
    net_pins, children = maps[module]
    pad = " " * depth
    if ports:
        out.write(f"{pad}(NET\n")
        for net, values in node["nets"].items():
            if net.split("[")[0] in ports:
                out.write(f"{pad} {entry(saif_pin(net), values)}\n")
        out.write(f"{pad})\n")
    per_instance = {}
    for net, pins in net_pins.items():
        values = node["nets"].get(net)
        if values is None:
            counts["missing"] += len(pins)
            continue
        for instance, pin in pins:
            per_instance.setdefault(instance, []).append((pin, values))
            counts["pins"] += 1
    for instance, pins in per_instance.items():
        out.write(f"{pad}(INSTANCE {saif_instance(instance)}\n{pad} (NET\n")
        for pin, values in pins:
            out.write(f"{pad}  {entry(saif_pin(pin), values)}\n")
        out.write(f"{pad} )\n{pad})\n")
    for instance, child_module in children.items():
        child = node["children"].get(instance)
        if child is None:
            fail(f"no activity for instance {instance} of {child_module}")
        out.write(f"{pad}(INSTANCE {saif_instance(instance)}\n")
        write_level(out, child, child_module, maps, counts, depth + 1, None)
        out.write(f"{pad})\n")


# The simulator writes one entry a net. The power tool takes pins, so each
# net's entry is given to every cell pin on it.
def pins_command(args):
    modules, ports = read_netlists(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlist)}")
    maps = module_maps(modules)
    header, root = read_saif(args.saif)
    node = root
    for part in args.scope.split("."):
        if part not in node["children"]:
            fail(f"{args.saif}: no instance {part} of the scope {args.scope}")
        node = node["children"][part]

    counts = {"pins": 0, "missing": 0}
    parts = args.scope.split(".")
    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {header['TIMESCALE']})\n(DURATION {header['DURATION']})\n")
        for part in parts:
            out.write(f"(INSTANCE {saif_instance(part)}\n")
        write_level(out, node, args.top, maps, counts, 1, ports[args.top])
        out.write(")\n" * (len(parts) + 1))

    # each lane clock where it enters its lane
    seconds = float(header["DURATION"]) * TIME_UNITS[header["TIMESCALE"].replace(" ", "")]
    _, children = maps[args.top]
    with open(args.clocks, "w") as out:
        for instance in sorted(children):
            values = node["children"][instance]["nets"].get(args.clock)
            if values is None:
                fail(f"{args.saif}: no activity for {args.clock} in {instance}")
            out.write(f"clock {instance} {0.5e-9 * int(values[3]) / seconds:.6f}\n")

    total = counts["pins"] + counts["missing"]
    share = 100.0 * counts["pins"] / total if total else 0.0
    print(f"activity: {counts['pins']} of {total} cell pins on nets with activity ({share:.2f}%), "
          f"{header['DURATION']} x {header['TIMESCALE']}")
    if share < args.min_pct:
        print(f"activity: fewer than {args.min_pct}% of the cell pins have activity")
        return 1
    return 0


# bench logs

def read_bench(path):
    figures = {}
    errors = []
    verdicts = []
    stop = None
    for line in open(path):
        line = line.rstrip("\n")
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        match = ERROR.match(line)
        if match:
            errors.append(f"error at {match.group(1)} ns: {match.group(2)}")
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdicts.append(line)
        match = WINDOW_END.match(line)
        if match:
            stop = tuple(float(value) for value in match.groups())
    return figures, errors, verdicts, stop


def windows_command(args):
    figures, errors, verdicts, _ = read_bench(args.log)
    failed = False
    for text in errors:
        print(f"bench: {text}")
        failed = True
    if verdicts != ["BENCH PASS"]:
        print(f"bench: the workload ended with {verdicts or 'no verdict'}, not BENCH PASS")
        failed = True
    needed = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns", "lane_bits_per_cycle"]
    for name in needed:
        if name not in figures:
            print(f"bench: no FIGURE {name}")
            failed = True
    if failed:
        return 1
    if figures["lane_bits_per_cycle"] < args.min_rate:
        print(f"bench: {figures['lane_bits_per_cycle']} bits a lane cycle in the load window, under {args.min_rate}")
        return 1
    if not figures["load_start_ns"] < figures["load_end_ns"] <= figures["idle_start_ns"] < figures["idle_end_ns"]:
        print("bench: the windows are out of order")
        return 1
    with open(args.out, "w") as out:
        for name in ("load", "idle"):
            start = figures[f"{name}_start_ns"]
            out.write(f"{name} {start:.3f} {figures[f'{name}_end_ns']:.3f} {round(start * 1000)}\n")
    for name in needed:
        print(f"bench: {name} {figures[name]}")
    return 0


# A window run repeats the first run up to the end of its window, so it must
# reach that end with the same load window, and without an error.
def window_run_command(args):
    windows = {}
    for line in open(args.windows):
        name, start, end, _ = line.split()
        windows[name] = (float(start), float(end))
    start, end = windows[args.name]
    load_start, load_end = windows["load"]
    figures, errors, _, stop = read_bench(args.log)
    failed = False
    for text in errors:
        print(f"{args.name} run: {text}")
        failed = True
    if stop is None:
        print(f"{args.name} run: the run did not reach the end of its window")
        return 1
    if abs(stop[0] - end) > 0.0005 or abs(stop[1] - load_start) > 0.0005:
        print(f"{args.name} run: ended at {stop[0]} ns with the load from {stop[1]} ns, "
              f"expected {end} ns and {load_start} ns")
        failed = True
    if args.name == "idle":
        expected = {"load_start_ns": load_start, "load_end_ns": load_end, "idle_start_ns": start}
        for name, value in expected.items():
            if name not in figures or abs(figures[name] - value) > 0.0005:
                print(f"idle run: FIGURE {name} {figures.get(name)}, expected {value}")
                failed = True
    if failed:
        return 1
    print(f"{args.name} run: window {start:.3f} to {end:.3f} ns, as in the first run")
    return 0


# power results and the verdict

def read_result(path):
    result = {"power": {}}
    for number, raw in enumerate(open(path), 1):
        words = raw.split()
        if not words:
            continue
        try:
            if words[0] == "parasitics" and len(words) == 3:
                result["parasitics"] = f"lane {words[1]}, top {words[2]}"
            elif words[0] == "annotated" and len(words) == 3:
                result["annotated"] = (int(words[1]), int(words[2]))
            elif words[0] == "power" and len(words) == 6 and words[2] in GROUPS:
                result["power"][(words[1], words[2])] = tuple(float(value) for value in words[3:])
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {raw.rstrip()}")
    for key in ("parasitics", "annotated"):
        if key not in result:
            fail(f"{path}: no {key} line")
    if len(result["power"]) != (LANES + 1) * len(GROUPS):
        fail(f"{path}: {len(result['power'])} power lines, expected {(LANES + 1) * len(GROUPS)}")
    return result


def read_clocks(path):
    clocks = {}
    for number, raw in enumerate(open(path), 1):
        words = raw.split()
        try:
            if len(words) != 3 or words[0] != "clock":
                raise ValueError
            clocks[words[1]] = float(words[2])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {raw.rstrip()}")
    if len(clocks) != LANES:
        fail(f"{path}: {len(clocks)} lane clocks, expected {LANES}")
    return clocks


def level_split(result, level):
    members = ["top"] if level == "top" else sorted({member for member, _ in result["power"]} - {"top"})
    split = dict.fromkeys(("clock", "sequential", "combinational", "leakage", "macro"), 0.0)
    for member in members:
        for group in GROUPS:
            internal, switching, leakage = result["power"][(member, group)]
            if group == "macro":
                split["macro"] += internal + switching + leakage
            else:
                split[group] += internal + switching
                split["leakage"] += leakage
    split["cells"] = split["clock"] + split["sequential"] + split["combinational"] + split["leakage"]
    return split


def verdict_command(args):
    results = {"load": read_result(args.load), "idle": read_result(args.idle)}
    clocks = {"load": read_clocks(args.load_clocks), "idle": read_clocks(args.idle_clocks)}
    failed = False
    lines = [f"parasitics: {results['load']['parasitics']}"]
    lines.append(f"{'window':<7}{'level':<7}{'clock':>10}{'sequential':>12}{'combinational':>15}"
                 f"{'leakage':>10}{'cells':>10}{'macros':>10}")
    cells = {}
    for name, result in results.items():
        annotated, unannotated = result["annotated"]
        share = 100.0 * annotated / max(1, annotated + unannotated)
        lines.append(f"{name}: {annotated} pins annotated, {unannotated} not ({share:.2f}%)")
        if share < args.min_annotated:
            lines.append(f"FAIL  {name}: {share:.2f}% of the pins annotated, under {args.min_annotated}%")
            failed = True
        cells[name] = 0.0
        for level in ("top", "lanes"):
            split = level_split(result, level)
            cells[name] += split["cells"]
            lines.append(f"{name:<7}{level:<7}{split['clock']:>10.3f}{split['sequential']:>12.3f}"
                         f"{split['combinational']:>15.3f}{split['leakage']:>10.3f}{split['cells']:>10.3f}"
                         f"{split['macro']:>10.3f}")
        lines.append(f"{name:<7}{'total':<7}{cells[name]:>57.3f}")

    for lane in sorted(clocks["load"]):
        load_ghz = clocks["load"][lane]
        idle_ghz = clocks["idle"].get(lane, -1.0)
        lines.append(f"clock of {lane}: {load_ghz:.4f} GHz in the load window, {idle_ghz:.4f} GHz in the idle window")
        if abs(load_ghz - args.lane_ghz) > 0.01 * args.lane_ghz:
            lines.append(f"FAIL  load: the clock of {lane} is not at {args.lane_ghz} GHz")
            failed = True
        if idle_ghz != 0.0:
            lines.append(f"FAIL  idle: the clock of {lane} runs, so the lanes are not gated")
            failed = True

    ratio = 100.0 * cells["idle"] / cells["load"] if cells["load"] > 0.0 else float("inf")
    within = ratio <= args.limit
    lines.append(f"{'ok   ' if within else 'FAIL '} idle power {cells['idle']:.3f} mW is {ratio:.2f}% of the load "
                 f"power {cells['load']:.3f} mW, {'within' if within else 'over'} {args.limit:g}%")
    failed = failed or not within
    lines.append("IDLE POWER FAIL" if failed else "IDLE POWER PASS")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins")
    pins.add_argument("--saif", required=True)
    pins.add_argument("--netlist", action="append", required=True)
    pins.add_argument("--top", required=True)
    pins.add_argument("--scope", required=True)
    pins.add_argument("--out", required=True)
    pins.add_argument("--clocks", required=True)
    pins.add_argument("--clock", default="lane_clk")
    pins.add_argument("--min-pct", type=float, default=95.0)

    windows = commands.add_parser("windows")
    windows.add_argument("--log", required=True)
    windows.add_argument("--out", required=True)
    windows.add_argument("--min-rate", type=float, default=4.0)

    window_run = commands.add_parser("window-run")
    window_run.add_argument("--log", required=True)
    window_run.add_argument("--windows", required=True)
    window_run.add_argument("--name", choices=("load", "idle"), required=True)

    verdict = commands.add_parser("verdict")
    verdict.add_argument("--load", required=True)
    verdict.add_argument("--idle", required=True)
    verdict.add_argument("--load-clocks", required=True)
    verdict.add_argument("--idle-clocks", required=True)
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--limit", type=float, required=True)
    verdict.add_argument("--lane-ghz", type=float, required=True)
    verdict.add_argument("--min-annotated", type=float, default=95.0)

    args = parser.parse_args()
    run = {"pins": pins_command, "windows": windows_command, "window-run": window_run_command,
           "verdict": verdict_command}
    return run[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
