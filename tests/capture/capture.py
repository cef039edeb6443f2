#!/usr/bin/env python3
# ============================================================================
# capture.py : capture patterns and their check against the RTL
# ============================================================================

import argparse
import json
import random
import sys
from pathlib import Path

import netlist

FLAT_BITS = 4096


def fail(message):
    sys.exit(f"capture: {message}")


def load_level(args):
    if args.way_netlist:
        partition = netlist.Level(args.way_netlist)
        return netlist.Level(args.netlist, partition)
    return netlist.Level(args.netlist)


def bit_string(bits):
    return "".join("1" if bit else "0" for bit in bits)


# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Memory paths as the RTL bench and the netlist bench name them. In the
# netlist each instance name is one escaped identifier.
def macro_paths(name):
    parts = name.split(".u_way.", 1)
    if len(parts) == 2:
        escaped = f"dut.\\{parts[0]}.u_way .\\{parts[1]} "
    else:
        escaped = f"dut.\\{name} "
    return f"dut.{name}", escaped


def write_memories(path, macros, rtl):
    lines = ["task automatic preload_memories(input int pattern);"]
    for number, (name, _) in enumerate(macros):
        rtl_path, netlist_path = macro_paths(name)
        target = rtl_path if rtl else netlist_path
        lines.append("  for (int row = 0; row < 64; row++)")
        lines.append(f"    {target}.memory[row] = memory_word(pattern, {number}, row);")
        lines.append(f"  {target}.rd_out = memory_word(pattern, {number}, 64);")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


# Registers keep their RTL names in the netlist. A name with more than one
# packed dimension carries the flattened bit number, a plain vector its
# declared index, so the offset into the flat copy depends on the
# declaration. The cast on the write back also covers enumerated state
# registers, which the load may set to a code that the type does not name.
def write_registers(path, flops):
    groups = {}
    for number, flop in enumerate(flops):
        base, index = netlist.register(flop)
        groups.setdefault(base, []).append((index, number))

    load = ["task automatic load_registers(input logic [FLOPS-1:0] state);",
            f"  logic [{FLAT_BITS - 1}:0] flat;",
            "  int shift;"]
    read = ["task automatic read_registers(output logic [FLOPS-1:0] state);",
            f"  logic [{FLAT_BITS - 1}:0] flat;",
            "  int shift;",
            "  state = 'x;"]
    for base, members in groups.items():
        target = f"dut.{base}"
        if members[0][0] is None:
            if len(members) != 1:
                fail(f"register {base} named twice")
            load.append(f"  {target} = state[{members[0][1]}];")
            read.append(f"  state[{members[0][1]}] = {target};")
            continue
        if any(index is None for index, _ in members):
            fail(f"register {base} named both with and without an index")
        header = [f"  flat = {target};",
                  f"  shift = $dimensions({target}) > 1 ? 0 : $low({target});"]
        load.extend(header)
        read.extend(header)
        for index, number in members:
            load.append(f"  flat[{index} - shift] = state[{number}];")
            read.append(f"  state[{number}] = flat[{index} - shift];")
        load.append(f"  {target} = type({target})'(flat);")
    load.append("endtask")
    read.append("endtask")
    path.write_text("\n".join(load + [""] + read) + "\n")


# A hit pattern loads a lookup at E2 and no partition reset in every way.
# In test mode the SRAM read data is the collar, so one tag entry of each
# way gets the loaded tag and the valid bit in its tag collar, and the
# metadata collar gets the loaded offset at the entry's first slot. The
# compare, the rotation and the select chain then capture a hit. Even ways
# hit in entry 0 and odd ways in entry 1.
def register_value(state, registers, name, width):
    return sum(state[registers[(name, bit)]] << bit for bit in range(width))


def hit_values(state, registers, partitions, generator):
    values = {}
    for way, prefix in enumerate(partitions):
        entry = way % 2
        first = generator.getrandbits(3)
        last = generator.getrandbits(3)
        tag = register_value(state, registers, f"{prefix}u_read.tag_e2", 21)
        offset = register_value(state, registers, f"{prefix}u_read.offset_e2", 6)
        bank, lane = divmod(first, 4)
        entry_word = (1 << 27) | (first << 24) | (last << 21) | tag
        for bit in range(28):
            values[(f"{prefix}g_bank[{entry}].u_tag.u_collar.collar_q", bit)] = (entry_word >> bit) & 1
        for bit in range(6):
            values[(f"{prefix}g_bank[{bank}].u_meta.u_collar.collar_q", 7 * lane + bit)] = (offset >> bit) & 1
    return values


def setup(args):
    level = load_level(args)
    flops = level.flops()
    number = {flop: position for position, flop in enumerate(flops)}
    chains = level.chains
    longest = max(len(members) for members, _ in chains)
    cycles = longest
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Each chain member gets the parity from scan_in to its stored value
    layout = []
    for members, in_parity in chains:
        layout.append([(number[flop], in_parity ^ out_parity, out_parity) for flop, out_parity in members])
    partitions = [f"{name}." for name in level.netlist.partitions] or [""]
    registers = {netlist.register(flop): position for position, flop in enumerate(flops)}

    # Stream bit t enters before edge t, so member i holds bit cycles-1-i
    # after the load
    def loaded_state(streams):
        state = [0] * len(flops)
        for members, stream in zip(layout, streams):
            for position, (flop, in_parity, _) in enumerate(members):
                state[flop] = stream[cycles - 1 - position] ^ in_parity
        return state

    def force(streams, wanted):
        for members, stream in zip(layout, streams):
            for position, (flop, in_parity, _) in enumerate(members):
                value = wanted(netlist.register(flops[flop]))
                if value is not None:
                    stream[cycles - 1 - position] = value ^ in_parity

    generator = random.Random(args.seed)
    loads = []
    states = []
    for pattern in range(args.patterns):
        streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in layout]
        if pattern in args.hits:
            force(streams, lambda name: 1 if name[0].endswith("u_read.lookup_e2")
                  else 0 if name[0] == "u_core.way_rst" else None)
            values = hit_values(loaded_state(streams), registers, partitions, generator)
            missing = set(values) - set(registers)
            if missing:
                fail(f"pattern {pattern}: no scan cell for {sorted(missing)[0]}")
            force(streams, values.get)
        states.append(loaded_state(streams))
        loads.append(streams)

    with open(out / "load.mem", "w") as handle:
        for streams in loads:
            for cycle in range(cycles):
                handle.write(bit_string(streams[chain][cycle] for chain in reversed(range(len(chains)))) + "\n")
    with open(out / "state.mem", "w") as handle:
        for state in states:
            handle.write(bit_string(reversed(state)) + "\n")

    macros = level.macros()
    write_registers(out / "registers.svh", flops)
    write_memories(out / "memories_rtl.svh", macros, rtl=True)
    write_memories(out / "memories_netlist.svh", macros, rtl=False)
    (out / "sizes.svh").write_text(
        f"localparam int FLOPS       = {len(flops)};\n"
        f"localparam int CHAINS      = {len(chains)};\n"
        f"localparam int LOAD_CYCLES = {cycles};\n"
        f"localparam int PATTERNS    = {args.patterns};\n")
    (out / "capture.json").write_text(json.dumps({
        "netlist": str(args.netlist),
        "way_netlist": str(args.way_netlist or ""),
        "seed": args.seed,
        "patterns": args.patterns,
        "cycles": cycles,
        "flops": flops,
        "chains": [[[flop, out_parity] for flop, _, out_parity in members] for members in layout],
        "macros": [name for name, _ in macros],
        "plain_flops": level.netlist.plain_flops,
    }))
    print(f"capture: {len(flops)} flops on {len(chains)} chains, longest {longest}, "
          f"{cycles} load cycles, {len(macros)} macros, {args.patterns} patterns")


# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------

def read_results(path, kinds):
    found = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] in kinds and words[1].isdigit():
            found[(words[0], int(words[1]))] = words[2]
        elif len(words) == 4 and words[0] == "unload" and words[1].isdigit() and words[2].isdigit():
            found[("unload", int(words[1]), int(words[2]))] = words[3]
        elif words == ["end"]:
            found["end"] = True
        else:
            fail(f"unreadable line in {path}: {line[:60]}")
    if "end" not in found:
        fail(f"{path} has no end line, so the run stopped early")
    return found


# The unit of a flop is its instance below the level, with the eight
# partitions taken together
def unit_of(flop):
    path = flop.split(".")
    if path[0].startswith("g_way["):
        path = ["ways"] + path[2:]
    return ".".join(path[:2]) if len(path) > 2 else path[0]


def compare(args):
    setup_data = json.loads(Path(args.setup).read_text())
    flops = setup_data["flops"]
    count = len(flops)
    patterns = setup_data["patterns"]
    cycles = setup_data["cycles"]
    reference = read_results(args.rtl, {"response", "loaded", "outputs"})
    intended = Path(args.setup).with_name("state.mem").read_text().split()
    netlist_run = read_results(args.netlist_results, {"outputs"})

    failures = []
    print(f"{'pattern':>7}  {'kind':<10}  {'compared':>8}  {'changed':>7}  {'outputs':>7}  "
          f"{'mismatch':>8}  {'unknown':>7}  result")
    totals = [0, 0, 0, 0]
    changes = []
    units_all = {unit_of(flop) for flop in flops}
    for pattern in range(patterns):
        response = reference.get(("response", pattern))
        loaded = reference.get(("loaded", pattern))
        if response is None or len(response) != count or loaded is None or len(loaded) != count:
            fail(f"pattern {pattern}: reference response missing or short")
        # The reference writes flop FLOPS-1 first, as the load file does
        if loaded != intended[pattern]:
            fail(f"pattern {pattern}: the reference registers do not hold the loaded state")
        response = response[::-1]
        loaded = loaded[::-1]

        changed = 0
        changes.append(dict.fromkeys(units_all, 0))
        for number, (before, after) in enumerate(zip(loaded, response)):
            if before != after:
                changed += 1
                changes[pattern][unit_of(flops[number])] += 1

        expected_state = response
        if args.flip == pattern:
            flop = len(flops) // 2
            expected_state = response[:flop] + ("0" if response[flop] == "1" else "1") + response[flop + 1:]
            print(f"expected value of {flops[flop]} flipped in pattern {pattern}")

        mismatches = []
        unknown = 0
        compared = 0
        for chain, members in enumerate(setup_data["chains"]):
            unload = netlist_run.get(("unload", pattern, chain))
            if unload is None or len(unload) != cycles:
                fail(f"pattern {pattern}: unload of chain {chain} missing or short")
            length = len(members)
            for read in range(length):
                number, out_parity = members[length - 1 - read]
                name = flops[number]
                value = expected_state[number]
                seen = unload[read]
                compared += 1
                if value not in "01":
                    unknown += 1
                    mismatches.append((name, "unknown", seen))
                    continue
                expected = str(int(value) ^ out_parity)
                if seen != expected:
                    if seen not in "01":
                        unknown += 1
                    mismatches.append((name, int(value), seen if seen not in "01" else int(seen) ^ out_parity))

        outputs_reference = reference.get(("outputs", pattern))
        outputs_netlist = netlist_run.get(("outputs", pattern))
        if outputs_reference is None or outputs_netlist is None or len(outputs_reference) != len(outputs_netlist):
            fail(f"pattern {pattern}: outputs missing")
        output_misses = sum(1 for expected, seen in zip(outputs_reference, outputs_netlist)
                            if expected != seen or expected not in "01")

        # A hit pattern must hit in every partition of the reference
        kind = args.kinds[pattern] if pattern < len(args.kinds) else "at-speed"
        missed = []
        if kind == "hit":
            hit_flops = [number for number, flop in enumerate(flops)
                         if netlist.register(flop)[0].endswith("u_read.hit")]
            missed = [flops[number] for number in hit_flops if response[number] != "1"]
            if not hit_flops:
                fail(f"pattern {pattern}: no hit register among the flops")

        verdict = "ok" if not mismatches and not output_misses and not missed else "FAIL"
        print(f"{pattern:>7}  {kind:<10}  {compared:>8}  {changed:>7}  {len(outputs_reference):>7}  "
              f"{len(mismatches) + output_misses:>8}  {unknown:>7}  {verdict}")
        for name, value, seen in mismatches[:args.show]:
            failures.append(f"pattern {pattern}: {name} captured {seen}, RTL gives {value}")
        if len(mismatches) > args.show:
            failures.append(f"pattern {pattern}: {len(mismatches) - args.show} more flops differ")
        if output_misses:
            failures.append(f"pattern {pattern}: {output_misses} output bits differ or are unknown")
        if missed:
            failures.append(f"pattern {pattern}: no hit in the RTL at {', '.join(missed)}")
        totals[0] += compared
        totals[1] += changed
        totals[2] += len(mismatches) + output_misses
        totals[3] += unknown

    # Flops that changed in capture, by unit
    print()
    units = sorted({unit_of(flop) for flop in flops})
    width = max(len(unit) for unit in units)
    print(f"{'unit':<{width}}  {'flops':>6}  " + "  ".join(f"{pattern:>5}" for pattern in range(patterns)))
    for unit in units:
        members = [number for number, flop in enumerate(flops) if unit_of(flop) == unit]
        counts = [changes[pattern][unit] for pattern in range(patterns)]
        print(f"{unit:<{width}}  {len(members):>6}  " + "  ".join(f"{count:>5}" for count in counts))

    print()
    print(f"{patterns} patterns, {totals[0]} unloaded bits compared, {totals[1]} flops changed in capture, "
          f"{totals[2]} mismatches, {totals[3]} unknown")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS every unloaded bit matches the RTL")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("setup")
    make.add_argument("--netlist", required=True)
    make.add_argument("--way-netlist")
    make.add_argument("--patterns", type=int, required=True)
    make.add_argument("--seed", type=int, required=True)
    make.add_argument("--hits", type=int, nargs="*", default=[])
    make.add_argument("--out", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--setup", required=True)
    check.add_argument("--rtl", required=True)
    check.add_argument("--netlist-results", required=True)
    check.add_argument("--kinds", nargs="*", default=[])
    check.add_argument("--flip", type=int, default=-1)
    check.add_argument("--show", type=int, default=20)

    args = parser.parse_args()
    if args.command == "setup":
        setup(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
