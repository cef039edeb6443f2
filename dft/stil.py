#!/usr/bin/env python3
# ============================================================================
# stil.py : STIL files of the production scan patterns
# ============================================================================

import argparse
import gzip
import math
import os
import sys
import time
from pathlib import Path

# Pattern sets of the engine: STIL name and title words
SETS = {
    "sa": ("stuck_at", "stuck-at"),
    "tr": ("transition", "transition"),
}

# Pins held by the tester in the capture of every pattern (scan_in[*] at 0
# as well), and those that the transition set also holds
HELD                  = {"test_mode": "1", "pclk": "0", "tck": "0", "trst_n": "0", "tms": "1", "tdi": "0"}
HELD_CAPTURE          = {"scan_en": "0", "clk": "0"}
HELD_BUSES            = ("scan_in",)
HELD_TRANSITION       = {"rst_n": "1"}
HELD_TRANSITION_BUSES = ("apb_paddr",)

# Resets in test_setup, before the first load
SETUP_RESETS = {
    "sa": {"rst_n": "1", "presetn": "1"},
    "tr": {"rst_n": "1", "presetn": "1"},
}

# Port budgets of the capture mode in ps, by name prefix. A transition
# pattern changes each launch input at the launch edge plus its input
# budget, and strobes each measured output at the capture edge less its
# output budget, so the ports are tested at the limits that the capture
# mode times.
INPUT_BUDGET  = {"lookup": 430, "fill": 380}
OUTPUT_BUDGET = {"uop": 475, "lookup": 430, "fill": 380}

# Waveform tables, times in ps. Shift inputs change 4 ns after the
# previous rising edge, which is the input budget of the shift constraints.
SHIFT_PERIOD   = 10000
SHIFT_RISE     = 6000
SHIFT_FALL     = 9000
CAPTURE_PERIOD = 952
CAPTURE_RISE   = 238
CAPTURE_FALL   = 714

# scan_out is strobed while clk is high. The lockup latch at the end of
# every chain holds the previous bit until the falling edge, and the 4 ns
# output budget of the shift constraints puts the earliest strobe 6 ns
# after the falling edge of the cycle before.
SHIFT_STROBE = 7500
SHIFT_RATE   = 100e6

# Vectors of load_unload before its Shift, and clk pulses of each capture
PRE_SHIFT_CYCLES = 1
CAPTURE_PULSES   = {"sa": 1, "tr": 2}

PAD_LOAD   = "0"
PAD_UNLOAD = "X"

# Scan data is XORed byte by byte with the chain's inversions, which turns
# an inverted X into Y
LOAD_CHARACTERS    = bytes.maketrans(b"01XY", b"01XX")
UNLOAD_CHARACTERS  = bytes.maketrans(b"01XY", b"LHXX")
MEASURE_CHARACTERS = str.maketrans("01X", "LHX")
NOT_LOAD           = str.maketrans("", "", "01X")
NOT_FORCE          = str.maketrans("", "", "01")


class FormatError(ValueError):
    pass


def fail(message):
    sys.exit(f"stil: FAIL {message}")


def quoted(name):
    return f'"{name}"'


def picoseconds(value):
    if value % 1000 == 0:
        return f"'{value // 1000}ns'"
    if value > 1000:
        return f"'{value / 1000:g}ns'"
    return f"'{value}ps'"


def grouped(number):
    return f"{number:,}"


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self, number, scan_in, scan_out, length):
        self.number = number
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.cells = []
        self.inv_in = []
        self.inv_out = []

    @property
    def parity(self):
        return self.inv_in[0] ^ self.inv_out[0]


class Model:
    # Rank of each record in the file's order
    RECORDS = {"model": 0, "type": 1, "fn": 1, "net": 2, "pi": 3, "po": 4, "inst": 5, "chain": 6, "link": 6,
               "end": 7}

    def __init__(self, path):
        self.path = path
        self.name = None
        self.pis = []
        self.pos = []
        self.chains = []
        input_names = {}
        output_names = {}
        instances = {}
        links = []
        order = 0
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                where = f"{path}:{number}"
                if not words or words[0] not in self.RECORDS:
                    raise FormatError(f"{where}: unknown record {line.strip()[:40]!r}")
                if ended:
                    raise FormatError(f"{where}: text after the end line")
                rank = self.RECORDS[words[0]]
                if rank < order:
                    raise FormatError(f"{where}: {words[0]} line out of order")
                order = rank
                kind = words[0]
                try:
                    if kind == "model":
                        self.name = words[1]
                    elif kind == "pi":
                        input_names[int(words[1])] = words[2]
                        self.pis.append(words[2])
                    elif kind == "po":
                        output_names[int(words[1])] = words[2]
                        self.pos.append(words[2])
                    elif kind == "inst":
                        instances[int(words[1])] = words[4]
                    elif kind == "chain":
                        chain = Chain(int(words[1]), input_names[int(words[2])], output_names[int(words[3])],
                                      int(words[4]))
                        if chain.number != len(self.chains):
                            raise FormatError(f"{where}: chain {chain.number} out of order")
                        self.chains.append(chain)
                    elif kind == "link":
                        links.append((number, [int(word) for word in words[1:6]]))
                    elif kind == "end":
                        ended = True
                except (IndexError, ValueError, KeyError):
                    raise FormatError(f"{where}: unreadable {kind} line") from None

        if not ended:
            raise FormatError(f"{path}: no end line, so the file is cut short")
        if self.name is None or not self.chains:
            raise FormatError(f"{path}: no model name or no chain")
        for number, (chain_number, position, iid, inv_in, inv_out) in links:
            if chain_number >= len(self.chains) or iid not in instances or inv_in not in (0, 1) \
                    or inv_out not in (0, 1):
                raise FormatError(f"{path}:{number}: link to no chain or instance")
            chain = self.chains[chain_number]
            if position != len(chain.cells):
                raise FormatError(f"{path}:{number}: chain {chain_number} link {position} out of order")
            chain.cells.append(instances[iid])
            chain.inv_in.append(inv_in)
            chain.inv_out.append(inv_out)

        # Every cell of a chain must see the same inversion from scan_in to
        # scan_out, or the chain has no single parity
        for chain in self.chains:
            if len(chain.cells) != chain.length:
                raise FormatError(f"{path}: chain {chain.number} has {len(chain.cells)} links, "
                                  f"its chain line {chain.length}")
            parities = {a ^ b for a, b in zip(chain.inv_in, chain.inv_out)}
            if len(parities) != 1:
                raise FormatError(f"{path}: chain {chain.number} has cells of both parities")
        self.longest = max(chain.length for chain in self.chains)
        self.flops = sum(chain.length for chain in self.chains)


# ----------------------------------------------------------------------------
# Pattern file
# ----------------------------------------------------------------------------

class Pattern:
    __slots__ = ("number", "force", "launch", "measure", "loads", "unloads")


def budget_group(name, budgets):
    """Prefix of the port's budget, None for a port without one at speed."""
    prefix = name.split("_")[0]
    return prefix if prefix in budgets else None


class PatternFile:
    def __init__(self, path, model):
        self.path = path
        self.model = model
        self.handle = open(path)
        self.line_number = 0
        header = self.words()
        if len(header) != 4 or header[0] != "patterns" or header[2] not in SETS or not header[3].isdigit():
            self.error("header is not 'patterns <model> <sa|tr> <count>'")
        if header[1] != model.name:
            self.error(f"patterns of model {header[1]}, not of {model.name}")
        self.set = header[2]
        self.count = int(header[3])
        self.ends_each = None
        for key, names in (("pis", model.pis), ("pos", model.pos)):
            words = self.words()
            if words[:2] != [key, str(len(names))] or words[2:] != names:
                self.error(f"{key} list differs from the model's")

        # Transition patterns name the inputs that change at the launch
        # pulse, and measure only the outputs with an output budget
        self.launched = []
        self.measured = [index for index, name in enumerate(model.pos)
                         if self.set == "sa" or budget_group(name, OUTPUT_BUDGET)]
        if self.set == "tr":
            words = self.words()
            names = words[2:]
            if words[:1] != ["launch_inputs"] or not words[1:2] or words[1] != str(len(names)):
                self.error("expected 'launch_inputs <count> <names>'")
            index_of = {name: index for index, name in enumerate(model.pis)}
            for name in names:
                if name not in index_of:
                    self.error(f"launch input {name} is no input of the model")
                if not budget_group(name, INPUT_BUDGET):
                    self.error(f"launch input {name} has no input budget at speed")
            self.launched = [index_of[name] for name in names]
            if self.launched != sorted(set(self.launched)):
                self.error("launch inputs out of model order or repeated")
        self.unmeasured = sorted(set(range(len(model.pos))) - set(self.measured))

    def error(self, message):
        raise FormatError(f"{self.path}:{self.line_number}: {message}")

    def words(self):
        line = self.handle.readline()
        self.line_number += 1
        if not line:
            self.error("the file ends early")
        return line.split()

    def field(self, key, length, characters, chain=None):
        words = self.words()
        head = [key] if chain is None else [key, str(chain)]
        if len(words) != len(head) + 1 or words[:-1] != head:
            self.error(f"expected '{' '.join(head)}'")
        text = words[-1]
        if len(text) != length or text.translate(characters):
            self.error(f"{' '.join(head)} needs {length} characters of {characters_named(characters)}")
        return text

    def __iter__(self):
        lengths = [chain.length for chain in self.model.chains]
        for number in range(self.count):
            if self.words() != ["pattern", str(number)]:
                self.error(f"expected 'pattern {number}'")
            pattern = Pattern()
            pattern.number = number
            pattern.force = self.field("force", len(self.model.pis), NOT_FORCE)
            pattern.launch = None
            if self.set == "tr":
                launch = self.field("launch", len(self.model.pis), NOT_FORCE)
                steady = set(range(len(self.model.pis))) - set(self.launched)
                changed = [self.model.pis[index] for index in sorted(steady) if launch[index] != pattern.force[index]]
                if changed:
                    self.error(f"input {changed[0]} changes at the launch pulse, yet it is no launch input")
                pattern.launch = "".join(launch[index] for index in self.launched)
            pattern.measure = self.field("measure", len(self.model.pos), NOT_LOAD)
            if any(pattern.measure[index] != "X" for index in self.unmeasured):
                self.error(f"pattern {number} measures an output without a budget at speed")
            pattern.loads = [self.field("load", length, NOT_LOAD, chain) for chain, length in enumerate(lengths)]
            pattern.unloads = [self.field("unload", length, NOT_LOAD, chain) for chain, length in enumerate(lengths)]
            self.pattern_end(number)
            yield pattern
        if self.count == 0 and self.words() != ["end"]:
            self.error("expected 'end'")
        if self.handle.readline():
            self.line_number += 1
            self.error("text after the end line")
        self.handle.close()

    def pattern_end(self, number):
        """The end line closes either every pattern or the file alone, the same way throughout."""
        last = number == self.count - 1
        position = self.handle.tell()
        ended = self.words() == ["end"]
        if not ended and last:
            self.error("expected 'end'")
        if not ended:
            self.handle.seek(position)
            self.line_number -= 1
        if not last:
            if self.ends_each is None:
                self.ends_each = ended
            elif ended != self.ends_each:
                self.error(f"pattern {number} {'ends' if ended else 'lacks'} the end line of the patterns before")


def characters_named(table):
    return "0 1 X" if table is NOT_LOAD else "0 1"


def held_pins(model, test_set):
    """Index and value of every pin that the protocol holds in the capture."""
    values = dict(HELD)
    values.update(HELD_CAPTURE)
    buses = HELD_BUSES
    if test_set == "tr":
        values.update(HELD_TRANSITION)
        buses = buses + HELD_TRANSITION_BUSES
    held = {}
    for index, name in enumerate(model.pis):
        if name in values:
            held[index] = values[name]
        elif name.split("[")[0] in buses:
            held[index] = "0"
    missing = set(values) - set(model.pis)
    if missing:
        raise FormatError(f"model {model.name} lacks the held pins {' '.join(sorted(missing))}")
    return held


# ----------------------------------------------------------------------------
# Tester time
# ----------------------------------------------------------------------------

def chain_test_load(length):
    """Load of the chain test, pos 0 first, as the generator grades it."""
    return "".join("1" if position % 4 >= 2 else "0" for position in range(length))


def tester_time(count, chain_length, test_set):
    """Cycles and seconds of a set whose every unload overlaps the next load,
    the two loads of the chain test included."""
    loads = count + 3
    shift_vectors = 1 + loads * (PRE_SHIFT_CYCLES + chain_length) + count
    capture_vectors = count * CAPTURE_PULSES[test_set]
    cycles = shift_vectors + capture_vectors
    seconds = (shift_vectors * SHIFT_PERIOD + capture_vectors * CAPTURE_PERIOD) * 1e-12
    return cycles, seconds


def time_lines(model, count, test_set):
    balanced = math.ceil(model.flops / len(model.chains))
    cycles, seconds = tester_time(count, model.longest, test_set)
    balanced_cycles, balanced_seconds = tester_time(count, balanced, test_set)
    return [
        f"{grouped(model.longest)} shift cycles a pattern (the longest chain), each unload overlapped "
        f"with the next load",
        f"whole set {grouped(cycles)} cycles, {seconds * 1e3:.2f} ms at {SHIFT_RATE / 1e6:g} MHz shift",
        f"{grouped(model.flops)} scan flops balanced over all {len(model.chains)} scan pins "
        f"({grouped(balanced)} a chain) would give {grouped(balanced_cycles)} cycles, "
        f"{balanced_seconds * 1e3:.2f} ms",
    ]


# ----------------------------------------------------------------------------
# STIL text
# ----------------------------------------------------------------------------

def shift_order(text, mask, length, table):
    """Pattern-file string (pos 0 first) as scan data in shift order."""
    value = int.from_bytes(text.encode()[::-1], "big") ^ mask
    return value.to_bytes(length, "big").translate(table).decode()


def inversion_mask(bits):
    """One byte a cell in shift order, 1 where the cell inverts."""
    return int.from_bytes(bytes(reversed(bits)), "big")


def group(names, indent):
    lines = []
    for start in range(0, len(names), 6):
        lines.append(" + ".join(quoted(name) for name in names[start:start + 6]))
    return "'" + f"\n{indent}+ ".join(lines) + "'"


def preamble(model, patterns, design, release, pattern_name):
    test_set = patterns.set
    stil_name, title = SETS[test_set]
    short = [chain for chain in model.chains if chain.length < model.longest]
    example = min(short, key=lambda chain: chain.length) if short else None
    capture = f"capture_{test_set}"
    text = []
    write = text.append

    write("STIL 1.0;\n")
    write("\n")
    write("// Scan data is written in shift order: the first character of a string\n")
    write("// is applied or strobed in the first shift cycle of load_unload. The\n")
    write("// last character of a load ends in the cell next to scan_in, and the\n")
    write("// first character of an unload is the cell next to scan_out. The data\n")
    write("// is that of the scan_in and scan_out pins, with the inversions of the\n")
    write("// chain applied; ScanCells marks with ! a cell that holds the complement\n")
    write("// of its scan_in bit. The strobe of a shift cycle sees the chain before\n")
    write("// that cycle's shift, which the lockup latch at its end holds. Each Call\n")
    write("// of load_unload loads the next pattern and unloads the one before it.\n")
    write("// The set starts with the chain test: 0011 loaded twice with no capture\n")
    write("// between, so the second load and the first pattern's unload it.\n")
    if example:
        write(f"// Chains shorter than {model.longest} flops are padded with {PAD_LOAD} at the start of the\n")
        write(f"// load and with {PAD_UNLOAD} at the end of the unload, so every chain ends on the\n")
        write(f"// same cycle (\\r{model.longest - example.length} {PAD_LOAD} before the data of chain "
              f"{example.number}).\n")
    write("// all_inputs and all_outputs data holds one character a pin, in the\n")
    write("// order of the SignalGroups.\n")
    if test_set == "tr":
        write("// A transition capture applies all_inputs, then the launch pulse, in whose\n")
        write("// vector the launch_inputs take their second values at the launch edge\n")
        write("// plus their input budget and the measured_outputs are strobed at the\n")
        write("// capture edge less their output budget, then the capture pulse.\n")
    write("\n")

    write("Header {\n")
    write(f"  Title \"{design} {title} scan test\";\n")
    write(f"  Source \"{design} release {release}\";\n")
    write("  History {\n")
    write(f"    Ann {{* Generated by dft/stil.py from test model {model.name} and "
          f"{Path(patterns.path).name}; do not edit. *}}\n")
    write("  }\n")
    write(f"  Ann {{* pattern set {title} ({test_set}), {patterns.count} patterns *}}\n")
    for line in time_lines(model, patterns.count, test_set):
        write(f"  Ann {{* {line} *}}\n")
    write("}\n\n")

    # Signals and groups
    write("Signals {\n")
    scan_inputs = {chain.scan_in for chain in model.chains}
    scan_outputs = {chain.scan_out for chain in model.chains}
    for name in model.pis:
        write(f"  {quoted(name)} In" + (" { ScanIn; }\n" if name in scan_inputs else ";\n"))
    for name in model.pos:
        write(f"  {quoted(name)} Out" + (" { ScanOut; }\n" if name in scan_outputs else ";\n"))
    write("}\n\n")

    held_names = [model.pis[index] for index in sorted(held_pins(model, test_set))
                  if model.pis[index] not in HELD_CAPTURE and model.pis[index].split("[")[0] not in HELD_BUSES]
    indent = "      "
    write("SignalGroups {\n")
    write(f"  \"all_inputs\" = {group(model.pis, indent)};\n")
    write(f"  \"all_outputs\" = {group(model.pos, indent)};\n")
    write(f"  \"scan_inputs\" = {group([chain.scan_in for chain in model.chains], indent)} {{ ScanIn; }}\n")
    write(f"  \"scan_outputs\" = {group([chain.scan_out for chain in model.chains], indent)} {{ ScanOut; }}\n")
    write(f"  \"held_pins\" = {group(held_names, indent)};\n")
    for name, members in launch_groups(model, patterns):
        write(f"  {quoted(name)} = {group(members, indent)};\n")
    write("}\n\n")

    # Chains
    write("ScanStructures {\n")
    for chain in model.chains:
        write(f"  ScanChain \"chain_{chain.number}\" {{\n")
        write(f"    ScanLength {chain.length};\n")
        write(f"    ScanIn {quoted(chain.scan_in)};\n")
        write(f"    ScanOut {quoted(chain.scan_out)};\n")
        write(f"    ScanInversion {chain.parity};\n")
        write("    ScanCells\n")
        for cell, inverted in zip(chain.cells, chain.inv_in):
            write(f"      {'! ' if inverted else ''}{quoted(cell)}\n")
        write("      ;\n")
        write("  }\n")
    write("}\n\n")

    # Timing
    write("Timing {\n")
    write("  WaveformTable \"shift\" {\n")
    write(f"    Period {picoseconds(SHIFT_PERIOD)};\n")
    write("    Waveforms {\n")
    write("      \"all_inputs\" { 01X { '0ns' D/U/N; } }\n")
    write(f"      \"all_outputs\" {{ LHX {{ '0ns' X; {picoseconds(SHIFT_STROBE)} L/H/X; }} }}\n")
    write(f"      \"clk\" {{ P {{ '0ns' D; {picoseconds(SHIFT_RISE)} U; {picoseconds(SHIFT_FALL)} D; }} }}\n")
    write("    }\n")
    write("  }\n")
    write("  WaveformTable \"capture\" {\n")
    write(f"    Period {picoseconds(CAPTURE_PERIOD)};\n")
    write("    Waveforms {\n")
    write("      \"all_inputs\" { 01X { '0ps' D/U/N; } }\n")
    write("      \"all_outputs\" { X { '0ps' X; } }\n")
    write(f"      \"clk\" {{ P {{ '0ps' D; {picoseconds(CAPTURE_RISE)} U; {picoseconds(CAPTURE_FALL)} D; }} }}\n")
    write("    }\n")
    write("  }\n")
    if test_set == "tr":
        write("  WaveformTable \"launch\" {\n")
        write(f"    Period {picoseconds(CAPTURE_PERIOD)};\n")
        write("    Waveforms {\n")
        write("      \"steady_inputs\" { 01X { '0ps' D/U/N; } }\n")
        for prefix, budget in INPUT_BUDGET.items():
            if any(budget_group(model.pis[index], INPUT_BUDGET) == prefix for index in patterns.launched):
                write(f"      \"launch_{prefix}\" {{ 01 {{ {picoseconds(CAPTURE_RISE + budget)} D/U; }} }}\n")
        write("      \"unmeasured_outputs\" { X { '0ps' X; } }\n")
        for prefix, budget in OUTPUT_BUDGET.items():
            if any(budget_group(model.pos[index], OUTPUT_BUDGET) == prefix for index in patterns.measured):
                strobe = CAPTURE_RISE + CAPTURE_PERIOD - budget
                write(f"      \"measure_{prefix}\" {{ LHX {{ '0ps' X; {picoseconds(strobe)} L/H/X; }} }}\n")
        write(f"      \"clk\" {{ P {{ '0ps' D; {picoseconds(CAPTURE_RISE)} U; {picoseconds(CAPTURE_FALL)} D; }} }}\n")
        write("    }\n")
        write("  }\n")
    write("}\n\n")

    write(f"PatternBurst \"{stil_name}_burst\" {{\n")
    write(f"  PatList {{ \"{pattern_name}\"; }}\n")
    write("}\n\n")
    write("PatternExec {\n")
    write(f"  PatternBurst \"{stil_name}_burst\";\n")
    write("}\n\n")

    # Procedures. The Shift block runs once a character of the scan data,
    # which every chain pads to the longest.
    inputs, outputs, chains = len(model.pis), len(model.pos), len(model.chains)
    write("Procedures {\n")
    write("  \"load_unload\" {\n")
    write("    W \"shift\";\n")
    write(f"    V {{ \"all_outputs\"=\\r{outputs} X; \"test_mode\"=1; \"scan_en\"=1; \"clk\"=0; }}\n")
    write(f"    Shift {{ V {{ \"scan_inputs\"=\\r{chains} #; \"scan_outputs\"=\\r{chains} #; \"clk\"=P; }} }}\n")
    write("  }\n")
    write(f"  \"{capture}\" {{\n")
    write("    W \"shift\";\n")
    if test_set == "sa":
        write(f"    V {{ \"all_inputs\"=\\r{inputs} #; \"all_outputs\"=\\r{outputs} #; }}\n")
    else:
        write(f"    V {{ \"all_inputs\"=\\r{inputs} #; \"all_outputs\"=\\r{outputs} X; }}\n")
    if test_set == "sa":
        write("    W \"capture\";\n")
        for _ in range(CAPTURE_PULSES[test_set]):
            write(f"    V {{ \"all_outputs\"=\\r{outputs} X; \"clk\"=P; }}\n")
    else:
        write("    W \"launch\";\n")
        write(f"    V {{ \"launch_inputs\"=\\r{len(patterns.launched)} #; "
              f"\"measured_outputs\"=\\r{len(patterns.measured)} #; \"clk\"=P; }}\n")
        write("    W \"capture\";\n")
        write(f"    V {{ \"all_outputs\"=\\r{outputs} X; \"clk\"=P; }}\n")
    write("  }\n")
    write("}\n\n")

    write("MacroDefs {\n")
    write("  \"test_setup\" {\n")
    write("    W \"shift\";\n")
    write(f"    C {{ \"all_inputs\"=\\r{inputs} 0; \"all_outputs\"=\\r{outputs} X; }}\n")
    setup = dict(HELD)
    setup.update(SETUP_RESETS[test_set])
    setup.update({"scan_en": "0", "clk": "0"})
    write("    V { " + " ".join(f"{quoted(name)}={value};" for name, value in setup.items()) + " }\n")
    write("  }\n")
    write("}\n\n")
    return "".join(text)


def launch_groups(model, patterns):
    """Groups of the transition capture: the launch inputs and measured outputs,
    split by budget for the launch table, and the pins that stay as they are."""
    if patterns.set != "tr":
        return []
    launched = [model.pis[index] for index in patterns.launched]
    measured = [model.pos[index] for index in patterns.measured]
    groups = [("launch_inputs", launched)]
    for prefix in INPUT_BUDGET:
        members = [name for name in launched if budget_group(name, INPUT_BUDGET) == prefix]
        if members:
            groups.append((f"launch_{prefix}", members))
    groups.append(("steady_inputs", [name for name in model.pis if name not in set(launched)]))
    groups.append(("measured_outputs", measured))
    for prefix in OUTPUT_BUDGET:
        members = [name for name in measured if budget_group(name, OUTPUT_BUDGET) == prefix]
        if members:
            groups.append((f"measure_{prefix}", members))
    groups.append(("unmeasured_outputs", [model.pos[index] for index in patterns.unmeasured]))
    return groups


def load_unload(model, loads, unloads, label):
    """Call of load_unload. Without loads every chain shifts in 0, and without unloads
    nothing is strobed."""
    longest = model.longest
    text = [f"  {quoted(label)}: Call \"load_unload\" {{\n"]
    for index, chain in enumerate(model.chains):
        pad = longest - chain.length
        load = f"\\r{longest} {PAD_LOAD}" if loads is None else loads[index]
        unload = f"\\r{longest} X" if unloads is None else unloads[index]
        if pad and loads is not None:
            load = f"\\r{pad} {PAD_LOAD} {load}"
        if pad and unloads is not None:
            unload = f"{unload} \\r{pad} {PAD_UNLOAD}"
        text.append(f"    {quoted(chain.scan_in)}={load};\n")
        text.append(f"    {quoted(chain.scan_out)}={unload};\n")
    text.append("  }\n")
    return "".join(text)


def write_stil(model, patterns, output, design, release):
    temporary = Path(str(output) + ".new")
    raw = open(temporary, "wb")
    handle = gzip.GzipFile(filename="", mode="wb", fileobj=raw, compresslevel=6, mtime=0) \
        if str(output).endswith(".gz") else raw
    try:
        write_patterns(model, patterns, handle, design, release)
    except BaseException:
        raw.close()
        temporary.unlink()
        raise
    handle.close()
    raw.close()
    os.replace(temporary, output)


def write_patterns(model, patterns, handle, design, release):
    test_set = patterns.set
    stil_name = SETS[test_set][0]
    held = held_pins(model, test_set)
    in_masks = [inversion_mask(chain.inv_in) for chain in model.chains]
    out_masks = [inversion_mask(chain.inv_out) for chain in model.chains]
    lengths = [chain.length for chain in model.chains]

    handle.write(preamble(model, patterns, design, release, stil_name).encode())
    handle.write(f"Pattern \"{stil_name}\" {{\n".encode())
    handle.write(b"  W \"shift\";\n")
    handle.write(b"  \"setup\": Macro \"test_setup\";\n")

    chain_loads = [chain_test_load(length) for length in lengths]
    loads = [shift_order(value, mask, length, LOAD_CHARACTERS)
             for value, mask, length in zip(chain_loads, in_masks, lengths)]
    unloads = [shift_order(value, mask, length, UNLOAD_CHARACTERS)
               for value, mask, length in zip(chain_loads, out_masks, lengths)]
    handle.write(load_unload(model, loads, None, "chain test").encode())
    handle.write(load_unload(model, loads, unloads, "chain test unload").encode())
    for pattern in patterns:
        for index, value in held.items():
            if pattern.force[index] != value:
                raise FormatError(f"{patterns.path}: pattern {pattern.number} forces {model.pis[index]} to "
                                  f"{pattern.force[index]}, the protocol holds it at {value}")
        loads = [shift_order(value, mask, length, LOAD_CHARACTERS)
                 for value, mask, length in zip(pattern.loads, in_masks, lengths)]
        text = [load_unload(model, loads, unloads, f"pattern {pattern.number}")]
        text.append(f"  Call \"capture_{test_set}\" {{\n")
        text.append(f"    \"all_inputs\"={pattern.force};\n")
        if test_set == "sa":
            text.append(f"    \"all_outputs\"={pattern.measure.translate(MEASURE_CHARACTERS)};\n")
        else:
            measured = "".join(pattern.measure[index] for index in patterns.measured)
            text.append(f"    \"launch_inputs\"={pattern.launch};\n")
            text.append(f"    \"measured_outputs\"={measured.translate(MEASURE_CHARACTERS)};\n")
        text.append("  }\n")
        handle.write("".join(text).encode())
        unloads = [shift_order(value, mask, length, UNLOAD_CHARACTERS)
                   for value, mask, length in zip(pattern.unloads, out_masks, lengths)]

    handle.write(load_unload(model, None, unloads, "unload").encode())
    handle.write(b"}\n")


def main():
    parser = argparse.ArgumentParser(description="write the STIL file of one pattern set")
    parser.add_argument("model", help="test model (model.txt)")
    parser.add_argument("patterns", help="pattern file of the engine")
    parser.add_argument("output", help="STIL file, compressed when the name ends in .gz")
    parser.add_argument("--design", default="miyako_uoc")
    parser.add_argument("--release", required=True)
    args = parser.parse_args()

    start = time.monotonic()
    try:
        model = Model(args.model)
        patterns = PatternFile(args.patterns, model)
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        write_stil(model, patterns, args.output, args.design, args.release)
    except (FormatError, OSError) as error:
        fail(str(error))

    label = SETS[patterns.set][0]
    print(f"stil {label}: {grouped(patterns.count)} patterns")
    for line in time_lines(model, patterns.count, patterns.set):
        print(f"stil {label}: {line}")
    size = Path(args.output).stat().st_size
    print(f"stil {label}: wrote {args.output}, {grouped(size)} bytes, in {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()
