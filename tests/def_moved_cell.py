#!/usr/bin/env python3
"""Copies a DEF with its first placed logic cell moved right by one site, for the ECO check's negative test."""
import re
import sys

SITE = 54

source, target = sys.argv[1:3]
moved = None
inside = False
with open(source) as reading, open(target, "w") as writing:
    for line in reading:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and moved is None and not re.search(r" (FILLER|DECAP|TAPCELL)", line):
            found = re.search(r"^\s*- (\S+) .*\+ PLACED \( (-?\d+) (-?\d+) \)", line)
            if found:
                moved = found[1]
                x = int(found[2]) + SITE
                line = line[:found.start(2)] + str(x) + line[found.end(2):]
        writing.write(line)
if moved is None:
    sys.exit(f"{source}: no placed cell on a line of its own")
print(f"moved {moved} by {SITE} database units")
