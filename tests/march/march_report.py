#!/usr/bin/env python3
# ============================================================================
# march_report.py : BIST run of every macro from the bench log
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

WAYS           = 8
MACROS_PER_WAY = 6
ROWS           = 64

# March C- on solid backgrounds: up(w0) up(r0,w1) up(r1,w0) down(r0,w1)
# down(r1,w0) up(r0), ten operations an address, one a cycle.
ELEMENTS   = 6
WRITES     = 5 * ROWS
READS      = 5 * ROWS
CYCLES     = (WRITES + READS)
ROW_ORDER  = "w0r0w1r1w0r0w1r1w0r0"

# Elements 1 to 4 drive the complement of their write value during the
# read, so each of their writes follows a transition of every data pin
TOGGLED    = 4 * ROWS

MONITOR  = re.compile(r"^march \S*g_way\[(\d+)\]\.u_way\.(\S+)\.u_macro\.u_march width (\d+) writes (\d+) "
                      r"reads (\d+) first (-?\d+) last (-?\d+) mismatches (\d+) toggled (\d+) row0 (\S+)$")
MISMATCH = re.compile(r"^FAIL macro \S*g_way\[(\d+)\]\.u_way\.(\S+)\.u_macro\.u_march row (\d+) bit (\d+)")
STATUS   = re.compile(r"BIST_STATUS 0x([0-9a-fA-F]{4}) after")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--expect-fail", nargs=2, metavar=("WAY", "MACRO"),
                        help="the one macro that must fail, such as 5 g_bank[1].u_data")
    args = parser.parse_args()

    try:
        lines = Path(args.log).read_text().splitlines()
    except OSError as error:
        sys.exit(f"march_report: {error}")

    macros = {}
    first_mismatch = {}
    status = None
    for line in lines:
        match = MONITOR.match(line)
        if match:
            way, name = int(match.group(1)), match.group(2)
            macros[(way, name)] = [int(value) for value in match.group(3, 4, 5, 6, 7, 8, 9)] + [match.group(10)]
            continue
        match = MISMATCH.match(line)
        if match:
            first_mismatch.setdefault((int(match.group(1)), match.group(2)), (int(match.group(3)), int(match.group(4))))
            continue
        match = STATUS.search(line)
        if match:
            status = int(match.group(1), 16)

    failures = []
    if len(macros) != WAYS * MACROS_PER_WAY:
        failures.append(f"{len(macros)} macros reported, {WAYS * MACROS_PER_WAY} expected")
    if status is None:
        failures.append("no BIST_STATUS read in the log")
        status = 0
    done = status & 0xFF
    failed = status >> 8

    print(f"{'way':>3}  {'macro':<16}  {'width':>5}  {'writes':>6}  {'reads':>5}  {'cycles':>6}  "
          f"{'toggled':>7}  {'row 0 operations':<20}  {'mismatch':>8}  result")
    failing = set()
    for (way, name), (width, writes, reads, first, last, mismatches, toggled, row_ops) in sorted(macros.items()):
        cycles = last - first + 1 if first >= 0 else 0
        problems = []
        if writes != WRITES or reads != READS:
            problems.append(f"{writes} writes and {reads} reads")
        if cycles != CYCLES:
            problems.append(f"{cycles} cycles")
        if row_ops != ROW_ORDER:
            problems.append(f"row 0 saw {row_ops}")
        if toggled != TOGGLED:
            problems.append(f"{toggled} writes after a read with the complement data, {TOGGLED} expected")
        if mismatches:
            failing.add((way, name))
            row, bit = first_mismatch.get((way, name), (-1, -1))
            problems.append(f"{mismatches} reads differ, first at row {row} bit {bit}")
        result = "ok" if not problems else "FAIL"
        print(f"{way:>3}  {name:<16}  {width:>5}  {writes:>6}  {reads:>5}  {cycles:>6}  "
              f"{toggled:>7}  {row_ops:<20}  {mismatches:>8}  {result}")
        failures.extend(f"way {way} {name}: {problem}" for problem in problems)

    print()
    print(f"BIST_STATUS 0x{status:04x}: done 0x{done:02x}, fail 0x{failed:02x}")
    flagged = [way for way in range(WAYS) if failed >> way & 1]
    for way in flagged:
        print(f"way {way} reports fail")
    if done != (1 << WAYS) - 1:
        failures.append(f"done 0x{done:02x}, not every way finished")

    if args.expect_fail:
        way, name = int(args.expect_fail[0]), args.expect_fail[1]
        unexpected = [failure for failure in failures if not failure.startswith(f"way {way} {name}: ")
                      or "reads differ" not in failure]
        verdict_ok = (flagged == [way] and failing == {(way, name)} and not unexpected)
        for failure in failures:
            print(f"FAIL {failure}")
        if not verdict_ok:
            print(f"FAIL the stuck bit of way {way} {name} was not found there alone")
            sys.exit(1)
        print(f"PASS stuck bit found in way {way} {name} alone, and the status flags way {way} alone")
        return

    if failed:
        failures.append(f"fail flags 0x{failed:02x}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS March C- ({ELEMENTS} elements) on {len(macros)} macros, {CYCLES} cycles each")


if __name__ == "__main__":
    main()
