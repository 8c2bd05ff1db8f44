#!/usr/bin/env python3
"""Check every clock crossing of a routed design against its two lists.

Pair rule (pnr/crossings.csv): the worst path of each clock pair in the
nextpnr report, which for handshakes and synchronizers carries data held for
several cycles, must be within `cycles` periods of the faster clock.

Pointer rule (pnr/gray_pointers.csv): every bit of every Gray-coded FIFO
pointer must reach the other clock's first synchronizer flip-flop within one
period of the clock that advances it, or two successive values can be in
flight at once and the far side can sample a mix that is neither. Each bit
is found in the synthesized netlist from the pointer register's wire name,
must be a flip-flop that drives only free-running flip-flops of the other
clock with no logic between, each feeding a second flip-flop and nothing
else. Its delay is that arc's own arrival time in the report's detailed net
timings (clock-to-output and the routed net) plus the flip-flop's setup
time, with no clock skew (the clocks are unrelated). Any other wire of two
or more free-running flip-flops that sample one other clock must be listed
as independent bits, with its reason.
"""
import argparse
import csv
import json
import re
import sys

# Global clock nets of the image by domain
DOMAINS = [
    (r"clk_adc$", "adc"), (r"clk_dsp$", "dsp"), (r"clk_eng$", "eng"), (r"clk_mem$", "mem"),
    (r"clk_sys$", "sys"), (r"clk_sys_90$", "sys90"), (r"rgmii_rxc", "rx"),
]
FLIP_FLOPS = {"TRELLIS_FF"}
# Clocked cells other than flip-flops, where a pointer's forward search stops
# unless the port it reaches reads through without a clock
CLOCKED = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "TRELLIS_DPR16X4", "TRELLIS_IO", "DCCA",
           "EHXPLLL", "IDDRX1F", "ODDRX1F", "DELAYF", "DELAYG", "IOLOGIC", "SIOLOGIC"}


def domain_of(clock):
    name = re.sub(r"^(posedge|negedge)\s+", "", clock.strip())
    name = re.sub(r"^\$glbnet\$", "", name)
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    for pattern, domain in DOMAINS:
        if re.search(pattern, name):
            return domain
    if name == "<async>":
        return "async"
    return None


def pair_check(report, periods, pair_list, errors):
    allowed = {(row["from"], row["to"]): int(row["cycles"]) for row in csv.DictReader(open(pair_list))}
    rows = []
    for path in report["critical_paths"]:
        source, destination = domain_of(path["from"]), domain_of(path["to"])
        if source is None or destination is None:
            errors.append(f"unparsed clock in {path['from']} -> {path['to']}")
            continue
        if source == destination or "async" in (source, destination):
            continue
        delay = sum(segment["delay"] for segment in path["path"])
        if source not in periods or destination not in periods:
            errors.append(f"no period for {source} or {destination} in the report")
            continue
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


class Netlist:
    def __init__(self, path):
        design = json.load(open(path))
        tops = [module for module in design["modules"].values()
                if "1" in str(module.get("attributes", {}).get("top", ""))]
        if len(tops) != 1:
            raise SystemExit(f"check_crossings: {path} has {len(tops)} top modules")
        top = tops[0]
        self.cells = top["cells"]
        self.names = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)
        self.wires = {name: net["bits"] for name, net in top["netnames"].items()}
        self.drivers, self.sinks = {}, {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers.setdefault(bit, []).append((name, port))
                    elif directions.get(port) == "input":
                        self.sinks.setdefault(bit, []).append((name, port))

    def clock_domain(self, cell_name):
        cell = self.cells[cell_name]
        bits = cell["connections"].get("CLK", [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return None
        for name in self.names.get(bits[0], []):
            domain = domain_of(name)
            if domain:
                return domain
        return None


def pointer_check(report, periods, netlist_path, pointer_list, image, errors):
    netlist = Netlist(netlist_path)
    cells = netlist.cells
    rows = [row for row in csv.DictReader(open(pointer_list))
            if row["images"] in ("both", image)]
    for row in rows:
        if row["kind"] not in ("gray", "independent"):
            errors.append(f"pointer list: unknown kind {row['kind']} for {row['pointer']}")

    def is_flop(cell):
        return cells[cell]["type"] in FLIP_FLOPS

    def free_running(cell):
        enable = cells[cell]["connections"].get("CE", [])
        return not enable or not isinstance(enable[0], int)

    def output_bit(cell):
        return cells[cell]["connections"]["Q"][0]

    # Every flip-flop that samples a flip-flop of another clock with no logic between
    first_stage = {}
    for bit, drivers in netlist.drivers.items():
        if len(drivers) != 1 or not is_flop(drivers[0][0]) or drivers[0][1] != "Q":
            continue
        source = netlist.clock_domain(drivers[0][0])
        for cell, port in netlist.sinks.get(bit, []):
            if is_flop(cell) and port in ("DI", "M"):
                destination = netlist.clock_domain(cell)
                if source is None or destination is None:
                    errors.append(f"{drivers[0][0]} -> {cell}: flip-flop on an unknown clock")
                elif destination != source and free_running(cell):
                    first_stage[cell] = (source, destination)

    # Multi-bit synchronizers: two or more such flip-flops on one wire, between one pair of clocks
    buses = {}
    for cell, (source, destination) in first_stage.items():
        for name in netlist.names.get(output_bit(cell), []):
            buses.setdefault((name, source, destination), set()).add(cell)
    buses = {key: frozenset(members) for key, members in buses.items() if len(members) >= 2}
    accounted = set()

    # Listed independent bits (toggles, values held static)
    for row in rows:
        if row["kind"] != "independent":
            continue
        key = (row["pointer"], row["from"], row["to"])
        if key not in buses:
            errors.append(f"synchronizer {row['pointer']} ({row['fifo']}) is not in the netlist between {row['from']} and {row['to']}")
            continue
        accounted |= buses[key]

    # Clock-to-output and setup of a flip-flop, as the report's paths give them
    clock_to_output = [segment["delay"] for path in report["critical_paths"] for segment in path["path"]
                       if segment["type"] == "clk-to-q" and cells.get(segment["from"]["cell"], {}).get("type") in FLIP_FLOPS]
    setup = [segment["delay"] for path in report["critical_paths"] for segment in path["path"]
             if segment["type"] == "setup" and cells.get(segment["to"]["cell"], {}).get("type") in FLIP_FLOPS]
    if not clock_to_output or not setup:
        errors.append("the report gives no flip-flop clock-to-output or setup delay")
        return
    clock_to_output, setup = min(clock_to_output), max(setup)

    if "detailed_net_timings" not in report:
        errors.append("the report has no detailed net timings (nextpnr --detailed-timing-report)")
        return
    routed = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            delay = endpoint["delay"]
            delay = max(delay) if isinstance(delay, list) else delay
            key = (net["driver"], net["port"], endpoint["cell"])
            routed[key] = max(routed.get(key, 0.0), delay)

    def port_clock(cell, port):
        # Clock of the port of a clocked cell that a pointer bit reaches, or
        # None when the port reads through without a clock
        kind = cells[cell]["type"]
        connections = cells[cell]["connections"]
        if kind == "TRELLIS_DPR16X4" and port.startswith("RAD"):
            return None
        if kind == "DP16KD":
            side = port.rstrip("0123456789")[-1:]
            clock = connections.get("CLK" + side, [])
        elif kind == "TRELLIS_DPR16X4":
            clock = connections.get("WCK", [])
        else:
            clock = [bit for port_name, bits in connections.items() if port_name.startswith("CLK") for bit in bits]
        domains = {domain_of(name) for bit in clock if isinstance(bit, int) for name in netlist.names.get(bit, [])}
        domains.discard(None)
        return domains if domains else {"unknown"}

    print(f"\n{'pointer':58} {'from':5} {'to':5} {'bits':>4} {'worst ns':>9} {'bound ns':>9}")
    for row in rows:
        if row["kind"] != "gray":
            continue
        name = row["pointer"]
        if name not in netlist.wires or not all(isinstance(bit, int) for bit in netlist.wires[name]):
            errors.append(f"pointer {name} ({row['fifo']}) is not in the netlist")
            continue
        if row["from"] not in periods:
            errors.append(f"pointer {name}: the report has no period for {row['from']}")
            continue
        worst, arcs = 0.0, 0
        for index, bit in enumerate(netlist.wires[name]):
            label = f"{name}[{index}]"
            drivers = netlist.drivers.get(bit, [])
            if len(drivers) != 1 or not is_flop(drivers[0][0]):
                errors.append(f"{label} is not driven by one flip-flop")
                continue
            flop = drivers[0][0]
            source = netlist.clock_domain(flop)
            if source != row["from"]:
                errors.append(f"{label} is clocked in {source}, the list says {row['from']}")
                continue

            # Follow the bit forward through logic to every clocked cell it reaches
            frontier, seen, far = [(bit, True)], {bit}, []
            while frontier:
                net, direct = frontier.pop()
                for cell, port in netlist.sinks.get(net, []):
                    kind = cells[cell]["type"]
                    if kind in FLIP_FLOPS:
                        domain = netlist.clock_domain(cell)
                        if domain != source:
                            far.append((cell, port, domain, direct))
                        continue
                    if kind in CLOCKED:
                        domains = port_clock(cell, port)
                        if domains is not None:
                            if domains != {source}:
                                errors.append(f"{label} reaches {cell} port {port} ({kind}) clocked by {sorted(domains)}")
                            continue
                    for port_name, outputs in cells[cell]["connections"].items():
                        if cells[cell].get("port_directions", {}).get(port_name) != "output":
                            continue
                        for out in outputs:
                            if isinstance(out, int) and out not in seen:
                                seen.add(out)
                                frontier.append((out, False))
            if not far:
                errors.append(f"{label} reaches no flip-flop of another clock")
            for cell, port, domain, direct in far:
                if domain != row["to"] or not direct or port not in ("DI", "M") or not free_running(cell):
                    errors.append(f"{label} reaches {cell} port {port} ({domain}) "
                                  f"{'directly' if direct else 'through logic'}; the list says a free-running {row['to']} flip-flop's data input")
                    continue
                accounted.add(cell)

                # The first stage must feed a second flip-flop and nothing else
                second = netlist.sinks.get(output_bit(cell), [])
                if not second or not all(is_flop(next_cell) and next_port in ("DI", "M") and
                                          netlist.clock_domain(next_cell) == domain
                                          for next_cell, next_port in second):
                    errors.append(f"{label}: synchronizer {cell} feeds more than a second {domain} flip-flop")

                key = (flop, "Q", cell)
                if key not in routed:
                    errors.append(f"{label}: no routed delay for {flop} -> {cell} in the report")
                    continue
                # The arrival time at the far flip-flop holds the clock-to-output
                if routed[key] < clock_to_output:
                    errors.append(f"{label}: arrival {routed[key]:.2f} ns at {cell} is below a clock-to-output")
                    continue
                delay = routed[key] + setup
                worst = max(worst, delay)
                arcs += 1
                if delay > periods[source]:
                    errors.append(f"{label}: {flop} -> {cell} {delay:.2f} ns exceeds one {source} period, "
                                  f"{periods[source]:.2f} ns")
        print(f"{name:58} {row['from']:5} {row['to']:5} {arcs:4} {worst:9.2f} {periods[row['from']]:9.2f}")

    for (name, source, destination), members in sorted(buses.items()):
        if not members <= accounted:
            errors.append(f"multi-bit synchronizer {name} ({source} -> {destination}, {len(members)} bits) "
                          "is neither a listed Gray pointer nor listed as independent bits")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="nextpnr --report JSON of a routed run, with --detailed-timing-report")
    parser.add_argument("--list", required=True, help="clock pair list, CSV from,to,cycles,method")
    parser.add_argument("--pointers", required=True, help="multi-bit synchronizer list, CSV images,kind,fifo,pointer,from,to")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist that was placed and routed")
    parser.add_argument("--image", required=True, help="image name, for the pointer list's images column")
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    periods = {}
    for clock, figures in report["fmax"].items():
        domain = domain_of(clock)
        if domain is None:
            sys.exit(f"check_crossings: clock {clock} belongs to no domain")
        periods[domain] = min(periods.get(domain, 1e9), 1000.0 / figures["constraint"])

    pair_errors, pointer_errors = [], []
    pair_check(report, periods, arguments.list, pair_errors)
    pointer_check(report, periods, arguments.netlist, arguments.pointers, arguments.image, pointer_errors)
    for error in pair_errors + pointer_errors:
        print("ERROR", error)
    print(f"pair check {'failed' if pair_errors else 'passed'}")
    print(f"pointer check {'failed' if pointer_errors else 'passed'}")
    if pair_errors or pointer_errors:
        sys.exit(1)
    print("crossing check passed")


if __name__ == "__main__":
    main()
