#!/usr/bin/env python3
# Flow against sign-off slack at the worst endpoints

import argparse
import csv
import os
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
SIDES = {"max": "setup", "min": "hold"}


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def read_flow(path):
    slacks = {"max": {}, "min": {}}
    if not os.path.isfile(path):
        fail(f"no flow endpoint report {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in slacks:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            side, endpoint, slack = fields
            slacks[side][endpoint] = min(float(slack), slacks[side].get(endpoint, float("inf")))
    if not slacks["max"] or not slacks["min"]:
        fail(f"{path} lists no setup or no hold endpoint")
    return slacks


def read_signoff(path):
    slacks = {"max": {}, "min": {}}
    if not os.path.isfile(path):
        fail(f"no sign-off timing table {path}")
    with open(path) as handle:
        for fields in csv.reader(handle, delimiter="\t"):
            if not fields or fields[0] != "slack":
                continue
            if len(fields) < 6 or fields[1] not in slacks:
                fail(f"{path}: unparsed slack line {fields}")
            side, endpoint = fields[1], fields[5]
            slacks[side][endpoint] = min(float(fields[4]), slacks[side].get(endpoint, float("inf")))
    if not slacks["max"] or not slacks["min"]:
        fail(f"{path} holds no setup or no hold slack")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of the flow's timing reports")
    parser.add_argument("--stem", default="6_final_{corner}{mode}_eco.txt.ends")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--limit", type=float, default=0.020)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    worst = 0.0
    for mode in MODES:
        for corner, corner_name in CORNERS.items():
            flow_path = os.path.join(arguments.flow, arguments.stem.format(corner=corner, mode="" if mode == "func" else "_shift"))
            signoff_path = os.path.join(arguments.signoff, mode, corner_name, "sta.tsv")
            print(f"correlate: {mode} {corner}: {flow_path} against {signoff_path}", flush=True)
            flow = read_flow(flow_path)
            signoff = read_signoff(signoff_path)
            for side, check in SIDES.items():
                ends = sorted(signoff[side], key=signoff[side].get)[:arguments.count]
                for endpoint in ends:
                    if endpoint not in flow[side]:
                        fail(f"{mode} {corner} {check}: {endpoint} is not among the flow's reported endpoints")
                    difference = flow[side][endpoint] - signoff[side][endpoint]
                    worst = max(worst, abs(difference))
                    rows.append((mode, corner, check, endpoint, flow[side][endpoint], signoff[side][endpoint], difference))

    with open(arguments.out, "w") as handle:
        handle.write(f"{'mode':6} {'corner':6} {'check':5} {'flow_ns':>9} {'signoff_ns':>10} {'diff_ns':>8}  endpoint\n")
        for mode, corner, check, endpoint, flow_slack, signoff_slack, difference in rows:
            mark = " *" if abs(difference) > arguments.limit else ""
            handle.write(f"{mode:6} {corner:6} {check:5} {flow_slack:9.3f} {signoff_slack:10.3f} {difference:8.3f}  {endpoint}{mark}\n")
    over = sum(1 for row in rows if abs(row[6]) > arguments.limit)
    print(f"correlate: {len(rows)} endpoints, largest difference {worst:.3f} ns, {over} over {arguments.limit:.3f} ns; table in {arguments.out}")
    if over:
        fail(f"{over} endpoints differ by more than {arguments.limit:.3f} ns")
    print("PASS")


if __name__ == "__main__":
    main()
