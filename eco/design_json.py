#!/usr/bin/env python3
# ==========================================================================
# design_json.py  design.json of the patched copy of the tree
# ==========================================================================
"""Writes the design.json of release 1.2's patched copy.

Usage: design_json.py DESIGN_JSON TREE > TREE/design.json

The release 1.1 design.json is read, and every RTL, bench and model path
that the copy holds is moved under TREE (a path from the project's root).
Data folders, the specification and the flow keep their paths, since the
patches change none of them. The output is generated: it is rebuilt by
make and never committed.
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_json.py DESIGN_JSON TREE")
    source, tree = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        copy = os.path.join(tree, path)
        if not os.path.isfile(copy):
            sys.exit(f"design_json.py: {copy} is missing from the copy")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
