#!/usr/bin/env python3
"""Check that every reset_copy instance kept a flip-flop of its own in a synthesized image."""
import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: check_reset_copies.py <image netlist JSON>")
design = json.load(open(sys.argv[1]))
tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
if len(tops) != 1:
    sys.exit(f"check_reset_copies: {len(tops)} top modules in {sys.argv[1]}")
cells = tops[0]["cells"]

scopes = [name for name, cell in cells.items()
          if cell["type"] == "$scopeinfo" and cell.get("attributes", {}).get("module") == "reset_copy"]
if not scopes:
    sys.exit("check_reset_copies: no reset_copy instance in " + sys.argv[1])

flops = {name.split(".copy")[0] for name, cell in cells.items()
         if cell["type"] == "TRELLIS_FF" and ".copy" in name}
merged = sorted(scope for scope in scopes if scope not in flops)
for scope in merged:
    print(f"check_reset_copies: {scope} has no flip-flop of its own (merged into another copy)")
if merged:
    sys.exit(f"check_reset_copies: {len(merged)} of {len(scopes)} reset copies merged")
print(f"check_reset_copies: {len(scopes)} reset copies, each its own flip-flop")
