#!/usr/bin/env python3
# ==========================================================================
# flat_gate.py : flat timing across the hierarchy against its targets
# ==========================================================================
"""Reads the log of scripts/flat_timing.tcl for one mode and corner. Fails
on negative setup or hold slack, on wire capacitance at the partitions'
pins that differs from the SPEF totals, on a register or SRAM clock pin
that no clock reaches or that is counted under more than one clock, on a
core_clk insertion delay over the cap at the slow corner (from the clk pin
to every register and SRAM clock pin that core_clk reaches, late derate
included; the specification's 650 ps), and on a log that was cut short or
lacks a figure, unless signoff/pending lists the item under the key
flow_flat_MODE_CORNER_ITEM. The insertion delay of the other clocks and
the spread of the arrivals are printed as figures; no target bounds them."""

import argparse
import re
import sys
from pathlib import Path

NEEDED = ["partition_copies", "partition_pin_nets", "partition_pin_net_cap_ff", "partition_pin_net_spef_ff",
          "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "register_clock_pins",
          "clock_pins", "clock_pins_unreached", "clock_pins_tied", "insertion_max_ps", "insertion_min_ps",
          "insertion_spread_ps", "clock_gate_enables_free", "done"]
CLOCK_LINE = re.compile(r"CLOCK (\S+) (\S+) pins (\d+) latest (\S+) earliest (\S+) spread (\S+)")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("pending")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--copies", type=int, required=True, help="partition copies expected")
    parser.add_argument("--cap-ps", type=float, default=650.0)
    parser.add_argument("--wire-cap-tolerance-ff", type=float, default=1.0)
    args = parser.parse_args()

    prefix = f"flow_flat_{args.mode}_{args.corner}"
    log = Path(args.log)
    if not log.exists():
        print(f"FAIL {prefix}: no log {log}")
        sys.exit(1)
    content = log.read_text(errors="replace")
    figures = {}
    for name, value in re.findall(r"^CHECK (\w+) (\S+)$", content, re.M):
        try:
            figures[name] = float(value)
        except ValueError:
            print(f"FAIL {prefix}: unreadable figure '{name} {value}'")
            sys.exit(1)
    clocks = {}
    for line in re.findall(r"^CLOCK .*$", content, re.M):
        match = CLOCK_LINE.fullmatch(line.strip())
        try:
            name, source, pins, latest, earliest, spread = match.groups()
            clocks[name] = (source, int(pins), float(latest), float(earliest), float(spread))
        except (AttributeError, ValueError):
            print(f"FAIL {prefix}: unreadable clock line '{line.strip()}'")
            sys.exit(1)
    missing = [name for name in NEEDED if name not in figures]
    if missing:
        print(f"FAIL {prefix}: the log has no {', '.join(missing)}; the run did not finish")
        sys.exit(1)

    listed = pending_keys(Path(args.pending))
    failed = 0

    def judge(item, bad, text):
        nonlocal failed
        key = f"{prefix}_{item}"
        if not bad:
            print(f"PASS {key}: {text}")
        elif key in listed:
            print(f"OPEN {key}: {text} (listed in pending)")
        else:
            print(f"FAIL {key}: {text}")
            failed += 1

    copies = int(figures["partition_copies"])
    judge("copies", copies != args.copies, f"{copies} partition copies with parasitics, {args.copies} expected")
    judge("setup", figures["setup_wns_ps"] < 0,
          f"worst {figures['setup_wns_ps']:.1f} ps, total {figures['setup_tns_ps']:.1f} ps")
    judge("hold", figures["hold_wns_ps"] < 0,
          f"worst {figures['hold_wns_ps']:.1f} ps, total {figures['hold_tns_ps']:.1f} ps")
    read_cap = figures["partition_pin_net_cap_ff"]
    spef_cap = figures["partition_pin_net_spef_ff"]
    judge("pin_caps", abs(read_cap - spef_cap) > args.wire_cap_tolerance_ff,
          f"wire capacitance on the {int(figures['partition_pin_nets'])} nets at partition pins "
          f"{read_cap:.1f} fF as read, {spef_cap:.1f} fF in the SPEF totals "
          f"(tolerance {args.wire_cap_tolerance_ff:g} fF)")

    register_pins = int(figures["register_clock_pins"])
    unreached = int(figures["clock_pins_unreached"])
    tied = int(figures["clock_pins_tied"])
    counted = sum(clock[1] for clock in clocks.values()) + tied
    clk_clocks = [name for name, clock in clocks.items() if clock[0] == "clk"]
    by_clock = ", ".join(f"{clock[1]} on {name}" for name, clock in clocks.items())
    judge("clocks", len(clk_clocks) != 1 or counted + unreached != register_pins
          or clocks[clk_clocks[0]][1] != int(figures["clock_pins"]),
          f"{register_pins} register and SRAM clock pins, {counted + unreached} counted: "
          f"{by_clock or 'none on a clock'}, {tied} spare flops tied off the tree, {unreached} on none")
    judge("sinks", unreached != 0, f"{unreached} register or SRAM clock pins that no clock reaches in this mode")

    pins = int(figures["clock_pins"])
    clk_clock = clk_clocks[0] if clk_clocks else "the clk pin's clock"
    text = (f"{pins} clock pins on {clk_clock} from the clk pin, latest {figures['insertion_max_ps']:.1f} ps, "
            f"earliest {figures['insertion_min_ps']:.1f} ps, spread {figures['insertion_spread_ps']:.1f} ps")
    if args.corner == "SS":
        judge("insertion", pins == 0 or figures["insertion_max_ps"] > args.cap_ps,
              f"{text}; cap {args.cap_ps:.0f} ps")
    else:
        print(f"FIGURE {prefix}_insertion: {text} (the cap holds at SS)")
    print(f"FIGURE {prefix}_clock_gate_enables_free: {int(figures['clock_gate_enables_free'])} clock gate "
          f"enable and test enable pins left free of test_mode and scan_en, so that the flops behind them are timed")
    for name, (source, count, latest, earliest, spread) in clocks.items():
        if source != "clk":
            print(f"FIGURE {prefix}_insertion_{name}: {count} clock pins from the {source} pin, "
                  f"latest {latest:.1f} ps, earliest {earliest:.1f} ps, spread {spread:.1f} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
