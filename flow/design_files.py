#!/usr/bin/env python3
"""Prints the RTL files of a design description, one a line."""

import json
import sys

design = json.load(open(sys.argv[1]))
for path in design["files"]:
    print(path)
