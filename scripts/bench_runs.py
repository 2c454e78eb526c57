#!/usr/bin/env python3
"""Prints the bench runs of a design description, one a line, as make sim names them.

    bench_runs.py DESIGN_JSON

Each entry of the description's bench plusargs ("+test=reset_core +seed=3 +verilator+rand+reset+2") is
printed without the leading '+' of each plusarg and with the plusargs joined by commas
("test=reset_core,seed=3,verilator+rand+reset+2"), in the description's order. Exits 1 with a message when the
file cannot be read or parsed, when it has no bench plusargs, or when an entry is empty, names a plusarg that
does not begin with '+', holds a comma, or appears twice (its log would be written over).
"""
import json
import sys


def main() -> int:
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 1
    path = sys.argv[1]
    try:
        with open(path, encoding="utf-8") as handle:
            description = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"bench_runs: cannot read {path}: {error}", file=sys.stderr)
        return 1
    entries = description.get("bench", {}).get("plusargs") if isinstance(description, dict) else None
    if not isinstance(entries, list) or not entries:
        print(f"bench_runs: {path} has no bench plusargs", file=sys.stderr)
        return 1
    runs = []
    for entry in entries:
        words = entry.split() if isinstance(entry, str) else []
        if not words or any(not w.startswith("+") or len(w) == 1 or "," in w for w in words):
            print(f"bench_runs: {path}: bench entry {entry!r} is not a list of +plusargs", file=sys.stderr)
            return 1
        run = ",".join(w[1:] for w in words)
        if run in runs:
            print(f"bench_runs: {path}: bench entry {entry!r} appears twice", file=sys.stderr)
            return 1
        runs.append(run)
    print("\n".join(runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
