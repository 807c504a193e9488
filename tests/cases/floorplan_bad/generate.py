#!/usr/bin/env python3
import argparse
import math
import os

DBU = 1000
SITE = 0.054
ROW = 0.27
GRID_X = 1.728
GRID_Y = 8.64
LANE_WIDTH = 21 * GRID_X
LANE_HEIGHT = 3 * LANE_WIDTH
SRAM_WIDTH = 8.36
SRAM_HEIGHT = 28.0
CELL_AREA = {"OR3x2_ASAP7_75t_SL": 0.0729 * 3, "BUFx3_ASAP7_75t_L": 0.0729 * 1.2,
             "SDFHx1_ASAP7_75t_R": 1.35 * ROW}
CELL_WIDTH = {"OR3x2_ASAP7_75t_SL": 0.270, "BUFx3_ASAP7_75t_L": 0.324,
              "SDFHx1_ASAP7_75t_R": 1.35}
EDITS = [
    "u_lane_7 moved 3 um east, so its channel is over 12 um",
    "u_port_5.u_rx_sram.u_mem mirrored",
    "dac_data_2[0] on the north edge",
    "the second flop of chain 33 clocked by pll_b",
]


def dbu(value):
    return int(round(value * DBU))


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def lane_lef():
    pins = [("lane_clk", "INPUT", "south", 0.50), ("dac_data[0]", "OUTPUT", "south", 0.30),
            ("adc_data[0]", "INPUT", "south", 0.70)]
    for chain in range(4):
        pins.append((f"scan_in[{chain}]", "INPUT", "north", 0.20 + 0.15 * chain))
        pins.append((f"scan_out[{chain}]", "OUTPUT", "north", 0.25 + 0.15 * chain))
    lines = ["# written by tests/cases/floorplan_bad/generate.py: a small lane outline for the floorplan check",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS", "",
             "MACRO dmt_lane", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {LANE_WIDTH:.3f} BY {LANE_HEIGHT:.3f} ;"]
    for name, direction, edge, share in pins:
        x = round(share * LANE_WIDTH / 0.048) * 0.048
        y0, y1 = (0.0, 0.084) if edge == "south" else (LANE_HEIGHT - 0.084, LANE_HEIGHT)
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M5 ;", f"        RECT {x - 0.012:.3f} {y0:.3f} {x + 0.012:.3f} {y1:.3f} ;",
                  "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {LANE_WIDTH:.3f} {LANE_HEIGHT:.3f} ;"]
    lines += ["  END", "END dmt_lane", "", "END LIBRARY", ""]
    return "\n".join(lines)


def design(clean):
    lane_count = 8
    strip = snap_up(8.0, GRID_Y)
    pitch = snap_up(LANE_WIDTH + 10.0, GRID_X)
    channel = pitch - LANE_WIDTH
    row_width = lane_count * LANE_WIDTH + (lane_count - 1) * channel

    cells = []
    ports = []
    nets = {}

    def connect(net, *terminals):
        nets.setdefault(net, []).extend(terminals)

    # area first, as the top's floorplan derives it
    cell_count = {"OR3x2_ASAP7_75t_SL": lane_count, "BUFx3_ASAP7_75t_L": 2 * lane_count + 4,
                  "SDFHx1_ASAP7_75t_R": 4 * 3}
    cell_area = sum(CELL_AREA[name] * count for name, count in cell_count.items())
    macro_area = lane_count * LANE_WIDTH * LANE_HEIGHT + 2 * lane_count * SRAM_WIDTH * SRAM_HEIGHT
    core_area = (cell_area + macro_area) / 0.52
    height = snap_up(strip + LANE_HEIGHT + 2.16 + SRAM_HEIGHT + 20.0, ROW)
    width = snap_up(max(core_area / height, row_width + 2 * channel), SITE)
    row_x = snap_down((width - row_width) / 2, GRID_X)

    lanes = []
    for lane in range(lane_count):
        x = row_x + lane * pitch
        if not clean and lane == 7:
            x += 3.0
        lanes.append((x, strip, x + LANE_WIDTH, strip + LANE_HEIGHT))
        cells.append((f"u_lane_{lane}", "dmt_lane", x, strip, "N"))
        sram_y = snap_up(strip + LANE_HEIGHT + 2.16, 2.16)
        tx_x = snap_down(x + 1.0, SITE)
        rx_x = snap_down(x + LANE_WIDTH - SRAM_WIDTH - 1.0, SITE)
        rx_orient = "FN" if not clean and lane == 5 else "N"
        cells.append((f"u_port_{lane}.u_tx_sram.u_mem", "fakeregfile_64x64", tx_x, sram_y, "FN"))
        cells.append((f"u_port_{lane}.u_rx_sram.u_mem", "fakeregfile_64x64", rx_x, sram_y, rx_orient))

        # the lane's clock switch and converter buffers in the strip under it
        middle = snap_down(x + LANE_WIDTH / 2, SITE)
        cells.append((f"u_port_{lane}.u_lane_clock.u_or.u_or", "OR3x2_ASAP7_75t_SL", middle, 4 * ROW, "N"))
        connect(f"lane_clk_{lane}", (f"u_port_{lane}.u_lane_clock.u_or.u_or", "Y"), (f"u_lane_{lane}", "lane_clk"))
        for bus, pin, share in (("dac", "dac_data[0]", 0.30), ("adc", "adc_data[0]", 0.70)):
            buffer = f"port_buffer_{bus}_{lane}"
            bx = snap_down(x + share * LANE_WIDTH, SITE)
            cells.append((buffer, "BUFx3_ASAP7_75t_L", bx, 2 * ROW, "N"))
            port = f"{bus}_data_{lane}[0]"
            edge = "north" if not clean and port == "dac_data_2[0]" else "south"
            ports.append((port, "OUTPUT" if bus == "dac" else "INPUT", edge, bx + 0.1))
            if bus == "dac":
                connect(f"{bus}_inner_{lane}", (f"u_lane_{lane}", pin), (buffer, "A"))
                connect(port, (buffer, "Y"))
            else:
                connect(port, (buffer, "A"))
                connect(f"{bus}_inner_{lane}", (buffer, "Y"), (f"u_lane_{lane}", pin))

        # the lane's own chains pass through its scan pins
        for chain in range(4):
            bit = 4 * lane + chain
            px = x + (0.20 + 0.15 * chain) * LANE_WIDTH
            ports.append((f"scan_in[{bit}]", "INPUT", "north", px))
            ports.append((f"scan_out[{bit}]", "OUTPUT", "north", px + 0.5))
            connect(f"scan_in[{bit}]", (f"u_lane_{lane}", f"scan_in[{chain}]"))
            connect(f"scan_out[{bit}]", (f"u_lane_{lane}", f"scan_out[{chain}]"))

    middle = width / 2
    for name, offset in (("pll_a", -1.0), ("pll_b", 1.0), ("phy_rst_n", 3.0)):
        ports.append((name, "INPUT", "south", middle + offset))
    for name, share in (("fab_clk", 0.40), ("scan_clk", 0.45), ("scan_en", 0.50), ("test_mode", 0.55)):
        ports.append((name, "INPUT", "north", share * width))
    for lane in range(lane_count):
        connect("pll_a", (f"u_port_{lane}.u_lane_clock.u_or.u_or", "A"))
        connect("pll_b", (f"u_port_{lane}.u_lane_clock.u_or.u_or", "B"))
        connect("scan_clk", (f"u_port_{lane}.u_lane_clock.u_or.u_or", "C"))

    # the top's four chains of three flops each, north of the lanes
    flop_y = snap_down(height - 10.0, ROW)
    for index, chain in enumerate(range(32, 36)):
        x0 = snap_down(row_x + (index + 0.5) * row_width / 4, SITE)
        ports.append((f"scan_in[{chain}]", "INPUT", "north", x0))
        ports.append((f"scan_out[{chain}]", "OUTPUT", "north", x0 + 6.0))
        previous = f"scan_in[{chain}]"
        for position in range(3):
            flop = f"u_regs.flop_{chain}_{position}"
            cells.append((flop, "SDFHx1_ASAP7_75t_R", x0 + 1.62 * position, flop_y, "N"))
            clock = "pll_b" if not clean and chain == 33 and position == 1 else "fab_clk"
            connect(clock, (flop, "CLK"))
            connect("scan_en", (flop, "SE"))
            connect("test_mode", (flop, "D"))
            connect(previous, (flop, "SI"))
            previous = f"chain_{chain}_{position}"
            connect(previous, (flop, "QN"))
        buffer = f"scan_out_buffer_{chain}"
        cells.append((buffer, "BUFx3_ASAP7_75t_L", x0 + 6.0, flop_y, "N"))
        connect(previous, (buffer, "A"))
        connect(f"scan_out[{chain}]", (buffer, "Y"))

    return width, height, strip, lanes, cells, ports, nets


def write_def(path, clean):
    width, height, strip, lanes, cells, ports, nets = design(clean)
    if clean:
        first = "# written by tests/cases/floorplan_bad/generate.py --clean: a small top floorplan that keeps the rules"
    else:
        first = ("# written by tests/cases/floorplan_bad/generate.py, then edited by it to break the floorplan rules: "
                 + "; ".join(EDITS))
    lines = [first, "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dmt_dsp ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {dbu(width)} {dbu(height)} ) ;"]
    sites = int(round(width / SITE))
    rows = int(round(height / ROW))
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {dbu(row * ROW)} {orient} DO {sites} BY 1 STEP {dbu(SITE)} 0 ;")

    lines.append(f"COMPONENTS {len(cells)} ;")
    for name, master, x, y, orient in cells:
        status = "FIXED" if master in ("dmt_lane", "fakeregfile_64x64") else "PLACED"
        lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(ports)} ;")
    for name, direction, edge, x in ports:
        x = round(x / 0.048) * 0.048 + 0.012
        y, orient = (0, "N") if edge == "south" else (dbu(height), "S")
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( {dbu(x)} {y} ) {orient} ;")
    lines.append("END PINS")

    # soft keep-outs in the channels and along the strip between the fences
    blockages = []
    regions = []
    strip_top = strip - ROW
    lane_top = strip + LANE_HEIGHT
    east = 0.0
    for index, (x0, y0, x1, y1) in enumerate(lanes):
        regions.append((f"strip_{index}", x0, 0.0, x1, strip_top))
        blockages.append((east, 0.0, x0, strip))
        if index + 1 < len(lanes):
            blockages.append((x1, strip, lanes[index + 1][0], lane_top))
        east = x1
    blockages.append((east, 0.0, width, strip))
    lines.append(f"BLOCKAGES {len(blockages)} ;")
    for x0, y0, x1, y1 in blockages:
        lines.append(f"    - PLACEMENT + SOFT RECT ( {dbu(x0)} {dbu(y0)} ) ( {dbu(x1)} {dbu(y1)} ) ;")
    lines.append("END BLOCKAGES")
    lines.append(f"REGIONS {len(regions)} ;")
    for name, x0, y0, x1, y1 in regions:
        lines.append(f"    - {name} ( {dbu(x0)} {dbu(y0)} ) ( {dbu(x1)} {dbu(y1)} ) + TYPE FENCE ;")
    lines.append("END REGIONS")

    port_names = {name for name, _, _, _ in ports}
    lines.append(f"NETS {len(nets)} ;")
    for net, terminals in nets.items():
        text = " ".join(f"( {inst} {pin} )" for inst, pin in terminals)
        if net in port_names:
            text = f"( PIN {net} ) " + text
        lines.append(f"    - {net} {text} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="a small top floorplan for the floorplan check")
    parser.add_argument("--clean", action="store_true", help="keep every rule")
    parser.add_argument("folder", help="where dmt_dsp.def, dmt_lane.lef and dmt_dsp.sdc go")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    write_def(os.path.join(arguments.folder, "dmt_dsp.def"), arguments.clean)
    with open(os.path.join(arguments.folder, "dmt_lane.lef"), "w") as output:
        output.write(lane_lef())
    with open(os.path.join(arguments.folder, "dmt_dsp.sdc"), "w") as output:
        output.write("# written by tests/cases/floorplan_bad/generate.py: the clocks that the chains are judged by\n"
                     "create_clock -name fab_clk -period 1000 [get_ports fab_clk]\n"
                     "create_clock -name pll_b -period 1333.3 [get_ports pll_b]\n")


if __name__ == "__main__":
    main()
