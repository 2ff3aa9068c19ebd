#!/usr/bin/env python3
"""Draws the boxes of scripts/layout_boxes.tcl as a PNG, coloured by unit."""
import argparse
import struct
import zlib

# UNIT COLOURS
# The first prefix that matches an instance name gives its colour.
UNITS = (
    ("chain[0]", (70, 130, 180)),
    ("chain[1]", (100, 160, 90)),
    ("chain[2]", (200, 150, 60)),
    ("chain[3]", (170, 90, 160)),
    ("u_sweep", (210, 70, 60)),
    ("u_stations", (60, 170, 170)),
    ("u_correction", (240, 200, 40)),
    ("u_fifo", (120, 80, 40)),
    ("u_port", (120, 80, 40)),
    ("u_ru_map", (150, 150, 220)),
    ("u_decoder", (150, 150, 220)),
    ("u_ingress", (90, 90, 90)),
    ("u_noise", (230, 120, 170)),
)
OTHER = (185, 185, 185)
MACRO = (40, 40, 40)
TAP = (225, 225, 225)
BACKGROUND = (255, 255, 255)


def colour_of(kind, name):
    if kind == "macro":
        return MACRO
    if kind == "tap":
        return TAP
    clean = name.replace("\\", "")
    for prefix, colour in UNITS:
        if clean.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    arguments = parser.parse_args()

    entries = []
    die = None
    with open(arguments.boxes) as file:
        for line in file:
            kind, name, x0, y0, x1, y1 = line.split()
            box = (float(x0), float(y0), float(x1), float(y1))
            if kind == "die":
                die = box
            else:
                entries.append((kind, name, box))
    if die is None:
        raise SystemExit("layout_picture: no die line in " + arguments.boxes)

    scale = arguments.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    # Macros first, cells over them, taps last so that rows show.
    order = {"macro": 0, "cell": 1, "tap": 2}
    for kind, name, box in sorted(entries, key=lambda entry: order[entry[0]]):
        colour = colour_of(kind, name)
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
        y0 = int((box[1] - die[1]) * scale)
        y1 = max(y0 + 1, int((box[3] - die[1]) * scale))
        for y in range(max(0, y0), min(height, y1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1)):
                offset = (row + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    write_png(arguments.png, width, height, pixels)


if __name__ == "__main__":
    main()
