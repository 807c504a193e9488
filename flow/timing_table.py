#!/usr/bin/env python3
import argparse
import json
import math
import os
import sys

MODES = ("full", "reduced", "shift")
CORNERS = ("SS", "TT", "FF")

# row kinds of the sign-off command's STA table; only the end slacks are read
ROW_KINDS = {"call", "cell", "cell_arc", "clock", "derived", "end", "loaded", "macro_pin", "nearest",
             "origin", "port", "reference", "register", "sdc", "sink", "slack", "width", "worst"}
LATE_CHECKS = {"setup", "output setup", "recovery"}
EARLY_CHECKS = {"hold", "output hold", "removal"}


def fail(message):
    sys.exit("timing_table: " + message)


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (path, error))
    for key in ("version", "verdict", "top", "figures"):
        if key not in report:
            fail("%s has no %s" % (path, key))
    return report


def figure(report, name, folder):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        fail("%s/report.json has no figure %s" % (folder, name))
    return value


# sums of the negative late and early end slacks of one STA table, in ns
def total_negative(folder, mode, corner):
    run = os.path.join(folder, "timing", mode, corner)
    if not os.path.isdir(run):
        fail("no timing folder %s" % run)
    log = os.path.join(run, "sta.log")
    try:
        finished = any(line.strip() == "SCRIPT FINISHED" for line in open(log))
    except OSError as error:
        fail("cannot read %s: %s" % (log, error))
    if not finished:
        fail("%s has no SCRIPT FINISHED line, so its run did not finish" % log)

    table = os.path.join(run, "sta.tsv")
    late = early = 0.0
    ends = 0
    last = None
    try:
        handle = open(table)
    except OSError as error:
        fail("cannot read %s: %s" % (table, error))
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            last = fields
            if fields[0] not in ROW_KINDS:
                fail("%s:%d: unparsed line: %s" % (table, number, line.strip()[:100]))
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                fail("%s:%d: unparsed line: %s" % (table, number, line.strip()[:100]))
            checks = LATE_CHECKS if fields[1] == "max" else EARLY_CHECKS
            if fields[2] not in checks:
                fail("%s:%d: unparsed line: %s" % (table, number, line.strip()[:100]))
            try:
                slack = float(fields[4])
            except ValueError:
                fail("%s:%d: unparsed line: %s" % (table, number, line.strip()[:100]))
            ends += 1
            if slack < 0:
                if fields[1] == "max":
                    late += slack
                else:
                    early += slack
    if last != ["end"]:
        fail("%s does not end with its end row" % table)
    if ends == 0:
        fail("%s has no end slacks" % table)
    return late, early


def picoseconds(value):
    return "%.1f" % (value * 1000.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="report folder of one sign-off run")
    parser.add_argument("--out", help="file for the table, else standard output")
    args = parser.parse_args()
    folder = args.folder.rstrip("/")

    report = read_report(folder)
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup = figure(report, "setup_slack_%s_%s_ns" % (mode, corner), folder)
            hold = figure(report, "hold_slack_%s_%s_ns" % (mode, corner), folder)
            late, early = total_negative(folder, mode, corner)
            rows.append([mode, corner, picoseconds(setup), picoseconds(late), picoseconds(hold), picoseconds(early)])

    caption = ("Slack of ``%s`` by mode and corner in %s (sign-off report %s, verdict %s), "
               "TNS summed over the negative end slacks of each STA table"
               % (report["top"], folder, report["version"], report["verdict"]))
    lines = [".. list-table:: " + caption, "   :header-rows: 1", ""]
    header = ["Mode", "Corner", "Setup WNS (ps)", "Setup TNS (ps)", "Hold WNS (ps)", "Hold TNS (ps)"]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
