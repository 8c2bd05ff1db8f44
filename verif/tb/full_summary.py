#!/usr/bin/env python3
"""Summary of one full-length run from its log and its record file."""
import argparse
import re
import sys

SAMPLE_MS = 1e3 / 51.2e6
LINK_BYTES_PER_MS = 125e3
PPS_WINDOW_MS = 1.1e3


def fail(text):
    print(f"full_summary: {text}", file=sys.stderr)
    sys.exit(1)


def parse_case(path):
    pulses, duration, image_name = [], None, "decode"
    with open(path) as case:
        for line in case:
            words = line.split("#")[0].split()
            if words and words[0] == "image":
                image_name = words[1]
            elif words and words[0] == "pps_ms":
                pulses = [float(w) for w in words[1:]]
            elif words and words[0] == "duration_ms":
                duration = float(words[1])
    if duration is None:
        fail(f"{path} has no duration_ms")
    return pulses, duration, image_name


def parse_log(path):
    with open(path) as log:
        text = log.read()
    found = {}
    patterns = {
        "result": r"^(PASSED|FAILED) (\S+) \((\d+) failures\)",
        "run": r"simulated ([\d.]+) ms in ([\d.]+) s \(([\d.]+) ms per minute\), \d+ steps, SRAM (\d+) writes (\d+) reads, "
               r"frames (\d+) in (\d+) out, (\d+) bytes out",
        "first_write": r"first SRAM write at ([\d.]+) ms",
        "origin": r"epoch 0 index 0 is ADC sample \d+ \(([\d.]+) us\)",
        "model_counters": r"model scheduler counters 0 to 12:([\d ]+)",
        "summary": r"^\s+(ring words checked .*)$",
    }
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            fail(f"{path} has no line for {key}")
        found[key] = match
    image_counters = re.search(r"host: scheduler counters 0 to 12:([\d ]+)", text)
    if not image_counters:
        fail(f"{path} has no scheduler counters read from the image")
    cells = {}
    for source, tag in (("image", "identified"), ("model", "model identified")):
        for match in re.finditer(rf"\s{tag}: cell (\d+) \(channel (\d+), BSIC (\d+)\) identified in epoch 0, "
                                 r"burst at ([\d.]+) ms", text):
            cell = cells.setdefault(int(match.group(1)), {"channel": match.group(2), "bsic": match.group(3)})
            cell.setdefault(source, float(match.group(4)))
    system_information = re.findall(r"system information: type (\d+) on channel (\d+), BSIC (\d+), frame \d+, "
                                    r"burst 0 at ([\d.]+) ms", text)
    failures = re.findall(r"^FAIL .*$", text, re.M)
    found["interference"] = re.search(
        r"profiler samples (\d+), phase updates (\d+) \((\d+) near a window start\), records on sp_\* (\d+); "
        r"capture packets (\d+), ring words (\d+), ([\d.]+) Mwords/s from ([\d.]+) to ([\d.]+) ms, largest payload "
        r"(\d+) bytes, whole windows (\d+), short windows (\d+), stale packets (\d+)", text)
    found["reader"] = re.search(r"snapshot: reader counters 0x010 to 0x017:([\d ]+), MAC capture packets sent (\d+), "
                                r"dropped (\d+), units dropped (\d+), deadline misses (\d+)", text)
    return found, image_counters, cells, system_information, failures


def read_records(path, origin_ms):
    records = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = [int(w, 16) for w in line.split()]
            if len(words) < 5:
                fail(f"{path} line {number} is not a record")
            index = ((words[1] & 0xffff) << 32) | words[2]
            records.append((words[0] >> 24, words[0] & 1, origin_ms + index * SAMPLE_MS))
    if not records:
        fail(f"{path} holds no records")
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--records", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pulses, duration, image_name = parse_case(arguments.case)
    found, image_counters, cells, system_information, failures = parse_log(arguments.log)
    simulated, wall, speed, writes, reads, frames_in, frames_out, bytes_out = found["run"].groups()
    simulated, wall = float(simulated), float(wall)
    first_write = float(found["first_write"].group(1))
    origin = float(found["origin"].group(1)) / 1e3
    records = read_records(arguments.records, origin)
    model_counters = found["model_counters"].group(1).split()

    lines = [f"# {found['result'].group(2)}", "",
             f"Command: `{arguments.command}`", "",
             f"Result: {found['result'].group(1)} with {found['result'].group(3)} failures. "
             f"Simulated {simulated:.3f} ms in {wall:.0f} s of wall clock ({speed} ms per minute).", ""]
    if failures:
        lines += ["First failures:", "", "```"] + failures[:10] + ["```", ""]
    lines += [f"Checker: {found['summary'].group(1)}", ""]

    # Identification
    lines += ["## Identification", "", "| Cell | Channel | BSIC | Image, burst (ms) | Model, burst (ms) |",
              "|---|---|---|---|---|"]
    for index in sorted(cells):
        cell = cells[index]
        image = f"{cell['image']:.3f}" if "image" in cell else "not identified"
        model = f"{cell['model']:.3f}" if "model" in cell else "not identified"
        lines.append(f"| {index} | {cell['channel']} | {cell['bsic']} | {image} | {model} |")
    image_times = [c["image"] for c in cells.values() if "image" in c]
    model_times = [c["model"] for c in cells.values() if "model" in c]
    lines += ["", f"The image identified {len(image_times)} cells, the latest at "
              f"{max(image_times) if image_times else 0:.3f} ms, and the model {len(model_times)}, the latest at "
              f"{max(model_times) if model_times else 0:.3f} ms.", ""]

    # Deadlines
    image_misses = image_counters.group(1).split()[8]
    lines += ["## Deadlines", "",
              f"Deadline misses (scheduler counter 8): image {image_misses}, model {model_counters[8]}.", ""]

    # SRAM and link
    span_ms = simulated - first_write
    write_rate = int(writes) / span_ms / 1e3 if span_ms > 0 else 0.0
    read_rate = int(reads) / span_ms / 1e3 if span_ms > 0 else 0.0
    link = (int(bytes_out) + 12 * int(frames_out)) / (simulated * LINK_BYTES_PER_MS)
    lines += ["## SRAM and Ethernet", "",
              "| Figure | Value |", "|---|---|",
              f"| SRAM writes from the first, at {first_write:.3f} ms | {int(writes):,} words, "
              f"{write_rate:.3f} M words/s (51.2 expected) |",
              f"| SRAM reads | {int(reads):,} words, {read_rate:.3f} M words/s |",
              f"| Frames sent by the image | {int(frames_out):,}, {int(bytes_out):,} bytes with preamble and FCS |",
              f"| Transmit link use, with 12-byte gaps, over the run | {100 * link:.3f}% |", ""]

    # Snapshots, slot power and C/I
    if image_name == "interference":
        if not found["interference"] or not found["reader"]:
            fail(f"{arguments.log} has no line for the capture stream or the reader's counters")
        (samples, updates, near, sp_records, packets, words, rate, first_ms, last_ms, largest, whole, short,
         stale) = found["interference"].groups()
        reader_counters = found["reader"].group(1).split()
        snapshot_rate = int(words) / (span_ms * 1e3) if span_ms > 0 else 0.0
        fetch_rate = (int(reads) - int(words)) / (span_ms * 1e3) if span_ms > 0 else 0.0
        type4 = [r for r in records if r[0] == 4]
        type5 = [r for r in records if r[0] == 5]
        lines += ["## Snapshots, slot power and C/I", "",
                  "| Figure | Value |", "|---|---|",
                  f"| Capture packets received | {int(packets):,}, largest payload {largest} bytes |",
                  f"| Capture ring words | {int(words):,}, {float(rate):.3f} M words/s from {float(first_ms):.3f} "
                  f"to {float(last_ms):.3f} ms |",
                  f"| Snapshot reads over the run from the first write | {snapshot_rate:.3f} M words/s |",
                  f"| Engine fetch reads (SRAM reads less capture words) | {fetch_rate:.3f} M words/s |",
                  f"| Windows whole, cut short | {whole}, {short} |",
                  f"| Packets with a stale word | {stale} |",
                  f"| Reader counters 0x010 to 0x017 | {' '.join(reader_counters)} |",
                  f"| MAC capture packets sent, dropped, units dropped | {found['reader'].group(2)}, "
                  f"{found['reader'].group(3)}, {found['reader'].group(4)} |",
                  f"| Type-4 (C/I) records | {len(type4)} |",
                  f"| Type-5 (slot power) records | {len(type5)}, {sp_records} on the profiler's port |",
                  f"| Slot phase updates | {updates}, {near} within 100 samples of a window start |", ""]

    # Report time across pulse gaps
    lines += ["## Report time across PPS gaps", ""]
    gaps = [(a, b) for a, b in zip(pulses, pulses[1:] + [duration]) if b - a > PPS_WINDOW_MS]
    if not gaps:
        lines += ["The run has no pulse gap over 1.1 s.", ""]
    for start, end in gaps:
        inside = [r for r in records if start <= r[2] < start + PPS_WINDOW_MS]
        beyond = [r for r in records if start + PPS_WINDOW_MS <= r[2] < end]
        lines += [f"Pulse at {start} ms, next at {end} ms. Records with bursts up to 1.1 s after the pulse: "
                  f"{sum(r[1] for r in inside)} of {len(inside)} timed. From 1.1 s after it to the next pulse: "
                  f"{sum(r[1] for r in beyond)} of {len(beyond)} timed (none allowed).", ""]
        if any(r[1] for r in beyond):
            lines += ["This breaks the report time rule.", ""]

    # System information
    lines += ["## System information (type-3 records)", ""]
    type3 = [r for r in records if r[0] == 3]
    if not type3:
        lines += ["No type-3 records: the image has no BCCH engines at its top level.", ""]
    else:
        first = {}
        for si_type, channel, bsic, burst in system_information:
            first.setdefault((channel, bsic), {}).setdefault(si_type, float(burst))
        lines += [f"{len(type3)} type-3 records.", "", "| Channel | BSIC | First burst of each type (ms) |",
                  "|---|---|---|"]
        for (channel, bsic), types in sorted(first.items()):
            text = ", ".join(f"SI{t} {ms:.1f}" for t, ms in sorted(types.items()))
            lines.append(f"| {channel} | {bsic} | {text} |")
        lines.append("")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
