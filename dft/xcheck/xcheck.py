#!/usr/bin/env python3
# ============================================================================
# xcheck.py : simulator cross-check of scan patterns and faults
# ============================================================================

import argparse
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CHAINS       = 72
SETS         = ("sa", "tr")
SCAN_FLOP    = "SDFHx1_ASAP7_75t_R"
FAULT_TYPES  = {"sa": ("sa0", "sa1"), "tr": ("str", "stf")}
CLASSES      = ("DT", "PT", "UD", "AU", "ND", "DB")

# Test protocol: pins held in every pattern of a set. scan_en and scan_in
# are listed at their capture values.
HELD = {
    "both": [("test_mode", 1), ("pclk", 0), ("tck", 0), ("trst_n", 0), ("tms", 1), ("tdi", 0),
             ("scan_en", 0), ("scan_in[*]", 0), ("clk", 0)],
    "tr":   [("rst_n", 1), ("apb_paddr[*]", 0)],
}

# Transition set: the inputs that take a second value at the launch pulse,
# and the outputs measured between the pulses, by name prefix
LAUNCHED = ("lookup_", "fill_")
MEASURED = ("uop_", "lookup_", "fill_")


def fail(message):
    sys.exit(f"xcheck: FAIL {message}")


def escape(name):
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# Model file
# ----------------------------------------------------------------------------

class Model:
    def __init__(self, path):
        self.types = {}
        self.nets = []
        self.pis = []
        self.pos = []
        self.insts = []
        self.chains = []
        ended = False
        try:
            handle = open(path)
        except OSError as error:
            fail(str(error))
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    fail(f"{path}:{number}: empty line")
                if ended:
                    fail(f"{path}:{number}: text after end")
                self.record(path, number, words)
                if words[0] == "end":
                    ended = True
        if not ended:
            fail(f"{path}: no end line")
        if len(self.chains) != CHAINS:
            fail(f"{path}: {len(self.chains)} chains, {CHAINS} expected")
        for chain, (_, _, links) in enumerate(self.chains):
            if any(link is None for link in links):
                fail(f"{path}: chain {chain} has positions without a link")
        self.pi_index = {name: index for index, (_, name) in enumerate(self.pis)}
        self.po_index = {name: index for index, (_, name) in enumerate(self.pos)}

        # Scan cells in chain order, position 0 of chain 0 first
        self.cells = []
        self.chain_start = []
        for scan_in, scan_out, links in self.chains:
            self.chain_start.append(len(self.cells))
            self.cells.extend(links)

    def record(self, path, number, words):
        kind = words[0]
        try:
            if kind == "model":
                self.name = words[1]
            elif kind == "type":
                tid, libcell, cell_kind, inputs, outputs = int(words[1]), words[2], words[3], int(words[4]), int(words[5])
                pins = words[6:]
                if len(pins) != inputs + outputs:
                    raise ValueError("pin count")
                self.types[tid] = dict(name=libcell, kind=cell_kind, inputs=pins[:inputs], outputs=pins[inputs:])
            elif kind == "fn":
                int(words[1])
            elif kind == "net":
                if int(words[1]) != len(self.nets):
                    raise ValueError("net ids not dense")
                self.nets.append(words[2])
            elif kind == "pi":
                self.pis.append((int(words[1]), words[2]))
            elif kind == "po":
                self.pos.append((int(words[1]), words[2]))
            elif kind == "inst":
                iid, tid = int(words[1]), int(words[2])
                if iid != len(self.insts):
                    raise ValueError("instance ids not dense")
                entry = self.types[tid]
                nets = [int(word) for word in words[5:]]
                if len(nets) != len(entry["inputs"]) + len(entry["outputs"]):
                    raise ValueError("net count")
                self.insts.append(dict(type=entry, unit=words[3], name=words[4],
                                       inputs=nets[:len(entry["inputs"])], outputs=nets[len(entry["inputs"]):]))
            elif kind == "chain":
                chain, length = int(words[1]), int(words[4])
                if chain != len(self.chains):
                    raise ValueError("chains out of order")
                self.chains.append((int(words[2]), int(words[3]), [None] * length))
            elif kind == "link":
                chain, position, iid, inv_in, inv_out = (int(word) for word in words[1:6])
                if inv_in not in (0, 1) or inv_out not in (0, 1) or len(words) != 6:
                    raise ValueError("link fields")
                self.chains[chain][2][position] = (iid, inv_in, inv_out)
            elif kind == "end":
                pass
            else:
                raise ValueError(f"unknown record {kind}")
        except (ValueError, IndexError, KeyError) as error:
            fail(f"{path}:{number}: unreadable {kind} line ({error})")

    def pi_bits(self, pattern):
        if pattern.endswith("[*]"):
            base = pattern[:-3] + "["
            found = [index for index, (_, name) in enumerate(self.pis) if name.startswith(base)]
        else:
            found = [self.pi_index[pattern]] if pattern in self.pi_index else []
        if not found:
            fail(f"held pin {pattern} is not an input of the model")
        return found

    def launched(self):
        return [index for index, (_, name) in enumerate(self.pis) if name.startswith(LAUNCHED)]

    def measured(self, test_set):
        if test_set == "sa":
            return [index for index, (_, name) in enumerate(self.pos) if not name.startswith("scan_out[")]
        return [index for index, (_, name) in enumerate(self.pos) if name.startswith(MEASURED)]

    def held(self, test_set):
        values = {}
        for group in ("both", test_set):
            for pattern, value in HELD.get(group, []):
                for index in self.pi_bits(pattern):
                    values[index] = value
        return values


# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

# The simulator took over 20 minutes and 24 GB to force the outputs of all
# 24,000 flops for five patterns, and a deposit on a flop model's state net
# does not reach the state of its primitive. The copy therefore gives every
# flop a load leg at its scan input (D for a non-scan flop), and every fault
# site a leg at the pin, each selected from a port of the bench.
IDENT     = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(r"^[ \t]*(" + IDENT + r")[ \t]+(" + IDENT + r")[ \t]*\(", re.M)
MODULE    = re.compile(r"^module\s+(\w+)\s*\((.*?)\);\n(.*?)^endmodule\n?", re.M | re.S)
PIN       = re.compile(r"\.(\w+)\s*\(")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(str(error))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses in a netlist")


class Module:
    def __init__(self, match):
        self.name = match.group(1)
        self.ports = match.group(2)
        self.body = match.group(3)
        self.statements = {}
        for found in STATEMENT.finditer(self.body):
            cell, name = found.group(1), plain(found.group(2))
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            end = closing(self.body, found.end() - 1)
            self.statements[name] = (cell, found.end(), end)
        self.edits = {}
        self.declarations = []
        self.assigns = []
        self.new_ports = []
        self.connections = {}

    def pin_span(self, instance, pin):
        if instance not in self.statements:
            fail(f"{self.name}: no instance {instance}")
        _, start, end = self.statements[instance]
        for found in PIN.finditer(self.body, start, end):
            if found.group(1) == pin:
                return found.end(), closing(self.body, found.end() - 1)
        return None

    # The connection of one pin bit, with every earlier edit applied
    def current(self, instance, pin, bit):
        key = (instance, pin, bit)
        if key in self.edits:
            return self.edits[key]
        span = self.pin_span(instance, pin)
        if span is None:
            fail(f"{self.name}: {instance} has no connection on {pin}")
        expression = self.body[span[0]:span[1]].strip()
        if bit is None:
            return expression
        if not expression.startswith("{"):
            fail(f"{self.name}: {instance}.{pin} is not a concatenation of bits")
        members = [member.strip() for member in expression[1:-1].split(",")]
        return members[len(members) - 1 - bit]

    def leg(self, instance, pin, bit, wire, select, value):
        source = self.current(instance, pin, bit)
        self.declarations.append(wire)
        self.assigns.append(f"assign {wire} = {select} ? {value} : {source};")
        self.edits[(instance, pin, bit)] = wire

    # An output leg drives the original net, so every load of the net sees
    # the fault
    def output_leg(self, instance, pin, bit, wire, select, value):
        net = self.current(instance, pin, bit)
        self.declarations.append(wire)
        self.assigns.append(f"assign {net} = {select} ? {value} : {wire};")
        self.edits[(instance, pin, bit)] = wire

    def text(self):
        edits = defaultdict(dict)
        for (instance, pin, bit), wire in self.edits.items():
            edits[(instance, pin)][bit] = wire
        spans = []
        for (instance, pin), bits in edits.items():
            start, end = self.pin_span(instance, pin)
            if None in bits:
                spans.append((start, end, bits[None]))
                continue
            expression = self.body[start:end].strip()
            members = [member.strip() for member in expression[1:-1].split(",")]
            for bit, wire in bits.items():
                members[len(members) - 1 - bit] = wire
            spans.append((start, end, "{" + ", ".join(members) + "}"))
        for instance, extra in self.connections.items():
            _, _, end = self.statements[instance]
            spans.append((end, end, ",\n    " + ",\n    ".join(extra)))
        spans.sort()
        parts = []
        position = 0
        for start, end, replacement in spans:
            parts.append(self.body[position:start])
            parts.append(replacement)
            position = end
        parts.append(self.body[position:])
        header = [f"module {self.name} ({', '.join(name for name, _ in self.new_ports)},{self.ports});"]
        header += [f" input [{width - 1}:0] {name};" for name, width in self.new_ports]
        header += [f" wire {wire};" for wire in self.declarations]
        header += [f" {line}" for line in self.assigns]
        return "\n".join(header) + "\n" + "".join(parts) + "endmodule\n"


def read_module(path, name):
    found = [match for match in MODULE.finditer(read(path)) if match.group(1) == name]
    if len(found) != 1:
        fail(f"{path} holds {len(found)} modules named {name}")
    return Module(found[0])


# ----------------------------------------------------------------------------
# Design includes of the bench
# ----------------------------------------------------------------------------

def instance_path(name):
    return "dut." + ".".join(escape(part) for part in name.split("/"))


def bit_literal(bits):
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


def split_pin(pin):
    match = re.match(r"^(\w+)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def read_sample(path):
    faults = []
    for line in read(path).splitlines():
        words = line.split()
        if words and words[0] == "fault":
            faults.append(dict(index=int(words[1]), set=words[2], line=int(words[3]), iid=int(words[4]),
                               pin=words[5], type=words[6], klass=words[7], cause=words[8],
                               pattern=int(words[9]), group=words[10], unit=words[11], name=words[12]))
    return faults


def write_design(args):
    model = Model(args.model)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for iid, _, _ in model.cells:
        if model.insts[iid]["type"]["name"] != SCAN_FLOP:
            fail(f"chain cell {model.insts[iid]['name']} is a {model.insts[iid]['type']['name']}")
    dffs = [iid for iid, inst in enumerate(model.insts) if inst["type"]["kind"] == "dff"]
    rams = [iid for iid, inst in enumerate(model.insts) if inst["type"]["kind"] == "ram"]
    if not dffs:
        fail(f"{args.model} has no non-scan flop")
    flops = [iid for iid, _, _ in model.cells] + dffs
    lengths = [len(links) for _, _, links in model.chains]
    top = read_module(args.netlist, "miyako_uoc")
    way = read_module(args.way_netlist, "uoc_way")
    ways = sorted((name for name, (cell, _, _) in top.statements.items() if cell == "uoc_way"),
                  key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))

    # Load legs: the bench's bit drives the flop's stored value, which the
    # QN output shows inverted
    flop_index = {model.insts[iid]["name"]: index for index, iid in enumerate(flops)}
    way_flops = []
    for index, iid in enumerate(flops):
        inst = model.insts[iid]
        pin = "SI" if inst["type"]["kind"] == "sdff" else "D"
        if "/" not in inst["name"]:
            top.leg(inst["name"], pin, None, f"xcheck_load_{index}", f"xcheck_enable[{index}]",
                    f"xcheck_value[{index}]")
        elif inst["name"].startswith(ways[0] + "/"):
            local = inst["name"].split("/", 1)[1]
            number = len(way_flops)
            way_flops.append(local)
            way.leg(local, pin, None, f"xcheck_load_{number}", f"xcheck_enable[{number}]",
                    f"xcheck_value[{number}]")

    # Fault sites, one leg for each instance pin of the sample. The legs of
    # the partition are shared by its eight instances, and each instance
    # selects only the sites that lie in it.
    faults = read_sample(args.sample) if args.sample else []
    sites = []
    site_index = {}
    way_sites = {}
    for fault in faults:
        key = (fault["name"], fault["pin"])
        if pin_net(model, fault["iid"], fault["pin"]) < 0:
            fault["site"] = -1
            continue
        if key not in site_index:
            inst = model.insts[fault["iid"]]
            output = fault["pin"] in inst["type"]["outputs"]
            base, bit = split_pin(fault["pin"])
            kind = "drive" if output else "tap"
            make_leg = None
            if "/" in fault["name"]:
                scope, local = fault["name"].split("/", 1)
                if (local, fault["pin"]) not in way_sites:
                    way_sites[(local, fault["pin"])] = len(way_sites)
                    make_leg = way.output_leg if output else way.leg
                number = way_sites[(local, fault["pin"])]
                path = f"{instance_path(scope)}.xcheck_{kind}_{number}"
            else:
                local, number = fault["name"], len(sites)
                make_leg = top.output_leg if output else top.leg
                path = f"dut.xcheck_{kind}_{number}"
            if make_leg:
                make_leg(local, base, bit, f"xcheck_{kind}_{number}", f"xcheck_site_enable[{number}]",
                         f"xcheck_site_value[{number}]")
            site_index[key] = len(sites)
            sites.append((fault["name"], fault["pin"], path, output))
        fault["site"] = site_index[key]

    # Ports of both levels and the partition connections
    site_count = max(len(sites), 1)
    way_site_count = max(len(way_sites), 1)
    top.new_ports = [("xcheck_enable", len(flops)), ("xcheck_value", len(flops)),
                     ("xcheck_site_enable", site_count), ("xcheck_site_value", site_count)]
    way.new_ports = [("xcheck_enable", len(way_flops)), ("xcheck_value", len(way_flops)),
                     ("xcheck_site_enable", way_site_count), ("xcheck_site_value", way_site_count)]
    for scope in ways:
        bits = [flop_index[f"{scope}/{local}"] for local in way_flops]
        site_bits = ["1'b0"] * way_site_count
        for (local, pin), number in way_sites.items():
            key = (f"{scope}/{local}", pin)
            if key in site_index:
                site_bits[number] = site_index[key]
        connections = []
        for port, source, members in (("xcheck_enable", "xcheck_enable", bits), ("xcheck_value", "xcheck_value", bits),
                                      ("xcheck_site_enable", "xcheck_site_enable", site_bits),
                                      ("xcheck_site_value", "xcheck_site_value", site_bits)):
            listed = [member if isinstance(member, str) else f"{source}[{member}]" for member in reversed(members)]
            connections.append(f".{port}({{{', '.join(listed)}}})")
        top.connections[scope] = connections
    (out / "xcheck_top.v").write_text(top.text())
    (out / "xcheck_way.v").write_text(way.text())

    lines = ["// sizes",
             f"localparam int PIS        = {len(model.pis)};",
             f"localparam int POS        = {len(model.pos)};",
             f"localparam int CELLS      = {len(model.cells)};",
             f"localparam int DFFS       = {len(dffs)};",
             f"localparam int FLOPS      = {len(flops)};",
             f"localparam int SITES      = {site_count};",
             f"localparam int CHAINS     = {CHAINS};",
             f"localparam int LONGEST    = {max(lengths)};",
             f"localparam int CLK_PI     = {model.pi_index['clk']};",
             f"localparam int SCAN_EN_PI = {model.pi_index['scan_en']};",
             ""]

    # Chains
    lines.append(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};")
    lines.append(f"localparam int CHAIN_START [CHAINS] = '{{{', '.join(map(str, model.chain_start))}}};")
    scan_in = [model.pi_index[f"scan_in[{chain}]"] for chain in range(CHAINS)]
    scan_out = [model.po_index[f"scan_out[{chain}]"] for chain in range(CHAINS)]
    for chain, (pi_nid, po_nid, _) in enumerate(model.chains):
        if model.pis[scan_in[chain]][0] != pi_nid or model.pos[scan_out[chain]][0] != po_nid:
            fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
    lines.append(f"localparam int SCAN_IN_PI [CHAINS] = '{{{', '.join(map(str, scan_in))}}};")
    lines.append(f"localparam int SCAN_OUT_PO [CHAINS] = '{{{', '.join(map(str, scan_out))}}};")
    lines.append(f"localparam bit [CELLS-1:0] INV_IN = {bit_literal([link[1] for link in model.cells])};")
    lines.append(f"localparam bit [CELLS-1:0] INV_OUT = {bit_literal([link[2] for link in model.cells])};")
    for test_set in SETS:
        held = model.held(test_set)
        mask = [1 if index in held else 0 for index in range(len(model.pis))]
        value = [held.get(index, 0) for index in range(len(model.pis))]
        lines.append(f"localparam bit [PIS-1:0] HELD_MASK_{test_set.upper()} = {bit_literal(mask)};")
        lines.append(f"localparam bit [PIS-1:0] HELD_VALUE_{test_set.upper()} = {bit_literal(value)};")

    # Faults: the site and the value forced there (for a transition fault
    # the value before the launch, which the site keeps in the second frame)
    count = max(len(faults), 1)
    values = {"sa0": 0, "sa1": 1, "str": 0, "stf": 1}
    site_of = [fault["site"] for fault in faults] or [0]
    value_of = [values[fault["type"]] for fault in faults] or [0]
    lines.append(f"localparam int FAULTS = {count};")
    lines.append(f"localparam int FAULT_SITE [FAULTS] = '{{{', '.join(map(str, site_of))}}};")
    lines.append(f"localparam bit FAULT_VALUE [FAULTS] = '{{{', '.join(map(str, value_of))}}};")
    Path(out / "xcheck_sizes.svh").write_text("\n".join(lines) + "\n")

    # Ports by bit
    ports = defaultdict(dict)
    for direction, table in (("input", model.pis), ("output", model.pos)):
        for index, (_, name) in enumerate(table):
            base, bit = split_pin(name)
            ports[base][bit] = (direction, index)
    connections = []
    for base, bits in ports.items():
        vector = "pi" if next(iter(bits.values()))[0] == "input" else "po"
        if None in bits:
            connections.append(f"  .{base}({vector}[{bits[None][1]}])")
            continue
        if sorted(bits) != list(range(len(bits))):
            fail(f"port {base} has gaps")
        members = ", ".join(f"{vector}[{bits[bit][1]}]" for bit in reversed(range(len(bits))))
        connections.append(f"  .{base}({{{members}}})")
    for port, source in (("xcheck_enable", "flop_enable"), ("xcheck_value", "flop_value"),
                         ("xcheck_site_enable", "site_enable"), ("xcheck_site_value", "site_value")):
        connections.append(f"  .{port}({source})")
    Path(out / "xcheck_dut.svh").write_text("miyako_uoc dut (\n" + ",\n".join(connections) + "\n);\n")

    # Samples and macros
    lines = ["task automatic sample_cells(output logic [CELLS-1:0] value);"]
    for index, (iid, _, _) in enumerate(model.cells):
        lines.append(f"  value[{index}] = {instance_path(model.insts[iid]['name'])}.QN;")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic sample_dffs(output logic [DFFS-1:0] value);")
    for index, iid in enumerate(dffs):
        lines.append(f"  value[{index}] = {instance_path(model.insts[iid]['name'])}.QN;")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic set_memories(input int pattern, input bit unknown);")
    for index, iid in enumerate(rams):
        path = instance_path(model.insts[iid]["name"])
        lines.append("  for (int row = 0; row < 64; row++)")
        lines.append(f"    {path}.memory[row] = unknown ? 'x : memory_word(pattern, {index}, row);")
        lines.append(f"  {path}.rd_out = unknown ? 'x : memory_word(pattern, {index}, 64);")
    lines.append("endtask")
    lines.append("")
    lines.append("function automatic logic site(input int fault);")
    lines.append("  case (FAULT_SITE[fault])")
    for number, (_, _, path, _) in enumerate(sites):
        lines.append(f"    {number}: return {path};")
    lines.append("    default: return 1'bx;")
    lines.append("  endcase")
    lines.append("endfunction")
    Path(out / "xcheck_cells.svh").write_text("\n".join(lines) + "\n")

    # Names for the reports
    with open(out / "names.txt", "w") as handle:
        for index, (iid, _, _) in enumerate(model.cells):
            chain = max(chain for chain in range(CHAINS) if model.chain_start[chain] <= index)
            handle.write(f"cell {index} {chain} {index - model.chain_start[chain]} {model.insts[iid]['name']}\n")
        for index, (_, name) in enumerate(model.pos):
            handle.write(f"po {index} {name}\n")
        for index, iid in enumerate(dffs):
            handle.write(f"dff {index} {model.insts[iid]['name']}\n")
        for number, (name, pin, path, output) in enumerate(sites):
            handle.write(f"site {number} {name} {pin} {'net' if output else 'pin'}\n")
    print(f"xcheck: {len(model.cells)} scan cells on {CHAINS} chains (longest {max(lengths)}), "
          f"{len(dffs)} non-scan flops, {len(rams)} macros, {len(model.pis)} inputs, {len(model.pos)} outputs, "
          f"{len(faults)} faults on {len(sites)} sites")


# ----------------------------------------------------------------------------
# Pattern files
# ----------------------------------------------------------------------------

VALUE = str.maketrans("01X", "010")
MASK  = str.maketrans("01X", "110")


class Pattern:
    __slots__ = ("number", "force", "launch", "measure", "load", "unload")


def read_patterns(path, model, test_set):
    """Yields the patterns of a file, each checked against the format."""
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    lengths = [len(links) for _, _, links in model.chains]
    with handle:
        lines = (line.rstrip("\n") for line in handle)
        number = 0

        def take():
            nonlocal number
            number += 1
            try:
                return next(lines).split(" ")
            except StopIteration:
                fail(f"{path}: ends early at line {number}")

        header = take()
        if len(header) != 4 or header[0] != "patterns" or header[2] != test_set or not header[3].isdigit():
            fail(f"{path}:1: header is not 'patterns <model> {test_set} <count>'")
        if header[1] != model.name:
            fail(f"{path}:1: patterns of model {header[1]}, the model is {model.name}")
        count = int(header[3])
        pis = take()
        if pis[:2] != ["pis", str(len(model.pis))] or pis[2:] != [name for _, name in model.pis]:
            fail(f"{path}:2: input list differs from the model's")
        pos = take()
        if pos[:2] != ["pos", str(len(model.pos))] or pos[2:] != [name for _, name in model.pos]:
            fail(f"{path}:3: output list differs from the model's")
        launched = set()
        if test_set == "tr":
            names = [model.pis[index][1] for index in model.launched()]
            if take() != ["launch_inputs", str(len(names))] + names:
                fail(f"{path}:4: launch inputs differ from the protocol's")
            launched = set(model.launched())

        def field(words, key, alphabet, length):
            if len(words) != 2 or words[0] != key or len(words[1]) != length or set(words[1]) - set(alphabet):
                fail(f"{path}:{number}: expected '{key}' with {length} characters of {alphabet}")
            return words[1]

        def chain_field(words, key, chain, alphabet):
            if len(words) != 3 or words[0] != key or words[1] != str(chain):
                fail(f"{path}:{number}: expected '{key} {chain}'")
            if len(words[2]) != lengths[chain] or set(words[2]) - set(alphabet):
                fail(f"{path}:{number}: {key} {chain} needs {lengths[chain]} characters of {alphabet}")
            return words[2]

        for expected in range(count):
            words = take()
            if words != ["pattern", str(expected)]:
                fail(f"{path}:{number}: expected 'pattern {expected}'")
            pattern = Pattern()
            pattern.number = expected
            pattern.force = field(take(), "force", "01", len(model.pis))
            pattern.launch = pattern.force
            if test_set == "tr":
                pattern.launch = field(take(), "launch", "01", len(model.pis))
                if any(pattern.launch[index] != pattern.force[index]
                       for index in range(len(model.pis)) if index not in launched):
                    fail(f"{path}:{number}: an input that is no launch input changes at the launch pulse")
            pattern.measure = field(take(), "measure", "01X", len(model.pos))
            pattern.load = "".join(chain_field(take(), "load", chain, "01") for chain in range(CHAINS))
            pattern.unload = "".join(chain_field(take(), "unload", chain, "01X") for chain in range(CHAINS))
            yield pattern
        if take() != ["end"]:
            fail(f"{path}:{number}: expected 'end' after pattern {count - 1}")
        extra = next(lines, None)
        if extra is not None:
            fail(f"{path}:{number + 1}: text after the end")


def check_held(pattern, held, model):
    for index, value in held.items():
        if pattern.force[index] != str(value):
            fail(f"pattern {pattern.number} forces {model.pis[index][1]} to {pattern.force[index]}, "
                 f"the protocol holds it at {value}")


def write_record(handle, pattern):
    handle.write(pattern.force[::-1] + "\n")
    handle.write(pattern.launch[::-1] + "\n")
    handle.write(pattern.measure.translate(VALUE)[::-1] + "\n")
    handle.write(pattern.measure.translate(MASK)[::-1] + "\n")
    handle.write(pattern.load[::-1] + "\n")
    handle.write(pattern.unload.translate(VALUE)[::-1] + "\n")
    handle.write(pattern.unload.translate(MASK)[::-1] + "\n")


# The first and the last pattern and a random draw between them
def serial_sample(count, size, seed):
    if count <= 0:
        return []
    if size <= count:
        return list(range(size))
    ends = {0, size - 1} if count > 1 else {0}
    generator = random.Random(seed)
    return sorted(ends | set(generator.sample(range(1, size - 1), count - len(ends))))


def write_patterns(args):
    model = Model(args.model)
    held = model.held(args.set)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    numbers = []
    compared = 0
    with open(out / "patterns.dat", "w") as handle:
        for pattern in read_patterns(args.patterns, model, args.set):
            check_held(pattern, held, model)
            write_record(handle, pattern)
            numbers.append(pattern.number)
            compared += len(pattern.unload) - pattern.unload.count("X")
    if not numbers:
        fail(f"{args.patterns} holds no pattern")
    serial = serial_sample(args.serial, len(numbers), args.seed)
    with open(out / "jobs.txt", "w") as handle:
        for slot, number in enumerate(numbers):
            handle.write(f"0 {slot} {number} -1\n")
        for slot in serial:
            handle.write(f"1 {slot} {numbers[slot]} -1\n")
    (out / "run.svh").write_text(f"localparam int PATTERNS = {len(numbers)};\n"
                                 f"localparam int JOBS     = {len(numbers) + len(serial)};\n"
                                 f"localparam bit TRANSITION = {int(args.set == 'tr')};\n")
    print(f"xcheck: {len(numbers)} {args.set} patterns of {args.patterns}, {compared} expected cell bits, "
          f"serial load of patterns {' '.join(str(numbers[slot]) for slot in serial)}")


# ----------------------------------------------------------------------------
# Development patterns
# ----------------------------------------------------------------------------

# Random loads and inputs with the held pins kept and every expectation X,
# for the bench to fill in from its own simulation
def write_random(args):
    model = Model(args.model)
    held = model.held(args.set)
    generator = random.Random(args.seed)
    lengths = [len(links) for _, _, links in model.chains]
    with open(args.out, "w") as handle:
        handle.write(f"patterns {model.name} {args.set} {args.count}\n")
        handle.write(f"pis {len(model.pis)} {' '.join(name for _, name in model.pis)}\n")
        handle.write(f"pos {len(model.pos)} {' '.join(name for _, name in model.pos)}\n")
        launched = model.launched() if args.set == "tr" else []
        if args.set == "tr":
            handle.write(f"launch_inputs {len(launched)} {' '.join(model.pis[index][1] for index in launched)}\n")
        for number in range(args.count):
            force = [str(held.get(index, generator.getrandbits(1))) for index in range(len(model.pis))]
            handle.write(f"pattern {number}\nforce {''.join(force)}\n")
            if args.set == "tr":
                for index in launched:
                    force[index] = str(generator.getrandbits(1))
                handle.write(f"launch {''.join(force)}\n")
            handle.write(f"measure {'X' * len(model.pos)}\n")
            for chain in range(CHAINS):
                bits = "".join(str(generator.getrandbits(1)) for _ in range(lengths[chain]))
                handle.write(f"load {chain} {bits}\n")
            for chain in range(CHAINS):
                handle.write(f"unload {chain} {'X' * lengths[chain]}\n")
        handle.write("end\n")
    print(f"xcheck: {args.count} random {args.set} patterns in {args.out}")


# Expected values taken from a dump of the bench: every cell and output
# that the simulation left unknown stays X
def write_expected(args):
    model = Model(args.model)
    captured = {}
    for line in read(args.dump).splitlines():
        words = line.split()
        if len(words) == 4 and words[0] in ("captured", "measured"):
            captured[(words[0], int(words[2]))] = words[3][::-1].upper().replace("Z", "X")
    lengths = [len(links) for _, _, links in model.chains]
    source = list(read_patterns(args.patterns, model, args.set))
    with open(args.out, "w") as handle:
        handle.write(f"patterns {model.name} {args.set} {len(source)}\n")
        handle.write(f"pis {len(model.pis)} {' '.join(name for _, name in model.pis)}\n")
        handle.write(f"pos {len(model.pos)} {' '.join(name for _, name in model.pos)}\n")
        if args.set == "tr":
            launched = model.launched()
            handle.write(f"launch_inputs {len(launched)} {' '.join(model.pis[index][1] for index in launched)}\n")
        measured = set(model.measured(args.set))
        for pattern in source:
            cells = captured.get(("captured", pattern.number))
            if cells is None or len(cells) != len(model.cells):
                fail(f"{args.dump} has no capture of pattern {pattern.number}")
            handle.write(f"pattern {pattern.number}\nforce {pattern.force}\n")
            if args.set == "tr":
                handle.write(f"launch {pattern.launch}\n")
            outputs = list(captured[("measured", pattern.number)])
            for index in range(len(model.pos)):
                if index not in measured:
                    outputs[index] = "X"
            handle.write(f"measure {''.join(outputs)}\n")
            for chain in range(CHAINS):
                start = model.chain_start[chain]
                handle.write(f"load {chain} {pattern.load[start:start + lengths[chain]]}\n")
            for chain in range(CHAINS):
                start = model.chain_start[chain]
                handle.write(f"unload {chain} {cells[start:start + lengths[chain]]}\n")
        handle.write("end\n")
    print(f"xcheck: expected values of {len(source)} patterns written to {args.out}")


# ----------------------------------------------------------------------------
# Results of a run
# ----------------------------------------------------------------------------

class Names:
    def __init__(self, folder):
        self.cells = {}
        self.outputs = {}
        self.sites = {}
        for line in read(Path(folder) / "names.txt").splitlines():
            words = line.split()
            if words[0] == "cell":
                self.cells[int(words[1])] = f"{words[4]} (chain {words[2]} position {words[3]})"
            elif words[0] == "po":
                self.outputs[int(words[1])] = words[2]
            elif words[0] == "site":
                self.sites[int(words[1])] = (words[2], words[3], words[4])

    def place(self, kind, index):
        return f"output {self.outputs[index]}" if kind == "po" else self.cells[index]


JOB_FIELDS = ("job", "kind", "pattern", "fault", "compared", "mismatch", "unknown", "po_compared",
              "po_mismatch", "po_unknown", "launched", "load_mismatch", "load_unknown")


def read_results(folder):
    folder = Path(folder)
    expected_jobs = len(read(folder / "jobs.txt").splitlines())
    jobs = {}
    details = defaultdict(list)
    ended = False
    free = None
    for number, line in enumerate(read(folder / "results.txt").splitlines(), 1):
        words = line.split()
        if ended:
            fail(f"{folder}/results.txt:{number}: text after end")
        if words[:2] == ["settle", "free"] and len(words) == 5:
            free = (int(words[2]), int(words[4]))
        elif words and words[0] == "job" and len(words) % 2 == 0:
            fields = dict(zip(words[0::2], words[1::2]))
            if any(field not in fields for field in JOB_FIELDS):
                fail(f"{folder}/results.txt:{number}: job line lacks fields")
            jobs[int(fields["job"])] = {key: (value if key == "launched" else int(value))
                                        for key, value in fields.items()}
        elif words and words[0] in ("cell", "po", "loaded", "unload") and len(words) == 5:
            details[int(words[1])].append((words[0], int(words[2]), words[3], words[4]))
        elif words and words[0] == "total":
            pass
        elif words == ["end"]:
            ended = True
        elif words and words[0] in ("captured", "measured"):
            pass
        else:
            fail(f"{folder}/results.txt:{number}: unreadable line '{line[:60]}'")
    if not ended or free is None:
        fail(f"{folder}/results.txt has no end, so the simulation stopped early")
    return jobs, details, expected_jobs, free


def verdict(args):
    names = Names(args.design)
    failures = []
    lines = []
    summary = Counter()
    for label, folder in (("filled", args.run), ("unknown", args.unknown_run)):
        if folder is None:
            continue
        jobs, details, expected_jobs, free = read_results(folder)
        if len(jobs) != expected_jobs:
            failures.append(f"{label} run: {len(jobs)} of {expected_jobs} jobs reported")
        lines.append(f"{label} X sources: {free[0]} of {free[1]} non-scan flops are unknown after the load and "
                     f"{'take pseudo-random values' if label == 'filled' else 'stay X'}, as do the macros")
        lines.append(f"{'run':<8} {'pattern':>7} {'load':<8} {'compared':>8} {'mismatch':>8} {'unknown':>7} "
                     f"{'outputs':>7} {'mismatch':>8} {'unknown':>7} {'unload':>8}")
        for job in sorted(jobs):
            result = jobs[job]
            serial = result["kind"] == 1
            load = "serial" if serial else "parallel"
            unload = ""
            summary[f"{label} patterns {load}"] += 1
            summary[f"{label} cell bits"] += result["compared"]
            summary[f"{label} output bits"] += result["po_compared"]
            summary[f"{label} cell mismatch"] += result["mismatch"]
            summary[f"{label} cell unknown"] += result["unknown"]
            summary[f"{label} output mismatch"] += result["po_mismatch"]
            summary[f"{label} output unknown"] += result["po_unknown"]
            summary[f"{label} load mismatch"] += result["load_mismatch"] + result["load_unknown"]
            if serial:
                unload = str(result["unload_mismatch"] + result["unload_unknown"])
                summary[f"{label} unload bits"] += result["compared"]
                summary[f"{label} unload mismatch"] += result["unload_mismatch"] + result["unload_unknown"]
            lines.append(f"{label:<8} {result['pattern']:>7} {load:<8} {result['compared']:>8} {result['mismatch']:>8} "
                         f"{result['unknown']:>7} {result['po_compared']:>7} {result['po_mismatch']:>8} "
                         f"{result['po_unknown']:>7} {unload:>8}")

            # The run with filled X sources decides. The run with unknown X
            # sources shows where the simulator leaves X that the file
            # expects known.
            bad = result["mismatch"] + result["po_mismatch"] + result["load_mismatch"] + result["load_unknown"]
            if label == "filled":
                bad += result["unknown"] + result["po_unknown"]
                if serial:
                    bad += result["unload_mismatch"] + result["unload_unknown"]
            if bad:
                shown = 0
                for kind, index, expected, seen in details.get(job, []):
                    if label == "unknown" and seen in "xz":
                        continue
                    what = {"cell": "", "po": "", "loaded": " after the load",
                            "unload": " at scan_out"}[kind]
                    failures.append(f"{label} run, {load} pattern {result['pattern']}: {names.place(kind, index)}"
                                    f"{what} expected {expected} simulated {seen}")
                    shown += 1
                if bad > shown:
                    failures.append(f"{label} run, {load} pattern {result['pattern']}: {bad - shown} more bits differ")

    lines.append("")
    totals = [f"total {key:<28} {summary[key]:>12}" for key in sorted(summary)]
    verdicts = [f"FAIL {failure}" for failure in failures]
    if not failures:
        verdicts.append(f"PASS every expected bit of {args.patterns} matches the simulation")
    Path(args.out).write_text("\n".join(lines + totals + verdicts) + "\n")
    shown = [line for line in lines if "X sources" in line] + totals + verdicts[:40]
    if len(verdicts) > 40:
        shown.append(f"... {len(verdicts) - 40} more FAIL lines in the report")
    print("\n".join(shown))
    print(f"xcheck: report in {args.out}")
    sys.exit(1 if failures else 0)


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def read_faults(path, model, test_set, pattern_count):
    faults = []
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if len(words) != 7:
                    raise ValueError("seven fields")
                iid, pin, kind, klass, cause, rep, pattern = words
                iid, rep, pattern = int(iid), int(rep), int(pattern)
                inst = model.insts[iid]
                if pin not in inst["type"]["inputs"] + inst["type"]["outputs"]:
                    raise ValueError(f"{pin} is no pin of {inst['type']['name']}")
                if kind not in FAULT_TYPES[test_set] or klass not in CLASSES:
                    raise ValueError("type or class")
                # the chain test comes before the first pattern
                if pattern >= pattern_count or pattern < -1 or (klass == "DT" and pattern < 0 and cause != "shift"):
                    raise ValueError(f"pattern {pattern}")
            except (ValueError, IndexError) as error:
                fail(f"{path}:{number}: unreadable fault line ({error})")
            faults.append((number, iid, pin, kind, klass, cause, pattern))
    if not faults:
        fail(f"{path} holds no fault")
    return faults


def pin_net(model, iid, pin):
    inst = model.insts[iid]
    pins = inst["type"]["inputs"] + inst["type"]["outputs"]
    return (inst["inputs"] + inst["outputs"])[pins.index(pin)]


# Strata of units, fault types and causes. Every stratum gets one fault
# while the count allows, the rest goes by stratum size.
def stratified(faults, count, key, generator):
    strata = defaultdict(list)
    for fault in faults:
        strata[key(fault)].append(fault)
    keys = sorted(strata)
    generator.shuffle(keys)
    share = {stratum: 0 for stratum in keys}
    for stratum in keys[:count]:
        share[stratum] = 1
    left = count - sum(share.values())
    total = sum(len(strata[stratum]) for stratum in keys)
    if left > 0:
        exact = {stratum: left * len(strata[stratum]) / total for stratum in keys}
        for stratum in keys:
            share[stratum] += int(exact[stratum])
        order = sorted(keys, key=lambda stratum: -(exact[stratum] - int(exact[stratum])))
        for stratum in order[:count - sum(share.values())]:
            share[stratum] += 1
    drawn = []
    for stratum in sorted(keys):
        members = strata[stratum]
        drawn.extend(generator.sample(members, min(share[stratum], len(members))))
    return drawn


def spread(count, size):
    if size <= count:
        return list(range(size))
    return sorted({round(index * (size - 1) / (count - 1)) for index in range(count)})


def pattern_count(path, test_set):
    try:
        with open(path) as handle:
            header = handle.readline().split()
    except OSError as error:
        fail(str(error))
    if len(header) != 4 or header[0] != "patterns" or header[2] != test_set or not header[3].isdigit():
        fail(f"{path}:1: header is not 'patterns <model> {test_set} <count>'")
    return int(header[3])


def draw(args):
    model = Model(args.model)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    generator = random.Random(args.seed)
    sample = []
    report = [f"draw seed {args.seed}, {args.dt} DT faults and {args.undetected} UD or AU faults a set"]
    for test_set, fault_path, pattern_path in (("sa", args.faults_sa, args.patterns_sa),
                                               ("tr", args.faults_tr, args.patterns_tr)):
        faults = read_faults(fault_path, model, test_set, pattern_count(pattern_path, test_set))
        classes = Counter(fault[4] for fault in faults)
        report.append(f"{test_set}: {len(faults)} faults in {fault_path}, "
                      + ", ".join(f"{klass} {classes[klass]}" for klass in CLASSES))

        def unit(fault):
            return model.insts[fault[1]]["unit"]

        # The chain test's detections (cause shift) are not simulated here
        detected = [fault for fault in faults if fault[4] == "DT" and fault[5] != "shift"]
        chain_test = sum(1 for fault in faults if fault[4] == "DT" and fault[5] == "shift")
        chosen = stratified(detected, args.dt, lambda fault: (unit(fault), fault[3], fault[5]), generator)
        groups = [("DT", fault) for fault in chosen]

        # Undetected faults whose pin has no net leave nothing to force. The
        # BIST run's detections (DB) are undetected by the scan patterns.
        missed = ("UD", "AU", "DB")
        undetected = [fault for fault in faults if fault[4] in missed and pin_net(model, fault[1], fault[2]) >= 0]
        unconnected = sum(1 for fault in faults if fault[4] in missed) - len(undetected)
        chosen = stratified(undetected, args.undetected, lambda fault: (fault[4], fault[5], fault[3]), generator)
        groups += [(fault[4], fault) for fault in chosen]
        report.append(f"{test_set}: {sum(1 for group, _ in groups if group == 'DT')} DT drawn from {len(detected)} "
                      f"({chain_test} of the chain test left out), "
                      f"{sum(1 for group, _ in groups if group != 'DT')} UD, AU or DB drawn from {len(undetected)} "
                      f"({unconnected} on unconnected pins left out)")
        for group, (line, iid, pin, kind, klass, cause, pattern) in groups:
            inst = model.insts[iid]
            sample.append((len(sample), test_set, line, iid, pin, kind, klass, cause, pattern, group,
                           inst["unit"], inst["name"]))

    with open(out / "sample.txt", "w") as handle:
        for line in report:
            handle.write(f"# {line}\n")
        for fields in sample:
            handle.write("fault " + " ".join(str(field) for field in fields) + "\n")

    # Runs of each set: filled X sources for the DT faults and for the good
    # machine on the changed netlist, unknown X sources for every fault
    for test_set, pattern_path in (("sa", args.patterns_sa), ("tr", args.patterns_tr)):
        members = [fields for fields in sample if fields[1] == test_set]
        detect = sorted({fields[8] for fields in members if fields[9] == "DT"})
        sweep = spread(args.undetected_patterns, pattern_count(pattern_path, test_set))
        needed = sorted(set(detect) | set(sweep))
        slot = {number: index for index, number in enumerate(needed)}
        held = model.held(test_set)
        folders = {label: out / f"{test_set}_{label}" for label in ("filled", "unknown")}
        for folder in folders.values():
            folder.mkdir(parents=True, exist_ok=True)
        with open(folders["filled"] / "patterns.dat", "w") as handle:
            for pattern in read_patterns(pattern_path, model, test_set):
                if pattern.number in slot:
                    check_held(pattern, held, model)
                    write_record(handle, pattern)
        jobs = {"filled": [f"0 {slot[number]} {number} -1" for number in detect],
                "unknown": [f"0 {slot[number]} {number} -1" for number in sweep]}
        # The engine credits faults on the scan path (cause chain) to the
        # chain test, so they are shifted through rather than captured
        for fields in members:
            if fields[9] == "DT":
                kind = 2 if fields[7] == "chain" else 0
                for label in ("filled", "unknown"):
                    jobs[label].append(f"{kind} {slot[fields[8]]} {fields[8]} {fields[0]}")
        for fields in members:
            if fields[9] != "DT":
                jobs["unknown"].extend(f"0 {slot[number]} {number} {fields[0]}" for number in sweep)
        for label, folder in folders.items():
            if label == "unknown":
                (folder / "patterns.dat").write_bytes((folders["filled"] / "patterns.dat").read_bytes())
            (folder / "jobs.txt").write_text("".join(line + "\n" for line in jobs[label]))
            (folder / "run.svh").write_text(f"localparam int PATTERNS = {len(needed)};\n"
                                            f"localparam int JOBS     = {len(jobs[label])};\n"
                                            f"localparam bit TRANSITION = {int(test_set == 'tr')};\n")
    print("\n".join(f"xcheck: {line}" for line in report))


def fault_report(args):
    names = Names(args.design)
    sample = read_sample(args.sample)
    header = [line[2:] for line in read(args.sample).splitlines() if line.startswith("# ")]
    results = {}
    good = {}
    for test_set in SETS:
        for label in ("filled", "unknown"):
            folder = Path(args.runs) / f"{test_set}_{label}"
            jobs, details, _, _ = read_results(folder)
            for job, line in enumerate(read(folder / "jobs.txt").splitlines()):
                fault = int(line.split()[3])
                if job not in jobs:
                    if fault < 0 or not any(other["fault"] == fault for other in jobs.values()):
                        fail(f"{folder}: job {job} has no result")
                    continue
                result = jobs[job]
                result["details"] = details.get(job, [])
                if fault < 0:
                    good.setdefault((test_set, label), []).append(result)
                else:
                    results.setdefault((fault, label), []).append(result)

    lines = list(header)
    failures = []
    findings = []

    # The changed netlist must give the good machine's values
    for (test_set, label), members in sorted(good.items()):
        bits = sum(result["compared"] for result in members)
        wrong = sum(result["mismatch"] + result["po_mismatch"] + result["load_mismatch"] for result in members)
        unknown = sum(result["unknown"] + result["po_unknown"] for result in members)
        lines.append(f"good machine {test_set} {label}: {len(members)} patterns, {bits} bits, {wrong} mismatches, "
                     f"{unknown} left X by the simulator")
        if wrong or (label == "filled" and unknown):
            failures.append(f"{test_set} good machine on the netlist with fault sites: {wrong} mismatches, "
                            f"{unknown} unknown")
    lines.append("")
    lines.append(f"{'index':>5} {'set':<3} {'line':>7} {'group':<5} {'type':<4} {'cause':<10} {'unit':<18} "
                 f"{'pattern':>7} {'site':<4} {'filled':<10} {'unknown':<10} instance and pin, first difference")

    site_of = {(name, pin): (name, pin, kind) for name, pin, kind in names.sites.values()}
    tally = Counter()
    for fault in sample:
        site_name, pin, site_kind = site_of.get((fault["name"], fault["pin"]), (fault["name"], fault["pin"], "open"))
        outcome = {}
        first = ""
        for label in ("filled", "unknown"):
            members = results.get((fault["index"], label), [])
            if not members:
                outcome[label] = "-"
                continue
            # A transition fault counts only where its site held the initial
            # value before the launch edge
            differing = [result for result in members if result["mismatch"] + result["po_mismatch"] > 0]
            hit = [result for result in differing if result["launched"] in ("1", "-")]
            if differing and not hit:
                outcome[label] = "no-launch"
            elif hit:
                result = hit[0]
                outcome[label] = f"p{result['pattern']}" if fault["group"] != "DT" else "detected"
                if not first and result["details"]:
                    kind, index, expected, seen = result["details"][0]
                    first = f", {names.place(kind, index)} expected {expected} got {seen}"
            else:
                outcome[label] = "missed" if fault["group"] == "DT" else f"none/{len(members)}"
        tally[(fault["set"], fault["group"], fault["unit"], outcome["filled" if fault["group"] == "DT" else "unknown"])] += 1
        lines.append(f"{fault['index']:>5} {fault['set']:<3} {fault['line']:>7} {fault['group']:<5} {fault['type']:<4} "
                     f"{fault['cause']:<10} {fault['unit']:<18} {fault['pattern']:>7} {site_kind:<4} "
                     f"{outcome['filled']:<10} {outcome['unknown']:<10} {site_name} {pin}{first}")
        if fault["group"] == "DT" and outcome["filled"] != "detected":
            failures.append(f"fault {fault['index']} ({fault['set']} line {fault['line']}: {site_name} {pin} "
                            f"{fault['type']}, DT by pattern {fault['pattern']}): {outcome['filled']}")
        # a mismatch contradicts an undetectable fault's proof; for an
        # untestable one it shows a cause taken too wide, which is reported
        if fault["group"] == "UD" and outcome["unknown"].startswith("p"):
            failures.append(f"fault {fault['index']} ({fault['set']} line {fault['line']}: {site_name} {pin} "
                            f"{fault['type']}, UD {fault['cause']}) mismatches in pattern {outcome['unknown'][1:]}")
        if fault["group"] != "DT" and outcome["unknown"].startswith("p"):
            findings.append(f"fault {fault['index']} ({fault['set']} line {fault['line']}: {site_name} {pin} "
                            f"{fault['type']}, {fault['group']} {fault['cause']}) mismatches in pattern "
                            f"{outcome['unknown'][1:]}{first}")

    lines.append("")
    lines.append(f"{'set':<3} {'group':<5} {'unit':<18} {'outcome':<10} {'faults':>6}")
    for (test_set, group, unit, outcome), count in sorted(tally.items()):
        lines.append(f"{test_set:<3} {group:<5} {unit:<18} {outcome:<10} {count:>6}")
    totals = Counter((fault["set"], fault["group"]) for fault in sample)
    lines.append("")
    for (test_set, group), count in sorted(totals.items()):
        lines.append(f"SAMPLE {test_set} {group} {count}")
    for finding in findings:
        lines.append(f"FINDING {finding}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    if not failures:
        lines.append("PASS every sampled DT fault mismatches in the pattern that detects it, and no UD fault does")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line[:5].strip().isdigit()))
    print(f"xcheck: report in {args.out}")
    sys.exit(1 if failures else 0)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="simulator cross-check of scan patterns")
    commands = parser.add_subparsers(dest="command", required=True)

    design = commands.add_parser("design")
    design.add_argument("--model", required=True)
    design.add_argument("--netlist", required=True)
    design.add_argument("--way-netlist", required=True)
    design.add_argument("--sample")
    design.add_argument("--out", required=True)

    patterns = commands.add_parser("patterns")
    patterns.add_argument("--model", required=True)
    patterns.add_argument("--patterns", required=True)
    patterns.add_argument("--set", choices=SETS, required=True)
    patterns.add_argument("--serial", type=int, default=4)
    patterns.add_argument("--seed", type=int, default=1)
    patterns.add_argument("--out", required=True)

    dev = commands.add_parser("random")
    dev.add_argument("--model", required=True)
    dev.add_argument("--set", choices=SETS, required=True)
    dev.add_argument("--count", type=int, required=True)
    dev.add_argument("--seed", type=int, required=True)
    dev.add_argument("--out", required=True)

    expect = commands.add_parser("expect")
    expect.add_argument("--model", required=True)
    expect.add_argument("--patterns", required=True)
    expect.add_argument("--set", choices=SETS, required=True)
    expect.add_argument("--dump", required=True)
    expect.add_argument("--out", required=True)

    check = commands.add_parser("verdict")
    check.add_argument("--design", required=True)
    check.add_argument("--patterns", required=True)
    check.add_argument("--run", required=True)
    check.add_argument("--unknown-run")
    check.add_argument("--out", required=True)

    sample = commands.add_parser("draw")
    sample.add_argument("--model", required=True)
    sample.add_argument("--faults-sa", required=True)
    sample.add_argument("--faults-tr", required=True)
    sample.add_argument("--patterns-sa", required=True)
    sample.add_argument("--patterns-tr", required=True)
    sample.add_argument("--seed", type=int, required=True)
    sample.add_argument("--dt", type=int, required=True)
    sample.add_argument("--undetected", type=int, required=True)
    sample.add_argument("--undetected-patterns", type=int, required=True)
    sample.add_argument("--out", required=True)

    faults = commands.add_parser("fault-report")
    faults.add_argument("--design", required=True)
    faults.add_argument("--sample", required=True)
    faults.add_argument("--runs", required=True)
    faults.add_argument("--out", required=True)

    args = parser.parse_args()
    {"design": write_design, "patterns": write_patterns, "random": write_random, "expect": write_expected,
     "verdict": verdict, "draw": draw, "fault-report": fault_report}[args.command](args)


if __name__ == "__main__":
    main()
