import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pitch", type=float, required=True, help="pitch of the top's M7 straps, um")
parser.add_argument("--vdd", type=float, required=True, help="first VDD strap centre in lane coordinates, um")
parser.add_argument("--vss", type=float, required=True, help="first VSS strap centre in lane coordinates, um")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]

# M6 straps of each net: y, and the x span
straps = {}
for net, body in re.findall(r"- (VDD|VSS) (.*?);\s*$", special, re.S | re.M):
    for x0, y0, x1, y1 in re.findall(r"M6 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body):
        if y0 == y1:
            straps.setdefault(net, []).append((int(y0) / units, int(x0) / units, int(x1) / units))

print(f"# from flow/lane/power_sources.py: the top's M7 straps every {args.pitch} um "
      f"(VDD from {args.vdd}, VSS from {args.vss}) across the lane's M6 straps")
for net, first in (("VDD", args.vdd), ("VSS", args.vss)):
    points = []
    for y, x0, x1 in sorted(straps[net]):
        x = first
        while x <= die[2]:
            if x0 <= x <= x1:
                points.append(f'["M6", {x:.3f}, {y:.3f}]')
            x += args.pitch
    print(f"sources.{net} = [" + ", ".join(points) + "]")
