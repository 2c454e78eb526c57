"""Compares the supply shapes of two layouts, as scripts/supply_shapes.tcl writes them (make eco-check-supply).

  compare_supply.py START_DUMP ECO_DUMP [SHOWN]

Every line of either dump must be in the other as many times: the supply nets and their signal types, the
ports' shapes, the special wires and vias on every layer, any regular wiring, the definitions of the vias
that those shapes use, and every instance's supply pins with their nets. Prints the count of each kind of
shape by net and layer in both layouts, then every difference ('-' in the start only, '+' in the ECO only);
SHOWN (default all) bounds how many differences are printed, the total always is.
Exit 0: equal; 1: a difference; 2: a dump that cannot be read or parsed (a check that cannot run fails).
"""

import collections
import sys

# Fields of each kind of line, and which of them are the net and the layer of the counts
FIELDS = {"net": 3, "port": 8, "swire": 9, "svia": 8, "wire": 7, "via": 6, "viadef": 7, "pin": 5}


class Unreadable(Exception):
    pass


def group_of(fields):
    kind = fields[0]
    if kind == "net":
        return (kind, fields[1], fields[2])
    if kind == "viadef":
        return (kind, fields[1], fields[2])
    if kind == "pin":
        return (kind, fields[4], fields[3])
    if kind == "port":
        return (kind, fields[1], fields[3])
    return (kind, fields[1], fields[2])


def read_dump(path):
    lines = collections.Counter()
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
                raise Unreadable(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            lines[" ".join(fields)] += 1
    if not any(line.startswith("net ") for line in lines):
        raise Unreadable(f"{path}: no supply net")
    return lines


def counts(lines):
    found = collections.Counter()
    for line, times in lines.items():
        fields = line.split()
        if fields[0] == "viadef":
            found[("viadef", "-", "-")] += times
        else:
            found[group_of(fields)] += times
    return found


def main(argv):
    if len(argv) not in (3, 4):
        print("compare_supply: FAIL, usage: compare_supply.py START_DUMP ECO_DUMP [SHOWN]")
        return 2
    try:
        start = read_dump(argv[1])
        eco = read_dump(argv[2])
        shown = int(argv[3]) if len(argv) == 4 else None
    except (Unreadable, ValueError) as error:
        print(f"compare_supply: FAIL, cannot run: {error}")
        return 2

    start_counts = counts(start)
    eco_counts = counts(eco)
    print(f"compare_supply: start {argv[1]}, ECO {argv[2]}")
    print(f"compare_supply: {'kind':<7} {'net':<6} {'layer/pin':<10} {'start':>8} {'ECO':>8}")
    for key in sorted(set(start_counts) | set(eco_counts)):
        kind, net, layer = key
        if kind == "net":
            continue
        mark = "" if start_counts[key] == eco_counts[key] else "  differ"
        print(f"compare_supply: {kind:<7} {net:<6} {layer:<10} {start_counts[key]:>8} {eco_counts[key]:>8}{mark}")

    # Regular wiring of the supply nets (NETS entries of a DEF), shown even when there is none
    nets = sorted({line.split()[1] for line in start if line.startswith("net ")} |
                  {line.split()[1] for line in eco if line.startswith("net ")})
    for net in nets:
        wiring = [sum(found[key] for key in found if key[0] in ("wire", "via") and key[1] == net)
                  for found in (start_counts, eco_counts)]
        print(f"compare_supply: regular wiring of {net}: {wiring[0]} segments and vias in the start, {wiring[1]} in the ECO")

    missing = start - eco
    extra = eco - start
    differences = sorted([("-", line) for line in missing.elements()] + [("+", line) for line in extra.elements()],
                         key=lambda entry: (entry[1], entry[0]))
    for number, (sign, line) in enumerate(differences):
        if shown is not None and number >= shown:
            print(f"compare_supply: ... {len(differences) - shown} more differences not printed")
            break
        print(f"compare_supply: {sign} {line}")
    if differences:
        print(f"compare_supply: FAIL, {sum(missing.values())} shapes or connections in the start only,"
              f" {sum(extra.values())} in the ECO only")
        return 1
    print(f"compare_supply: PASS, the supply nets ({', '.join(nets)}) equal: {sum(start.values())} shapes,"
          f" via definitions and connections")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
