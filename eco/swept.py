"""Lists the release cells that the ECO database no longer has, as the frozen table's except
entries: python3 eco/swept.py RELEASE.def ECO.def. Filler cells and antenna diodes are left out,
since the frozen check passes them by."""
import re
import sys


def components(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match and not match.group(2).startswith(("sg13g2_fill", "sg13g2_antenna")):
                names.add(match.group(1).replace("\\", ""))
    return names


release, eco = (components(path) for path in sys.argv[1:3])
if not release or not eco:
    sys.exit("swept: no components read")
gone = sorted(release - eco)
print(f"# {len(gone)} cells swept (eco/swept.py)")
print("except = [")
for start in range(0, len(gone), 6):
    print("    " + ", ".join(f'"{name}"' for name in gone[start:start + 6]) + ",")
print("]")
