#!/usr/bin/env python3
"""Write the shell's cell placement from a routed Decode image, for locking it in Interference."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--routed", required=True, help="routed JSON of the Decode image's committed seed")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design = json.load(open(arguments.routed))
module = next((m for m in design["modules"].values() if m.get("attributes", {}).get("top")), None)
if module is None:
    sys.exit("shell_placement: no top module in " + arguments.routed)

lines = []
for name, cell in sorted(module["cells"].items()):
    if not name.startswith("u_shell."):
        continue
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        sys.exit(f"shell_placement: {name} is not placed in {arguments.routed}")
    lines.append(f"{name} {cell['type']} {bel}\n")
if not lines:
    sys.exit("shell_placement: no shell cells in " + arguments.routed)

with open(arguments.out, "w") as out:
    out.writelines(lines)
print(f"shell_placement: {len(lines)} shell cells from {arguments.routed}")
