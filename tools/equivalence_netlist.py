#!/usr/bin/env python3
"""Copies a flat netlist for eqcheck: named output ports taken off,
instances with no pin connected (fill and tap cells) left out, and the
spare cells (spare_<group>_<kind><n>) left out and counted.

    equivalence_netlist.py SOURCE TARGET [--remove-port NAME].. [--drop-unconnected] [--drop-spares]
        [--tie-pin PIN]..
"""

import argparse
import collections
import hashlib
import re
import sys

SPARE = re.compile(r"^[ \t]*(\w+)[ \t]+(spare_\d+_[a-z0-9]+_\d+)[ \t]*\((.*?)\);[ \t]*\n", re.S | re.M)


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


TIE_NET = re.compile(r"^\\?spare_\d+_tie_(low|high)$")
INPUTS = {"A", "B", "A1", "A2", "B1", "B2", "C", "D"}


def used(master, pins):
    """A spare that an ECO took into use: a logic input or a flop's D is on
    a net other than its group's tie nets. Tie cells count as used."""
    if master.startswith("TIE"):
        return True
    for pin, net in re.findall(r"\.(\w+)\(\s*(\\?\S+?)\s*\)", pins):
        if pin in INPUTS and not TIE_NET.match(net):
            return True
    return False


def drop_spares(text, keep_used=False):
    """Takes the spare cells out. A spare flop's QN fed the next SI of its
    chain, which is then tied low: with scan_en held low no SI is observed.
    With keep_used, the spares that an ECO connected stay in."""
    names = []
    kept = []
    kinds = collections.Counter()
    links = []

    def drop(match):
        master, name, pins = match.groups()
        if keep_used and used(master, pins):
            kept.append(name)
            return match.group(0)
        kind = name.split("_")[2]
        # The flops are not held, so the repair may size them.
        names.append(f"{name} {'SDFH' if kind == 'flop' else master}")
        kinds[kind] += 1
        if master.startswith("SDFH"):
            found = re.search(r"\.QN\(\s*(\\?\S+?)\s*\)", pins)
            if found:
                links.append(found.group(1))
        return ""

    text = SPARE.sub(drop, text)
    ties = "".join(f" assign {net} = 1'b0;\n" for net in links)
    text = re.sub(r"^endmodule", lambda _: ties + "endmodule", text, count=1, flags=re.M)
    digest = hashlib.sha256("\n".join(sorted(names)).encode()).hexdigest()[:16]
    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    summary = f"spare cells {len(names)} ({summary or 'none'}), names and masters (flops by kind) sha256 {digest}"
    if keep_used:
        summary += f"; {len(kept)} in use or ties kept"
    return text, summary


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
    parser.add_argument("--drop-spares", action="store_true")
    parser.add_argument("--keep-used-spares", action="store_true")
    parser.add_argument("--tie-pin", action="append", default=[])
    args = parser.parse_args()

    text = open(args.source).read()
    for name in args.remove_port:
        text = remove_port(text, name)
    if args.drop_unconnected:
        text, dropped = drop_unconnected(text)
        for master, count in sorted(dropped.items()):
            print(f"dropped {count} unconnected {master}")
    if args.drop_spares:
        text, summary = drop_spares(text, args.keep_used_spares)
        print(summary)
    for pin in args.tie_pin:
        text, count = tie_pin(text, pin)
        print(f"tied {count} {pin} pins to 0")
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
