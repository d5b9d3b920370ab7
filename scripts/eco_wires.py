#!/usr/bin/env python3
"""Wiring of a metal-only ECO against its base, and the nets it rerouted"""

import argparse
import sys

from eco_route import DefError, read_components, read_nets, section


def block(lines, name):
    bounds = section(lines, name)
    if bounds is None:
        raise DefError("no %s section" % name)
    return [line.strip() for line in lines[bounds[0]:bounds[1] + 1] if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("patch_nets")
    args = parser.parse_args()

    failures = []
    try:
        with open(args.patch_nets) as handle:
            patch = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
        if not patch:
            raise DefError("no patch nets in %s" % args.patch_nets)
        base_head, base_nets, _, _ = read_nets(args.base_def)
        eco_head, eco_nets, _, _ = read_nets(args.eco_def)
        base_cells = read_components(base_head)
        eco_cells = read_components(eco_head)
        for name in ("SPECIALNETS", "PINS"):
            if block(base_head, name) != block(eco_head, name):
                failures.append("%s differ" % name)
    except (DefError, OSError, ValueError, IndexError) as error:
        print("FAIL  cannot read the layouts: %s" % error)
        sys.exit(1)

    # cells
    for name in sorted(set(base_cells) - set(eco_cells))[:10]:
        failures.append("cell %s removed" % name)
    for name in sorted(set(eco_cells) - set(base_cells))[:10]:
        failures.append("cell %s added" % name)
    changed = [name for name in base_cells if name in eco_cells and base_cells[name] != eco_cells[name]]
    for name in sorted(changed)[:10]:
        failures.append("cell %s was %s, is %s" % (name, " ".join(map(str, base_cells[name])),
                                                   " ".join(map(str, eco_cells[name]))))

    # nets
    missing = sorted(patch - set(eco_nets))
    if missing:
        failures.append("patch nets not in the ECO: %s" % " ".join(missing[:10]))
    for name in sorted(set(eco_nets) - set(base_nets) - patch)[:10]:
        failures.append("net %s is new but no patch net" % name)
    rerouted = []
    held = 0
    for name, net in sorted(base_nets.items()):
        other = eco_nets.get(name)
        if name in patch:
            if other is None or other.shapes() != net.shapes():
                rerouted.append(name)
            continue
        held += 1
        if other is None:
            failures.append("net %s removed" % name)
        elif sorted(other.connections) != sorted(net.connections):
            failures.append("net %s has other pins" % name)
        elif other.shapes() != net.shapes():
            only_base = len([shape for shape in net.shapes() if shape not in other.shapes()])
            failures.append("net %s rewired (%d of its %d shapes gone)" % (name, only_base, len(net.wiring)))
    rerouted += sorted(name for name in patch if name not in base_nets and name in eco_nets)

    unrouted = [name for name in patch & set(eco_nets)
                if len(eco_nets[name].connections) > 1 and not eco_nets[name].wiring]
    for name in sorted(unrouted):
        failures.append("patch net %s is not routed" % name)

    print("cells: %d in the base, %d in the ECO, %d moved or resized" % (len(base_cells), len(eco_cells), len(changed)))
    print("held nets compared: %d" % held)
    print("nets rerouted: %d" % len(rerouted))
    for name in rerouted:
        net = eco_nets.get(name)
        print("  %s: %d pins, %d shapes" % (name, len(net.connections) if net else 0, len(net.wiring) if net else 0))
    for failure in failures:
        print("FAIL  " + failure)
    if failures:
        sys.exit(1)
    print("PASS  only the patch nets' wiring differs from the base")


if __name__ == "__main__":
    main()
