"""Prints the kit's cell-delay ratios SS/TT and FF/TT, which scale the SRAMs' typical view."""

import gzip
import os
import re
import statistics
import sys

GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]


def delay_tables(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    tables = {}
    parts = re.split(r'\n\s*cell\s*\(\s*"?(\w+?)"?\s*\)\s*\{', text)
    for name, body in zip(parts[1::2], parts[2::2]):
        values = []
        for match in re.finditer(r"cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{(.*?)\}", body, re.S):
            found = re.search(r"values\s*\((.*?)\)\s*;", match.group(1), re.S)
            if found:
                rows = re.findall(r'"([^"]*)"', found.group(1))
                values.append([float(x) for row in rows for x in row.split(",")])
        if values:
            tables[name] = values
    return tables


def library(lib_dir, group, corner):
    names = sorted(
        name for name in os.listdir(lib_dir)
        if name.startswith(f"asap7sc7p5t_{group}_RVT_{corner}_nldm_2") and "250407" not in name
    )
    if not names:
        raise SystemExit(f"corner_ratio: no {group} library for {corner} in {lib_dir}")
    return delay_tables(os.path.join(lib_dir, names[0]))


def main():
    lib_dir = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    slow, fast = [], []
    for group in GROUPS:
        tables = {corner: library(lib_dir, group, corner) for corner in ("SS", "TT", "FF")}
        for cell in set(tables["SS"]) & set(tables["TT"]) & set(tables["FF"]):
            for ss, tt, ff in zip(tables["SS"][cell], tables["TT"][cell], tables["FF"][cell]):
                for s, t, f in zip(ss, tt, ff):
                    if t > 0:
                        slow.append(s / t)
                        fast.append(f / t)
    print(f"entries {len(slow)}")
    print(f"SS/TT median {statistics.median(slow):.3f}")
    print(f"FF/TT median {statistics.median(fast):.3f}")


if __name__ == "__main__":
    main()
