#!/usr/bin/env python3
"""Draws a placed database's macros and cells, coloured by unit, as a small PNG."""
import struct
import sys
import zlib

UNITS = [
    ("u_lane_array.u_solve", (214, 96, 77)),
    ("u_lane_array.g_lane", (66, 146, 198)),
    ("u_lane_array", (116, 196, 118)),
    ("u_corr", (158, 154, 200)),
    ("u_peak", (188, 128, 189)),
    ("u_codebook", (253, 174, 97)),
    ("u_weight", (254, 224, 139)),
    ("u_pkt", (153, 153, 153)),
    ("u_regs", (153, 153, 153)),
    ("u_seq", (153, 153, 153)),
]
OTHER = (222, 222, 222)
MACRO = (40, 40, 40)


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main(text, png, scale=2.0):
    lines = open(text).read().split("\n")
    head = lines[0].split()
    if head[0] != "die":
        sys.exit("layout_picture: no die line")
    width = int(float(head[1]) * scale) + 1
    height = int(float(head[2]) * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, rgb):
        for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(rgb)

    count = 0
    for line in lines[1:]:
        if not line:
            continue
        kind, name, x0, y0, x1, y1 = line.split()
        if kind == "cell":
            fill(float(x0), float(y0), float(x1), float(y1), colour(name))
            count += 1
    for line in lines[1:]:
        if line.startswith("macro "):
            _, name, x0, y0, x1, y1 = line.split()
            fill(float(x0), float(y0), float(x1), float(y1), MACRO)
    if count == 0:
        sys.exit("layout_picture: no placed cells")
    write_png(png, width, height, pixels)
    print(f"layout_picture: {count} cells, {width} x {height} pixels")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
