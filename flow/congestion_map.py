#!/usr/bin/env python3
"""Draw the global-route usage map written by flow/scripts/route_report.tcl as a PNG."""
import argparse
import pathlib
import struct
import zlib

SCALE = 3  # pixels per gcell
FENCE = (0, 110, 0)
MACRO = (40, 70, 200)
MACRO_FILL = (190, 200, 230)


def colour(capacity, usage, overflow):
    if overflow > 0:
        return (0, 0, 0)
    if capacity == 0:
        return (200, 200, 200)
    ratio = min(1.0, usage / capacity)
    # White through yellow at half use to red when full
    if ratio < 0.5:
        return (255, 255, int(255 * (1 - 2 * ratio)))
    return (255, int(255 * (2 - 2 * ratio)), 0)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gcells", type=pathlib.Path)
    parser.add_argument("image", type=pathlib.Path)
    arguments = parser.parse_args()

    cells = []
    outlines = []
    for line in arguments.gcells.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] in ("fence", "macro"):
            outlines.append((fields[0], [float(value) for value in fields[1:5]]))
            continue
        x1, y1, x2, y2 = (float(value) for value in fields[:4])
        capacity, usage, overflow = (int(value) for value in fields[4:7])
        cells.append((x1, y1, x2, y2, capacity, usage, overflow))
    if not cells:
        raise SystemExit(f"{arguments.gcells}: no gcells")

    xs = sorted({cell[0] for cell in cells})
    ys = sorted({cell[1] for cell in cells})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    width, height = len(xs) * SCALE, len(ys) * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    macros = [box for kind, box in outlines if kind == "macro"]
    for x1, y1, x2, y2, capacity, usage, overflow in cells:
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        covered = any(box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3] for box in macros)
        # Over a macro only Metal5 is free, so its usage would read as full
        value = MACRO_FILL if covered and overflow == 0 else colour(capacity, usage, overflow)
        left = column[x1] * SCALE
        top = (len(ys) - 1 - row[y1]) * SCALE
        for line in range(top, top + SCALE):
            pixels[line][left:left + SCALE] = [value] * SCALE

    # Outlines of the macros and the register-file fence, in gcell steps
    def to_pixel(x, y):
        column_index = max(0, sum(1 for value in xs if value <= x) - 1)
        row_index = max(0, sum(1 for value in ys if value <= y) - 1)
        return column_index * SCALE, (len(ys) - 1 - row_index) * SCALE + SCALE - 1

    for kind, (x1, y1, x2, y2) in outlines:
        shade = FENCE if kind == "fence" else MACRO
        left, bottom = to_pixel(x1, y1)
        right, top = to_pixel(x2, y2)
        right = min(width - 1, right + SCALE - 1)
        top = max(0, top - SCALE + 1)
        for x in range(left, right + 1):
            pixels[top][x] = pixels[bottom][x] = shade
        for y in range(top, bottom + 1):
            pixels[y][left] = pixels[y][right] = shade

    write_png(arguments.image, width, height, pixels)


if __name__ == "__main__":
    main()
