#!/usr/bin/env python3
# ============================================================================
# coverage.py : coverage figures held against the test targets
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

COVERAGE = re.compile(r"^COVERAGE test (\S+) fault (\S+) (uncollapsed|collapsed)$")
LEVEL    = re.compile(r"^LEVEL (\w+) (uncollapsed|collapsed) faults (\d+) DT (\d+) PT (\d+) UD (\d+) "
                      r"AU (\d+) ND (\d+) DB (\d+) test (\S+) fault (\S+)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_summary(path):
    if not path.is_file():
        fail(f"missing summary {path}")
    counts = {}
    for line in path.read_text().splitlines():
        match = LEVEL.match(line)
        if match:
            level, basis = match.group(1), match.group(2)
            # DB faults, detected by the BIST run, count as detected
            faults, undetectable = int(match.group(3)), int(match.group(6))
            detected = int(match.group(4)) + int(match.group(9))
            counts[(level, basis)] = (faults, detected, undetectable)
    figures = {}
    for basis in ("uncollapsed", "collapsed"):
        levels = [counts[key] for key in counts if key[1] == basis]
        if not levels:
            continue
        counts[("flat", basis)] = tuple(sum(values) for values in zip(*levels))
    for (scope, basis), (faults, detected, undetectable) in counts.items():
        if faults <= undetectable:
            fail(f"{path}: {scope} {basis} has no testable fault")
        figures[(scope, basis, "test")] = 100.0 * detected / (faults - undetectable)
        figures[(scope, basis, "fault")] = 100.0 * detected / faults
    for line in path.read_text().splitlines():
        match = COVERAGE.match(line)
        if match:
            for figure, value in (("test", match.group(1)), ("fault", match.group(2))):
                key = ("flat", match.group(3), figure)
                if key not in figures or abs(figures[key] - float(value)) > 0.006:
                    fail(f"{path}: flat {match.group(3)} {figure} coverage {value} differs from its levels' counts")
    return figures


def read_rows(path, fields):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = line.split(None, fields - 1)
        if len(parts) < fields:
            fail(f"{path}:{number}: needs {fields} fields")
        rows.append(parts)
    return rows


def main():
    parser = argparse.ArgumentParser(description="hold coverage figures against their targets")
    parser.add_argument("--summaries", required=True, help="folder with summary_sa.txt and summary_tr.txt")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--listed", help="misses that stand listed, with their figures")
    args = parser.parse_args()

    summaries = {}
    missed = {}
    for test_set, scope, basis, figure, target in read_rows(args.targets, 5):
        if test_set not in summaries:
            summaries[test_set] = read_summary(Path(args.summaries) / f"summary_{test_set}.txt")
        key = (scope, basis, figure)
        if key not in summaries[test_set]:
            fail(f"summary_{test_set}.txt has no {figure} coverage of {scope} ({basis})")
        value = summaries[test_set][key]
        verdict = "MET" if value >= float(target) else "MISSED"
        print(f"TARGET {test_set} {scope} {basis} {figure} {value:.3f} {float(target):.2f} {verdict}")
        if verdict == "MISSED":
            missed[(test_set, scope, basis, figure)] = value

    if not args.listed:
        if missed:
            fail(f"{len(missed)} coverage targets missed")
        print("PASS every coverage target met")
        return

    listed = {}
    for test_set, scope, basis, figure, rest in read_rows(args.listed, 5):
        value = rest.split()[0]
        listed[(test_set, scope, basis, figure)] = float(value)
    problems = []
    for key, value in sorted(missed.items()):
        if key not in listed:
            problems.append(f"{' '.join(key)} missed at {value:.2f} and not listed")
        elif abs(listed[key] - value) > 0.005:
            problems.append(f"{' '.join(key)} listed at {listed[key]:.2f}, measured {value:.2f}")
    for key in sorted(listed):
        if key not in missed:
            problems.append(f"{' '.join(key)} is listed as a miss but is met")
    if problems:
        for problem in problems:
            print(f"MISMATCH {problem}")
        fail("the missed targets differ from the list")
    print(f"LISTED {len(missed)} missed targets, each listed with its figure")


if __name__ == "__main__":
    main()
