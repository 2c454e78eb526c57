"""Hold of the crossings between core_clk and cfg_clk, read from the hand-off views' logs.

The integration notes let cfg_clk reach its pin up to 20 ps early or late against core_clk: late takes the
offset from the hold of the paths from core_clk to cfg_clk, early from those from cfg_clk to core_clk. Each
view session (flow/handoff_latency.tcl, one mode and one corner, the mode's own constraints with their 10 ps
hold uncertainty) prints the worst slack of the paths between the two clocks as

    handoff crossing: MODE CORNER FROM -> TO setup|hold slack S ps

into views_MODE_CORNER.log. This check reads those logs for every mode and corner given, and passes only
where both directions' hold slack is at least the limit. A missing log, an unparsed 'handoff crossing' line,
a line of another mode, corner or clock, a direction given twice or not at all, are each a failure.

Usage: check_crossings.py --logs DIR --modes "func shift" --corners ff --limit 20
"""

import argparse
import os
import re
import sys

CLOCKS = ("core_clk", "cfg_clk")
DIRECTIONS = (("core_clk", "cfg_clk"), ("cfg_clk", "core_clk"))
LINE = re.compile(r"^handoff crossing: (\S+) (\S+) (\S+) -> (\S+) (setup|hold) slack (-?[0-9]+\.[0-9]+) ps$")


def check_log(path, mode, corner, limit, say):
    """Failures of one log; prints each crossing's hold slack with PASS or FAIL."""
    failures = 0
    if not os.path.isfile(path):
        say(f"{mode} {corner}: FAIL, no log {path}")
        return 1
    hold = {}
    with open(path, encoding="utf-8", errors="replace") as log:
        for number, text in enumerate(log, 1):
            text = text.rstrip("\n")
            if "handoff crossing" not in text:
                continue
            where = f"{os.path.basename(path)}:{number}"
            found = LINE.match(text)
            if not found:
                say(f"{mode} {corner}: FAIL, unparsed line {where}: {text!r}")
                failures += 1
                continue
            line_mode, line_corner, source, target, check, slack = found.groups()
            if (line_mode, line_corner) != (mode, corner):
                say(f"{mode} {corner}: FAIL, line {where} is of {line_mode} {line_corner}: {text!r}")
                failures += 1
                continue
            if source not in CLOCKS or target not in CLOCKS or source == target:
                say(f"{mode} {corner}: FAIL, line {where} names clocks {source} -> {target}: {text!r}")
                failures += 1
                continue
            if check != "hold":
                continue
            if (source, target) in hold:
                say(f"{mode} {corner}: FAIL, {source} -> {target} hold given twice ({where})")
                failures += 1
                continue
            hold[(source, target)] = float(slack)
    for source, target in DIRECTIONS:
        if (source, target) not in hold:
            say(f"{mode} {corner} {source} -> {target} hold: FAIL, missing from {path}")
            failures += 1
            continue
        slack = hold[(source, target)]
        verdict = "PASS" if slack >= limit else "FAIL"
        say(f"{mode} {corner} {source} -> {target} hold slack {slack:.1f} ps {verdict} (limit {limit:g} ps)")
        if verdict == "FAIL":
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--logs", required=True, help="folder of views_MODE_CORNER.log")
    parser.add_argument("--modes", required=True, help="modes, separated by spaces")
    parser.add_argument("--corners", required=True, help="corners, separated by spaces")
    parser.add_argument("--limit", required=True, type=float, help="least hold slack, ps")
    options = parser.parse_args()

    def say(text):
        print(f"check_crossings: {text}", flush=True)

    modes = options.modes.split()
    corners = options.corners.split()
    if not modes or not corners:
        say("FAIL, no mode or no corner given")
        return 1
    failures = 0
    for mode in modes:
        for corner in corners:
            failures += check_log(os.path.join(options.logs, f"views_{mode}_{corner}.log"), mode, corner,
                                  options.limit, say)
    crossings = len(modes) * len(corners) * len(DIRECTIONS)
    if failures:
        say(f"FAIL, {failures} {'failure' if failures == 1 else 'failures'} in {crossings} crossings of {options.logs}")
        return 1
    say(f"PASS, {crossings} crossings of {options.logs} with at least {options.limit:g} ps of hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
