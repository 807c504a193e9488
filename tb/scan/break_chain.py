#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PIN = r"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)"


def statement_span(text, name):
    match = re.search(r"\s" + re.escape(name) + r"\s+\(", text)
    if not match:
        raise SystemExit(f"break: no instance {name}")
    return match.start(), text.index(";", match.start())


def pin_value(text, name, pin):
    start, end = statement_span(text, name)
    match = re.compile(PIN.format(pin=pin)).search(text, start, end)
    if not match:
        raise SystemExit(f"break: {name} has no pin {pin}")
    return match


def set_pin(text, name, pin, value):
    match = pin_value(text, name, pin)
    return text[:match.start()] + f".{pin}({value})" + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="a copy of a netlist with one scan chain broken")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="chain order written by trace_chains.py")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--fault", choices=["swap", "enable"], required=True,
                        help="swap: two flops trade scan inputs; enable: one flop's SE tied low")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    members = None
    for line in Path(args.order).read_text().splitlines():
        label, _, names = line.partition(": ")
        if label == f"chain {args.chain}":
            members = names.split()
    if not members or len(members) < 1000:
        raise SystemExit(f"break: chain {args.chain} is missing or too short in {args.order}")

    text = Path(args.netlist).read_text()
    if args.fault == "swap":
        first, second = members[100], members[900]
        first_net = pin_value(text, first, "SI").group(1).strip()
        second_net = pin_value(text, second, "SI").group(1).strip()
        text = set_pin(text, first, "SI", second_net + (" " if second_net.startswith("\\") else ""))
        text = set_pin(text, second, "SI", first_net + (" " if first_net.startswith("\\") else ""))
        print(f"break: chain {args.chain}, flops 101 and 901 trade SI ({first}, {second})")
    else:
        victim = members[500]
        text = set_pin(text, victim, "SE", "1'b0")
        print(f"break: chain {args.chain}, SE of flop 501 tied low ({victim})")
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
