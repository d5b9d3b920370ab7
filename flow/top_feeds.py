#!/usr/bin/env python3
"""Feed points of the top's supply for its drop analysis.

The supply comes in through bumps of about 16 um on the M9 straps, each
centred where an M9 strap crosses an M8 strap of its own net. The bumps
form a checkerboard: a crossing takes a bump when the sum of its strap
indices is even for VDD and odd for VSS, so that each rail's bumps are
43.2 um apart in x and y with 21.6 um straps, and no two bumps overlap. A
bump feeds its strap at points 2 um apart over its width. Prints TOML for
the [power] table.
"""

import argparse

from tile_feeds import special_stripes

BUMP = 16.0
STEP = 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    columns = special_stripes(args.top_def, "M9")
    rows = special_stripes(args.top_def, "M8")
    for parity, net in enumerate(("VDD", "VSS")):
        xs = sorted({x0 / args.dbu for x0, _, _, _ in columns[net]})
        ys = sorted({y0 / args.dbu for _, y0, _, _ in rows[net]})
        low = min(min(y0, y1) for _, y0, _, y1 in columns[net]) / args.dbu
        high = max(max(y0, y1) for _, y0, _, y1 in columns[net]) / args.dbu
        points = []
        for i, x in enumerate(xs):
            for j, y in enumerate(ys):
                if (i + j) % 2 != parity:
                    continue
                offset = -BUMP / 2
                while offset <= BUMP / 2 + 1e-6:
                    if low <= y + offset <= high:
                        points.append((x, y + offset))
                    offset += STEP
        if not points:
            raise SystemExit("no bump on %s" % net)
        body = ", ".join('["M9", %.3f, %.3f]' % point for point in sorted(points))
        print("sources.%s = [%s]" % (net, body))


if __name__ == "__main__":
    main()
