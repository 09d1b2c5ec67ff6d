#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# png_palette.py
# Layout picture reduced to a 216-colour palette
# -----------------------------------------------------------------------------

import struct
import sys
import zlib

LEVELS = 6
STEP = 255 // (LEVELS - 1)


def read_png(path):
    with open(path, "rb") as source:
        data = source.read()
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, colour_type = struct.unpack(">IIBB", body[:10])
        elif kind == b"IDAT":
            compressed += body
    if depth != 8 or colour_type not in (2, 6):
        sys.exit("%s: 8-bit RGB or RGBA expected" % path)
    channels = 4 if colour_type == 6 else 3
    return width, height, channels, zlib.decompress(compressed)


def unfilter(width, height, channels, raw):
    stride = width * channels
    pixels = bytearray()
    previous = bytearray(stride)
    for y in range(height):
        kind = raw[y * (stride + 1)]
        line = bytearray(raw[y * (stride + 1) + 1:(y + 1) * (stride + 1)])
        for x in range(stride):
            left = line[x - channels] if x >= channels else 0
            up = previous[x]
            corner = previous[x - channels] if x >= channels else 0
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + up) & 255
            elif kind == 3:
                line[x] = (line[x] + ((left + up) >> 1)) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                if distances[0] <= distances[1] and distances[0] <= distances[2]:
                    line[x] = (line[x] + left) & 255
                elif distances[1] <= distances[2]:
                    line[x] = (line[x] + up) & 255
                else:
                    line[x] = (line[x] + corner) & 255
        pixels += line
        previous = line
    return pixels


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main():
    source_path, target_path = sys.argv[1], sys.argv[2]
    width, height, channels, raw = read_png(source_path)
    pixels = unfilter(width, height, channels, raw)

    # Each channel rounded to the nearest of six levels
    level = bytes((value + STEP // 2) // STEP for value in range(256))
    indices = bytearray(width * height)
    for i in range(width * height):
        base = i * channels
        indices[i] = level[pixels[base]] * LEVELS * LEVELS + level[pixels[base + 1]] * LEVELS + level[pixels[base + 2]]

    palette = b"".join(bytes((red * STEP, green * STEP, blue * STEP))
                       for red in range(LEVELS) for green in range(LEVELS) for blue in range(LEVELS))
    rows = b"".join(b"\x00" + bytes(indices[y * width:(y + 1) * width]) for y in range(height))
    with open(target_path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        target.write(chunk(b"PLTE", palette))
        target.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        target.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
