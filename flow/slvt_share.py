#!/usr/bin/env python3
import argparse
import re
import sys

# kit cells end in their Vt: _R (RVT), _L (LVT), _SL (SLVT), _SRAM
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    text = open(path).read()
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for match in CELL.finditer(text):
        if match.group(1).startswith(PHYSICAL):
            continue
        counts[match.group(2)] += 1
    if sum(counts.values()) == 0:
        raise SystemExit("%s: no kit cells found" % path)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist of the top level")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST:COPIES",
                        help="netlist of a hardened block and the number of its copies")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    total = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    rows = [("top", args.top, 1)]
    for item in args.block:
        path, copies = item.rsplit(":", 1)
        rows.append(("block", path, int(copies)))
    for kind, path, copies in rows:
        counts = count(path)
        cells = sum(counts.values())
        print("%-5s %s x %d: %d cells, SLVT %.1f%%" % (kind, path, copies, cells, 100.0 * counts["SL"] / cells))
        for vt in total:
            total[vt] += copies * counts[vt]

    cells = sum(total.values())
    share = 100.0 * total["SL"] / cells
    print("all levels: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%), limit %.1f%%"
          % (cells, total["R"], total["L"], total["SL"], share, args.limit))
    if share > args.limit:
        print("SLVT share over the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
