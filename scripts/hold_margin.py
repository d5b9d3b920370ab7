#!/usr/bin/env python3
"""Flow hold slack against sign-off's, endpoint by endpoint, by class."""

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
        if fields[0] == "slack" and fields[1] == "min":
            found[fields[5]] = float(fields[4]) * 1000
    if not found:
        sys.exit("FAIL  no hold slack rows in %s" % path)
    return found


def endpoint_class(name):
    if "/" not in name:
        return "output port"
    if name.endswith("/SI"):
        return "scan input"
    if re.match(r"(in_data_q|in_valid_q|input_pkt)", name):
        return "input register"
    if name.startswith("u_tile"):
        return "tile pin"
    if re.search(r"\.u_(cap|fft|pow)\w*/", name) or "/u_ram/" in name or "u_sram" in name:
        return "SRAM pin"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="endpoint report of the flow")
    parser.add_argument("--signoff", required=True, help="sign-off's timing facts of the same corner")
    parser.add_argument("--near", type=float, default=30.0, help="sign-off slack below which an endpoint counts, ps")
    args = parser.parse_args()

    flow = flow_slacks(args.flow)
    signoff = signoff_slacks(args.signoff)
    missing = [name for name in signoff if name not in flow]
    if missing:
        sys.exit("FAIL  %d sign-off endpoints missing in the flow's report, first %s" % (len(missing), missing[0]))

    classes = {}
    for name, slack in signoff.items():
        if slack < args.near:
            classes.setdefault(endpoint_class(name), []).append(flow[name] - slack)
    print("%-15s %6s %8s %8s %8s %8s" % ("class", "ends", "min", "median", "p99", "max"))
    worst = None
    for name in sorted(classes):
        values = sorted(classes[name])
        p99 = values[min(len(values) - 1, int(0.99 * len(values)))]
        print("%-15s %6d %8.1f %8.1f %8.1f %8.1f" % (name, len(values), values[0], values[len(values) // 2], p99, values[-1]))
        worst = values[-1] if worst is None else max(worst, values[-1])
    if worst is None:
        print("no endpoint under %.0f ps at sign-off" % args.near)
    else:
        print("flow reads at most %.1f ps more hold slack than sign-off" % worst)


if __name__ == "__main__":
    main()
