"""The ECO's routing against its start, from the two final DEFs.

Every section of the DEF but NETS (units, die, rows, tracks, vias, components, pins, special nets) must be
equal line for line, and the nets whose entries differ (wiring or connections), with the nets that only the
ECO's layout has, must be exactly those that the ECO stage says it routed (ROUTED_NETS, one name a line):
no other net may have been moved by the router, and each routed net must have changed. Prints the counts and
every difference. Exit 0: pass; 1: a difference; 2: a file that cannot be read or parsed.

Usage: check_eco_nets.py START_DEF ECO_DEF ROUTED_NETS
"""
import sys


def fail_to_read(text):
    print(f"check_eco_nets: FAIL, {text}")
    sys.exit(2)


def sections(path):
    """The DEF as (text outside NETS, dict net name -> its entry's text)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail_to_read(f"cannot read {path}: {error}")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail_to_read(f"{path} has no NETS section")
    body = text[text.index("\n", start + 1) + 1:end]
    nets = {}
    if not body.startswith("    - "):
        fail_to_read(f"{path}: NETS does not begin with a net entry")
    for entry in body[6:].split("\n    - "):
        name = entry.split(None, 1)[0].replace("\\", "")
        if name in nets:
            fail_to_read(f"{path}: net {name} twice")
        nets[name] = entry
    if not nets:
        fail_to_read(f"{path}: no net read in NETS")
    return text[:start] + text[end:], nets


def main():
    if len(sys.argv) != 4:
        fail_to_read("usage: check_eco_nets.py START_DEF ECO_DEF ROUTED_NETS")
    start_path, eco_path, routed_path = sys.argv[1:]
    try:
        routed = {line.strip().replace("\\", "") for line in open(routed_path) if line.strip()}
    except OSError as error:
        fail_to_read(f"cannot read {routed_path}: {error}")
    if not routed:
        fail_to_read(f"{routed_path} names no net")
    start_rest, start_nets = sections(start_path)
    eco_rest, eco_nets = sections(eco_path)
    failures = 0
    if start_rest != eco_rest:
        a, b = start_rest.splitlines(), eco_rest.splitlines()
        first = next((i for i, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
        print(f"check_eco_nets: FAIL the DEF outside NETS differs, first at line {first + 1}: "
              f"{a[first] if first < len(a) else '(end)'!r} / {b[first] if first < len(b) else '(end)'!r}")
        failures += 1
    removed = sorted(set(start_nets) - set(eco_nets))
    added = set(eco_nets) - set(start_nets)
    changed = {name for name in set(start_nets) & set(eco_nets) if start_nets[name] != eco_nets[name]}
    for name in removed:
        print(f"check_eco_nets: FAIL net {name} of the start is not in the ECO's layout")
        failures += 1
    moved = changed | added
    for name in sorted(moved - routed):
        print(f"check_eco_nets: FAIL net {name} differs from the start but the ECO did not route it")
        failures += 1
    for name in sorted(routed - moved):
        print(f"check_eco_nets: FAIL net {name} is listed as routed but equals the start's")
        failures += 1
    print(f"check_eco_nets: {len(start_nets)} nets in the start, {len(eco_nets)} in the ECO's layout; "
          f"{len(changed)} changed and {len(added)} new, {len(routed)} listed as routed; outside NETS "
          f"{'equal' if start_rest == eco_rest else 'different'}")
    print(f"check_eco_nets: {'PASS' if failures == 0 else f'FAIL, {failures} failures'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
