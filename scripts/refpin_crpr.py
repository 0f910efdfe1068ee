#!/usr/bin/env python3
"""Table of the reference-pin probe (make probe-refpin-crpr).

Reads the reports that scripts/refpin_crpr.tcl wrote in sign-off's timer
(sta) and in the flow's timer (laypnr) and prints, for each path, both
slacks, the clock pessimism credit that each timer gave, and the
difference. Exits 1 where a report is missing, a path has no slack line, or
a path is missing from either report: the probe then has not run.
"""
import re
import sys


def read(path):
    try:
        text = open(path).read()
    except OSError as err:
        sys.exit(f"probe: cannot read {path}: {err}")
    found = {}
    for m in re.finditer(r"^probe-begin (\S+) (\S+)\n(.*?)^probe-end \1 \2$", text, re.S | re.M):
        body = m.group(3)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", body, re.M)
        if not slack:
            sys.exit(f"probe: no slack for {m.group(1)} {m.group(2)} in {path}")
        crpr = re.search(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism", body, re.M)
        found[(m.group(1), m.group(2))] = (float(slack.group(1)), float(crpr.group(1)) if crpr else None)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: refpin_crpr.py STA_REPORT LAYPNR_REPORT")
    signoff, flow = read(sys.argv[1]), read(sys.argv[2])
    if not signoff or set(signoff) != set(flow):
        sys.exit(f"probe: paths differ or are missing: sta {sorted(signoff)}, laypnr {sorted(flow)}")
    fmt = "{:<24} {:<5} {:>9} {:>9} {:>9} {:>10} {:>10}"
    print(fmt.format("path", "check", "sta_ns", "laypnr_ns", "diff_ns", "sta_crpr", "laypnr_crpr"))
    for key in sorted(signoff):
        (s, sc), (f, fc) = signoff[key], flow[key]
        show = lambda v: "none" if v is None else f"{v:.3f}"
        print(fmt.format(*key, f"{s:.3f}", f"{f:.3f}", f"{f - s:.3f}", show(sc), show(fc)))


if __name__ == "__main__":
    main()
