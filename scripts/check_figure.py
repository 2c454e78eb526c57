#!/usr/bin/env python3
"""Holds one figure of a report to an upper bound.

    check_figure.py NAME FILE REGEX LIMIT UNIT

REGEX (Python syntax) must match exactly one line of FILE, with one group that is the figure. Prints
"NAME: FIGURE UNIT (limit LIMIT UNIT) pass" and exits 0 when the figure is at most LIMIT; prints FAIL and
exits 1 when it is over, and exits 1 as well when the file is missing or unreadable, when no line or more than
one line matches, or when the figure is not a number.
"""
import re
import sys


def main() -> int:
    if len(sys.argv) != 6:
        print(__doc__.strip().splitlines()[2].strip())
        return 1
    name, path, pattern, limit_text, unit = sys.argv[1:]
    limit = float(limit_text)
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"{name}: FAIL cannot read {path}: {error}")
        return 1
    matches = [m for m in (re.search(pattern, line) for line in lines) if m]
    if len(matches) != 1:
        print(f"{name}: FAIL {len(matches)} lines of {path} match {pattern!r} (one expected)")
        return 1
    try:
        value = float(matches[0].group(1))
    except (IndexError, ValueError):
        print(f"{name}: FAIL the figure {matches[0].group(0)!r} in {path} is not a number")
        return 1
    verdict = "pass" if value <= limit else "FAIL"
    print(f"{name}: {value:g} {unit} (limit {limit:g} {unit}) {verdict} [{path}]")
    return 0 if value <= limit else 1


if __name__ == "__main__":
    sys.exit(main())
