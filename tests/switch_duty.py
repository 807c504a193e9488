#!/usr/bin/env python3
"""Steady duty distortion of the lane clocks at their pins, from delayed switch runs.

Each run log holds the switch bench's table of shortest phases by event and
pin. The steady column is the shortest phase of the PLL's own pulses at that
pin, with no switch, reset or test mode visit, and the distortion is how far
it lies below half the pll_a period.
"""

import argparse
import re
import sys

PINS = ("lane_clk", "tx rclk", "rx wclk")
ROW = re.compile(r"^\s*([0-7])\s+(lane_clk|tx rclk|rx wclk)\s+(.*)$")
PHASE = re.compile(r"(\d+)\s*\(\s*\d+\)")
PERIOD = re.compile(r"pll_a ([0-9.]+) ns")


def read_run(path):
    period_ps = None
    steady = {}
    in_table = False
    with open(path) as log:
        for line in log:
            found = PERIOD.search(line)
            if found and period_ps is None:
                period_ps = float(found.group(1)) * 1000.0
            if line.startswith("shortest lane clock phase (ps) by event and pin"):
                in_table = True
                continue
            if not in_table:
                continue
            if line.startswith("lane pin"):
                continue
            row = ROW.match(line)
            if not row:
                if line.strip():
                    in_table = False
                continue
            phases = PHASE.findall(row.group(3))
            if len(phases) != 5:
                raise ValueError(f"{path}: unparsed table row: {line.rstrip()}")
            steady[(int(row.group(1)), row.group(2))] = int(phases[4])
    if period_ps is None:
        raise ValueError(f"{path}: no pll_a period")
    missing = [f"{lane} {pin}" for lane in range(8) for pin in PINS if (lane, pin) not in steady]
    if missing:
        raise ValueError(f"{path}: no steady phase for {', '.join(missing)}")
    return period_ps, steady


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="CORNER=run.log")
    args = parser.parse_args()
    status = 0
    for run in args.runs:
        corner, _, path = run.partition("=")
        try:
            period_ps, steady = read_run(path)
        except (OSError, ValueError) as error:
            print(f"duty distortion {corner}: {error}")
            status = 1
            continue
        half = period_ps / 2.0
        print(f"steady duty distortion at {corner}, below the {half:.1f} ps half period of pll_a (ps)")
        print("lane  " + "".join(f"{pin:>10}" for pin in PINS))
        for lane in range(8):
            cells = "".join(f"{half - steady[(lane, pin)]:10.1f}" for pin in PINS)
            print(f"{lane:4d}  {cells}")
        worst = min(steady, key=steady.get)
        print(f"{corner}: worst {half - steady[worst]:.1f} ps at lane {worst[0]} {worst[1]}, "
              f"steady phase {steady[worst]} ps, duty {100.0 * steady[worst] / period_ps:.1f}%")
    return status


if __name__ == "__main__":
    sys.exit(main())
