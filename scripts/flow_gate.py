#!/usr/bin/env python3
# ==========================================================================
# flow_gate.py : flow figures against signoff/pending
# ==========================================================================
"""Reads the log of scripts/flow_checks.tcl for one level and stage, and
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or placement, an unconnected supply, an unrouted net, a
router DRC violation or negative slack, unless signoff/pending lists the
item under the key flow_LEVEL_ITEM. A missing or cut-short log fails."""

import re
import sys
from pathlib import Path

ITEMS = ["unconstrained", "unmatched_constraints", "illegal_placement",
         "illegal_macros", "unconnected_supply", "unrouted_nets", "router_drc",
         "setup", "hold"]


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: flow_gate.py LEVEL STAGE LOG PENDING")
    level, stage, log_path, pending_path = sys.argv[1:]
    log = Path(log_path)
    if not log.exists():
        print(f"FAIL flow_{level}: no log {log}")
        sys.exit(1)
    text = log.read_text(errors="replace")

    # Figures
    figures = {}
    for name, value in re.findall(r"^CHECK (\w+) (\S+)$", text, re.M):
        figures[name] = float(value)
    for needed in ["sdc_read", "unconstrained", "check_setup_done", "done"]:
        if needed not in figures:
            print(f"FAIL flow_{level}: the log has no {needed} line, the check did not finish")
            sys.exit(1)

    # Constraint faults, as the timer printed them
    unmatched = len(re.findall(r"\[WARNING STA-\d+\].*(not found|does nothing|matches nothing)", text))
    unconstrained = figures.get("unconstrained")

    values = {
        "unconstrained": unconstrained,
        "unmatched_constraints": unmatched,
        "illegal_placement": figures.get("illegal_placement"),
        "illegal_macros": figures.get("illegal_macros"),
        "unconnected_supply": figures.get("unconnected_supply"),
        "unrouted_nets": figures.get("unrouted_nets", 0 if stage != "routed" else None),
        "router_drc": figures.get("router_drc", 0 if stage != "routed" else None),
        "setup": figures.get("setup_wns_ps"),
        "hold": figures.get("hold_wns_ps"),
    }
    listed = pending_keys(Path(pending_path))
    failed = 0
    for item in ITEMS:
        value = values[item]
        key = f"flow_{level}_{item}"
        if value is None:
            print(f"FAIL {key}: no figure in the log")
            failed += 1
        elif value != 0 and key in listed:
            print(f"OPEN {key}: {value:g} (listed in pending)")
        elif value != 0:
            print(f"FAIL {key}: {value:g}")
            failed += 1
        else:
            print(f"PASS {key}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
