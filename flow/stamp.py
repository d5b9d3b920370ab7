#!/usr/bin/env python3
"""Writes a stage's input hash to a stamp file, only when the hash changes.

The stamp's date then moves only with the content of the inputs, so make
redoes a stage when what it reads has changed, not when a file was merely
rewritten.
"""

import hashlib
import os
import sys


def main():
    stamp, inputs = sys.argv[1], sys.argv[2:]
    digest = hashlib.sha256()
    for item in inputs:
        if item.startswith("="):
            digest.update(item.encode() + b"\0")
            continue
        digest.update(item.encode() + b"\0")
        with open(item, "rb") as handle:
            if item.endswith(".spef"):
                # the extractor writes its run date into the header
                for line in handle:
                    if not line.startswith(b"*DATE"):
                        digest.update(line)
            else:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
    line = digest.hexdigest() + "\n"
    if os.path.exists(stamp) and open(stamp).read() == line:
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(line)


if __name__ == "__main__":
    main()
