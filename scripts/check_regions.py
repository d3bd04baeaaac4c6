#!/usr/bin/env python3
"""Check that every block RAM of a placed image sits in the region flow/floorplan.py gives it."""

import argparse
import ast
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"check_regions: FAIL: {message}")
    sys.exit(1)


def regions_of(floorplan):
    tree = ast.parse(Path(floorplan).read_text())
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", None) == "REGIONS" for target in node.targets):
            return ast.literal_eval(node.value)
    fail(f"no REGIONS list in {floorplan}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed.json written by nextpnr --write")
    parser.add_argument("--floorplan", default="flow/floorplan.py")
    arguments = parser.parse_args()

    regions = regions_of(arguments.floorplan)
    design = json.loads(Path(arguments.placed).read_text())
    cells = next(iter(design["modules"].values()))["cells"]

    checked = 0
    wrong = []
    for name, cell in sorted(cells.items()):
        if cell["type"] != "DP16KD":
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            fail(f"block RAM {name} has no NEXTPNR_BEL attribute")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            fail(f"cannot read the location of {name} from '{bel}'")
        x, y = int(match.group(1)), int(match.group(2))
        inside = [region for region in regions if region[1] <= x <= region[3] and region[2] <= y <= region[4]]
        owner = [region for region in regions
                 if region[5] == "DP16KD" and any(name.startswith(prefix) for prefix in region[6])]
        if owner and owner[0] not in inside:
            wrong.append(f"{name} at ({x},{y}) is outside region {owner[0][0]}")
        if not owner and inside:
            wrong.append(f"{name} at ({x},{y}) is inside region {inside[0][0]}, which is not its own")
        checked += 1

    if checked == 0:
        fail("no block RAM in the placed image")
    for line in wrong:
        print(line)
    print(f"check_regions: {checked} block RAMs, {len(wrong)} outside their regions")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
