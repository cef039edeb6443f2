#!/usr/bin/env python3
# ============================================================================
# check_stil.py : read-back check of a STIL pattern file
# ============================================================================

import argparse
import gzip
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import stil as writer  # noqa: E402

# Chains of the block, periods in ps, the share of the shift period that
# the shift constraints leave outside the block at scan_in and scan_out,
# and clk pulses of each capture
CHAINS         = 72
SHIFT_PERIOD   = 10000
CAPTURE_PERIOD = 952
SCAN_BUDGET    = 0.4
PULSES         = {"sa": 1, "tr": 2}

# Port budgets of the capture mode in ps, by name prefix. A transition
# pattern launches an input no later than its input budget after the launch
# edge, and strobes an output no earlier than its output budget before the
# capture edge.
INPUT_BUDGET  = {"lookup": 430, "fill": 380}
OUTPUT_BUDGET = {"uop": 475, "lookup": 430, "fill": 380}

# Problems shown for each check
SHOWN = 3

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expression>'[^']*')
  | (?P<repeat>\\r\d+)
  | (?P<mark>[{};=:])
  | (?P<word>[^\s{};=:"'\\]+)
  | (?P<other>.)
""", re.S | re.X)
TIME = re.compile(r"'(\d+(?:\.\d+)?)(ns|ps)'")
NAME = re.compile(r'"([^"]*)"|([A-Za-z_][\w]*)')

# Scan data XORed with the inversions turns an inverted X into Y
LOAD_VALUES    = bytes.maketrans(b"01XY", b"01XX")
UNLOAD_VALUES  = bytes.maketrans(b"LHXY", b"01XX")
MEASURE_WFC    = str.maketrans("01X", "LHX")
NOT_LOAD_WFC   = str.maketrans("", "", "01X")
NOT_UNLOAD_WFC = str.maketrans("", "", "LHX")


class StilError(ValueError):
    pass


# ----------------------------------------------------------------------------
# Parser of the subset that dft/stil.py writes
# ----------------------------------------------------------------------------

class Statement:
    __slots__ = ("words", "block", "offset")

    def __init__(self, words, block, offset):
        self.words = words
        self.block = block
        self.offset = offset


CLOSE = object()
LAZY = object()


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = TOKEN.finditer(text)

    def where(self, offset):
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def error(self, offset, message):
        raise StilError(f"{self.where(offset)}: {message}")

    def token(self):
        for match in self.tokens:
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.error(match.start(), f"unexpected character {match.group()!r}")
            return kind, match.group(), match.start()
        return None

    def statement(self, lazy=False):
        """Next statement with its block, CLOSE at a closing brace, None at the end."""
        words = []
        start = None
        while True:
            token = self.token()
            if token is None:
                if words:
                    self.error(start, f"the file ends inside statement {words[0]}")
                return None
            kind, text, offset = token
            start = offset if start is None else start
            if kind == "mark" and text == ";":
                if not words:
                    self.error(offset, "empty statement")
                return Statement(words, None, start)
            if kind == "mark" and text == "{":
                if not words:
                    self.error(offset, "block without a statement")
                if lazy and words[0] == "Pattern":
                    return Statement(words, LAZY, start)
                return Statement(words, self.block(offset), start)
            if kind == "mark" and text == "}":
                if words:
                    self.error(start, f"statement {words[0]} has no ';'")
                return CLOSE
            words.append(text)
            if kind == "annotation":
                return Statement(words, None, start)

    def block(self, offset):
        children = []
        while True:
            child = self.statement()
            if child is None:
                self.error(offset, "block is not closed")
            if child is CLOSE:
                return children
            children.append(child)


def name_of(word):
    match = NAME.fullmatch(word)
    if not match:
        raise StilError(f"{word[:40]!r} is not a name")
    return match.group(1) if match.group(1) is not None else match.group(2)


def expression_names(word):
    if not (word.startswith("'") and word.endswith("'")):
        raise StilError(f"{word[:40]!r} is not a signal expression")
    return [name_of(part.strip()) for part in word[1:-1].split("+")]


def picoseconds(word):
    match = TIME.fullmatch(word)
    if not match:
        raise StilError(f"{word!r} is not a time")
    return float(match.group(1)) * (1000 if match.group(2) == "ns" else 1)


def labelled(statement):
    words = statement.words
    if len(words) > 2 and words[1] == ":":
        return name_of(words[0]), words[2:]
    return None, words


def data(words):
    """Characters of vector data, repeats expanded."""
    parts = []
    items = iter(words)
    for item in items:
        if item.startswith("\\r"):
            repeated = next(items, None)
            if repeated is None or len(repeated) != 1 or repeated.startswith("\\"):
                raise StilError(f"repeat {item} is not followed by one character")
            parts.append(repeated * int(item[2:]))
        elif re.fullmatch(r"[\w#]+", item):
            parts.append(item)
        else:
            raise StilError(f"{item[:40]!r} is not vector data")
    return "".join(parts)


def assignments(statements, where):
    values = {}
    for statement in statements:
        words = statement.words
        if statement.block is not None or len(words) < 3 or words[1] != "=":
            raise StilError(f"{where(statement.offset)}: {' '.join(words)[:60]!r} is not an assignment")
        target = name_of(words[0])
        if target in values:
            raise StilError(f"{where(statement.offset)}: {target} is assigned twice")
        values[target] = data(words[2:])
    return values


def procedure_form(statements, where):
    """W, C, V and Shift statements as (keyword, value) pairs."""
    form = []
    for statement in statements:
        label, words = labelled(statement)
        keyword = words[0]
        if keyword == "W" and len(words) == 2 and statement.block is None:
            form.append(("W", name_of(words[1])))
        elif keyword in ("C", "V") and len(words) == 1 and statement.block is not None:
            form.append((keyword, assignments(statement.block, where)))
        elif keyword == "Shift" and len(words) == 1 and statement.block is not None:
            form.append(("Shift", procedure_form(statement.block, where)))
        else:
            raise StilError(f"{where(statement.offset)}: unknown statement {' '.join(words)[:60]!r}")
    return form


# ----------------------------------------------------------------------------
# Blocks before the patterns
# ----------------------------------------------------------------------------

def held_names(model, test_set):
    """Pins of the held_pins group: those held in every capture of the set."""
    values = dict(writer.HELD)
    buses = ()
    if test_set == "tr":
        values.update(writer.HELD_TRANSITION)
        buses = writer.HELD_TRANSITION_BUSES
    return [name for name in model.pis if name in values or name.split("[")[0] in buses]


def prefix_of(name, budgets):
    prefix = name.split("_")[0]
    return prefix if prefix in budgets else None


def transition_groups(model, patterns):
    """Groups that a transition file must declare, from the pattern file's launch
    inputs and the outputs with a budget at speed."""
    launched = [model.pis[index] for index in patterns.launched]
    measured = [name for name in model.pos if prefix_of(name, OUTPUT_BUDGET)]
    groups = {"launch_inputs": launched,
              "steady_inputs": [name for name in model.pis if name not in set(launched)],
              "measured_outputs": measured,
              "unmeasured_outputs": [name for name in model.pos if name not in set(measured)]}
    for prefix in INPUT_BUDGET:
        members = [name for name in launched if prefix_of(name, INPUT_BUDGET) == prefix]
        if members:
            groups[f"launch_{prefix}"] = members
    for prefix in OUTPUT_BUDGET:
        members = [name for name in measured if prefix_of(name, OUTPUT_BUDGET) == prefix]
        if members:
            groups[f"measure_{prefix}"] = members
    return groups


class Stil:
    def __init__(self, path, model, test_set):
        self.path = path
        self.held = writer.held_pins(model, test_set)
        self.held_names = held_names(model, test_set)
        self.held_pins_group = None
        self.version = None
        self.header = {}
        self.signals = {}
        self.signal_order = []
        self.groups = {}
        self.members = None
        self.chains = []
        self.tables = {}
        self.bursts = {}
        self.executed = []
        self.procedures = {}
        self.macros = {}
        self.pattern_name = None


def read_header(document, block, where):
    for statement in block:
        words = statement.words
        if words[0] in ("Title", "Source", "Date") and len(words) == 2 and statement.block is None:
            document.header[words[0]] = name_of(words[1])
        elif words[0] == "Ann" and len(words) == 2:
            document.header.setdefault("Ann", []).append(words[1])
        elif words[0] == "History" and len(words) == 1 and statement.block is not None:
            for entry in statement.block:
                if entry.words[0] != "Ann" or len(entry.words) != 2:
                    raise StilError(f"{where(entry.offset)}: unknown statement in History")
        else:
            raise StilError(f"{where(statement.offset)}: unknown statement {words[0]!r} in Header")


def scan_attribute(statement, where):
    if statement.block is None:
        return None
    if len(statement.block) != 1 or statement.block[0].words not in (["ScanIn"], ["ScanOut"]) \
            or statement.block[0].block is not None:
        raise StilError(f"{where(statement.offset)}: unknown attribute of {statement.words[0]}")
    return statement.block[0].words[0]


def read_signals(document, block, where):
    for statement in block:
        words = statement.words
        if len(words) != 2 or words[1] not in ("In", "Out"):
            raise StilError(f"{where(statement.offset)}: unknown statement {' '.join(words)[:60]!r} in Signals")
        name = name_of(words[0])
        if name in document.signals:
            raise StilError(f"{where(statement.offset)}: signal {name} declared twice")
        document.signals[name] = (words[1], scan_attribute(statement, where))
        document.signal_order.append(name)


def read_groups(document, block, where):
    for statement in block:
        words = statement.words
        if len(words) != 3 or words[1] != "=":
            raise StilError(f"{where(statement.offset)}: unknown statement in SignalGroups")
        names = expression_names(words[2])
        unknown = [name for name in names if name not in document.signals]
        if unknown:
            raise StilError(f"{where(statement.offset)}: group {words[0]} names unknown signals {unknown[:3]}")
        document.groups[name_of(words[0])] = (names, scan_attribute(statement, where))


def read_chains(document, block, where):
    for statement in block:
        words = statement.words
        if words[0] != "ScanChain" or len(words) != 2 or statement.block is None:
            raise StilError(f"{where(statement.offset)}: unknown statement {words[0]!r} in ScanStructures")
        chain = {"name": name_of(words[1])}
        for entry in statement.block:
            key = entry.words[0]
            if key in chain or entry.block is not None:
                raise StilError(f"{where(entry.offset)}: {key} repeated or with a block")
            if key == "ScanLength" and len(entry.words) == 2 and entry.words[1].isdigit():
                chain[key] = int(entry.words[1])
            elif key in ("ScanIn", "ScanOut") and len(entry.words) == 2:
                chain[key] = name_of(entry.words[1])
            elif key == "ScanInversion" and entry.words[1:] in (["0"], ["1"]):
                chain[key] = int(entry.words[1])
            elif key == "ScanCells":
                cells = []
                inverted = False
                for word in entry.words[1:]:
                    if word == "!":
                        if inverted:
                            raise StilError(f"{where(entry.offset)}: '! !' in ScanCells")
                        inverted = True
                    else:
                        cells.append((name_of(word), int(inverted)))
                        inverted = False
                if inverted:
                    raise StilError(f"{where(entry.offset)}: ScanCells ends on '!'")
                chain[key] = cells
            else:
                raise StilError(f"{where(entry.offset)}: unknown statement {key!r} in ScanChain")
        missing = {"ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanCells"} - set(chain)
        if missing:
            raise StilError(f"{where(statement.offset)}: ScanChain {chain['name']} lacks {' '.join(sorted(missing))}")
        document.chains.append(chain)


def read_timing(document, block, where):
    for statement in block:
        words = statement.words
        if words[0] != "WaveformTable" or len(words) != 2 or statement.block is None:
            raise StilError(f"{where(statement.offset)}: unknown statement {words[0]!r} in Timing")
        table = {"period": None, "waveforms": {}}
        for entry in statement.block:
            if entry.words[0] == "Period" and len(entry.words) == 2 and entry.block is None:
                table["period"] = picoseconds(entry.words[1])
            elif entry.words == ["Waveforms"] and entry.block is not None:
                for signal in entry.block:
                    target = name_of(signal.words[0])
                    if len(signal.words) != 1 or signal.block is None or \
                            (target not in document.signals and target not in document.groups):
                        raise StilError(f"{where(signal.offset)}: waveforms of no signal or group")
                    for shape in signal.block:
                        characters = shape.words[0]
                        if len(shape.words) != 1 or shape.block is None or not re.fullmatch(r"\w+", characters):
                            raise StilError(f"{where(shape.offset)}: unknown waveform statement")
                        events = []
                        for event in shape.block:
                            if len(event.words) != 2 or event.block is not None:
                                raise StilError(f"{where(event.offset)}: unknown event statement")
                            choices = event.words[1].split("/")
                            if len(choices) not in (1, len(characters)) or \
                                    any(choice not in "DUNZXLHT" or len(choice) != 1 for choice in choices):
                                raise StilError(f"{where(event.offset)}: events {event.words[1]} do not fit "
                                                f"{characters}")
                            events.append((picoseconds(event.words[0]), choices))
                        for index, character in enumerate(characters):
                            waveform = [(moment, choices[index] if len(choices) > 1 else choices[0])
                                        for moment, choices in events]
                            table["waveforms"].setdefault(target, {})[character] = waveform
            else:
                raise StilError(f"{where(entry.offset)}: unknown statement {entry.words[0]!r} in WaveformTable")
        document.tables[name_of(words[1])] = table


def read_top(document, statement, where):
    words = statement.words
    keyword = words[0]
    if keyword == "STIL" and len(words) == 2 and statement.block is None and document.version is None:
        document.version = words[1]
        return
    if document.version is None:
        raise StilError(f"{where(statement.offset)}: the file does not start with the STIL statement")
    readers = {"Header": read_header, "Signals": read_signals, "SignalGroups": read_groups,
               "ScanStructures": read_chains, "Timing": read_timing}
    if keyword in readers and len(words) == 1 and statement.block is not None:
        readers[keyword](document, statement.block, where)
    elif keyword == "PatternBurst" and len(words) == 2 and statement.block is not None:
        lists = [entry for entry in statement.block if entry.words == ["PatList"] and entry.block is not None]
        if len(lists) != 1 or len(statement.block) != 1:
            raise StilError(f"{where(statement.offset)}: unknown statement in PatternBurst")
        document.bursts[name_of(words[1])] = [name_of(entry.words[0]) for entry in lists[0].block
                                          if len(entry.words) == 1 and entry.block is None]
        if len(document.bursts[name_of(words[1])]) != len(lists[0].block):
            raise StilError(f"{where(statement.offset)}: unknown statement in PatList")
    elif keyword == "PatternExec" and len(words) == 1 and statement.block is not None:
        for entry in statement.block:
            if entry.words[0] != "PatternBurst" or len(entry.words) != 2 or entry.block is not None:
                raise StilError(f"{where(entry.offset)}: unknown statement in PatternExec")
            document.executed.append(name_of(entry.words[1]))
    elif keyword in ("Procedures", "MacroDefs") and len(words) == 1 and statement.block is not None:
        target = document.procedures if keyword == "Procedures" else document.macros
        for entry in statement.block:
            if len(entry.words) != 1 or entry.block is None:
                raise StilError(f"{where(entry.offset)}: unknown statement in {keyword}")
            target[name_of(entry.words[0])] = procedure_form(entry.block, where)
    else:
        raise StilError(f"{where(statement.offset)}: unknown statement {keyword!r}")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Findings:
    def __init__(self):
        self.problems = {}
        self.counts = {}

    def add(self, item, message, first=False):
        self.problems.setdefault(item, [])
        self.counts[item] = self.counts.get(item, 0) + 1
        if first:
            self.problems[item].insert(0, message)
            del self.problems[item][SHOWN:]
        elif len(self.problems[item]) < SHOWN:
            self.problems[item].append(message)

    def text(self, item):
        shown = "; ".join(self.problems[item])
        more = self.counts[item] - len(self.problems[item])
        return shown + (f"; and {more} more" if more else "")


def check_signals(document, model, ports, findings, extra):
    item = "signals"
    expected = {name: ("In", None) for name in model.pis}
    expected.update({name: ("Out", None) for name in model.pos})
    for chain in model.chains:
        expected[chain.scan_in] = ("In", "ScanIn")
        expected[chain.scan_out] = ("Out", "ScanOut")
    for name in sorted(set(expected) | set(document.signals)):
        if name not in document.signals:
            findings.add(item, f"model port {name} is not a signal")
        elif name not in expected:
            findings.add(item, f"signal {name} is no port of the model")
        elif document.signals[name] != expected[name]:
            findings.add(item, f"{name} is {' '.join(filter(None, document.signals[name]))}, the model's port "
                               f"{' '.join(filter(None, expected[name]))}")
    if ports is not None:
        directions = {"input": "In", "output": "Out"}
        for name in sorted(set(ports) | set(document.signals)):
            if name not in document.signals or name not in ports:
                findings.add(item, f"{name} is {'not a signal' if name in ports else 'no port of the netlist'}")
            elif directions.get(ports[name]) != document.signals[name][0]:
                findings.add(item, f"{name} is {document.signals[name][0]} but a netlist {ports[name]}")

    groups = {
        "all_inputs": (model.pis, None),
        "all_outputs": (model.pos, None),
        "scan_inputs": ([chain.scan_in for chain in model.chains], "ScanIn"),
        "scan_outputs": ([chain.scan_out for chain in model.chains], "ScanOut"),
    }
    for name, (names, attribute) in groups.items():
        if document.groups.get(name) != (names, attribute):
            findings.add(item, f"group {name} differs from the model's {'ports' if attribute is None else 'chains'}")
    for name, names in extra.items():
        if document.groups.get(name) != (names, None):
            findings.add(item, f"group {name} differs from the launch inputs and the outputs with a budget at speed")
    known = set(groups) | set(extra) | {"held_pins"}
    if set(document.groups) - known:
        findings.add(item, f"unknown groups {' '.join(sorted(set(document.groups) - known))}")
    if item not in findings.problems:
        scan = sum(1 for _, attribute in document.signals.values() if attribute)
        netlist = " and the netlist's" if ports is not None else ""
        return f"{len(document.signals):,} signals equal the model's{netlist} ports, {scan} marked ScanIn or ScanOut"
    return None


def check_chains(document, model, findings):
    item = "chains"
    if len(document.chains) != CHAINS or len(model.chains) != CHAINS:
        findings.add(item, f"{len(document.chains)} chains, the model {len(model.chains)} and the block {CHAINS}")
    for index, (chain, expected) in enumerate(zip(document.chains, model.chains)):
        label = f"chain {index} ({chain['name']})"
        if chain["ScanLength"] != expected.length:
            findings.add(item, f"{label} of {chain['ScanLength']} flops, the model has {expected.length}")
        if chain["ScanIn"] != expected.scan_in or chain["ScanOut"] != expected.scan_out:
            findings.add(item, f"{label} from {chain['ScanIn']} to {chain['ScanOut']}, the model from "
                               f"{expected.scan_in} to {expected.scan_out}")
        if chain["ScanInversion"] != expected.parity:
            findings.add(item, f"{label} ScanInversion {chain['ScanInversion']}, the model's parity {expected.parity}")
        cells = chain["ScanCells"]
        if len(cells) != chain["ScanLength"]:
            findings.add(item, f"{label} lists {len(cells)} cells for ScanLength {chain['ScanLength']}")
        for position, ((name, inverted), cell, inv_in) in enumerate(zip(cells, expected.cells, expected.inv_in)):
            if name != cell:
                findings.add(item, f"{label} cell {position} is {name}, the model's {cell}")
                break
            if inverted != inv_in:
                findings.add(item, f"{label} cell {position} ({name}) {'marked' if inverted else 'not marked'} "
                                   f"inverted, the model's inv_in {inv_in}")
                break
    if item not in findings.problems:
        lengths = sorted({chain.length for chain in model.chains})
        return (f"{len(document.chains)} chains of {' to '.join(str(length) for length in (lengths[0], lengths[-1]))} "
                f"flops, ScanIn, ScanOut, ScanInversion and ScanCells equal the model's")
    return None


def waveform(document, table, signal, character, group):
    waveforms = document.tables[table]["waveforms"]
    return waveforms.get(signal, {}).get(character) or waveforms.get(group, {}).get(character)


def shapes(document, table, signal, character):
    """Waveforms that a table gives one signal for one character, by the signal or any group of it."""
    if document.members is None:
        document.members = {name: set(names) for name, (names, _) in document.groups.items()}
    found = []
    for target, characters in document.tables[table]["waveforms"].items():
        if character not in characters:
            continue
        if target == signal or signal in document.members.get(target, ()):
            found.append(characters[character])
    return found


def check_launch_timing(document, extra, findings):
    """The launch vector of a transition capture: inputs launched within their
    input budget after the launch edge, outputs strobed within their output
    budget before the capture edge, every other pin as in the capture table."""
    item = "timing"
    if "launch" not in document.tables:
        findings.add(item, "no WaveformTable launch")
        return None
    table = document.tables["launch"]
    if table["period"] != CAPTURE_PERIOD:
        findings.add(item, f"launch period {table['period']:g} ps, not {CAPTURE_PERIOD} ps")
    pulse = waveform(document, "launch", "clk", "P", "all_inputs")
    if pulse != waveform(document, "capture", "clk", "P", "all_inputs"):
        findings.add(item, f"launch clk P is {pulse}, not the capture table's pulse")
        return None
    rise = pulse[1][0]
    wrong = 0
    latest_input = latest_strobe = 0
    earliest_input = earliest_strobe = 10 * CAPTURE_PERIOD
    for signal in extra.get("launch_inputs", []):
        budget = INPUT_BUDGET[prefix_of(signal, INPUT_BUDGET)]
        for character, event in (("0", "D"), ("1", "U")):
            found = shapes(document, "launch", signal, character)
            good = len(found) == 1 and len(found[0]) == 1 and found[0][0][1] == event and \
                rise < found[0][0][0] <= rise + budget
            if not good:
                wrong += 1
                findings.add(item, f"launch input {signal} {character} is {found}, not one {event} within "
                                   f"{budget} ps after the launch edge at {rise:g} ps")
            else:
                earliest_input = min(earliest_input, found[0][0][0] - rise)
                latest_input = max(latest_input, found[0][0][0] - rise)
    for signal in extra.get("measured_outputs", []):
        budget = OUTPUT_BUDGET[prefix_of(signal, OUTPUT_BUDGET)]
        for character in "LH":
            found = shapes(document, "launch", signal, character)
            good = len(found) == 1 and [choice for _, choice in found[0]] == ["X", character] and \
                rise + CAPTURE_PERIOD - budget <= found[0][1][0] < CAPTURE_PERIOD
            if not good:
                wrong += 1
                findings.add(item, f"measured output {signal} {character} is {found}, not strobed from "
                                   f"{rise + CAPTURE_PERIOD - budget:g} ps to the end of the launch vector")
            else:
                earliest_strobe = min(earliest_strobe, rise + CAPTURE_PERIOD - found[0][1][0])
                latest_strobe = max(latest_strobe, rise + CAPTURE_PERIOD - found[0][1][0])
    for signal in extra.get("steady_inputs", []):
        for character, event in (("0", "D"), ("1", "U")):
            if shapes(document, "launch", signal, character) != [[(0, event)]]:
                wrong += 1
                findings.add(item, f"steady input {signal} {character} does not hold its capture value")
    for signal in extra.get("unmeasured_outputs", []):
        if shapes(document, "launch", signal, "X") != [[(0, "X")]]:
            wrong += 1
            findings.add(item, f"unmeasured output {signal} is strobed in the launch vector")
    if wrong:
        return None
    return (f", launch inputs {earliest_input:g} to {latest_input:g} ps after the launch edge and outputs strobed "
            f"{latest_strobe:g} to {earliest_strobe:g} ps before the capture edge")


def check_timing(document, findings, extra):
    item = "timing"
    for name, period in (("shift", SHIFT_PERIOD), ("capture", CAPTURE_PERIOD)):
        if name not in document.tables:
            findings.add(item, f"no WaveformTable {name}")
            continue
        if document.tables[name]["period"] != period:
            findings.add(item, f"{name} period {document.tables[name]['period']:g} ps, not {period} ps")
        for character, event in (("0", "D"), ("1", "U")):
            shape = waveform(document, name, "scan_in[0]", character, "all_inputs")
            if not shape or [choice for _, choice in shape] != [event]:
                findings.add(item, f"{name} drives input {character} as {shape}")
        pulse = waveform(document, name, "clk", "P", "all_inputs")
        if not pulse or [choice for _, choice in pulse] != ["D", "U", "D"] or \
                not 0 <= pulse[0][0] < pulse[1][0] < pulse[2][0] < (document.tables[name]["period"] or 0):
            findings.add(item, f"{name} clk P is {pulse}, not one pulse within the period")
    if item in findings.problems:
        return None

    # Shift inputs change at least 60% of the period before the rising
    # edge, and scan_out is strobed at least 60% after the falling edge of
    # the cycle before and before the next one
    drive = waveform(document, "shift", "scan_in[0]", "0", "all_inputs")[0][0]
    _, (rise, _), (fall, _) = waveform(document, "shift", "clk", "P", "all_inputs")
    strobe_high = waveform(document, "shift", "scan_out[0]", "H", "all_outputs")
    strobe_low = waveform(document, "shift", "scan_out[0]", "L", "all_outputs")
    margin = (1 - SCAN_BUDGET) * SHIFT_PERIOD
    if not strobe_high or not strobe_low or [choice for _, choice in strobe_high] != ["X", "H"] or \
            [choice for _, choice in strobe_low] != ["X", "L"] or strobe_high[1][0] != strobe_low[1][0]:
        findings.add(item, "shift does not strobe scan_out H and L at one time")
        return None
    strobe = strobe_high[1][0]
    if rise - drive < margin:
        findings.add(item, f"shift inputs change {rise - drive:g} ps before the rising edge, under {margin:g} ps")
    if strobe - (fall - SHIFT_PERIOD) < margin or strobe >= fall:
        findings.add(item, f"scan_out strobed at {strobe:g} ps, outside {fall - SHIFT_PERIOD + margin:g} to "
                           f"{fall:g} ps")
    if item in findings.problems:
        return None
    launch = check_launch_timing(document, extra, findings) if extra else ""
    if item in findings.problems:
        return None
    return (f"shift 10 ns (inputs at {drive:g} ps, clk {rise:g} to {fall:g} ps, scan_out strobed at {strobe:g} ps), "
            f"capture pulses {CAPTURE_PERIOD} ps apart{launch}")


def check_procedures(document, model, test_set, findings, extra):
    item = "procedures"
    inputs, outputs = len(model.pis), len(model.pos)
    shift_data = {"scan_inputs": "#" * CHAINS, "scan_outputs": "#" * CHAINS, "clk": "P"}
    expected = {
        "load_unload": [("W", "shift"),
                        ("V", {"all_outputs": "X" * outputs, "test_mode": "1", "scan_en": "1", "clk": "0"}),
                        ("Shift", [("V", shift_data)])],
    }
    measured = "#" * outputs if test_set == "sa" else "X" * outputs
    pulses = [("V", {"all_outputs": "X" * outputs, "clk": "P"})] * PULSES[test_set]
    if test_set == "tr":
        launch = {"launch_inputs": "#" * len(extra["launch_inputs"]),
                  "measured_outputs": "#" * len(extra["measured_outputs"]), "clk": "P"}
        pulses = [("W", "launch"), ("V", launch), ("W", "capture")] + pulses[1:]
    else:
        pulses = [("W", "capture")] + pulses
    expected[f"capture_{test_set}"] = [("W", "shift"), ("V", {"all_inputs": "#" * inputs, "all_outputs": measured})] + \
        pulses
    setup = dict(writer.HELD)
    setup.update(writer.SETUP_RESETS[test_set])
    setup.update({"scan_en": "0", "clk": "0"})
    macros = {"test_setup": [("W", "shift"), ("C", {"all_inputs": "0" * inputs, "all_outputs": "X" * outputs}),
                             ("V", setup)]}
    for kind, found, wanted in (("procedure", document.procedures, expected), ("macro", document.macros, macros)):
        for name in sorted(set(found) | set(wanted)):
            if name not in found or name not in wanted:
                findings.add(item, f"{kind} {name} is {'missing' if name in wanted else 'not of this set'}")
                continue
            for index, (have, want) in enumerate(zip(found[name], wanted[name])):
                if have != want:
                    findings.add(item, f"{kind} {name} statement {index + 1} ({have[0]}) differs from the protocol")
                    break
            else:
                if len(found[name]) != len(wanted[name]):
                    findings.add(item, f"{kind} {name} has {len(found[name])} statements, not {len(wanted[name])}")
    held = document.held_pins_group
    if held is not None and set(held) != set(document.held_names):
        findings.add(item, "group held_pins differs from the pins that the protocol holds")
    burst = f"{document.pattern_name}_burst"
    if document.executed != [burst] or document.bursts != {burst: [document.pattern_name]}:
        findings.add(item, f"PatternExec {document.executed} and PatternBurst {document.bursts} do not run "
                           f"{document.pattern_name}")
    if item not in findings.problems:
        return (f"load_unload, capture_{test_set} ({PULSES[test_set]} pulse{'s' if PULSES[test_set] > 1 else ''}) "
                f"and test_setup follow the protocol")
    return None


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

def position_mask(bits):
    """One byte a cell, pos 0 first, 1 where the cell inverts."""
    return int.from_bytes(bytes(bits), "big")


class PatternCheck:
    def __init__(self, document, model, patterns, findings, where):
        self.document = document
        self.model = model
        self.patterns = iter(patterns)
        self.count = patterns.count
        self.test_set = patterns.set
        self.findings = findings
        self.where = where
        self.held = document.held
        self.measured = [index for index, name in enumerate(model.pos) if prefix_of(name, OUTPUT_BUDGET)]
        self.in_masks = [position_mask(chain.inv_in) for chain in model.chains]
        self.out_masks = [position_mask(chain.inv_out) for chain in model.chains]
        self.loaded = 0
        self.unloaded = 0
        self.masked = 0
        self.seen = 0
        self.previous = None
        self.current = None
        self.mislabelled = False
        self.finished = False
        self.state = "W"
        self.chain_test = writer.Pattern()
        self.chain_test.number = "chain test"
        self.chain_test.loads = [writer.chain_test_load(chain.length) for chain in model.chains]
        self.chain_test.unloads = self.chain_test.loads

    def next_pattern(self):
        try:
            return next(self.patterns)
        except StopIteration:
            return None

    def statement(self, statement):
        label, words = labelled(statement)
        offset = statement.offset
        if self.finished:
            raise StilError(f"{self.where(offset)}: statement after the last unload")
        if self.state == "W":
            if words != ["W", '"shift"'] or statement.block is not None:
                raise StilError(f"{self.where(offset)}: the patterns do not start with W \"shift\"")
            self.state = "setup"
        elif self.state == "setup":
            if words != ["Macro", '"test_setup"'] or statement.block is not None:
                raise StilError(f"{self.where(offset)}: the patterns do not call test_setup first")
            self.state = "chain test"
        elif self.state in ("chain test", "chain test unload"):
            if words != ["Call", '"load_unload"'] or statement.block is None or label != self.state:
                raise StilError(f"{self.where(offset)}: {' '.join(words)[:60]!r} where the {self.state} is due")
            self.scan(assignments(statement.block, self.where), self.chain_test, False, offset)
            self.previous = self.chain_test
            self.state = "chain test unload" if self.state == "chain test" else "load"
        elif self.state == "load":
            if words != ["Call", '"load_unload"'] or statement.block is None:
                raise StilError(f"{self.where(offset)}: unknown statement {' '.join(words)[:60]!r} "
                                f"where a load is due")
            values = assignments(statement.block, self.where)
            if label == "unload":
                self.scan(values, None, True, offset)
                self.finished = True
            else:
                if label != f"pattern {self.seen}" and not self.mislabelled:
                    self.findings.add("patterns", f"load {self.seen} is labelled {label!r}")
                    self.mislabelled = True
                pattern = self.next_pattern()
                self.scan(values, pattern, False, offset)
                self.current = pattern
                self.seen += 1
                self.state = "capture"
        elif self.state == "capture":
            if words != ["Call", f'"capture_{self.test_set}"'] or statement.block is None:
                raise StilError(f"{self.where(offset)}: unknown statement {' '.join(words)[:60]!r} "
                                f"where capture_{self.test_set} is due")
            self.capture(assignments(statement.block, self.where), self.current, offset)
            self.previous = self.current
            self.state = "load"

    def scan(self, values, pattern, last, offset):
        """Load of pattern (None past the pattern file's end) and unload of the one before."""
        longest = self.model.longest
        expected = {name for chain in self.model.chains for name in (chain.scan_in, chain.scan_out)}
        if set(values) != expected:
            raise StilError(f"{self.where(offset)}: load_unload data for {len(values)} signals, not for the "
                            f"{len(expected)} scan pins")
        label = "the last unload" if last else f"pattern {self.seen}" if pattern is not self.chain_test else "chain test"
        before = None if self.previous is None else "chain test" if self.previous is self.chain_test \
            else f"pattern {self.previous.number}"
        for index, chain in enumerate(self.model.chains):
            load = values[chain.scan_in]
            unload = values[chain.scan_out]
            pad = longest - chain.length
            if len(load) != longest or len(unload) != longest:
                self.findings.add("scan data", f"{label} chain {index}: {len(load)} load and {len(unload)} unload "
                                               f"characters, the shift is {longest} cycles")
                continue
            if load.translate(NOT_LOAD_WFC) or unload.translate(NOT_UNLOAD_WFC):
                self.findings.add("scan data", f"{label} chain {index}: characters outside 01X and LHX")
                continue

            # Load of this pattern, after the padding of a short chain
            if load[:pad].strip("0"):
                self.findings.add("scan data", f"{label} chain {index}: the first {pad} load characters are not "
                                               f"the 0 padding")
            if last:
                if load.strip("0X"):
                    self.findings.add("scan data", f"the last unload loads data into chain {index}")
            elif pattern is not None:
                self.compare(label, index, "load", load[pad:], self.in_masks[index], LOAD_VALUES,
                             pattern.loads[index])

            # Unload of the pattern before, then its padding
            if unload[chain.length:].strip("X"):
                self.findings.add("scan data", f"{label} chain {index}: the last {pad} unload characters are "
                                               f"not masked")
            if self.previous is None:
                if unload.strip("X"):
                    self.findings.add("scan data", f"{label} chain {index}: unload before the first capture")
            else:
                self.compare(before, index, "unload", unload[:chain.length], self.out_masks[index],
                             UNLOAD_VALUES, self.previous.unloads[index])

    def compare(self, owner, index, kind, text, mask, table, expected):
        """Scan data in shift order against the pattern file's string, pos 0 first."""
        length = len(text)
        if length != len(expected):
            self.findings.add("scan data", f"{owner} chain {index} {kind}: {length} bits, the chain has "
                                           f"{len(expected)}")
            return
        value = int.from_bytes(text.encode().translate(table)[::-1], "big") ^ mask
        found = value.to_bytes(length, "big").translate(table).decode()
        if kind == "load":
            self.loaded += length
        else:
            self.unloaded += length
            self.masked += expected.count("X")
        if found != expected:
            wrong = [position for position in range(length) if found[position] != expected[position]]
            first = wrong[0]
            self.findings.add("scan data", f"{owner} chain {index} {kind}: {len(wrong)} of {length} bits differ "
                                           f"from the pattern file after the inversions (first at cell {first}, "
                                           f"shift cycle {length - 1 - first}: {found[first]}, expected "
                                           f"{expected[first]})")

    def capture(self, values, pattern, offset):
        wanted = {"all_inputs", "all_outputs"} if self.test_set == "sa" else \
            {"all_inputs", "launch_inputs", "measured_outputs"}
        if set(values) - wanted:
            raise StilError(f"{self.where(offset)}: capture_{self.test_set} data for {' '.join(sorted(values))}")
        if set(values) != wanted:
            label = "past the pattern file" if pattern is None else f"pattern {pattern.number}"
            self.findings.add("inputs and outputs", f"{label}: capture_{self.test_set} gives no "
                                                    f"{' or '.join(sorted(wanted - set(values)))}")
            return
        force = values["all_inputs"]
        if pattern is None:
            return
        if force != pattern.force:
            self.findings.add("inputs and outputs", f"pattern {pattern.number}: forced inputs differ from the "
                                                    f"pattern file")
        for index, value in self.held.items():
            if index < len(force) and force[index] != value:
                self.findings.add("inputs and outputs", f"pattern {pattern.number} forces {self.model.pis[index]} "
                                                        f"to {force[index]}, the protocol holds it at {value}")
        if self.test_set == "sa" and values["all_outputs"] != pattern.measure.translate(MEASURE_WFC):
            self.findings.add("inputs and outputs", f"pattern {pattern.number}: measured outputs differ from the "
                                                    f"pattern file")
        if self.test_set == "tr":
            if values["launch_inputs"] != pattern.launch:
                self.findings.add("inputs and outputs", f"pattern {pattern.number}: launch values differ from the "
                                                        f"pattern file")
            measured = "".join(pattern.measure[index] for index in self.measured).translate(MEASURE_WFC)
            if values["measured_outputs"] != measured:
                self.findings.add("inputs and outputs", f"pattern {pattern.number}: outputs measured before the "
                                                        f"capture pulse differ from the pattern file")

    def close(self):
        if not self.finished:
            raise StilError(f"{self.document.path}: the patterns end without the last unload")
        extra = 0
        while self.next_pattern() is not None:
            extra += 1
        if self.seen != self.count or extra:
            self.findings.add("patterns", f"{self.seen} patterns, the pattern file's header gives {self.count}",
                              first=True)


# ----------------------------------------------------------------------------
# Whole file
# ----------------------------------------------------------------------------

def read_text(path):
    if str(path) == "-":
        return sys.stdin.read()
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def check(stil_path, model, patterns_path, ports=None):
    """(passed, item, text) for each check of one STIL file."""
    try:
        patterns = writer.PatternFile(patterns_path, model)
    except (writer.FormatError, OSError) as error:
        return [(False, "stil patterns", f"pattern file unreadable: {error}")]
    test_set = patterns.set
    label = writer.SETS[test_set][0]
    findings = Findings()
    extra = transition_groups(model, patterns) if test_set == "tr" else {}
    try:
        parser = Parser(read_text(stil_path), stil_path)
        document = Stil(stil_path, model, test_set)
        checker = None
        while True:
            statement = parser.statement(lazy=True)
            if statement is None:
                break
            if statement is CLOSE:
                raise StilError(f"{stil_path}: unbalanced closing brace")
            if statement.block is LAZY:
                if len(statement.words) != 2 or checker is not None:
                    raise StilError(f"{parser.where(statement.offset)}: unknown Pattern statement")
                document.pattern_name = name_of(statement.words[1])
                checker = PatternCheck(document, model, patterns, findings, parser.where)
                while True:
                    child = parser.statement()
                    if child is None:
                        raise StilError(f"{stil_path}: the Pattern block is not closed")
                    if child is CLOSE:
                        break
                    checker.statement(child)
                checker.close()
                continue
            if checker is not None:
                raise StilError(f"{parser.where(statement.offset)}: statement after the Pattern block")
            read_top(document, statement, parser.where)
        if checker is None:
            raise StilError(f"{stil_path}: no Pattern block")
    except (ValueError, OSError, EOFError) as error:
        return [(False, f"stil {label} syntax", str(error))]

    if document.version != "1.0":
        findings.add("syntax", f"STIL version {document.version}")
    document.held_pins_group = document.groups.get("held_pins", (None, None))[0]
    if document.held_pins_group is None:
        findings.add("procedures", "no held_pins group")

    passes = {
        "syntax": f"{stil_path} reads as STIL {document.version}, every statement known",
        "signals": check_signals(document, model, ports, findings, extra),
        "chains": check_chains(document, model, findings),
        "timing": check_timing(document, findings, extra),
        "procedures": check_procedures(document, model, test_set, findings, extra),
    }
    if document.pattern_name != label:
        findings.add("patterns", f"Pattern block {document.pattern_name}, not {label}")
    passes["patterns"] = f"{checker.seen:,} patterns, as the pattern file's header gives"
    passes["scan data"] = (f"{checker.loaded:,} load and {checker.unloaded:,} unload bits equal the pattern file "
                           f"after the inversions ({checker.masked:,} of them masked), every string "
                           f"{model.longest} cycles with the chain's own length of data")
    measured = " and measured outputs" if test_set == "sa" else \
        ", launch values and outputs measured before the capture pulse"
    passes["inputs and outputs"] = (f"forced inputs{measured} of {checker.seen:,} patterns equal the pattern file, "
                                    f"held pins as the protocol")
    results = []
    for item in ("syntax", "signals", "chains", "timing", "procedures", "patterns", "scan data",
                 "inputs and outputs"):
        if item in findings.problems:
            results.append((False, f"stil {label} {item}", findings.text(item)))
        else:
            results.append((True, f"stil {label} {item}", passes[item]))
    return results


def main():
    parser = argparse.ArgumentParser(description="read back a STIL file against its model and pattern file")
    parser.add_argument("stil", help="STIL file (.gz read compressed, - for the standard input)")
    parser.add_argument("model")
    parser.add_argument("patterns")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        model = writer.Model(args.model)
    except (writer.FormatError, OSError) as error:
        print(f"FAIL stil model: {error}")
        sys.exit(1)
    results = check(args.stil, model, args.patterns)
    for passed, item, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
    failed = sum(1 for passed, _, _ in results if not passed)
    elapsed = time.monotonic() - start
    if failed:
        print(f"FAIL check_stil: {failed} of {len(results)} checks, {elapsed:.1f} s")
        sys.exit(1)
    print(f"PASS check_stil: {len(results)} checks, {elapsed:.1f} s")


if __name__ == "__main__":
    main()
