#!/usr/bin/env python3
"""Check the pin constraints against the package database and the bank plan."""
import argparse
import json
import re
import sys

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "2.5", 6: "2.5", 7: "2.5", 8: "3.3"}
IO_TYPE_VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}

# Port groups and the banks the plan gives them
GROUPS = [
    (r"adc_(dco|data)", {6, 7}),
    (r"sram_", {2, 3, 4}),
    (r"(rgmii_|phy_|gps_pps|adc_spi_|fe_|led|osc_25mhz)", {0, 1}),
    (r"flash_", {8}),
]

# Ports that need a dedicated clock or PLL input
SPECIAL_SITES = {
    "adc_dco": "ULC_GPLL0T_IN",
    "osc_25mhz": "URC_GPLL1T_IN",
    "rgmii_rxc": "PCLKT",
}


def parse_lpf(path):
    locate, io_type = {}, {}
    pattern_locate = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
    pattern_iobuf = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"\s+(.*);$')
    pattern_frequency = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+[0-9.]+\s+MHZ\s*;$')
    errors = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = pattern_locate.match(line)
        if match:
            if match.group(1) in locate:
                errors.append(f"line {number}: {match.group(1)} located twice")
            locate[match.group(1)] = match.group(2)
            continue
        match = pattern_iobuf.match(line)
        if match:
            attributes = dict(item.split("=", 1) for item in match.group(2).split())
            if "IO_TYPE" not in attributes:
                errors.append(f"line {number}: no IO_TYPE")
            io_type[match.group(1)] = attributes.get("IO_TYPE")
            continue
        if pattern_frequency.match(line):
            continue
        errors.append(f"line {number}: unparsed: {line}")
    return locate, io_type, errors


def top_ports(netlist_path, top):
    netlist = json.load(open(netlist_path))
    module = netlist["modules"].get(top)
    if module is None:
        sys.exit(f"check_pins: module {top} not in {netlist_path}")
    ports = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1 and not re.search(r"\[\d+\]$", name):
            ports.append(name)
        else:
            offset = module.get("netnames", {}).get(name, {}).get("offset", 0)
            ports.extend(f"{name}[{offset + i}]" for i in range(width))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--netlist", required=True, help="yosys JSON of the image")
    parser.add_argument("--top", required=True)
    parser.add_argument("--iodb", required=True)
    parser.add_argument("--package", default="CABGA554")
    arguments = parser.parse_args()

    locate, io_type, errors = parse_lpf(arguments.lpf)
    database = json.load(open(arguments.iodb))
    package = database["packages"][arguments.package]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    ports = top_ports(arguments.netlist, arguments.top)

    # every port pinned, nothing extra
    for port in ports:
        if port not in locate:
            errors.append(f"{port}: no LOCATE")
        if port not in io_type:
            errors.append(f"{port}: no IO_TYPE")
    for name in set(locate) | set(io_type):
        if name not in ports:
            errors.append(f"{name}: constrained but not a port of {arguments.top}")

    used_sites = {}
    for port, site in sorted(locate.items()):
        if site in used_sites:
            errors.append(f"{port}: site {site} already used by {used_sites[site]}")
        used_sites[site] = port
    banks_used = {}
    for port, site in sorted(locate.items()):
        if site not in package:
            errors.append(f"{port}: site {site} not in {arguments.package}")
            continue
        ball = package[site]
        info = metadata.get((ball["row"], ball["col"], ball["pio"]), {})
        bank = info.get("bank")
        function = info.get("function", "")
        banks_used.setdefault(bank, []).append(port)
        kind = io_type.get(port)
        if kind not in IO_TYPE_VCCIO:
            errors.append(f"{port}: IO_TYPE {kind} not in the plan")
        elif BANK_VCCIO.get(bank) != IO_TYPE_VCCIO[kind]:
            errors.append(f"{port}: {kind} in bank {bank} at {BANK_VCCIO.get(bank)} V")
        for pattern, banks in GROUPS:
            if re.match(pattern, port):
                if bank not in banks:
                    errors.append(f"{port}: bank {bank}, plan gives {sorted(banks)}")
                break
        else:
            errors.append(f"{port}: no bank group in the plan")
        if kind == "LVDS":
            if ball["pio"] != "A":
                errors.append(f"{port}: LVDS on pio {ball['pio']}, needs the A side of a pair")
            complement = [s for s, b in package.items()
                          if b["row"] == ball["row"] and b["col"] == ball["col"] and b["pio"] == "B"]
            for other in complement:
                if other in used_sites:
                    errors.append(f"{port}: complement {other} used by {used_sites[other]}")
        base = re.sub(r"\[\d+\]$", "", port)
        if base in SPECIAL_SITES and SPECIAL_SITES[base] not in function:
            errors.append(f"{port}: site {site} ({function or 'plain'}) is not {SPECIAL_SITES[base]}")

    print(f"{len(ports)} ports, {len(locate)} located, banks:",
          ", ".join(f"{bank}:{len(names)}" for bank, names in sorted(banks_used.items(), key=str)))
    for error in errors:
        print("ERROR", error)
    if errors:
        sys.exit(1)
    print("pin check passed")


if __name__ == "__main__":
    main()
