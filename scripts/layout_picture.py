import struct
import sys
import zlib

source, target = sys.argv[1], sys.argv[2]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2.5  # um per pixel
records = [line.split() for line in open(source)]
if not records or records[0][0] != "die":
    sys.exit(f"{source}: no die outline")

die = [int(value) for value in records[0][1:5]]
width = int(die[2] / 1000 / scale) + 1
height = int(die[3] / 1000 / scale) + 1
image = bytearray(b"\xff" * (width * height * 3))


def pixel(x, y, colour):
    column = int(x / 1000 / scale)
    row = height - 1 - int(y / 1000 / scale)
    if 0 <= column < width and 0 <= row < height:
        index = (row * width + column) * 3
        image[index:index + 3] = bytes(colour)


def box(x0, y0, x1, y1, colour, filled=False):
    column0, column1 = int(x0 / 1000 / scale), int(x1 / 1000 / scale)
    row0, row1 = int(y0 / 1000 / scale), int(y1 / 1000 / scale)
    for column in range(column0, column1 + 1):
        for row in range(row0, row1 + 1):
            if filled or column in (column0, column1) or row in (row0, row1):
                pixel(column * 1000 * scale, row * 1000 * scale, colour)


# STRAPS, CELLS, THEN OUTLINES ON TOP
for record in records:
    if record[0] == "strap":
        colour = (255, 205, 205) if record[1] == "VDD" else (205, 205, 255)
        box(*[int(value) for value in record[2:6]], colour, True)
for record in records:
    if record[0] == "cell":
        pixel(int(record[1]), int(record[2]), (150, 150, 150))
for record in records:
    kind = record[0]
    if kind in ("die", "core"):
        box(*[int(value) for value in record[1:5]], (0, 0, 0))
    elif kind == "macro":
        box(*[int(value) for value in record[1:5]], (0, 0, 180))
    elif kind == "pin":
        x0, y0, x1, y1 = [int(value) for value in record[1:5]]
        colour = (210, 0, 0) if record[5].startswith("Top") else (0, 130, 0)
        box(x0 - 2000, y0 - 2000, x1 + 2000, y1 + 2000, colour, True)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + bytes(image[row * width * 3:(row + 1) * width * 3]) for row in range(height))
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(target, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))
