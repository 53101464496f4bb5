#!/usr/bin/env python3
# =============================================================================
# scan_fault.py : copy a DEF with one scan input cut
# =============================================================================
import re
import sys

source, target = sys.argv[1], sys.argv[2]
cut = None
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if cut is None:
            match = re.search(r"\(\s*(\S+)\s+SI\s*\)", line)
            if match:
                cut = match.group(1)
                line = line[:match.start()] + line[match.end():]
        writer.write(line)
if cut is None:
    sys.exit(f"{source}: no SI connection to cut")
print(f"cut the scan input of {cut}")
