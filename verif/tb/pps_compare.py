#!/usr/bin/env python3
"""Compare the PPS times of the type-1 records of one case run on both images."""
import argparse
import sys

# The latency may differ by one ADC sample at most
LIMIT = 1


def load(path):
    cells = {}
    with open(path) as records:
        for number, line in enumerate(records, 1):
            try:
                words = [int(word, 16) for word in line.split()]
            except ValueError:
                sys.exit(f"{path}:{number}: not a record line")
            if not words:
                continue
            if words[0] >> 24 != 1:
                continue
            if len(words) != 9:
                sys.exit(f"{path}:{number}: type-1 record of {len(words)} words")
            key = (words[1] >> 24, (words[5] >> 16) & 0xff, (words[5] >> 8) & 0x3f, words[6] & 0x3fffff)
            if key in cells:
                sys.exit(f"{path}:{number}: second record of epoch {key[0]}, channel {key[1]}, "
                         f"BSIC {key[2]}, frame {key[3]}")
            cells[key] = {"valid": words[0] & 1, "count": words[3], "offset": words[4],
                          "index": ((words[1] & 0xffff) << 32) | words[2]}
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("decode")
    parser.add_argument("interference")
    parser.add_argument("--minimum", type=int, default=4, help="timed records that must be compared")
    args = parser.parse_args()

    decode = load(args.decode)
    interference = load(args.interference)
    failures = 0
    timed = 0
    print(f"{'epoch':>5} {'channel':>7} {'BSIC':>4} {'frame':>8} {'count':>6} {'Decode offset':>14} "
          f"{'Interference':>13} {'difference':>10}")
    for key in sorted(set(decode) | set(interference)):
        epoch, channel, bsic, frame = key
        if key not in decode or key not in interference:
            where = "Decode" if key in decode else "Interference"
            print(f"FAIL epoch {epoch} channel {channel} BSIC {bsic} frame {frame} is reported by the {where} "
                  f"image only")
            failures += 1
            continue
        a, b = decode[key], interference[key]
        if a["valid"] != b["valid"]:
            print(f"FAIL epoch {epoch} channel {channel} frame {frame}: time valid {a['valid']} against {b['valid']}")
            failures += 1
            continue
        if not a["valid"]:
            print(f"{epoch:5} {channel:7} {bsic:4} {frame:8} {'untimed':>6}")
            continue
        timed += 1
        difference = b["offset"] - a["offset"]
        print(f"{epoch:5} {channel:7} {bsic:4} {frame:8} {a['count']:6} {a['offset']:14} {b['offset']:13} "
              f"{difference:10}")
        if a["count"] != b["count"] or abs(difference) > LIMIT:
            print(f"FAIL epoch {epoch} channel {channel} frame {frame}: count {a['count']} against {b['count']}, "
                  f"offsets {difference} samples apart")
            failures += 1
    if timed < args.minimum:
        print(f"FAIL {timed} timed type-1 records in both images, {args.minimum} required")
        failures += 1
    print(f"{timed} timed records compared, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
