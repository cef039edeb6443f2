#!/usr/bin/env python3
# ============================================================================
# netlist.py : flat test model of the final netlists
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

PARTITION = "uoc_way"
CHAINS    = 8


def fail(message):
    sys.exit(f"netlist: FAIL {message}")


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


CELL_HEAD = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
PIN_HEAD  = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;", re.M)
FUNCTION  = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"\s*;", re.M)


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced braces in a Liberty file")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in CELL_HEAD.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end() - 1:block_end(text, match.end() - 1) + 1]
            pins = {}
            for pin in PIN_HEAD.finditer(body):
                pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1) + 1]
                direction = DIRECTION.search(pin_body)
                function = FUNCTION.search(pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'()&*|+^])")


def to_rpn(function, inputs):
    tokens = []
    position = 0
    text = function.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"cannot read Liberty function '{function}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    # precedence: ' and ! > ^ > & (also * and juxtaposition) > |
    output = []
    stack = []
    precedence = {"|": 1, "&": 2, "^": 3}

    def push_operator(operator):
        while stack and stack[-1] in precedence and precedence[stack[-1]] >= precedence[operator]:
            output.append(stack.pop())
        stack.append(operator)

    previous_operand = False
    negations = []
    for token in tokens:
        operand_start = token == "(" or token == "!" or token in ("0", "1") or re.match(r"[A-Za-z_]", token)
        if previous_operand and operand_start:
            push_operator("&")
            previous_operand = False
        if token == "!":
            stack.append("!")
        elif token == "(":
            stack.append("(")
        elif token == ")":
            while stack and stack[-1] != "(":
                output.append(stack.pop())
            if not stack:
                fail(f"unbalanced parentheses in '{function}'")
            stack.pop()
            while stack and stack[-1] == "!":
                output.append(stack.pop())
            previous_operand = True
        elif token == "'":
            output.append("!")
            previous_operand = True
        elif token in ("*", "&"):
            push_operator("&")
            previous_operand = False
        elif token in ("+", "|"):
            push_operator("|")
            previous_operand = False
        elif token == "^":
            push_operator("^")
            previous_operand = False
        else:
            if token in ("0", "1"):
                output.append(token)
            elif token in inputs:
                output.append(f"i{inputs.index(token)}")
            else:
                fail(f"function '{function}' names '{token}', not an input")
            while stack and stack[-1] == "!":
                output.append(stack.pop())
            previous_operand = True
    while stack:
        operator = stack.pop()
        if operator == "(":
            fail(f"unbalanced parentheses in '{function}'")
        output.append(operator)
    del negations
    return output


def evaluate_rpn(rpn, values):
    stack = []
    for token in rpn:
        if token == "!":
            stack.append(1 - stack.pop())
        elif token in ("&", "|", "^"):
            right = stack.pop()
            left = stack.pop()
            stack.append(left & right if token == "&" else left | right if token == "|" else left ^ right)
        elif token in ("0", "1"):
            stack.append(int(token))
        else:
            stack.append(values[int(token[1:])])
    if len(stack) != 1:
        fail(f"bad function {' '.join(rpn)}")
    return stack[0]


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

SPECIAL = [
    (re.compile(r"^SDFH"),      "sdff",  ["D", "SE", "SI", "CLK"], ["QN"]),
    (re.compile(r"^DFFASRHQN"), "dff",   ["D", "CLK", "SETN", "RESETN"], ["QN"]),
    (re.compile(r"^DFFHQN"),    "dff",   ["D", "CLK", "SETN", "RESETN"], ["QN"]),
    (re.compile(r"^DLL"),       "latch", ["D", "CLK"], ["Q"]),
    (re.compile(r"^ICG"),       "icg",   ["ENA", "SE", "CLK"], ["GCLK"]),
    (re.compile(r"^TIELO"),     "tie0",  [], ["L"]),
    (re.compile(r"^TIEHI"),     "tie1",  [], ["H"]),
]

RAM_PORTS = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?", re.M)


def ram_pins(model):
    inputs, outputs = [], []
    for direction, high, low, name in RAM_PORTS.findall(Path(model).read_text()):
        bits = [name] if high == "" else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
        (inputs if direction == "input" else outputs).extend(bits)
    if not inputs or not outputs:
        fail(f"no ports read from {model}")
    return inputs, outputs


class Types:
    def __init__(self, liberty, rams):
        self.liberty = liberty
        self.rams = rams
        self.types = {}
        self.order = []

    def get(self, libcell):
        if libcell in self.types:
            return self.types[libcell]
        if libcell in self.rams:
            inputs, outputs = self.rams[libcell]
            entry = dict(tid=len(self.order), name=libcell, kind="ram", inputs=inputs, outputs=outputs, fns=[])
        else:
            pins = self.liberty.get(libcell)
            if pins is None:
                fail(f"cell {libcell} is not in the Liberty files")
            entry = None
            for pattern, kind, inputs, outputs in SPECIAL:
                if pattern.match(libcell):
                    present = [pin for pin in inputs + outputs if pin in pins]
                    missing = [pin for pin in inputs + outputs if pin not in pins
                               and pin not in ("SETN", "RESETN")]
                    extra = [pin for pin in pins if pin not in inputs + outputs and pins[pin][0] in ("input", "output")]
                    if missing or extra:
                        fail(f"{libcell}: pins {sorted(pins)} do not fit kind {kind}")
                    entry = dict(tid=len(self.order), name=libcell, kind=kind, inputs=inputs, outputs=outputs, fns=[])
                    del present
                    break
            if entry is None:
                inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
                outputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "output")
                fns = []
                for pin in outputs:
                    function = pins[pin][1]
                    if function is None:
                        fail(f"{libcell}: output {pin} has no function")
                    fns.append(to_rpn(function, inputs))
                if len(inputs) > 8:
                    fail(f"{libcell}: {len(inputs)} inputs")
                entry = dict(tid=len(self.order), name=libcell, kind="comb", inputs=inputs, outputs=outputs, fns=fns)
        self.types[libcell] = entry
        self.order.append(entry)
        return entry


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------

IDENT  = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DECL   = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*?);", re.M | re.S)
STATEMENT = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name, ports, body):
        self.name = name
        self.ports = [plain(port) for port in ports.split(",") if port.strip()]
        self.widths = {}
        self.directions = {}
        self.instances = []
        for kind, high, low, names in DECL.findall(body):
            for item in names.split(","):
                item = plain(item)
                if not item:
                    continue
                rng = None if high == "" else (int(high), int(low))
                self.widths[item] = rng
                if kind in ("input", "output", "inout"):
                    if kind == "inout":
                        fail(f"{name}: inout port {item}")
                    self.directions[item] = kind
        for cell, instance, connections in STATEMENT.findall(body):
            if cell in ("input", "output", "wire", "assign", "module"):
                continue
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                pins[pin] = self.bits(expression)
            self.instances.append((cell, plain(instance), pins))
        if re.search(r"^\s*assign\b", body, re.M):
            fail(f"{name}: assign statements are not read")

    def expand(self, name):
        rng = self.widths.get(name)
        if rng is None:
            return [name]
        high, low = rng
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def bits(self, expression):
        expression = expression.strip()
        if expression == "":
            return []
        if expression.startswith("{"):
            result = []
            for part in split_concat(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        if re.match(r"^\d+'[bh]", expression):
            fail(f"{self.name}: constant connection {expression}")
        if expression.startswith("\\"):
            return [plain(expression)]
        match = re.match(r"^(\w+)\s*\[(\d+)\]$", expression)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        if re.match(r"^\w+$", expression):
            return self.expand(expression)
        fail(f"{self.name}: cannot read connection '{expression}'")

    def port_bits(self, port):
        return self.expand(port)


def split_concat(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def read_modules(paths):
    modules = {}
    for path in paths:
        for name, ports, body in MODULE.findall(Path(path).read_text()):
            modules[name] = Module(name, ports, body)
    return modules


# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------

class Flat:
    def __init__(self, modules, top, types):
        self.types = types
        self.net_ids = {}
        self.net_names = []
        self.pis = []
        self.pos = []
        self.insts = []
        self.port_of = {}
        module = modules[top]
        self.top = module
        for port in module.ports:
            for bit in module.port_bits(port):
                nid = self.net(bit)
                (self.pis if module.directions[port] == "input" else self.pos).append((nid, bit))
        self.flatten(modules, module, "", {})

    def net(self, name):
        nid = self.net_ids.get(name)
        if nid is None:
            nid = len(self.net_names)
            self.net_ids[name] = nid
            self.net_names.append(name)
        return nid

    def flatten(self, modules, module, prefix, bound):
        def resolve(bit):
            if bit in bound:
                return bound[bit]
            return self.net(prefix + bit)

        for cell, instance, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                child_bound = {}
                for port in child.ports:
                    bits = child.port_bits(port)
                    connected = pins.get(port, [])
                    if connected and len(connected) != len(bits):
                        fail(f"{instance}: port {port} has {len(connected)} bits, needs {len(bits)}")
                    for index, bit in enumerate(bits):
                        if connected:
                            child_bound[bit] = resolve(connected[index])
                            self.port_of.setdefault(child_bound[bit], bit)
                flat_prefix = prefix + instance + "/"
                self.flatten(modules, child, flat_prefix, child_bound)
                continue
            entry = self.types.get(cell)
            ports = {}
            for pin, bits in pins.items():
                if len(bits) > 1:
                    base_names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                    for base, bit in zip(base_names, bits):
                        ports[base] = resolve(bit)
                elif len(bits) == 1:
                    ports[pin] = resolve(bits[0])
            known = set(entry["inputs"]) | set(entry["outputs"])
            for pin in ports:
                if pin not in known:
                    fail(f"{prefix}{instance}: pin {pin} is not a pin of {cell}")
            self.insts.append(dict(name=prefix + instance, type=entry,
                                   inputs=[ports.get(pin, -1) for pin in entry["inputs"]],
                                   outputs=[ports.get(pin, -1) for pin in entry["outputs"]]))


# ----------------------------------------------------------------------------
# Structure checks and chains
# ----------------------------------------------------------------------------

def drivers_and_loads(flat):
    driver = {}
    loads = defaultdict(list)
    for nid, name in flat.pis:
        driver[nid] = ("pi", name)
    for iid, inst in enumerate(flat.insts):
        for index, nid in enumerate(inst["outputs"]):
            if nid < 0:
                continue
            if nid in driver:
                fail(f"net {flat.net_names[nid]} has two drivers")
            driver[nid] = ("inst", iid, index)
        for index, nid in enumerate(inst["inputs"]):
            if nid >= 0:
                loads[nid].append((iid, index))
    for iid, inst in enumerate(flat.insts):
        for nid in inst["inputs"]:
            if nid >= 0 and nid not in driver:
                fail(f"net {flat.net_names[nid]} into {inst['name']} has no driver")
    for nid, name in flat.pos:
        if nid not in driver:
            fail(f"output {name} has no driver")
    return driver, loads


def trace_chains(flat, driver, count):
    pi_of = {name: nid for nid, name in flat.pis}
    po_of = {name: nid for nid, name in flat.pos}
    chains = []
    for chain in range(count):
        scan_out = po_of.get(f"scan_out[{chain}]")
        scan_in = pi_of.get(f"scan_in[{chain}]")
        if scan_out is None or scan_in is None:
            fail(f"chain {chain} has no scan_in or scan_out port")
        cells = []
        inverted = 0
        nid = scan_out
        steps = 0
        while True:
            steps += 1
            if steps > 100000:
                fail(f"chain {chain} does not end")
            source = driver.get(nid)
            if source is None:
                fail(f"chain {chain}: net {flat.net_names[nid]} has no driver")
            if source[0] == "pi":
                if nid != scan_in:
                    fail(f"chain {chain} starts at {source[1]}, not scan_in[{chain}]")
                break
            inst = flat.insts[source[1]]
            kind = inst["type"]["kind"]
            if kind == "sdff":
                cells.append((source[1], inverted))
                inverted ^= 1 if inst["type"]["outputs"][0] == "QN" else 0
                nid = inst["inputs"][2]
            elif kind == "latch":
                nid = inst["inputs"][0]
            elif kind == "comb" and len(inst["inputs"]) == 1:
                rpn = inst["type"]["fns"][0]
                inverted ^= 1 if evaluate_rpn(rpn, [0]) == 1 else 0
                nid = inst["inputs"][0]
            else:
                fail(f"chain {chain} passes {inst['name']} ({inst['type']['name']})")
        cells.reverse()
        # inv_in: parity from the scan_in bit to the cell's output after the load
        links = []
        parity_in = 0
        nid = scan_in
        for iid, inv_out in cells:
            inst = flat.insts[iid]
            parity_in = path_parity(flat, driver, inst["inputs"][2], nid, parity_in)
            own = 1 if inst["type"]["outputs"][0] == "QN" else 0
            links.append((iid, parity_in ^ own, inv_out))
            parity_in ^= own
            nid = inst["outputs"][0]
        chains.append((scan_in, scan_out, links))
    return chains


def path_parity(flat, driver, nid, stop, parity):
    result = 0
    while nid != stop:
        source = driver[nid]
        inst = flat.insts[source[1]]
        if inst["type"]["kind"] == "comb":
            result ^= 1 if evaluate_rpn(inst["type"]["fns"][0], [0]) == 1 else 0
        nid = inst["inputs"][0]
    return parity ^ result


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

WAY_UNITS = [
    (re.compile(r"^.*\bu_collar\."),                                  "collar"),
    (re.compile(r"^u_test\."),                                        "test"),
    (re.compile(r"^u_read\.(tag|offset|set|lookup|match|first|last)_e"), "tag_compare"),
    (re.compile(r"^u_read\.lane_"),                                   "rotation"),
    (re.compile(r"^u_read\."),                                        "read_pipe"),
    (re.compile(r"^u_write\."),                                       "write_pipe"),
    (re.compile(r"^u_bist\."),                                        "bist"),
    (re.compile(r"^u_select\."),                                      "select"),
]

TOP_UNITS = [
    (re.compile(r"^u_core\.u_insert_buffer\."), "insert_buffer"),
    (re.compile(r"^u_core\.u_compaction\."),    "compaction"),
    (re.compile(r"^u_core\.u_set_state\."),     "set_state"),
    (re.compile(r"^u_core\.u_row_select\."),    "way_select"),
    (re.compile(r"^u_core\.u_region_table\."),  "region_table"),
    (re.compile(r"^u_core\.u_lookup_port\."),   "lookup_port"),
    (re.compile(r"^u_core\.u_counters\."),      "counters"),
    (re.compile(r"^u_core\.u_scheduler\."),     "scheduler"),
    (re.compile(r"^u_core\.u_walker\."),        "walker"),
    (re.compile(r"^u_core\."),                  "core_other"),
    (re.compile(r"^u_apb_regs\."),              "apb"),
    (re.compile(r"^u_tap\."),                   "tap"),
    (re.compile(r"^u_\w*reset_sync"),           "reset_sync"),
    (re.compile(r"^(u_\w+_sync|g_bist_sync)"),  "sync"),
    (re.compile(r"^spare_"),                    "spare"),
]


# Flops that only observe the nets they hang on. The logic ahead of them
# belongs to the unit that drives it.
OBSERVERS = ("way.collar", "way.test")


def own_unit(inst, base):
    name = inst["name"]
    level = "way" if "/" in name else base
    local = name.split("/")[-1]
    kind = inst["type"]["kind"]
    if kind == "ram":
        return f"{level}.sram"
    if kind in ("icg",) or local.startswith("clkbuf") or local.startswith("clkload"):
        return f"{level}.clock"
    if local.startswith("scan_lockup") or kind == "latch":
        return f"{level}.scan"
    if kind in ("tie0", "tie1") and level == "top" and local.startswith("g_way"):
        return "top.ties"
    for pattern, unit in (WAY_UNITS if level == "way" else TOP_UNITS):
        if pattern.match(local):
            return f"{level}.{unit}"
    return None


def assign_units(flat, driver, loads, base):
    units = [own_unit(inst, base) for inst in flat.insts]
    is_po = set(nid for nid, _ in flat.pos)

    # clock network: cells reached from the clock pins before any register
    clock_pins = [nid for nid, name in flat.pis if name in ("clk", "pclk", "tck")]
    queue = deque(clock_pins)
    seen = set(clock_pins)
    while queue:
        nid = queue.popleft()
        for iid, index in loads[nid]:
            inst = flat.insts[iid]
            kind = inst["type"]["kind"]
            pin = inst["type"]["inputs"][index]
            if kind == "comb" or (kind == "icg" and pin == "CLK"):
                level = "way" if "/" in inst["name"] else base
                if units[iid] is None or kind == "icg":
                    units[iid] = f"{level}.clock"
                for out in inst["outputs"]:
                    if out >= 0 and out not in seen:
                        seen.add(out)
                        queue.append(out)

    # the rest by the registers of the same level that each cell feeds,
    # nearest first, else by those that feed it, else by the ports it reaches
    def level_of(iid):
        return "way" if "/" in flat.insts[iid]["name"] else base

    def search(iid, forward):
        level = level_of(iid)
        flops = Counter()
        ports = set()
        inst = flat.insts[iid]
        frontier = [nid for nid in (inst["outputs"] if forward else inst["inputs"]) if nid >= 0]
        visited = set(frontier)
        depth = 0
        while frontier and not flops and depth < 200:
            nxt = []
            for nid in frontier:
                if nid in flat.port_of:
                    ports.add(flat.port_of[nid])
                if forward and nid in is_po:
                    ports.add(flat.net_names[nid])
                if forward:
                    steps = [load for load, _ in loads[nid]]
                else:
                    source = driver.get(nid)
                    steps = [source[1]] if source and source[0] == "inst" else []
                    if source and source[0] == "pi":
                        ports.add(source[1])
                for step in steps:
                    if level_of(step) != level:
                        continue
                    kind = flat.insts[step]["type"]["kind"]
                    if kind in ("sdff", "dff") and units[step] in OBSERVERS:
                        continue
                    if kind in ("sdff", "dff") and units[step] is not None:
                        flops[units[step]] += 1
                    elif kind in ("comb", "latch", "icg"):
                        following = flat.insts[step]["outputs"] if forward else flat.insts[step]["inputs"]
                        for out in following:
                            if out >= 0 and out not in visited:
                                visited.add(out)
                                nxt.append(out)
            frontier = nxt
            depth += 1
        return flops, ports

    for iid, inst in enumerate(flat.insts):
        if units[iid] is not None:
            continue
        level = level_of(iid)
        flops, ports = search(iid, True)
        if not flops:
            flops, back_ports = search(iid, False)
            if not flops and ports:
                select = any(port.split("/")[-1].startswith("sel_") for port in ports)
                if level == "way":
                    units[iid] = "way.select" if select else "way.feedthrough"
                else:
                    units[iid] = "top.ports"
                continue
        if flops:
            units[iid] = sorted(flops.items(), key=lambda item: (-item[1], item[0]))[0][0]
        else:
            units[iid] = f"{level}.unused"
    return units


# ----------------------------------------------------------------------------
# Virtual scan of a netlist that is not stitched
# ----------------------------------------------------------------------------

VIRTUAL_SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
VIRTUAL_SCAN_BUFFER = "BUFx2_ASAP7_75t_R"
NOT_SCANNED = re.compile(r"(^|/)(u_tap\.|g_bist_sync)")


def virtual_scan(flat, types, chains):
    """Turn every plain flop into a scan flop on chains in name order, as the
    stitch would, so that a synthesized netlist can be graded before its
    layout. Top flops go on chains 0 to 7, way w's on 8 + 8w to 15 + 8w."""
    flop = types.get(VIRTUAL_SCAN_FLOP)
    buffer = types.get(VIRTUAL_SCAN_BUFFER)
    pi_of = {name: nid for nid, name in flat.pis}
    po_of = {name: nid for nid, name in flat.pos}
    if "scan_en" not in pi_of:
        fail("virtual scan: no scan_en input")
    def level(name):
        match = re.match(r"^g_way\[(\d+)\]\.u_way/", name)
        return 8 + 8 * int(match.group(1)) if match else 0

    # a level whose netlist is stitched keeps its own chains
    stitched = {level(inst["name"]) for inst in flat.insts if inst["type"]["kind"] == "sdff"}
    levels = defaultdict(list)
    for iid, inst in enumerate(flat.insts):
        if inst["type"]["kind"] != "dff" or not inst["type"]["name"].startswith("DFFHQN"):
            continue
        if NOT_SCANNED.search(inst["name"]) or level(inst["name"]) in stitched:
            continue
        levels[level(inst["name"])].append(iid)
    driver = {}
    for iid, inst in enumerate(flat.insts):
        for index, nid in enumerate(inst["outputs"]):
            if nid >= 0:
                driver[nid] = (iid, index)
    for first, members in sorted(levels.items()):
        members.sort(key=lambda iid: flat.insts[iid]["name"])
        for part in range(CHAINS):
            chain = first + part
            cells = members[part * len(members) // CHAINS:(part + 1) * len(members) // CHAINS]
            scan_in, scan_out = pi_of.get(f"scan_in[{chain}]"), po_of.get(f"scan_out[{chain}]")
            if scan_in is None or scan_out is None or not cells:
                fail(f"virtual scan: chain {chain} has no scan ports or no flops")
            previous = scan_in
            for iid in cells:
                inst = flat.insts[iid]
                data, clock = inst["inputs"][0], inst["inputs"][1]
                inst["type"] = flop
                inst["inputs"] = [data, pi_of["scan_en"], previous, clock]
                previous = inst["outputs"][0]
            if scan_out in driver:
                old, index = driver[scan_out]
                flat.insts[old]["outputs"][index] = flat.net(f"virtual_scan_unused_{chain}")
            flat.insts.append(dict(name=f"virtual_scan_out_{chain}", type=buffer, inputs=[previous], outputs=[scan_out]))
    return sum(len(members) for members in levels.values())


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

def write_model(path, name, flat, types, units, chains):
    with open(path, "w") as out:
        out.write(f"model {name}\n")
        for entry in types.order:
            out.write(f"type {entry['tid']} {entry['name']} {entry['kind']} {len(entry['inputs'])} "
                      f"{len(entry['outputs'])} {' '.join(entry['inputs'] + entry['outputs'])}\n")
            for index, rpn in enumerate(entry["fns"]):
                out.write(f"fn {entry['tid']} {index} {' '.join(rpn)}\n")
        for nid, net_name in enumerate(flat.net_names):
            out.write(f"net {nid} {net_name}\n")
        for nid, port in flat.pis:
            out.write(f"pi {nid} {port}\n")
        for nid, port in flat.pos:
            out.write(f"po {nid} {port}\n")
        for iid, inst in enumerate(flat.insts):
            nets = inst["inputs"] + inst["outputs"]
            out.write(f"inst {iid} {inst['type']['tid']} {units[iid]} {inst['name']} "
                      f"{' '.join(str(nid) for nid in nets)}\n")
        for chain, (scan_in, scan_out, links) in enumerate(chains):
            out.write(f"chain {chain} {scan_in} {scan_out} {len(links)}\n")
            for position, (iid, inv_in, inv_out) in enumerate(links):
                out.write(f"link {chain} {position} {iid} {inv_in} {inv_out}\n")
        out.write("end\n")


def main():
    parser = argparse.ArgumentParser(description="write the flat test model of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--ram", action="append", default=[], help="CELL=MODEL.sv")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--virtual-scan", action="store_true",
                        help="stitch the plain flops of a synthesized netlist in name order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        fail(f"module {args.top} not found")
    used = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell not in modules:
                used.add(cell)
    if args.virtual_scan:
        used |= {VIRTUAL_SCAN_FLOP, VIRTUAL_SCAN_BUFFER}
    rams = {}
    for item in args.ram:
        cell, model = item.split("=", 1)
        rams[cell] = ram_pins(model)
    liberty = read_liberty(args.liberty, used - set(rams))
    types = Types(liberty, rams)
    for cell in sorted(used):
        types.get(cell)

    flat = Flat(modules, args.top, types)
    if args.virtual_scan:
        count = virtual_scan(flat, types, args.chains)
        print(f"VIRTUAL_SCAN flops {count} (not a stitched netlist)")
    driver, loads = drivers_and_loads(flat)
    chains = trace_chains(flat, driver, args.chains)
    units = assign_units(flat, driver, loads, "way" if args.top == PARTITION else "top")

    scanned = sum(len(links) for _, _, links in chains)
    sdff = sum(1 for inst in flat.insts if inst["type"]["kind"] == "sdff")
    if scanned != sdff:
        fail(f"{sdff} scan flops, {scanned} on the chains")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    write_model(args.out, args.name, flat, types, units, chains)

    kinds = Counter(inst["type"]["kind"] for inst in flat.insts)
    lengths = Counter(len(links) for _, _, links in chains)
    print(f"MODEL {args.name} instances {len(flat.insts)} nets {len(flat.net_names)} "
          f"inputs {len(flat.pis)} outputs {len(flat.pos)}")
    print("KINDS " + " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print("CHAINS " + " ".join(f"{length}x{count}" for length, count in sorted(lengths.items())))
    for unit, count in sorted(Counter(units).items()):
        print(f"UNIT {unit} {count}")


if __name__ == "__main__":
    main()
