"""Picture of release 1.4's change on the layout, as a PNG, north up.

The region around the change: standard cells dark grey, memories light grey, unused spare cells blue, the
used spares red, and the wires of the nets that the ECO routed in a colour by layer (M2 white, M3 yellow,
M4 orange, M5 green, M6 cyan, M7 magenta). Cells come from the final DEF's
COMPONENTS with their sizes from the kit's LEFs; wires from the DEF's NETS, for the nets that the ECO's log
names. The region is the box around the used spares and the routed nets' wires, 10 um wider on each side.

Usage: picture.py DEF SPARES_CSV ROUTED_NETS PNG PIXELS_PER_UM LEF...
"""
import re
import sys

import numpy

sys.path.insert(0, "scripts")
from draw_units import write_png  # noqa: E402

CELL = (70, 70, 70)
MEMORY = (170, 170, 170)
SPARE = (40, 70, 200)
USED = (230, 25, 25)
LAYER = {"M1": (150, 150, 150), "M2": (255, 255, 255), "M3": (255, 225, 25), "M4": (245, 130, 48),
         "M5": (60, 200, 75), "M6": (70, 240, 240), "M7": (240, 50, 230)}
MARGIN_UM = 10.0


def fail(text):
    raise SystemExit(f"eco picture: {text}")


def lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    if len(sys.argv) < 7:
        fail(__doc__.strip().splitlines()[-1])
    def_path, spares_path, nets_path, png_path, scale = sys.argv[1:6]
    scale = float(scale)
    sizes = lef_sizes(sys.argv[6:])
    used = set()
    for line in open(spares_path):
        if line.startswith("#") or line.startswith("instance,") or not line.strip():
            continue
        used.add(line.split(",")[0])
    wanted = {line.strip().replace("\\", "") for line in open(nets_path) if line.strip()}
    if not used or not wanted:
        fail("no used spare or no routed net")
    text = open(def_path).read()
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not unit:
        fail("the DEF has no UNITS line")
    dbu = float(unit.group(1))

    # Cells
    cells = []
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)\b.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no LEF size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, width, height))

    # Wires of the routed nets: each ROUTED or NEW statement, a run of points on one layer
    wires, found = [], set()
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        if name not in wanted:
            continue
        found.add(name)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = statement.split()
            if not words:
                continue
            layer, points, last = words[0], [], (0.0, 0.0)
            body = statement.split("RECT")[0]
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", body):
                last = (last[0] if x == "*" else int(x) / dbu, last[1] if y == "*" else int(y) / dbu)
                points.append(last)
            for a, b in zip(points, points[1:]):
                wires.append((layer, a, b))
    missing = wanted - found
    if missing:
        fail(f"{len(missing)} routed nets are not in the DEF, e.g. {sorted(missing)[0]}")
    spare_cells = [cell for cell in cells if cell[0] in used]
    if len(spare_cells) != len(used):
        fail(f"{len(used) - len(spare_cells)} used spares are not in the DEF")

    xs = [c[2] for c in spare_cells] + [p[0] for _, a, b in wires for p in (a, b)]
    ys = [c[3] for c in spare_cells] + [p[1] for _, a, b in wires for p in (a, b)]
    x0, y0 = max(0.0, min(xs) - MARGIN_UM), max(0.0, min(ys) - MARGIN_UM)
    x1, y1 = max(xs) + MARGIN_UM, max(ys) + MARGIN_UM
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    def box(x, y, w, h, colour):
        left, right = int((x - x0) * scale), int((x + w - x0) * scale)
        top, bottom = int((y1 - y - h) * scale), int((y1 - y) * scale)
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(max(right, left + 1), width), min(max(bottom, top + 1), height)
        if left < width and top < height and right > 0 and bottom > 0:
            image[top:bottom, left:right] = colour

    for name, master, x, y, w, h in cells:
        if x + w < x0 or x > x1 or y + h < y0 or y > y1 or master.startswith(("FILLER", "TAPCELL")):
            continue
        colour = MEMORY if master.startswith("fakeram") else SPARE if name.startswith("spare_") else CELL
        box(x, y, w, h, colour)
    line = 0.5 / scale
    for layer, (ax, ay), (bx, by) in wires:
        colour = LAYER.get(layer, (255, 255, 255))
        box(min(ax, bx) - line, min(ay, by) - line, abs(bx - ax) + 2 * line, abs(by - ay) + 2 * line, colour)
    for name, master, x, y, w, h in spare_cells:
        box(x - 0.4, y - 0.4, w + 0.8, h + 0.8, USED)
    write_png(png_path, image)
    print(f"eco picture: {len(spare_cells)} used spares, {len(found)} nets, {len(wires)} wire segments, "
          f"area {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um")


if __name__ == "__main__":
    main()
