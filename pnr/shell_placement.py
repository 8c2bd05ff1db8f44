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

cells = module["cells"]

# Carry cells that the packer adds at the ends of the shell's chains are
# named by a counter, so each is written by its distance along the chain
# from the nearest shell cell, as carry:<shell cell>+<steps downstream> or
# carry:<shell cell>-<steps upstream>.
carry_out, carry_in = {}, {}
for name, cell in cells.items():
    for port, table in (("FCO", carry_out), ("FCI", carry_in)):
        bits = cell["connections"].get(port, [])
        if bits and isinstance(bits[0], int):
            table.setdefault(bits[0], []).append(name)


def carry_key(name):
    for step_port, other, sign in (("FCI", carry_out, "+"), ("FCO", carry_in, "-")):
        current, steps = name, 0
        while True:
            bits = cells[current]["connections"].get(step_port, [])
            neighbours = other.get(bits[0], []) if bits and isinstance(bits[0], int) else []
            if len(neighbours) != 1:
                break
            current, steps = neighbours[0], steps + 1
            if current.startswith("u_shell."):
                return f"carry:{current}{sign}{steps}"
    return None


lines = []
for name, cell in sorted(cells.items()):
    if name.startswith("u_shell.") or cell["type"] != "TRELLIS_COMB":
        continue
    key = carry_key(name)
    if key:
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            sys.exit(f"shell_placement: {name} is not placed in {arguments.routed}")
        lines.append(f"{key} {cell['type']} {bel}\n")

for name, cell in sorted(cells.items()):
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
print(f"shell_placement: {len(lines)} shell cells and carry cells from {arguments.routed}")
