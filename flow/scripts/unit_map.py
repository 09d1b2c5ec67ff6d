#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unit_map.py
# Placement picture coloured by RTL unit
# -----------------------------------------------------------------------------

import struct
import sys
import zlib

COLOURS = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
           (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
           (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0)]
MACRO = (90, 90, 90)
OTHER = (200, 200, 200)
BACKGROUND = (0, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    boxes_path, png_path = sys.argv[1], sys.argv[2]
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 8.0
    with open(boxes_path) as boxes_file:
        die = [float(v) for v in boxes_file.readline().split()]
        boxes = [line.split() for line in boxes_file if line.strip()]

    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    units = sorted({unit for unit, *_ in boxes if unit not in ("-", "macro")})
    colour_of = {unit: COLOURS[i % len(COLOURS)] for i, unit in enumerate(units)}
    colour_of["macro"] = MACRO
    colour_of["-"] = OTHER

    for unit, *coords in boxes:
        x0, y0, x1, y1 = (float(v) for v in coords)
        colour = colour_of[unit]
        for y in range(int((y0 - die[1]) * scale), max(int((y1 - die[1]) * scale), int((y0 - die[1]) * scale) + 1)):
            row = (height - 1 - y) * width
            for x in range(int((x0 - die[0]) * scale), max(int((x1 - die[0]) * scale), int((x0 - die[0]) * scale) + 1)):
                if 0 <= x < width and 0 <= y < height:
                    pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    write_png(png_path, width, height, pixels)
    with open(png_path + ".legend", "w") as legend:
        for unit in units:
            legend.write("%-28s rgb%s\n" % (unit, colour_of[unit]))


if __name__ == "__main__":
    main()
