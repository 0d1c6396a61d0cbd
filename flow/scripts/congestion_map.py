"""Draws a placed level's cells by unit, its macros and the overflowing gcells of a short global route as a PNG."""
import re
import struct
import sys
import zlib
from collections import Counter

SCALE = 0.3
COLOURS = {
    "u_pixel_router": (70, 110, 200),
    "u_binner/u_fetch": (200, 60, 60),
    "u_binner/u_walk": (230, 150, 40),
    "u_binner/u_build": (150, 60, 150),
    "u_binner/u_jobs": (200, 120, 160),
    "u_writeout": (60, 170, 60),
    "u_glyph_arb": (40, 190, 190),
}
OTHER = (185, 185, 185)
MACRO = (120, 80, 0)
OVERFLOW = (255, 0, 255)


def main(prefix, png):
    cells = []
    macros = []
    for line in open(prefix + ".cells"):
        kind, name, *numbers = line.split()
        box = [int(value) / 1000 for value in numbers]
        (macros if kind == "macro" else cells).append((name, box))
    width = max(box[2] for _, box in macros) + 20
    height = max(box[3] for _, box in macros) + 40
    columns = int(width * SCALE) + 1
    rows = int(height * SCALE) + 1
    image = [bytearray(b"\xff" * 3 * columns) for _ in range(rows)]

    def dot(x, y, colour):
        column = int(x * SCALE)
        row = rows - 1 - int(y * SCALE)
        if 0 <= column < columns and 0 <= row < rows:
            image[row][3 * column:3 * column + 3] = bytes(colour)

    for name, (x, y) in cells:
        dot(x, y, COLOURS.get(name, OTHER))
    for _, (x0, y0, x1, y1) in macros:
        for step in range(int((x1 - x0) * SCALE) + 1):
            dot(x0 + step / SCALE, y0, MACRO)
            dot(x0 + step / SCALE, y1, MACRO)
        for step in range(int((y1 - y0) * SCALE) + 1):
            dot(x0, y0 + step / SCALE, MACRO)
            dot(x1, y0 + step / SCALE, MACRO)

    # Overflow is counted over macros (no tracks for the top) and elsewhere.
    overflow = Counter()
    report = open(prefix + ".congestion").read()
    for record in report.split("violation type:")[1:]:
        usage = re.search(r"capacity:(\d+) usage:(\d+) overflow:(\d+)", record)
        corner = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", record)
        if not usage or not corner:
            raise SystemExit(f"unparsed congestion record: {record[:80]!r}")
        x = (float(corner[1]) + float(corner[3])) / 2
        y = (float(corner[2]) + float(corner[4])) / 2
        overflow["over macros" if usage[1] == "0" else "elsewhere"] += int(usage[3])
        dot(x, y, OVERFLOW)
        dot(x + 1 / SCALE, y, OVERFLOW)

    raw = b"".join(b"\x00" + bytes(row) for row in image)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(png, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))
    print(f"MAP {png}: overflow {overflow['over macros']} over macros, {overflow['elsewhere']} elsewhere")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
