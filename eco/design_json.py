"""Writes the ECO level's design file: the patched copy's design.json with its sources and
bench taken from the copy, while the specification and the flow settings stay the project's."""
import json
import sys

source, prefix, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key, [])]

text = json.dumps(design, indent=2) + "\n"
try:
    unchanged = open(target).read() == text
except FileNotFoundError:
    unchanged = False
if not unchanged:
    with open(target, "w") as out:
        out.write(text)
