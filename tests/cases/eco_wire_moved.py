#!/usr/bin/env python3
"""A DEF with one segment of a held net moved by 36 nm, for the wiring check"""

import re
import sys

source, patch_path, out = sys.argv[1:4]
with open(patch_path) as handle:
    patch = {line.strip() for line in handle if line.strip() and not line.startswith("#")}

moved = None
in_nets = False
net = None
lines = open(source).read().split("\n")
for index, line in enumerate(lines):
    if re.match(r"^NETS \d+ ;", line):
        in_nets = True
    elif in_nets and line.strip().startswith("- "):
        net = line.split()[1]
    elif in_nets and net not in patch:
        match = re.match(r"^(\s+(?:\+ ROUTED|NEW) M\d \( )(\d+) (\d+)( \) \( )(\*|\d+) (\*|\d+)( \).*)$", line)
        if match:
            y = int(match.group(3)) + 36
            y2 = match.group(6) if match.group(6) == "*" else str(int(match.group(6)) + 36)
            lines[index] = "%s%s %d%s%s %s%s" % (match.group(1), match.group(2), y, match.group(4),
                                                 match.group(5), y2, match.group(7))
            moved = net
            break
if moved is None:
    sys.exit("no segment of a held net found in %s" % source)
with open(out, "w") as handle:
    handle.write("\n".join(lines))
print("moved a segment of %s in %s" % (moved, out))
