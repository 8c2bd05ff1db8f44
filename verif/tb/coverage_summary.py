#!/usr/bin/env python3
"""Per-unit line coverage from verilator_coverage --write-info files."""
import argparse
import os
import sys

UNITS = ["shell", "chan", "dsp", "sched", "engine", "mac", "prof", "common", "top"]


def read_info(path, root):
    lines = {}
    source = None
    with open(path) as info:
        for number, text in enumerate(info, 1):
            text = text.strip()
            key, _, value = text.partition(":")
            if text == "end_of_record":
                source = None
            elif key == "SF":
                source = os.path.relpath(os.path.abspath(value), root)
                lines.setdefault(source, {})
            elif key == "DA" and source is not None:
                fields = value.split(",")
                if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    raise ValueError(f"{path}:{number}: cannot read '{text}'")
                line, count = int(fields[0]), int(fields[1])
                lines[source][line] = max(lines[source].get(line, 0), count)
            elif key in ("TN", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH"):
                pass
            else:
                raise ValueError(f"{path}:{number}: cannot read '{text}'")
    return lines


def unit_of(source):
    parts = source.split(os.sep)
    if len(parts) >= 3 and parts[0] == "rtl" and parts[1] in UNITS:
        return parts[1]
    return None


def tally(lines):
    counts = {unit: [0, 0] for unit in UNITS}
    for source, points in lines.items():
        unit = unit_of(source)
        if unit is None:
            continue
        counts[unit][0] += sum(1 for count in points.values() if count > 0)
        counts[unit][1] += len(points)
    return counts


def cell(covered, coverable):
    if coverable == 0:
        return "-"
    return f"{covered} / {coverable} ({100.0 * covered / coverable:.1f}%)"


def uncovered_groups(lines):
    groups = []
    for source, points in lines.items():
        if unit_of(source) is None:
            continue
        start = None
        size = 0
        last = None
        for line in sorted(points):
            if points[line] == 0:
                if start is None:
                    start, size = line, 0
                size += 1
                last = line
            elif start is not None:
                groups.append((size, source, start, last))
                start = None
        if start is not None:
            groups.append((size, source, start, last))
    return sorted(groups, key=lambda group: (-group[0], group[1], group[2]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--uncovered", type=int, default=0)
    parser.add_argument("images", nargs="+", help="NAME=FILE.info")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    tables = []
    try:
        for image in args.images:
            name, _, path = image.partition("=")
            lines = read_info(path, root)
            counts = tally(lines)
            if sum(total for _, total in counts.values()) == 0:
                raise ValueError(f"{path}: no coverable RTL lines")
            tables.append((name, lines, counts))
    except (OSError, ValueError) as error:
        print(f"FAIL coverage summary: {error}")
        return 1

    print("| Unit | " + " | ".join(name for name, _, _ in tables) + " |")
    print("|---" * (len(tables) + 1) + "|")
    for unit in UNITS:
        print(f"| rtl/{unit} | " + " | ".join(cell(*counts[unit]) for _, _, counts in tables) + " |")
    totals = [[sum(c[0] for c in counts.values()), sum(c[1] for c in counts.values())] for _, _, counts in tables]
    print("| Total | " + " | ".join(cell(*total) for total in totals) + " |")

    if args.uncovered:
        name, lines, _ = tables[-1]
        print(f"\nLargest groups of uncovered lines ({name}):")
        for size, source, first, last in uncovered_groups(lines)[: args.uncovered]:
            print(f"  {size:4d}  {source}:{first}-{last}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
