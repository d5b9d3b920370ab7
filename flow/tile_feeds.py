#!/usr/bin/env python3
"""Feed points of the tile's supply for its own drop analysis.

The top feeds the tile only where its M6 straps cross the tile's M5 pins,
so each feed is one such crossing, found from the top's grid and the place
of one tile in it. Prints TOML for the [power] table.
"""

import argparse
import re


def special_stripes(path, layer):
    """{net: [(x0, y0, x1, y1), ...]} of the stripes on one layer, in dbu."""
    stripes = {}
    net = None
    inside = False
    shape = re.compile(r"(?:ROUTED|NEW) (\w+) \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            found = shape.search(line)
            if found and found.group(1) == layer:
                x0, y0 = int(found.group(2)), int(found.group(3))
                x1 = x0 if found.group(4) == "*" else int(found.group(4))
                y1 = y0 if found.group(5) == "*" else int(found.group(5))
                stripes.setdefault(net, []).append((x0, y0, x1, y1))
    return stripes


def instance_origin(path, name):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*- %s \S+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)" % re.escape(name), line)
            if found:
                return int(found.group(1)), int(found.group(2))
    raise SystemExit("no instance %s in %s" % (name, path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile_def")
    parser.add_argument("top_def")
    parser.add_argument("--instance", default="u_tile0")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    tile = special_stripes(args.tile_def, "M5")
    top = special_stripes(args.top_def, "M6")
    origin_x, origin_y = instance_origin(args.top_def, args.instance)
    for net in ("VDD", "VSS"):
        points = []
        for x0, y0, x1, y1 in tile[net]:
            for _, s0, _, s1 in top[net]:
                y = s0 - origin_y
                if min(y0, y1) <= y <= max(y0, y1):
                    points.append((x0 / args.dbu, y / args.dbu))
        if not points:
            raise SystemExit("no crossing on %s" % net)
        body = ", ".join('["M5", %.3f, %.3f]' % point for point in sorted(points))
        print("sources.%s = [%s]" % (net, body))


if __name__ == "__main__":
    main()
