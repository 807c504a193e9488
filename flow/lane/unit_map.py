"""Draws the placed cells of a lane coloured by unit, from the table that report.tcl writes."""

import csv
import struct
import sys
import zlib

COLOURS = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
    (128, 128, 0), (0, 0, 128), (128, 128, 128),
]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    table, picture = sys.argv[1], sys.argv[2]
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 6.0
    with open(table) as handle:
        rows = list(csv.DictReader(handle))
    die = next(row for row in rows if row["unit"] == "die")
    width = int(float(die["x1"]) * scale) + 1
    height = int(float(die["y1"]) * scale) + 1
    units = sorted({row["unit"] for row in rows} - {"die", "top"})
    colour = {unit: COLOURS[index % len(COLOURS)] for index, unit in enumerate(units)}
    colour["top"] = (90, 90, 90)
    pixels = bytearray([255] * width * height * 3)
    for row in rows:
        if row["unit"] == "die":
            continue
        x0, y0, x1, y1 = (float(row[key]) * scale for key in ("x0", "y0", "x1", "y1"))
        for y in range(int(y0), max(int(y1), int(y0) + 1)):
            line = (height - 1 - y) * width
            for x in range(int(x0), max(int(x1), int(x0) + 1)):
                if 0 <= x < width and 0 <= y < height:
                    pixels[(line + x) * 3:(line + x) * 3 + 3] = bytes(colour[row["unit"]])
    write_png(picture, width, height, pixels)
    for unit in units + ["top"]:
        print(f"{unit:16s} rgb{colour[unit]}")


if __name__ == "__main__":
    main()
