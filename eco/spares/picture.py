#!/usr/bin/env python3
# Spare cell picture

import struct
import sys
import zlib

SCALE = 4


def read_points(path):
    points = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            points.append((float(fields[0]), float(fields[1]), fields[2] if len(fields) > 2 else ""))
    if not points:
        sys.exit("picture.py: %s is empty" % path)
    return points


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: picture.py CELLS SPARES BLOCKED DIE_WIDTH_HEIGHT OUT.png (die as W,H in um)")
    cells = read_points(sys.argv[1])
    spares = read_points(sys.argv[2])
    with open(sys.argv[3]) as lines:
        macros = [tuple(map(float, line.split())) for line in lines if line.strip()]
    die_width, die_height = map(float, sys.argv[4].split(","))
    width, height = int(die_width * SCALE) + 1, int(die_height * SCALE) + 1
    pixels = bytearray(b"\xff" * width * height * 3)

    def paint(x, y, colour):
        column, row = int(x * SCALE), height - 1 - int(y * SCALE)
        if 0 <= column < width and 0 <= row < height:
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    # Draw the macros with their halos, the cells, then the spares
    for x0, y0, x1, y1 in macros:
        for step in range(int((x1 - x0) * SCALE) + 1):
            paint(x0 + step / SCALE, y0, (40, 70, 200))
            paint(x0 + step / SCALE, y1, (40, 70, 200))
        for step in range(int((y1 - y0) * SCALE) + 1):
            paint(x0, y0 + step / SCALE, (40, 70, 200))
            paint(x1, y0 + step / SCALE, (40, 70, 200))
    for x, y, _ in cells:
        paint(x, y, (170, 170, 170))
    for x, y, kind in spares:
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                paint(x + dx / SCALE, y + dy / SCALE, (210, 20, 20) if kind != "flop" else (120, 0, 120))
    write_png(sys.argv[5], width, height, pixels)
    print("picture.py: %d cells, %d spares, %d macros, wrote %s" % (len(cells), len(spares), len(macros), sys.argv[5]))


if __name__ == "__main__":
    main()
