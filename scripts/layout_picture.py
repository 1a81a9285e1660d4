#!/usr/bin/env python3
# ============================================================================
# layout_picture.py  Layout picture of placed cells, coloured by unit
# ============================================================================

import struct
import sys
import zlib

UNIT_COLOURS = {
    "u_fwd":   (230, 120, 40),
    "u_inv":   (200, 60, 60),
    "u_nbr":   (60, 140, 220),
    "u_quant": (150, 90, 200),
    "u_rate":  (190, 140, 230),
    "u_recon": (240, 190, 60),
    "u_blend": (90, 200, 200),
    "u_mem":   (120, 120, 120),
    "u_west":  (60, 180, 90),
    "u_fe_read": (100, 200, 120),
    "u_seq":   (30, 90, 60),
    "u_regs":  (110, 160, 60),
    "u_east":  (160, 110, 60),
}
OTHER = (170, 170, 170)
MACRO = (40, 40, 40)
BACKGROUND = (250, 250, 250)


def unit_of(name):
    """Top-level instance that a flat cell name belongs to."""
    head = name.split(".")[0].split("/")[0]
    return head if head in UNIT_COLOURS else None


def write_png(path, width, height, pixels):
    """Write an RGB image as a PNG file."""
    raw = b"".join(b"\x00" + bytes(pixels[row]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(boxes_path, png_path, width=1000):
    lines = open(boxes_path).read().splitlines()
    _, x0, y0, x1, y1 = lines[0].split()
    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
    scale = width / (x1 - x0)
    height = max(1, int((y1 - y0) * scale))
    pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def fill(box, colour):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width, max(left + 1, int((box[2] - x0) * scale)))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height, max(top + 1, int((y1 - box[1]) * scale)))
        for row in range(top, bottom):
            pixels[row][3 * left:3 * right] = bytes(colour) * (right - left)

    macros = []
    for line in lines[1:]:
        name, kind, *coords = line.split()
        box = [int(value) for value in coords]
        if kind == "BLOCK":
            macros.append(box)
        elif kind == "CORE":
            fill(box, UNIT_COLOURS.get(unit_of(name), OTHER))
    for box in macros:
        fill(box, MACRO)
    write_png(png_path, width, height, pixels)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py BOXES PNG")
    main(sys.argv[1], sys.argv[2])
