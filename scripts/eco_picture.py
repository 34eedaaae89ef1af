#!/usr/bin/env python3
"""Draw the ECO database's cells from scripts/eco_picture.tcl's boxes as a PNG.

Base cells are grey, macros dark, the patch's cells red and its new registers yellow.
"""

import argparse
import struct
import zlib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("boxes")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

colours = {"base": (150, 150, 150), "macro": (70, 80, 110), "patch": (230, 30, 30), "register": (255, 220, 0)}
boxes = []
die = None
for line in open(args.boxes):
    kind, *numbers = line.split()
    numbers = [int(value) for value in numbers]
    if kind == "die":
        die = numbers
    else:
        boxes.append((kind, numbers))
if die is None:
    raise SystemExit("no die area in the box list")

scale = args.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = [bytearray(b"\x10\x10\x10" * args.width) for _ in range(height)]

# macros and base cells first, so that the marked cells lie on top
order = {"macro": 0, "base": 1, "patch": 2, "register": 3}
for kind, (x0, y0, x1, y1) in sorted(boxes, key=lambda item: order[item[0]]):
    left = int((x0 - die[0]) * scale)
    right = max(left + 1, int((x1 - die[0]) * scale))
    # marked cells get at least three pixels, so that they show at this scale
    if kind in ("patch", "register"):
        right = max(right, left + 3)
    top = height - 1 - int((y1 - die[1]) * scale)
    bottom = height - 1 - int((y0 - die[1]) * scale)
    if kind in ("patch", "register"):
        top = min(top, bottom - 2)
    colour = bytes(colours[kind])
    for row in range(max(0, top), min(height, bottom + 1)):
        for column in range(max(0, left), min(args.width, right)):
            pixels[row][3 * column:3 * column + 3] = colour

raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.png, "wb") as channel:
    channel.write(b"\x89PNG\r\n\x1a\n")
    channel.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    channel.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    channel.write(chunk(b"IEND", b""))
print(f"{args.png}: {sum(1 for kind, _ in boxes if kind == 'patch')} patch cells, {sum(1 for kind, _ in boxes if kind == 'register')} new registers")
