"""Feed points for the static IR-drop analysis, from the bump plan of the integration notes.

Each net has 20 bumps on a 50 um grid (VDD at x 25, 75, ..., 225 and VSS 25 um east of it, y 25, 75, 125,
175 um). A bump's pad is taken as 16 um square; it feeds every M9 strap of its net that the pad covers,
at three points along the strap (the pad's centre and 8 um either side). A bump with no strap of its net
under its pad feeds the nearest one. Prints the [power] sources for signoff/revelry_sce.common.toml.
Usage: feed_points.py FINAL.def          (the [power] sources lines for the sign-off configuration)
       feed_points.py --plain FINAL.def  (one "NET M9 X Y" line a point, for scripts/ir_map.tcl)
"""
import re
import sys

BUMPS = {
    "VDD": ([25.0, 75.0, 125.0, 175.0, 225.0], [25.0, 75.0, 125.0, 175.0]),
    "VSS": ([50.0, 100.0, 150.0, 200.0, 250.0], [25.0, 75.0, 125.0, 175.0]),
}
PAD_HALF_UM = 8.0


def straps(def_text):
    """Upright M9 stripes of each special net: (x centre, y low, y high) in um."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS")]
    found = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        for match in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            _, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            found.setdefault(net, []).append((int(x0) / units, min(int(y0), int(y1)) / units,
                                              max(int(y0), int(y1)) / units))
    return found


def main():
    plain = sys.argv[1] == "--plain"
    with open(sys.argv[-1]) as source:
        nets = straps(source.read())
    for net, (xs, ys) in BUMPS.items():
        if net not in nets:
            raise SystemExit(f"feed_points: no M9 strap of {net} in the DEF")
        points = []
        for x in xs:
            for y in ys:
                under = [s for s in nets[net] if abs(s[0] - x) <= PAD_HALF_UM and s[1] <= y <= s[2]]
                if not under:
                    reach = [s for s in nets[net] if s[1] <= y <= s[2]]
                    under = [min(reach, key=lambda s: abs(s[0] - x))]
                for strap in under:
                    for dy in (-PAD_HALF_UM, 0.0, PAD_HALF_UM):
                        points.append((strap[0], min(max(y + dy, strap[1]), strap[2])))
        if plain:
            for x, y in points:
                print(f"{net} M9 {x:.3f} {y:.3f}")
            continue
        text = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{text}]")


if __name__ == "__main__":
    main()
