"""Draw the placement by unit as a PNG: memories grey, standard cells in their unit's colour, the clock
tree's buffers white and the clock ports as white squares.

Reads the rectangles that scripts/unit_picture.tcl writes (database units) and writes an RGB PNG at the
given pixels per micron, north up. Usage: draw_units.py BOXES PNG [PIXELS_PER_UM]
"""
import struct
import sys
import zlib

import numpy

# Colours in the order of the units in scripts/unit_picture.tcl; the README's legend names them.
COLOURS = [
    (230, 25, 75),    # host: intake and forward port
    (60, 180, 75),    # count banks
    (255, 225, 25),   # metadata arbiter
    (0, 130, 200),    # count updates: intake, responses, zero merge
    (245, 130, 48),   # copy table
    (145, 30, 180),   # copy sequencer
    (70, 240, 240),   # break unit, remap table, free list
    (240, 50, 230),   # configuration registers and bridge, resets
]
MEMORY = (170, 170, 170)
UNKNOWN = (90, 90, 90)
CLOCK = (255, 255, 255)
PORT_SQUARE_UM = 3.0


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    boxes_path, png_path = sys.argv[1], sys.argv[2]
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 3.0
    with open(boxes_path) as boxes:
        first = boxes.readline().split()
        if first[0] != "die":
            raise SystemExit("draw_units: the first line is not the die")
        x0, y0, x1, y1, dbu = (int(value) for value in first[1:])
        per_dbu = scale / dbu
        width = int((x1 - x0) * per_dbu) + 1
        height = int((y1 - y0) * per_dbu) + 1
        image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
        cells = []
        for line in boxes:
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"draw_units: unreadable line {line!r}")
            cells.append([int(field) for field in fields])
    # Memories first, clock buffers and ports last, so that they stay visible
    order = {-1: 0, -3: 2, -4: 3}
    for colour, bx0, by0, bx1, by1 in sorted(cells, key=lambda cell: order.get(cell[0], 1)):
        if colour == -4:
            half = PORT_SQUARE_UM * dbu / 2
            middle_x, middle_y = (bx0 + bx1) / 2, (by0 + by1) / 2
            bx0, bx1 = middle_x - half, middle_x + half
            by0, by1 = middle_y - half, middle_y + half
        rgb = {-1: MEMORY, -3: CLOCK, -4: CLOCK}.get(colour, UNKNOWN if colour < 0 else None) or COLOURS[colour]
        left = max(0, int((bx0 - x0) * per_dbu))
        right = max(left + 1, int((bx1 - x0) * per_dbu))
        top = height - max(1, int((by1 - y0) * per_dbu))
        bottom = height - int((by0 - y0) * per_dbu)
        image[max(0, top):max(top + 1, bottom), max(0, left):right] = rgb
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (255, 255, 255)
    write_png(png_path, image)


if __name__ == "__main__":
    main()
