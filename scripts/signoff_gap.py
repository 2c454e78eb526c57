#!/usr/bin/env python3
"""The gap between the flow's timing and sign-off's, end by end, on one layout.

    signoff_gap.py SIDE FLOW_TSV SIGNOFF_TSV WINDOW_NS

SIDE is max (setup) or min (hold). FLOW_TSV is scripts/endpoint_slacks.tcl's file for one mode and corner
("max|min, slack ns, end"); SIGNOFF_TSV is the sta.tsv that the sign-off run writes for the same mode and
corner (its "slack" rows: side, check, ..., slack ns, end, start). For every end that both time and whose
sign-off slack is within WINDOW_NS of sign-off's worst, prints the flow's slack less sign-off's: the worst
(largest) difference, its end, and the 99th and 50th percentiles, in ps; then the same over the ends whose
flow slack is within WINDOW_NS of the flow's worst (the ends that the flow's margin binds), with the five
largest differences and both slacks. A positive gap is where the flow
reads the end better than sign-off does. Exits 1 when a file cannot be read, a line cannot be parsed, or no
end is common to both.
"""
import sys


def read_flow(path, side):
    slacks = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: {line!r}")
            if fields[0] == side:
                end = fields[2]
                slack = float(fields[1])
                slacks[end] = min(slack, slacks.get(end, slack))
    return slacks


def read_signoff(path, side):
    slacks = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: {line!r}")
            if fields[1] == side:
                end = fields[5]
                slack = float(fields[4])
                slacks[end] = min(slack, slacks.get(end, slack))
    return slacks


def main() -> int:
    if len(sys.argv) != 5 or sys.argv[1] not in ("max", "min"):
        print(__doc__.strip().splitlines()[2].strip())
        return 1
    side, flow_path, signoff_path, window_text = sys.argv[1:]
    try:
        window = float(window_text)
        flow = read_flow(flow_path, side)
        signoff = read_signoff(signoff_path, side)
    except (OSError, ValueError) as error:
        print(f"signoff_gap: FAIL {error}")
        return 1
    if not signoff:
        print(f"signoff_gap: FAIL no {side} slack in {signoff_path}")
        return 1
    worst = min(signoff.values())
    gaps = sorted(((flow[end] - slack) * 1000.0, end) for end, slack in signoff.items()
                  if end in flow and slack <= worst + window)
    if not gaps:
        print(f"signoff_gap: FAIL no end of {signoff_path} within {window} ns of its worst is in {flow_path}")
        return 1
    missing = sum(1 for end, slack in signoff.items() if end not in flow and slack <= worst + window)
    def percentile(share):
        return gaps[min(len(gaps) - 1, int(share * len(gaps)))][0]
    print(f"signoff_gap {side}: {len(gaps)} ends within {window * 1000:.0f} ps of sign-off's worst "
          f"({worst * 1000:.1f} ps); {missing} of them not timed by the flow")
    print(f"signoff_gap {side}: flow less sign-off: largest {gaps[-1][0]:+.1f} ps at {gaps[-1][1]}, "
          f"99th percentile {percentile(0.99):+.1f}, median {percentile(0.5):+.1f}, "
          f"smallest {gaps[0][0]:+.1f} ps")
    flow_worst = min(flow.values())
    print(f"signoff_gap {side}: worst slack flow {flow_worst * 1000:.1f} ps, sign-off {worst * 1000:.1f} ps")
    # The ends that the flow's margin binds: flow slack within the window of the flow's worst
    near = sorted(((flow[end] - signoff[end]) * 1000.0, end) for end in flow
                  if end in signoff and flow[end] <= flow_worst + window)
    if not near:
        print(f"signoff_gap: FAIL no end within {window} ns of the flow's worst is timed by sign-off")
        return 1
    print(f"signoff_gap {side}: {len(near)} ends within {window * 1000:.0f} ps of the flow's worst: flow less "
          f"sign-off largest {near[-1][0]:+.1f} ps at {near[-1][1]}, "
          f"99th percentile {near[min(len(near) - 1, int(0.99 * len(near)))][0]:+.1f}, "
          f"median {near[len(near) // 2][0]:+.1f}")
    for gap, end in near[-5:][::-1]:
        print(f"signoff_gap {side}:   {gap:+6.1f} ps  flow {flow[end] * 1000:7.1f}  sign-off "
              f"{signoff[end] * 1000:7.1f}  {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
