"""Lists the cells of the release layout that the ECO removed or moved, and
the flops, clock gates and clock buffers it added to the clock tree, and writes them as the except list of
[frozen] in the ECO's sign-off configuration, between its two marker lines.
"""

import argparse
import pathlib
import re

FIRST = "# except: written by make eco-frozen-except from the release's and the ECO's final DEF"
LAST = "# end of the written except list"
PHYSICAL = re.compile(r"^(FILLER|TAPCELL)")
FLOP = re.compile(r"^(SDF|DFF|ICG)")
CLOCK_BUFFER = re.compile(r"^eco_clock_buffer_\d+$")


def components(path):
    """Cell name, master and place of every placed cell of a DEF."""
    cells = {}
    inside = False
    entry = ""
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             entry, re.S)
            entry = ""
            if match:
                name, master, x, y, orient = match.groups()
                cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--toml", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    if not start or not final:
        raise SystemExit("frozen_except: a DEF has no placed cells")
    removed = sorted(n for n, c in start.items() if not PHYSICAL.match(c[0]) and n not in final)
    moved = sorted(n for n, c in start.items() if not PHYSICAL.match(c[0]) and n in final and final[n][1:] != c[1:])
    flops = sorted(n for n, c in final.items() if (FLOP.match(c[0]) or CLOCK_BUFFER.match(n)) and n not in start)

    names = removed + moved + flops
    block = [FIRST,
             f"# {len(removed)} cells removed, {len(moved)} moved, {len(flops)} flops, clock gates and clock buffers added to the clock tree",
             "except = ["]
    block += [f'  "{name}",' for name in names]
    block += ["]", LAST]

    path = pathlib.Path(args.toml)
    lines = path.read_text().splitlines()
    if FIRST not in lines or LAST not in lines:
        raise SystemExit(f"frozen_except: {path} lacks the marker lines of the except list")
    head = lines[:lines.index(FIRST)]
    tail = lines[lines.index(LAST) + 1:]
    path.write_text("\n".join(head + block + tail) + "\n")
    print(f"frozen_except: {len(removed)} removed, {len(moved)} moved, {len(flops)} flops, clock gates and clock buffers added, "
          f"written to {path}")


if __name__ == "__main__":
    main()
