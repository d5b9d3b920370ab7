#!/usr/bin/env python3
"""Feed points of the top's supply for its drop analysis.

The supply comes in through bumps of about 16 um above the M9 straps. Each
rail's bumps sit on every one of its straps, 48 um apart along them, and
the two rails' bumps are staggered by half of that. A bump feeds its strap
at points 2 um apart over its width. Prints TOML for the [power] table.
"""

import argparse

from tile_feeds import special_stripes

BUMP = 16.0
PITCH = 48.0
STEP = 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    straps = special_stripes(args.top_def, "M9")
    for index, net in enumerate(("VDD", "VSS")):
        points = []
        for x0, y0, x1, y1 in straps[net]:
            x = x0 / args.dbu
            low, high = min(y0, y1) / args.dbu, max(y0, y1) / args.dbu
            centre = low + PITCH / 2 + index * PITCH / 2
            while centre + BUMP / 2 <= high:
                y = centre - BUMP / 2
                while y <= centre + BUMP / 2 + 1e-6:
                    points.append((x, y))
                    y += STEP
                centre += PITCH
        if not points:
            raise SystemExit("no M9 strap of %s" % net)
        body = ", ".join('["M9", %.3f, %.3f]' % point for point in sorted(points))
        print("sources.%s = [%s]" % (net, body))


if __name__ == "__main__":
    main()
