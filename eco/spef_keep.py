#!/usr/bin/env python3
# A copy of a SPEF without the nets that an ECO stage changed or removed
#   spef_keep.py IN OUT TOUCHED
import re
import sys

source, target, listing = sys.argv[1:4]
drop = {line.split(None, 1)[1].strip() for line in open(listing) if line.strip()}
names = {}
kept = dropped = 0
with open(source) as reader, open(target, "w") as writer:
    in_map = False
    skipping = False
    for line in reader:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
            parts = line.split(None, 1)
            if len(parts) == 2 and parts[0][1:].isdigit():
                # The SPEF escapes the dots and dollars that the database keeps bare
                names[parts[0]] = re.sub(r"\\([^\[\]])", r"\1", parts[1].strip())
            else:
                in_map = False
        if line.startswith("*D_NET"):
            in_map = False
            name = names.get(line.split()[1], line.split()[1])
            skipping = name in drop
            if skipping:
                dropped += 1
            else:
                kept += 1
        if not skipping:
            writer.write(line)
        if skipping and line.startswith("*END"):
            skipping = False
print(f"spef_keep: {kept} nets kept, {dropped} left out of {target}")
