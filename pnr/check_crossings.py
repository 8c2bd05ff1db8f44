#!/usr/bin/env python3
"""Check every clock crossing in a routed design's timing report against the crossing list."""
import argparse
import csv
import json
import re
import sys

# Global clock nets of the image by domain
DOMAINS = [
    (r"clk_adc$", "adc"), (r"clk_dsp$", "dsp"), (r"clk_eng$", "eng"), (r"clk_mem$", "mem"),
    (r"clk_sys$", "sys"), (r"clk_sys_90$", "sys"), (r"rgmii_rxc", "rx"),
]


def domain_of(clock):
    name = re.sub(r"^(posedge|negedge)\s+", "", clock.strip())
    for pattern, domain in DOMAINS:
        if re.search(pattern, name):
            return domain
    if name == "<async>":
        return "async"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="nextpnr --report JSON of a routed run")
    parser.add_argument("--list", required=True, help="crossing list, CSV from,to,cycles,method")
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    periods = {}
    for clock, figures in report["fmax"].items():
        domain = domain_of(clock)
        if domain is None:
            sys.exit(f"check_crossings: clock {clock} belongs to no domain")
        periods[domain] = min(periods.get(domain, 1e9), 1000.0 / figures["constraint"])
    allowed = {(row["from"], row["to"]): int(row["cycles"]) for row in csv.DictReader(open(arguments.list))}

    errors, rows = [], []
    for path in report["critical_paths"]:
        source, destination = domain_of(path["from"]), domain_of(path["to"])
        if source is None or destination is None:
            errors.append(f"unparsed clock in {path['from']} -> {path['to']}")
            continue
        if source == destination or "async" in (source, destination):
            continue
        delay = sum(segment["delay"] for segment in path["path"])
        # A handshake holds its data for two destination cycles, a gray
        # pointer must settle within one
        listed = (source, destination) in allowed
        bound = allowed.get((source, destination), 1) * min(periods[source], periods[destination])
        rows.append((source, destination, delay, bound, listed))
        if not listed:
            errors.append(f"crossing {source} -> {destination} is not in the crossing list")
        if delay > bound:
            errors.append(f"crossing {source} -> {destination}: {delay:.2f} ns exceeds {bound:.2f} ns")

    if not rows:
        errors.append("no crossing paths in the report")
    print(f"{'from':5} {'to':5} {'worst ns':>9} {'bound ns':>9}")
    for source, destination, delay, bound, listed in sorted(rows):
        print(f"{source:5} {destination:5} {delay:9.2f} {bound:9.2f}{'' if listed else '  unlisted'}")
    for error in errors:
        print("ERROR", error)
    if errors:
        sys.exit(1)
    print("crossing check passed")


if __name__ == "__main__":
    main()
