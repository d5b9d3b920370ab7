#!/usr/bin/env python3
"""Flow setup slack against sign-off's, endpoint by endpoint."""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)")


def flow_slacks(path):
    found = {}
    for line in open(path):
        match = ROW.match(line)
        if match:
            found[match.group(1)] = float(match.group(4))
    if not found:
        sys.exit("FAIL  no endpoint rows in %s" % path)
    return found


def signoff_slacks(path):
    found = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "max":
            name = fields[5]
            slack = float(fields[4]) * 1000
            found[name] = min(slack, found.get(name, slack))
    if not found:
        sys.exit("FAIL  no setup slack rows in %s" % path)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="endpoint report of the flow")
    parser.add_argument("--signoff", required=True, help="sign-off's timing facts of the same corner")
    parser.add_argument("--near", type=float, default=100.0, help="sign-off slack below which an endpoint counts, ps")
    args = parser.parse_args()

    flow = flow_slacks(args.flow)
    signoff = signoff_slacks(args.signoff)
    missing = [name for name in signoff if name not in flow]
    if missing:
        sys.exit("FAIL  %d sign-off endpoints missing in the flow's report, first %s" % (len(missing), missing[0]))

    gaps = sorted((flow[name] - slack, name) for name, slack in signoff.items() if slack < args.near)
    if not gaps:
        print("no endpoint under %.0f ps at sign-off" % args.near)
        return
    values = [gap for gap, _ in gaps]
    p01 = values[int(0.01 * len(values))]
    p99 = values[min(len(values) - 1, int(0.99 * len(values)))]
    print("worst setup: flow %.1f ps, sign-off %.1f ps" % (min(flow.values()), min(signoff.values())))
    print("%6s %8s %8s %8s %8s %8s" % ("ends", "min", "p1", "median", "p99", "max"))
    print("%6d %8.1f %8.1f %8.1f %8.1f %8.1f" % (len(values), values[0], p01, values[len(values) // 2], p99, values[-1]))
    print("largest gaps (flow less sign-off):")
    for gap, name in gaps[-5:][::-1]:
        print("  %7.1f ps  %s (sign-off %.1f ps)" % (gap, name, signoff[name]))
    print("flow reads at most %.1f ps more setup slack than sign-off" % values[-1])


if __name__ == "__main__":
    main()
