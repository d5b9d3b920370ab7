#!/usr/bin/env python3
"""Copies a flat netlist without the named output ports.

The scan outputs are taken off both sides of the equivalence check, since
the RTL ties them low and the layout drives them from the chains.
"""

import re
import sys


def main():
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    for port in ports:
        name = re.escape(port)
        text = re.sub(rf",\s*{name}\s*(?=[,)])", "", text, count=1)
        text = re.sub(rf"\(\s*{name}\s*,\s*", "(", text, count=1)
        text = re.sub(rf"^\s*output\s+(\[\d+:\d+\]\s+)?{name}\s*;\n", "", text, flags=re.M)
        text = re.sub(rf"^\s*assign\s+{name}(\[\d+\])?\s*=.*;\n", "", text, flags=re.M)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
