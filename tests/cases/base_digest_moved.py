#!/usr/bin/env python3
"""A DEF with its first logic cell moved by one site, for the base digest check"""

import re
import sys

source, out = sys.argv[1:3]
moved = None
inside = False
with open(source) as reader, open(out, "w") as writer:
    for line in reader:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and moved is None:
            match = re.match(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(\d+)( .*)$", line)
            if match and not re.match(r"(FILLER|TAPCELL)", match.group(3)):
                moved = match.group(2)
                line = "%s%d%s\n" % (match.group(1), int(match.group(4)) + 54, match.group(5))
        writer.write(line)
if moved is None:
    sys.exit("no placed logic cell in %s" % source)
print("moved %s by one site in %s" % (moved, out))
