"""Layout figures of the integration notes, from the final DEF.

Reads the DEF's units, die area, PINS section (each port's direction, layer, rectangle and placement),
SPECIALNETS section (the wires and vias of VDD and VSS) and VIAS section (the vias' shapes), and prints an
RST fragment for doc/integration.rst:

- the signal pins by group: edge, count of inputs and outputs, layers, and the span of the pin centres
  along the edge, in um from the southwest corner of the die;
- the totals by edge and by layer, the pin rectangles by layer, and the pins nearest a corner and
  nearest an M9 strap;
- the M9 straps of VDD and VSS: count, width, centre x as a pattern x0 + pitch k with the straps off the
  pattern and the gaps in it listed, y extent; the M9 shapes of the supply pins; the extent of the
  supply wiring.

A pin's edge is the die edge its rectangle touches. The script stops with a message and a non-zero exit,
and prints nothing, when the DEF has no units, die area, PINS or SPECIALNETS section, when a signal pin
has no layer, no placement, a direction other than INPUT or OUTPUT, shapes on two layers, touches no die
edge or two, or belongs to no group, and when VDD or VSS has no upright M9 strap.

The fragment has two parts, so that the notes can include each where it belongs: the pins, then, after
the comment line STRAPS_MARK, the supply straps.

Usage: python3 scripts/integration_figures.py FINAL.def > doc/integration_layout.rst
"""
import collections
import re
import sys
import textwrap

STRAPS_MARK = ".. supply straps from the final DEF"
SUPPLY_NETS = ("VDD", "VSS")
STRAP_LAYER = "M9"
EDGE_ORDER = ("north", "south", "east", "west")
WRAP = 110
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class DefError(Exception):
    """The DEF cannot be read for these figures."""


def _bus_base(name):
    return name.split("[", 1)[0]


# Signal pin groups in the order of the table, each with a test on the port name.
GROUPS = [
    ("host", lambda n: n.startswith("host_")),
    ("fwd", lambda n: n.startswith("fwd_")),
    ("copy", lambda n: n.startswith("copy_")),
    ("meta", lambda n: n.startswith("meta_")),
    ("upd", lambda n: n.startswith("upd_")),
    ("remap", lambda n: n.startswith("remap_")),
    ("s_axi", lambda n: n.startswith("s_axi_")),
    ("scan_in", lambda n: _bus_base(n) == "scan_in" or n == "scan_en"),
    ("scan_out", lambda n: _bus_base(n) == "scan_out"),
    ("test_mode", lambda n: n == "test_mode"),
    ("clocks", lambda n: n in ("core_clk", "cfg_clk")),
    ("resets", lambda n: n in ("core_rst_n", "cfg_rst_n")),
]
# Groups of single ports: the order of their names in the label and in the positions.
SINGLE_PORT_ORDER = {
    "scan_in": ["scan_in", "scan_en"],
    "test_mode": ["test_mode"],
    "clocks": ["core_clk", "cfg_clk"],
    "resets": ["core_rst_n", "cfg_rst_n"],
}


def fail(message):
    raise DefError(message)


# ---------------------------------------------------------------------------------------------------
# Reading


def read_sections(path):
    """Header statements (UNITS, DIEAREA) and the token lists of the PINS and SPECIALNETS sections."""
    header = {}
    sections = {"PINS": None, "SPECIALNETS": None, "VIAS": None}
    current = None
    pending = None
    counts = {}
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if current is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
                else:
                    sections[current].extend(words)
                continue
            if pending is not None:
                header[pending].extend(words)
                if ";" in words:
                    pending = None
                continue
            if words[0] in sections and len(words) >= 2:
                if sections[words[0]] is not None:
                    fail(f"two {words[0]} sections")
                current = words[0]
                sections[current] = []
                try:
                    counts[current] = int(words[1])
                except ValueError:
                    fail(f"{current} section without a count: {line.strip()}")
                continue
            if words[0] in ("UNITS", "DIEAREA"):
                header[words[0]] = list(words)
                if ";" not in words:
                    pending = words[0]
    if current is not None:
        fail(f"{current} section has no END {current}")
    for name in ("PINS", "SPECIALNETS"):
        if sections[name] is None:
            fail(f"no {name} section")
    if sections["VIAS"] is None:
        sections["VIAS"] = []
    for name in ("UNITS", "DIEAREA"):
        if name not in header:
            fail(f"no {name} statement")
    return header, sections, counts


def statements(tokens):
    """Split a section's tokens into statements at ';'."""
    found = []
    current = []
    for token in tokens:
        if token == ";":
            if current:
                found.append(current)
            current = []
        else:
            current.append(token)
    if current:
        fail(f"statement without ';' at the end of a section: {' '.join(current[:8])} ...")
    return found


def read_points(tokens, i):
    """Read '( x y [ext] )' groups from tokens[i]; '*' repeats the previous value. Returns (points, i)."""
    points = []
    while i < len(tokens) and tokens[i] == "(":
        try:
            close = tokens.index(")", i)
        except ValueError:
            fail("point without ')'")
        values = tokens[i + 1:close]
        if len(values) not in (2, 3):
            fail(f"point of {len(values)} values: ( {' '.join(values)} )")
        point = []
        for axis, value in enumerate(values[:2]):
            if value == "*":
                if not points:
                    fail("'*' in the first point of a path")
                point.append(points[-1][axis])
            else:
                try:
                    point.append(int(value))
                except ValueError:
                    fail(f"coordinate is not an integer: {value}")
        ext = 0
        if len(values) == 3:
            try:
                ext = int(values[2])
            except ValueError:
                fail(f"extension is not an integer: {values[2]}")
        points.append((point[0], point[1], ext))
        i = close + 1
    return points, i


def units_of(header):
    words = header["UNITS"]
    if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"]:
        fail(f"UNITS statement not read: {' '.join(words)}")
    try:
        return int(words[3])
    except ValueError:
        fail(f"UNITS statement not read: {' '.join(words)}")


def die_of(header):
    words = header["DIEAREA"]
    points, _ = read_points(words, 1)
    xs = sorted({p[0] for p in points})
    ys = sorted({p[1] for p in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        fail(f"die area is not a rectangle: {' '.join(words)}")
    return (xs[0], ys[0], xs[1], ys[1])


def orient(rect, orientation):
    """A rectangle relative to a pin's origin, turned by the pin's orientation (DEF conventions)."""
    x0, y0, x1, y1 = rect
    maps = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x),
        "FE": lambda x, y: (y, x),
    }
    if orientation not in maps:
        fail(f"pin orientation not read: {orientation}")
    corners = [maps[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def read_pins(tokens, count):
    """Each port: name, net, direction, use, and its shapes as (layer, absolute rectangle)."""
    pins = []
    for statement in statements(tokens):
        if statement[0] != "-" or len(statement) < 2:
            fail(f"PINS statement not read: {' '.join(statement[:8])}")
        pin = {"name": statement[1], "net": None, "direction": None, "use": None, "special": False,
               "shapes": []}
        ports = [{"shapes": [], "place": None}]
        i = 2
        while i < len(statement):
            if statement[i] != "+":
                i += 1
                continue
            key = statement[i + 1] if i + 1 < len(statement) else ""
            i += 2
            if key == "NET":
                pin["net"] = statement[i]
                i += 1
            elif key == "SPECIAL":
                pin["special"] = True
            elif key == "DIRECTION":
                pin["direction"] = statement[i]
                i += 1
            elif key == "USE":
                pin["use"] = statement[i]
                i += 1
            elif key == "PORT":
                if ports[-1]["shapes"] or ports[-1]["place"]:
                    ports.append({"shapes": [], "place": None})
            elif key == "LAYER":
                layer = statement[i]
                i += 1
                while i < len(statement) and statement[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    i += 2
                points, i = read_points(statement, i)
                if len(points) != 2:
                    fail(f"pin {pin['name']}: LAYER {layer} without a rectangle")
                rect = (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                        max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))
                ports[-1]["shapes"].append((layer, rect))
            elif key in ("POLYGON", "VIA"):
                fail(f"pin {pin['name']}: {key} pin shapes are not read by this script")
            elif key in ("PLACED", "FIXED", "COVER"):
                points, i = read_points(statement, i)
                if len(points) != 1 or i >= len(statement):
                    fail(f"pin {pin['name']}: {key} not read")
                ports[-1]["place"] = (points[0][0], points[0][1], statement[i])
                i += 1
        for port in ports:
            if port["shapes"] and port["place"] is None:
                fail(f"pin {pin['name']} has a shape but no placement")
            for layer, rect in port["shapes"]:
                x, y, orientation = port["place"]
                r = orient(rect, orientation)
                pin["shapes"].append((layer, (r[0] + x, r[1] + y, r[2] + x, r[3] + y)))
        pins.append(pin)
    if len(pins) != count:
        fail(f"PINS section says {count} pins and holds {len(pins)}")
    return pins


def read_special_wires(tokens):
    """Every wire and RECT shape of each special net, as (layer, rectangle), and every via placed on them
    as (net, via name, x, y, orientation, (columns, rows, x step, y step))."""
    wires = collections.defaultdict(list)
    vias = []
    layers = set()
    for statement in statements(tokens):
        if statement[0] != "-" or len(statement) < 2:
            fail(f"SPECIALNETS statement not read: {' '.join(statement[:8])}")
        net = statement[1]
        i = 2
        while i < len(statement):
            if statement[i] != "+":
                i += 1
                continue
            key = statement[i + 1] if i + 1 < len(statement) else ""
            i += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    i += 1
                while True:
                    if i + 1 >= len(statement):
                        fail(f"net {net}: {key} wiring ends without a layer and width")
                    layer = statement[i]
                    layers.add(layer)
                    try:
                        width = int(statement[i + 1])
                    except ValueError:
                        fail(f"net {net}: wire width not read: {statement[i + 1]}")
                    i += 2
                    while i + 1 < len(statement) and statement[i] == "+" and \
                            statement[i + 1] in ("SHAPE", "STYLE", "MASK"):
                        i += 3
                    points = []
                    while i < len(statement) and statement[i] not in ("NEW", "+"):
                        if statement[i] == "(":
                            more, i = read_points(statement, i)
                            points.extend(more)
                            continue
                        if not points:
                            fail(f"net {net}: via {statement[i]} before any point")
                        name = statement[i]
                        i += 1
                        orientation = "N"
                        if i < len(statement) and statement[i] in ORIENTS:
                            orientation = statement[i]
                            i += 1
                        array = (1, 1, 0, 0)
                        if i < len(statement) and statement[i] == "DO":
                            try:
                                array = (int(statement[i + 1]), int(statement[i + 3]),
                                         int(statement[i + 5]), int(statement[i + 6]))
                            except (ValueError, IndexError):
                                fail(f"net {net}: via array of {name} not read")
                            i += 7
                        vias.append((net, name, points[-1][0], points[-1][1], orientation, array))
                    half = width // 2
                    for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
                        if xa == xb:
                            low, high = sorted(((ya, ea), (yb, eb)))
                            wires[net].append((layer, (xa - half, low[0] - low[1],
                                                       xa + width - half, high[0] + high[1])))
                        elif ya == yb:
                            low, high = sorted(((xa, ea), (xb, eb)))
                            wires[net].append((layer, (low[0] - low[1], ya - half,
                                                       high[0] + high[1], ya + width - half)))
                        else:
                            fail(f"net {net}: diagonal wire on {layer}")
                    if i < len(statement) and statement[i] == "NEW":
                        i += 1
                        continue
                    break
            elif key == "RECT":
                layer = statement[i]
                i += 1
                while i < len(statement) and statement[i] in ("+", "MASK", "SHAPE"):
                    i += 1 if statement[i] == "+" else 2
                points, i = read_points(statement, i)
                if len(points) != 2:
                    fail(f"net {net}: RECT without two points")
                wires[net].append((layer, (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                                           max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))))
            elif key == "POLYGON":
                fail(f"net {net}: POLYGON special wiring is not read by this script")
    return wires, vias, layers


def read_via_shapes(tokens):
    """Shapes of each via of the VIAS section, relative to its origin: name -> [(layer, rectangle)]."""
    shapes = {}
    for statement in statements(tokens):
        if statement[0] != "-" or len(statement) < 2:
            fail(f"VIAS statement not read: {' '.join(statement[:8])}")
        name = statement[1]
        rects = []
        rule = {}
        i = 2
        while i < len(statement):
            if statement[i] != "+":
                i += 1
                continue
            key = statement[i + 1] if i + 1 < len(statement) else ""
            i += 2
            if key == "RECT":
                layer = statement[i]
                i += 1
                if i < len(statement) and statement[i] == "+" and statement[i + 1] == "MASK":
                    i += 3
                points, i = read_points(statement, i)
                if len(points) != 2:
                    fail(f"via {name}: RECT without two points")
                rects.append((layer, (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                                      max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))))
            elif key == "POLYGON":
                fail(f"via {name}: POLYGON via shapes are not read by this script")
            elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "LAYERS"):
                width = {"CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2,
                         "OFFSET": 4, "LAYERS": 3}[key]
                rule[key] = statement[i:i + width]
                i += width
        if rule:
            for needed in ("CUTSIZE", "LAYERS", "ENCLOSURE"):
                if needed not in rule:
                    fail(f"via {name}: generated via without {needed}")
            try:
                cut_x, cut_y = (int(v) for v in rule["CUTSIZE"])
                space_x, space_y = (int(v) for v in rule.get("CUTSPACING", ["0", "0"]))
                rows, cols = (int(v) for v in rule.get("ROWCOL", ["1", "1"]))
                bot_x, bot_y, top_x, top_y = (int(v) for v in rule["ENCLOSURE"])
                org_x, org_y = (int(v) for v in rule.get("ORIGIN", ["0", "0"]))
                off = [int(v) for v in rule.get("OFFSET", ["0", "0", "0", "0"])]
            except ValueError:
                fail(f"via {name}: generated via parameters not read")
            bottom, cut, top = rule["LAYERS"]
            half_x = (cols * cut_x + (cols - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            rects.append((cut, (org_x - half_x, org_y - half_y, org_x + half_x, org_y + half_y)))
            rects.append((bottom, (org_x + off[0] - half_x - bot_x, org_y + off[1] - half_y - bot_y,
                                   org_x + off[0] + half_x + bot_x, org_y + off[1] + half_y + bot_y)))
            rects.append((top, (org_x + off[2] - half_x - top_x, org_y + off[3] - half_y - top_y,
                                org_x + off[2] + half_x + top_x, org_y + off[3] + half_y + top_y)))
        shapes[name] = rects
    return shapes


def placed_via_shapes(vias, via_shapes):
    """Absolute shapes of the vias on the special nets, and the vias whose shapes the DEF does not give
    (defined in the technology LEF): (name, x, y, columns, rows, x step, y step)."""
    found = []
    unknown = []
    for net, name, x, y, orientation, (cols, rows, step_x, step_y) in vias:
        if name not in via_shapes:
            unknown.append((name, x, y, cols, rows, step_x, step_y))
            continue
        for layer, rect in via_shapes[name]:
            r = orient(rect, orientation)
            for column in range(cols):
                for row in range(rows):
                    dx = x + column * step_x
                    dy = y + row * step_y
                    found.append((layer, (r[0] + dx, r[1] + dy, r[2] + dx, r[3] + dy)))
    return found, unknown


# ---------------------------------------------------------------------------------------------------
# Figures


def layer_key(layer):
    match = re.match(r"(\D*)(\d+)$", layer)
    return (match.group(1), int(match.group(2))) if match else (layer, 0)


def edge_of(name, rect, die):
    """The die edge a pin's rectangle touches, and the pin's interval along that edge."""
    x0, y0, x1, y1 = rect
    dx0, dy0, dx1, dy1 = die
    within_x = dx0 <= x0 and x1 <= dx1
    within_y = dy0 <= y0 and y1 <= dy1
    touched = []
    if within_y and x0 <= dx0 <= x1:
        touched.append(("west", (y0, y1)))
    if within_y and x0 <= dx1 <= x1:
        touched.append(("east", (y0, y1)))
    if within_x and y0 <= dy0 <= y1:
        touched.append(("south", (x0, x1)))
    if within_x and y0 <= dy1 <= y1:
        touched.append(("north", (x0, x1)))
    if not touched:
        fail(f"pin {name} is off every edge of the die: rectangle ({x0}, {y0}) ({x1}, {y1}) "
             f"against die ({dx0}, {dy0}) ({dx1}, {dy1}) in database units")
    if len(touched) > 1:
        fail(f"pin {name} touches two edges: {touched[0][0]} and {touched[1][0]}")
    return touched[0]


def signal_pins(pins, die):
    found = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND") or pin["net"] in SUPPLY_NETS:
            continue
        name = pin["name"]
        if not pin["shapes"]:
            fail(f"pin {name} has no layer")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if len(layers) > 1:
            fail(f"pin {name} has shapes on {', '.join(layers)}; the table counts one layer a pin")
        if pin["direction"] not in ("INPUT", "OUTPUT"):
            fail(f"pin {name} has direction {pin['direction']}; the table counts inputs and outputs only")
        rects = [rect for _, rect in pin["shapes"]]
        box = (min(r[0] for r in rects), min(r[1] for r in rects),
               max(r[2] for r in rects), max(r[3] for r in rects))
        edge, (a0, a1) = edge_of(name, box, die)
        group = None
        for key, test in GROUPS:
            if test(name):
                group = key
                break
        if group is None:
            fail(f"pin {name} belongs to no group of the table")
        found.append({"name": name, "layer": layers[0], "direction": pin["direction"], "rect": box,
                      "edge": edge, "along": (a0, a1), "group": group})
    if not found:
        fail("no signal pin in the PINS section")
    return found


def um(value, units):
    return f"{value / units:.3f}"


def bus_label(names):
    """``base[hi:lo]`` for a bus, ``name`` for a single port."""
    indices = []
    for name in names:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if not match:
            return None
        indices.append(int(match.group(2)))
    base = _bus_base(names[0])
    return f"``{base}[{max(indices)}:{min(indices)}]``"


def group_label(key, names):
    if key == "host":
        return "``host_req_*``" if all(n.startswith("host_req_") for n in names) else "``host_*``"
    if key in ("fwd", "copy", "meta", "upd", "remap", "s_axi"):
        return f"``{key}_*``"
    if key == "scan_in":
        parts = []
        bus = [n for n in names if _bus_base(n) == "scan_in"]
        if bus:
            parts.append(bus_label(sorted(bus)))
        if "scan_en" in names:
            parts.append("``scan_en``")
        return ", ".join(parts)
    if key == "scan_out":
        return bus_label(sorted(names))
    present = [n for n in SINGLE_PORT_ORDER[key] if n in names]
    return ", ".join(f"``{n}``" for n in present)


def centre(pin):
    return (pin["along"][0] + pin["along"][1]) / 2


def extent_text(key, edge, members, units):
    axis = "y" if edge in ("west", "east") else "x"
    if key in ("test_mode", "clocks", "resets"):
        order = SINGLE_PORT_ORDER[key]
        members = sorted(members, key=lambda p: order.index(p["name"]))
        if len(members) == 1:
            return f"{axis} {um(centre(members[0]), units)}"
        return ", ".join(f"{axis} {um(centre(p), units)} (``{p['name']}``)" for p in members)
    centres = sorted(centre(p) for p in members)
    if len(centres) == 1:
        return f"{axis} {um(centres[0], units)}"
    return f"{axis} {um(centres[0], units)} to {um(centres[-1], units)}"


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")
    return lines


def pin_part(pins, die, units):
    out = []
    width = die[2] - die[0]
    height = die[3] - die[1]
    inputs = sum(1 for p in pins if p["direction"] == "INPUT")
    out.append(f"Die area ({um(die[0], units)}, {um(die[1], units)}) to ({um(die[2], units)}, "
               f"{um(die[3], units)}) um, {um(width, units)} x {um(height, units)} um. "
               f"{len(pins)} signal pins: {inputs} in, {len(pins) - inputs} out. Positions "
               f"are those of the pin centres along the edge, in um from the southwest corner of the die.")
    out.append("")
    rows = []
    for key, _ in GROUPS:
        members = [p for p in pins if p["group"] == key]
        if not members:
            continue
        label = group_label(key, sorted(p["name"] for p in members))
        for edge in EDGE_ORDER:
            on_edge = [p for p in members if p["edge"] == edge]
            if not on_edge:
                continue
            n_in = sum(1 for p in on_edge if p["direction"] == "INPUT")
            layers = collections.Counter(p["layer"] for p in on_edge)
            layer_text = ", ".join(f"{layer} {layers[layer]}" for layer in sorted(layers, key=layer_key))
            rows.append([label, edge, f"{len(on_edge)} ({n_in}, {len(on_edge) - n_in})", layer_text,
                         extent_text(key, edge, on_edge, units)])
    out += rst_table(["group", "edge", "pins (in, out)", "layers", "along the edge (um)"], rows,
                     [20, 10, 12, 24, 34])
    by_edge = collections.Counter(p["edge"] for p in pins)
    by_layer = collections.Counter(p["layer"] for p in pins)
    out.append("By edge: " + ", ".join(f"{edge} {by_edge[edge]}" for edge in EDGE_ORDER) + ". By layer: "
               + ", ".join(f"{layer} {by_layer[layer]}" for layer in sorted(by_layer, key=layer_key)) + ".")
    out.append("")
    # Pin rectangles by layer: depth into the block and width along the edge.
    rows = []
    for layer in sorted(by_layer, key=layer_key):
        shapes = collections.Counter()
        edges = collections.Counter()
        for p in pins:
            if p["layer"] != layer:
                continue
            x0, y0, x1, y1 = p["rect"]
            depth, along = (x1 - x0, y1 - y0) if p["edge"] in ("west", "east") else (y1 - y0, x1 - x0)
            shapes[(depth, along)] += 1
            edges[p["edge"]] += 1
        shape_text = ", ".join(f"{um(d, units)} x {um(a, units)}" + (f" ({n})" if len(shapes) > 1 else "")
                               for (d, a), n in sorted(shapes.items()))
        edge_text = ", ".join(f"{edge} {edges[edge]}" for edge in EDGE_ORDER if edges[edge])
        rows.append([layer, edge_text, shape_text])
    out += rst_table(["layer", "pins by edge", "rectangle, depth into the block x width along the edge (um)"],
                     rows, [12, 38, 50])
    return out


def clearance_lines(pins, straps, die, units):
    """The pin nearest a corner on each edge, and on north and south the pin nearest an M9 strap."""
    out = []
    parts = []
    for edge in EDGE_ORDER:
        on_edge = [p for p in pins if p["edge"] == edge]
        if not on_edge:
            continue
        length = (die[3] - die[1]) if edge in ("west", "east") else (die[2] - die[0])
        start = die[1] if edge in ("west", "east") else die[0]
        best = min(on_edge, key=lambda p: min(p["along"][0] - start, start + length - p["along"][1]))
        gap = min(best["along"][0] - start, start + length - best["along"][1])
        parts.append(f"{edge} {um(gap, units)} (``{best['name']}``)")
    out.append("Least distance from a pin's rectangle to a corner of the die, along the edge: "
               + ", ".join(parts) + " um.")
    parts = []
    for edge in ("north", "south"):
        on_edge = [p for p in pins if p["edge"] == edge]
        edge_y = die[3] if edge == "north" else die[1]
        reaching = [(net, s) for net, shapes in straps.items() for s in shapes if s[1] <= edge_y <= s[3]]
        if not on_edge or not reaching:
            continue
        best = None
        over = 0
        for p in on_edge:
            a0, a1 = p["along"]
            gaps = [(max(s[0] - a1, a0 - s[2]), net, s) for net, s in reaching]
            gap = min(gaps, key=lambda g: g[0])
            if gap[0] < 0:
                over += 1
            if best is None or gap[0] < best[0][0]:
                best = (gap, p)
        (gap, net, strap), p = best
        text = f"{edge} {um(gap, units)} um (``{p['name']}`` to the {net} strap at x " \
               f"{um((strap[0] + strap[2]) / 2, units)})"
        if over:
            text += f", {over} pins overlapping a strap in x"
        parts.append(text)
    if parts:
        out.append("")
        out.append("Least clearance in x from a pin's rectangle to an M9 strap that reaches its edge "
                   "(negative: the pin lies under the strap): " + "; ".join(parts) + ".")
    out.append("")
    return out


def merged_straps(wires, net):
    """Upright M9 rectangles of a net, collinear pieces joined: (x0, y0, x1, y1)."""
    rects = [r for layer, r in wires.get(net, []) if layer == STRAP_LAYER]
    if not rects:
        fail(f"net {net} has no {STRAP_LAYER} shape in SPECIALNETS")
    for r in rects:
        if r[2] - r[0] >= r[3] - r[1]:
            fail(f"net {net} has an {STRAP_LAYER} shape that is not upright: "
                 f"({r[0]}, {r[1]}) ({r[2]}, {r[3]})")
    by_column = collections.defaultdict(list)
    for r in rects:
        by_column[(r[0], r[2])].append((r[1], r[3]))
    straps = []
    for (x0, x1), spans in by_column.items():
        spans.sort()
        low, high = spans[0]
        for y0, y1 in spans[1:]:
            if y0 <= high:
                high = max(high, y1)
            else:
                straps.append((x0, low, x1, high))
                low, high = y0, y1
        straps.append((x0, low, x1, high))
    return sorted(straps)


def pattern_of(straps):
    """(x0, pitch, count of positions, members, off-pattern straps, missing positions) or None."""
    centres = [(s[0] + s[2]) / 2 for s in straps]
    if len(centres) < 3:
        return None
    steps = collections.Counter(round(b - a, 6) for a, b in zip(centres, centres[1:]) if b > a)
    if not steps:
        return None
    pitch = max(steps.items(), key=lambda item: (item[1], -item[0]))[0]
    residues = collections.Counter(round(c % pitch, 6) for c in centres)
    residue = max(residues.items(), key=lambda item: (item[1], -item[0]))[0]
    members = [s for s, c in zip(straps, centres) if round(c % pitch, 6) == residue]
    if len(members) < 3:
        return None
    others = [s for s, c in zip(straps, centres) if round(c % pitch, 6) != residue]
    first = (members[0][0] + members[0][2]) / 2
    last = (members[-1][0] + members[-1][2]) / 2
    positions = int(round((last - first) / pitch)) + 1
    taken = {int(round(((s[0] + s[2]) / 2 - first) / pitch)) for s in members}
    missing = [k for k in range(positions) if k not in taken]
    return first, pitch, positions, members, others, missing


def strap_part(wires, routing_layers, via_rects, unknown_vias, pins_raw, die, units):
    out = [STRAPS_MARK, ""]
    straps = {net: merged_straps(wires, net) for net in SUPPLY_NETS}
    rows = []
    patterns = {}
    for net in SUPPLY_NETS:
        shapes = straps[net]
        widths = collections.Counter(s[2] - s[0] for s in shapes)
        width_text = ", ".join(f"{um(w, units)}" + (f" ({n})" if len(widths) > 1 else "")
                               for w, n in sorted(widths.items()))
        found = pattern_of(shapes)
        patterns[net] = found
        if found:
            first, pitch, positions, members, others, missing = found
            x_text = f"{um(first, units)} + {um(pitch, units)} k, k = 0 to {positions - 1}"
            notes = []
            for k in missing:
                notes.append(f"none at k = {k}")
            for s in others:
                notes.append(f"{um(s[2] - s[0], units)} um wide at x {um((s[0] + s[2]) / 2, units)}, "
                             f"y {um(s[1], units)} to {um(s[3], units)}")
            off_text = "; ".join(notes) if notes else "none"
        else:
            x_text = ", ".join(um((s[0] + s[2]) / 2, units) for s in shapes)
            off_text = "no regular pattern"
        spans = collections.Counter((s[1], s[3]) for s in shapes)
        y_parts = []
        for (y0, y1), n in sorted(spans.items(), key=lambda item: (-item[1], item[0])):
            text = f"{um(y0, units)} to {um(y1, units)} ({n})"
            if n <= 3 and len(spans) > 1:
                text += " at x " + ", ".join(um((s[0] + s[2]) / 2, units) for s in shapes
                                             if (s[1], s[3]) == (y0, y1))
            y_parts.append(text)
        rows.append([net, str(len(shapes)), width_text, x_text, off_text, "; ".join(y_parts)])
    out.append(f"Straps of the supply nets on {STRAP_LAYER} (SPECIALNETS), upright; x is the strap's centre, "
               f"the y extent is followed by the number of straps with it.")
    out.append("")
    out += rst_table(["net", "straps", "width (um)", "centre x (um)", "off the pattern", "y (um)"], rows,
                     [8, 8, 10, 24, 20, 30])
    if all(patterns[n] for n in SUPPLY_NETS) and patterns["VDD"][1] == patterns["VSS"][1]:
        pitch = patterns["VDD"][1]
        offset = (patterns["VDD"][0] - patterns["VSS"][0]) % pitch
        out.append(f"The VSS pattern lies {um(offset, units)} um west of the VDD pattern.")
        out.append("")
    # Supply pins: their M9 shapes, and whether each is one of the net's straps.
    parts = []
    for net in SUPPLY_NETS:
        pin_shapes = [r for p in pins_raw if p["net"] == net or p["name"] == net
                      for layer, r in p["shapes"] if layer == STRAP_LAYER]
        unmatched = [r for r in pin_shapes if r not in straps[net]]
        text = f"{net} {len(pin_shapes)}"
        if pin_shapes:
            text += f", {len(unmatched)} not equal to any of its straps" if unmatched else \
                ", each equal to one of its straps"
        parts.append(text)
    out.append(f"{STRAP_LAYER} shapes of the supply pins in the DEF's PINS section: "
               + "; ".join(parts) + ".")
    out.append("")
    # Extent of the supply wiring: wires, RECTs and vias of the special nets on the routing layers (those
    # the wire segments name; the vias' cut layers lie inside their metal).
    rects = [shape for net in wires for shape in wires[net]]
    rects += [v for v in via_rects if v[0] in routing_layers]
    box = (min(r[0] for _, r in rects), min(r[1] for _, r in rects),
           max(r[2] for _, r in rects), max(r[3] for _, r in rects))
    beyond = []
    for edge in ("west", "south", "east", "north"):
        reach = {}
        for layer, r in rects:
            value = {"west": die[0] - r[0], "south": die[1] - r[1], "east": r[2] - die[2],
                     "north": r[3] - die[3]}[edge]
            if value > 0:
                reach[layer] = max(reach.get(layer, 0), value)
        if reach:
            beyond.append(f"beyond the {edge} edge " + ", ".join(
                f"{layer} {um(reach[layer], units)}" for layer in sorted(reach, key=layer_key)))
    text = f"The supply wiring (wires and vias of the special nets, routing layers) reaches from " \
           f"({um(box[0], units)}, {um(box[1], units)}) to ({um(box[2], units)}, {um(box[3], units)}) um"
    text += ("; " + "; ".join(beyond) + " um.") if beyond else ", inside the die area."
    if unknown_vias:
        kinds = collections.Counter(v[0] for v in unknown_vias)
        inside = min(min(x - die[0], y - die[1], die[2] - x - (c - 1) * sx, die[3] - y - (r - 1) * sy)
                     for _, x, y, c, r, sx, sy in unknown_vias)
        text += f" Left out: {len(unknown_vias)} vias of kinds the DEF does not define (" + \
                ", ".join(f"{name} {n}" for name, n in sorted(kinds.items())) + \
                f"), whose origins lie {um(inside, units)} um or more inside the die area."
    out.append(text)
    out.append("")
    return out, straps


def figures(path):
    header, sections, counts = read_sections(path)
    units = units_of(header)
    die = die_of(header)
    pins_raw = read_pins(sections["PINS"], counts["PINS"])
    pins = signal_pins(pins_raw, die)
    wires, vias, routing_layers = read_special_wires(sections["SPECIALNETS"])
    via_rects, unknown_vias = placed_via_shapes(vias, read_via_shapes(sections["VIAS"]))
    straps_text, straps = strap_part(wires, routing_layers, via_rects, unknown_vias, pins_raw, die, units)
    out = [".. Generated by scripts/integration_figures.py from the final DEF; do not edit by hand.",
           "   Regenerate: python3 scripts/integration_figures.py FINAL.def > doc/integration_layout.rst", ""]
    out += pin_part(pins, die, units)
    out += clearance_lines(pins, straps, die, units)
    out += straps_text
    # Wrap the prose paragraphs (lines that are neither directives, comments nor table rows).
    lines = []
    for line in out:
        if line and not line.startswith((" ", "..")) and len(line) > WRAP:
            lines += textwrap.wrap(line, WRAP, break_on_hyphens=False)
        else:
            lines.append(line)
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    if len(sys.argv) != 2:
        sys.stderr.write("usage: python3 scripts/integration_figures.py FINAL.def"
                         " > doc/integration_layout.rst\n")
        return 2
    try:
        text = figures(sys.argv[1])
    except DefError as error:
        sys.stderr.write(f"integration_figures.py: FAIL: {sys.argv[1]}: {error}\n")
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
