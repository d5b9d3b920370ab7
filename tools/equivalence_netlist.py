#!/usr/bin/env python3
"""Copies a flat netlist for eqcheck: named output ports taken off and
instances with no pin connected (fill and tap cells) left out.

    equivalence_netlist.py SOURCE TARGET [--remove-port NAME].. [--drop-unconnected] [--tie-pin PIN]..
"""

import argparse
import collections
import re
import sys


def remove_port(text, name):
    escaped = re.escape(name)
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not header or not re.search(rf"(?<![\w$.]){escaped}(?![\w$])", header.group(1)):
        sys.exit(f"equivalence_netlist: no port {name} in the module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ",\n    ".join(port for port in ports if port != name)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(rf"^\s*output\s+(\[(\d+):(\d+)\]\s+)?{escaped}\s*;\n", re.M)
    found = declaration.search(text)
    if not found:
        sys.exit(f"equivalence_netlist: {name} is not declared as an output")
    if found.group(1):
        high, low = int(found.group(2)), int(found.group(3))
        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    else:
        bits = [name]

    # The bits become plain wires, so that a cell that drives one still
    # drives a net, only no longer a port.
    wires = "".join(f" wire removed_{name}_{index};\n" for index in range(len(bits)))
    text = text[:found.start()] + "\n" + wires + text[found.end():]
    text = re.sub(rf"^\s*assign\s+{escaped}(\[\d+\])?\s*=.*;\n", "", text, flags=re.M)
    for index, bit in enumerate(bits):
        pattern = rf"(?<![\w$.\\]){re.escape(bit)}(?![\w$\[])" if "[" in bit else rf"(?<![\w$.\\]){escaped}(?![\w$\[])"
        text = re.sub(pattern, f"removed_{name}_{index}", text)
    return text


def drop_unconnected(text):
    dropped = collections.Counter()

    def drop(match):
        dropped[match.group(1)] += 1
        return ""

    text = re.sub(r"^\s*(\w+)\s+\\?\S+\s*\(\s*\)\s*;\n", drop, text, flags=re.M)
    return text, dropped


def tie_pin(text, pin):
    """Connects every instance pin of that name to 0."""
    text, count = re.subn(rf"\.{re.escape(pin)}\(\s*[^()]*\)", f".{pin}(1'b0)", text)
    if not count:
        sys.exit(f"equivalence_netlist: no pin {pin} connected")
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-unconnected", action="store_true")
    parser.add_argument("--tie-pin", action="append", default=[])
    args = parser.parse_args()

    text = open(args.source).read()
    for name in args.remove_port:
        text = remove_port(text, name)
    if args.drop_unconnected:
        text, dropped = drop_unconnected(text)
        for master, count in sorted(dropped.items()):
            print(f"dropped {count} unconnected {master}")
    for pin in args.tie_pin:
        text, count = tie_pin(text, pin)
        print(f"tied {count} {pin} pins to 0")
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
