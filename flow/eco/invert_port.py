"""Writes a copy of a layout netlist whose buffer into one output port is an
inverter of the same drive, a bad input for the equivalence check."""

import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    buffer = re.compile(rf"\bBUFx(\d+)f?_ASAP7_75t_([RL]) (\S+) \(\.A\(([^)]*)\),(\s*)\.Y\({re.escape(args.port)}\)\);")
    changed, count = buffer.subn(rf"INVx\1_ASAP7_75t_\2 \3 (.A(\4),\5.Y({args.port}));", text, count=1)
    if count != 1:
        raise SystemExit(f"invert_port: no buffer drives {args.port} in {args.netlist}")
    pathlib.Path(args.out).write_text(changed)


if __name__ == "__main__":
    main()
