#!/usr/bin/env python3
# ============================================================================
# chains.py : chain lengths and parity from a shift simulation
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAINS_PER_BLOCK = 8
SPREAD           = 0.02
MIN_COMPARED     = 64

SCAN_FLOP = re.compile(r"^\s*SDFHx\d+_ASAP7_75t_(?:R|L|SL)\s", re.M)


def scan_flops(netlist):
    text = Path(netlist).read_text()
    count = len(SCAN_FLOP.findall(text))
    if count == 0:
        sys.exit(f"chains: no scan flops in {netlist}")
    return count


def read_shift(path, chains):
    sequences = {}
    cycles = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"chains: {error}")
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] == "chain":
            sequences[(int(words[1]), words[2])] = words[3]
        elif len(words) == 2 and words[0] == "end":
            cycles = int(words[1])
        else:
            sys.exit(f"chains: unreadable line in {path}: {line[:60]}")
    if cycles is None:
        sys.exit(f"chains: {path} has no end line, so the run stopped early")
    for chain in range(chains):
        for side in ("in", "out"):
            text = sequences.get((chain, side))
            if text is None or len(text) != cycles:
                sys.exit(f"chains: chain {chain} {side} missing or short in {path}")
    return sequences, cycles


# The chain shows input bit t at its output after exactly `length` rising
# edges, inverted once a stage. Every read from the first one the input can
# reach must match, with no unknown bit among them.
def match(stimulus, response, length, inverted):
    for cycle in range(length, len(response)):
        expected = stimulus[cycle - length]
        if inverted:
            expected = "1" if expected == "0" else "0"
        if response[cycle] != expected:
            return False
    return True


def measure(stimulus, response):
    found = []
    for length in range(1, len(response) - MIN_COMPARED + 1):
        for inverted in (False, True):
            if match(stimulus, response, length, inverted):
                found.append((length, inverted))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shift")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--way", help="partition netlist placed in the level")
    parser.add_argument("--ways", type=int, default=8)
    args = parser.parse_args()

    blocks = [("top" if args.way else "way", range(0, CHAINS_PER_BLOCK), scan_flops(args.netlist))]
    if args.way:
        way_flops = scan_flops(args.way)
        for way in range(args.ways):
            first = CHAINS_PER_BLOCK * (way + 1)
            blocks.append((f"way{way}", range(first, first + CHAINS_PER_BLOCK), way_flops))
    chains = CHAINS_PER_BLOCK * len(blocks)
    sequences, cycles = read_shift(args.shift, chains)

    failures = []
    lengths = {}
    print(f"{'chain':>5}  {'block':<6}  {'length':>6}  {'parity':<9}  result")
    for block, members, _ in blocks:
        for chain in members:
            stimulus = sequences[(chain, "in")]
            response = sequences[(chain, "out")]
            found = measure(stimulus, response)
            if len(found) != 1:
                known = next((i for i, bit in enumerate(response) if bit in "01"), None)
                what = "no delay fits" if not found else f"{len(found)} delays fit"
                failures.append(f"chain {chain}: {what} (first known read at {known})")
                print(f"{chain:>5}  {block:<6}  {'-':>6}  {'-':<9}  FAIL {what}")
                continue
            length, inverted = found[0]
            lengths[chain] = length
            parity = "inverted" if inverted else "true"
            result = "ok"
            if inverted != (length % 2 == 1):
                result = "FAIL parity"
                failures.append(f"chain {chain}: {parity} after {length} inverting stages")
            print(f"{chain:>5}  {block:<6}  {length:>6}  {parity:<9}  {result}")

    # Every scan flop of a block lies on one of its chains
    print()
    print(f"{'block':<6}  {'flops':>6}  {'chained':>7}  {'shortest':>8}  {'longest':>7}")
    levels = {}
    for block, members, flops in blocks:
        measured = [lengths[chain] for chain in members if chain in lengths]
        if len(measured) != len(members):
            continue
        print(f"{block:<6}  {flops:>6}  {sum(measured):>7}  {min(measured):>8}  {max(measured):>7}")
        if sum(measured) != flops:
            failures.append(f"{block}: {sum(measured)} flops on chains, {flops} in the netlist")
        levels.setdefault("top" if block == "top" else "way", []).extend(measured)

    # Balance within each level
    print()
    for level, measured in levels.items():
        mean = sum(measured) / len(measured)
        allowed = int(SPREAD * mean)
        spread = max(measured) - min(measured)
        verdict = "ok" if spread <= allowed else "FAIL"
        print(f"{level} chains: mean {mean:.1f}, spread {spread} allowed {allowed}  {verdict}")
        if spread > allowed:
            failures.append(f"{level}: spread {spread} over {allowed}")

    print()
    print(f"{cycles} shift cycles, {chains} chains")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS every chain")


if __name__ == "__main__":
    main()
