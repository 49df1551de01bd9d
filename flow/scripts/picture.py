# Draws the boxes that picture.tcl wrote into a small PNG: python3 picture.py BOXES OUT WIDTH
import struct
import sys
import zlib

COLOURS = {"die": (255, 255, 255), "cell": (150, 170, 200), "flop": (60, 90, 170), "macro": (70, 70, 70), "pin": (220, 40, 40), "trunk": (240, 150, 0)}

boxes = [line.split() for line in open(sys.argv[1])]
die = [float(value) for value in boxes[0][1:]]
width = int(sys.argv[3])
scale = width / (die[2] - die[0])
height = max(1, int((die[3] - die[1]) * scale))
pixels = [[COLOURS["die"]] * width for _ in range(height)]

# macros first, then cells and flops over them, the clock trunk, pins last, each at least a pixel
for kind in ("macro", "cell", "flop", "trunk", "pin"):
    for entry in boxes:
        if entry[0] != kind:
            continue
        x0, y0, x1, y1 = (float(value) for value in entry[1:])
        left = int((x0 - die[0]) * scale)
        right = max(left + 1, int((x1 - die[0]) * scale))
        bottom = int((y0 - die[1]) * scale)
        top = max(bottom + 1, int((y1 - die[1]) * scale))
        for row in range(max(0, bottom), min(height, top)):
            line = pixels[height - 1 - row]
            for column in range(max(0, left), min(width, right)):
                line[column] = COLOURS[kind]

raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(sys.argv[2], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    for name, data in chunks:
        image.write(struct.pack(">I", len(data)) + name + data + struct.pack(">I", zlib.crc32(name + data) & 0xFFFFFFFF))
