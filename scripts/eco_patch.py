#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch of a routed netlist
# ============================================================================

import argparse
import fnmatch
import gzip
import math
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# Random patterns of three biases (one half, one eighth and seven eighths),
# so that decodes of a few address bits are seen true often enough
SEGMENT  = 1024
SEGMENTS = 3
WIDTH    = SEGMENT * SEGMENTS
MASK     = (1 << WIDTH) - 1

# A net whose value is this rare in the patterns is never matched, since
# signatures of rare functions agree by chance
RARE_COUNT = 24

FLOP    = re.compile(r"^(?:DFFHQN|SDFH|DFFLQN|DFFASRHQN)x\d+_ASAP7_75t_(?:R|L|SL)$")
LATCH   = re.compile(r"^(?:DLL|DHL)x\d+_ASAP7_75t_(?:R|L|SL)$")
GATE    = re.compile(r"^ICGx\d+\w*_ASAP7_75t_(?:R|L|SL)$")
BUFFER  = re.compile(r"^(?:BUFx\w+|HB\dxp67)_ASAP7_75t_(?:R|L|SL)$")
DELAY   = re.compile(r"^HB\dxp67_ASAP7_75t_(?:R|L|SL)$")
TIE     = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_(?:R|L|SL)$")
SEQ_OUT = {"QN", "Q", "GCLK"}


def fail(message):
    sys.exit(f"FAIL eco_patch: {message}")


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

class CellFunction:
    """A Liberty function, as a bit-parallel evaluator and as SMT-LIB text."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[!*+()^&|01]", text)
        self.position = 0
        self.text = text
        python, self.smt_template = self.expression()
        if self.position != len(self.tokens):
            raise ValueError(text)
        self.evaluate = eval(f"lambda v, M: {python}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def expression(self):
        python, smt = self.term()
        while self.peek() in ("+", "|", "^"):
            operator = self.take()
            right_python, right_smt = self.term()
            if operator == "^":
                python, smt = f"({python} ^ {right_python})", f"(xor {smt} {right_smt})"
            else:
                python, smt = f"({python} | {right_python})", f"(or {smt} {right_smt})"
        return python, smt

    def term(self):
        python, smt = self.factor()
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")")):
            if self.peek() in ("*", "&"):
                self.take()
            right_python, right_smt = self.factor()
            python, smt = f"({python} & {right_python})", f"(and {smt} {right_smt})"
        return python, smt

    def factor(self):
        token = self.take()
        if token == "!":
            python, smt = self.factor()
            return f"(M ^ {python})", f"(not {smt})"
        if token == "(":
            inner = self.expression()
            if self.take() != ")":
                raise ValueError(self.text)
            return inner
        if token == "0":
            return "0", "false"
        if token == "1":
            return "M", "true"
        if re.match(r"[A-Za-z_]", token):
            return f"v['{token}']", "{" + token + "}"
        raise ValueError(self.text)

    def __call__(self, values, mask):
        return self.evaluate(values, mask)

    def smt(self, names):
        return re.sub(r"\{(\w+)\}", lambda match: names[match.group(1)], self.smt_template)


def compile_function(text):
    return CellFunction(text)


def group_end(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def top_level(body):
    # Attributes of a group without its nested groups
    kept = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = group_end(text, match.end())
            body = text[match.end():end - 1]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(1)
                attributes = top_level(body[pin.end():group_end(body, pin.end()) - 1])
                direction = re.search(r"direction\s*:\s*(\w+)", attributes)
                if direction:
                    pins[pin_name] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                if function and pins.get(pin_name) == "output":
                    functions[pin_name] = compile_function(function.group(1))
            cells[name] = {"pins": pins, "functions": functions}
    if not cells:
        fail("no cell in the Liberty files")
    return cells


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


class Netlist:

    def __init__(self, path, cells, block_ports):
        self.path = path
        text = Path(path).read_text()
        module = re.search(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
        if not module:
            fail(f"no module in {path}")
        body = module.group(3)
        self.inputs = []
        self.outputs = []
        for kind, high, low, names in re.findall(
                r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = plain(name)
                bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
        for match in statement.finditer(body):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            name = plain(name)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
                expression = expression.strip()
                if expression == "":
                    continue
                if expression.startswith("{"):
                    nets = [plain(net) for net in split_top(expression[1:-1])]
                    width = len(nets)
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - offset}]"] = net
                else:
                    pins[pin] = plain(expression)
            if master in cells:
                directions = cells[master]["pins"]
                kind = "cell"
            elif master in block_ports:
                directions = block_ports[master]
                kind = "block"
            else:
                fail(f"{path}: no view of {master} ({name})")
            self.instances[name] = {"master": master, "pins": pins, "kind": kind}
            for pin, net in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if re.search(r"^\s*assign\s", body, re.M):
            fail(f"{path}: assign statements are not read")
        if not self.instances:
            fail(f"no instance in {path}")

    def registers(self):
        return {name for name, inst in self.instances.items() if FLOP.match(inst["master"])}


def block_ports_of(path, module):
    text = Path(path).read_text()
    found = re.search(rf"^\s*module\s+{module}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not found:
        fail(f"no module {module} in {path}")
    ports = {}
    for kind, high, low, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", found.group(2), re.M):
        for name in names.split(","):
            name = plain(name)
            if high == "":
                ports[name] = kind
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = kind
    return ports


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Counterexamples of failed proofs join the patterns as further bits
EXTRA = []


def set_patterns(extra):
    global WIDTH, MASK
    EXTRA[:] = extra
    WIDTH = SEGMENT * SEGMENTS + len(extra)
    MASK = (1 << WIDTH) - 1


def leaf_value(seed, key):
    generator = random.Random(f"{seed}:{key}")
    half = generator.getrandbits(SEGMENT)
    low = generator.getrandbits(SEGMENT) & generator.getrandbits(SEGMENT) & generator.getrandbits(SEGMENT)
    high = generator.getrandbits(SEGMENT) | generator.getrandbits(SEGMENT) | generator.getrandbits(SEGMENT)
    value = half | (low << SEGMENT) | (high << (2 * SEGMENT))
    for index, pattern in enumerate(EXTRA):
        bit = pattern.get(key)
        if bit is None:
            bit = generator.getrandbits(1)
        value |= bit << (SEGMENT * SEGMENTS + index)
    return value


def simulate(netlist, cells, seed, constants):
    value = {}
    keys = {}

    def set_leaf(net, key):
        keys[net] = key
        value[net] = constants.get(key, leaf_value(seed, key))

    for port in netlist.inputs:
        set_leaf(port, ("port", port))
    comb = []
    for name, inst in netlist.instances.items():
        master = inst["master"]
        if inst["kind"] == "block":
            for pin, net in inst["pins"].items():
                if net in netlist.driver and netlist.driver[net] == (name, pin):
                    set_leaf(net, ("block", name, pin))
        elif FLOP.match(master) or LATCH.match(master) or GATE.match(master):
            for pin, net in inst["pins"].items():
                if pin in SEQ_OUT:
                    set_leaf(net, ("state", name, pin))
        else:
            comb.append(name)
    value["1'b0"] = 0
    value["1'b1"] = MASK
    value["1'h0"] = 0
    value["1'h1"] = MASK
    pending = {}
    ready = []
    users = defaultdict(list)
    for name in comb:
        inst = netlist.instances[name]
        directions = cells[inst["master"]]["pins"]
        inputs = [net for pin, net in inst["pins"].items() if directions.get(pin) == "input"]
        waiting = 0
        for net in inputs:
            if net not in value and net in netlist.driver:
                waiting += 1
                users[net].append(name)
        pending[name] = waiting
        if waiting == 0:
            ready.append(name)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        inst = netlist.instances[name]
        cell = cells[inst["master"]]
        env = {}
        for pin, direction in cell["pins"].items():
            if direction == "input":
                net = inst["pins"].get(pin)
                env[pin] = value.get(net, 0) if net is not None else 0
        for pin, function in cell["functions"].items():
            net = inst["pins"].get(pin)
            if net is None:
                continue
            value[net] = function(env, MASK) & MASK
            for user in users.get(net, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
    if done != len(comb):
        fail(f"{netlist.path}: {len(comb) - done} cells in a combinational loop or undriven")
    return value, keys


def rare(signature):
    ones = bin(signature).count("1")
    return min(ones, WIDTH - ones) < RARE_COUNT


# ----------------------------------------------------------------------------
# Placement of the routed netlist
# ----------------------------------------------------------------------------

def read_locations(path):
    locations = {}
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS in {path}")
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section.group(1), re.M):
        locations[plain(name)] = (int(x), int(y))
    return locations


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--old-def", required=True, help="routed DEF, for locations")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--block", required=True, help="netlist of the hardened block")
    parser.add_argument("--block-name", default="uoc_way")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1 in functional mode")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-cells", type=int, default=400)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--prove-seconds", type=int, default=120)
    parser.add_argument("--unjudged", action="append", default=[],
                        help="output ports that the change is not judged on (glob)")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    for name in list(cells):
        for flavour in ("L", "SL"):
            twin = name[:-1] + flavour if name.endswith("_R") else None
            if twin and twin not in cells:
                cells[twin] = cells[name]
    block_ports = {args.block_name: block_ports_of(args.block, args.block_name)}
    old = Netlist(args.old, cells, block_ports)
    new = Netlist(args.new, cells, block_ports)
    locations = read_locations(args.old_def)

    def attempt(extra, forced_copy):
        set_patterns(extra)
        constants = {}
        for item in args.constant:
            port, level = item.split("=")
            constants[("port", port)] = MASK if level == "1" else 0

        old_value, old_keys = simulate(old, cells, args.seed, constants)
        new_value, new_keys = simulate(new, cells, args.seed, constants)
        old_net_of_key = {key: net for net, key in old_keys.items()}

        # An input port is taken behind its port buffer, which the routed
        # netlist has on every input
        for key, net in list(old_net_of_key.items()):
            if key[0] != "port":
                continue
            loads = old.loads.get(net, [])
            if len(loads) == 1 and BUFFER.match(old.instances[loads[0][0]]["master"]):
                buffer = old.instances[loads[0][0]]
                output = buffer["pins"].get("Y")
                if output is not None:
                    old_net_of_key[key] = output


        # Registers, kept, added and removed
        old_registers = old.registers()
        new_registers = new.registers()
        added_registers = sorted(new_registers - old_registers)
        removed_registers = sorted(old_registers - new_registers)
        if removed_registers:
            fail(f"registers removed by the change: {removed_registers[:5]}")

        # Endpoints whose function changed: register inputs, clock gate
        # enables, block inputs and outputs
        changed = []
        for name in sorted(new_registers & old_registers):
            new_net = new.instances[name]["pins"].get("D")
            old_net = old.instances[name]["pins"].get("D")
            if new_value.get(new_net) != old_value.get(old_net):
                changed.append(("pin", name, "D", new_net))
        for name, inst in sorted(new.instances.items()):
            if GATE.match(inst["master"]) and name in old.instances:
                for pin in ("ENA",):
                    new_net = inst["pins"].get(pin)
                    old_net = old.instances[name]["pins"].get(pin)
                    if new_value.get(new_net) != old_value.get(old_net):
                        changed.append(("pin", name, pin, new_net))
            if inst["kind"] == "block":
                for pin, net in inst["pins"].items():
                    if block_ports[inst["master"]].get(pin) == "input":
                        old_net = old.instances[name]["pins"].get(pin)
                        if new_value.get(net) != old_value.get(old_net):
                            changed.append(("pin", name, pin, net))
        for port in new.outputs:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.unjudged):
                continue
            if new_value.get(port) != old_value.get(port):
                changed.append(("port", port, None, port))

        # Old nets by signature, the candidates for reuse
        by_signature = defaultdict(list)
        for net, signature in old_value.items():
            if net in old.driver and not rare(signature):
                by_signature[signature].append(net)

        def driver_location(net):
            driver = old.driver.get(net)
            if driver is None:
                return None
            return locations.get(driver[0])

        def candidate_cost(net, target):
            driver = old.driver[net][0]
            master = old.instances[driver]["master"]
            cost = 0.0
            if DELAY.match(master):
                cost += 1e9
            if net.startswith("clknet") or GATE.match(master) or LATCH.match(master):
                cost += 1e9
            loads = old.loads.get(net, [])
            if loads and all(pin == "SI" for _, pin in loads):
                cost += 1e8
            if BUFFER.match(master):
                cost += 1e4
            cost += len(loads) * 100
            place = locations.get(driver)
            if target and place:
                cost += math.hypot(place[0] - target[0], place[1] - target[1]) / 10
            return cost

        new_cells = {}
        new_nets = {}
        mapped = {}
        counter = [0]

        def new_name(kind):
            counter[0] += 1
            return f"{args.prefix}_{kind}_{counter[0]}"

        def map_net(net, target):
            if net in mapped:
                return mapped[net]
            if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
                level = "HI" if net.endswith("1") else "LO"
                cell = new_name("tie")
                output = new_name("net")
                new_cells[cell] = {"master": f"TIE{level}x1_ASAP7_75t_R", "pins": {"H" if level == "HI" else "L": output},
                                   "source": net}
                new_nets[output] = net
                mapped[net] = output
                return output
            key = new_keys.get(net)
            if key is not None:
                if key[0] == "state" and key[1] in added_registers:
                    mapped[net] = map_register(key[1], key[2])
                    return mapped[net]
                if key in old_net_of_key:
                    mapped[net] = old_net_of_key[key]
                    return mapped[net]
                fail(f"input {key} of the new netlist has no counterpart")
            signature = new_value.get(net)
            candidates = by_signature.get(signature, [])
            if candidates:
                best = min(candidates, key=lambda candidate: candidate_cost(candidate, target))
                mapped[net] = best
                return best
            driver = new.driver.get(net)
            if driver is None:
                fail(f"net {net} of the new netlist has no driver")
            copy_cell(driver[0], target)
            return mapped[net]

        def copy_cell(name, target):
            inst = new.instances[name]
            cell = new_name("cell")
            record = {"master": inst["master"], "pins": {}, "source": name}
            new_cells[cell] = record
            if len(new_cells) > args.max_cells:
                fail(f"the patch passed {args.max_cells} cells; the change is not local")
            directions = cells[inst["master"]]["pins"]
            for pin, net in inst["pins"].items():
                if directions.get(pin) == "output":
                    output = new_name("net")
                    new_nets[output] = net
                    mapped[net] = output
                    record["pins"][pin] = output
            for pin, net in inst["pins"].items():
                if directions.get(pin) == "input":
                    record["pins"][pin] = map_net(net, target)

        register_names = {}

        def map_register(name, pin):
            if name not in register_names:
                inst = new.instances[name]
                record = {"master": inst["master"], "pins": {}, "source": name, "register": True}
                register_names[name] = name
                new_cells[name] = record
                for inst_pin, net in inst["pins"].items():
                    if inst_pin in SEQ_OUT:
                        output = new_name("net")
                        new_nets[output] = net
                        mapped[net] = output
                        record["pins"][inst_pin] = output
                record["clock"] = inst["pins"].get("CLK")
                record["pins"]["D"] = map_net(inst["pins"]["D"], None)
            return new_cells[name]["pins"][pin]

        # Clock roots of the added registers, by the port or gate behind them
        def clock_root(netlist, net):
            while net in netlist.driver:
                name, _ = netlist.driver[net]
                inst = netlist.instances[name]
                if GATE.match(inst["master"]):
                    return ("gate", name)
                inputs = [n for p, n in inst["pins"].items() if cells[inst["master"]]["pins"].get(p) == "input"]
                if len(inputs) != 1:
                    return ("cell", name)
                net = inputs[0]
            return ("port", net)

        # Endpoints are mapped first, then the added registers
        reconnect = []
        # A changed endpoint is first built as one gate on its old net, with an
        # old net or an added register as the other inputs; only where no such
        # gate gives the new function is its cone copied
        candidates = []
        for net, signature in old_value.items():
            if net in old.driver and not rare(signature) and candidate_cost(net, None) < 1e8:
                candidates.append((net, signature))
        added_state = {}
        for name in added_registers:
            inst = new.instances[name]
            for pin, net in inst["pins"].items():
                if pin in SEQ_OUT:
                    added_state[name] = (pin, new_value[net])

        def added_input(name, inverted):
            # The register's own output, or an inverter on it
            pin, _ = added_state[name]
            output = map_register(name, pin)
            if not inverted:
                return output
            key = ("inverter", name)
            if key not in mapped:
                cell = new_name("cell")
                net = new_name("net")
                new_cells[cell] = {"master": "INVx1_ASAP7_75t_R", "pins": {"A": output, "Y": net},
                                   "source": f"inverter on {name}"}
                new_nets[net] = f"inverse of {name}"
                mapped[key] = net
            return mapped[key]

        def add_gate(master, pins, source, anchor):
            cell = new_name("cell")
            output = new_name("net")
            pins = dict(pins)
            pins["Y"] = output
            new_cells[cell] = {"master": master, "pins": pins, "source": source, "anchor": anchor}
            new_nets[output] = source
            return output

        def absorbed_gate(signature, old_net, sink_inst, leaves, target):
            # Where the old net's driver feeds the endpoint alone, a gate of one
            # more input takes its place (INV to NOR2, AO22 to AO33, OA22 to
            # OA221), so that the late inputs cross one gate as before
            driver = old.driver.get(old_net)
            if driver is None or len(old.loads.get(old_net, [])) != 1:
                return None
            name_of_driver = driver[0]
            master = old.instances[name_of_driver]["master"]
            pins = old.instances[name_of_driver]["pins"]
            kind = re.match(r"^(INV|AO22|OA22)x", master)
            if not kind:
                return None
            base = old_value[old_net]
            found = []
            for name, inverted, leaf in leaves:
                for other, value in candidates:
                    if base & (value | leaf) == signature:
                        found.append((candidate_cost(other, target), other, name, inverted))
            if not found:
                return None
            _, other, name, inverted = min(found)
            source = f"gate in place of {name_of_driver}"
            if kind.group(1) == "INV":
                side = add_gate("NOR2x1_ASAP7_75t_R", {"A": other, "B": added_input(name, not inverted)},
                                f"side input for {old_net}", sink_inst)
                return add_gate("NOR2x1p5_ASAP7_75t_SL", {"A": pins["A"], "B": side}, source, sink_inst)
            side = add_gate("OR2x2_ASAP7_75t_R", {"A": other, "B": added_input(name, inverted)},
                            f"side input for {old_net}", sink_inst)
            if kind.group(1) == "AO22":
                return add_gate("AO33x2_ASAP7_75t_SL",
                                {"A1": pins["A1"], "A2": pins["A2"], "A3": side,
                                 "B1": pins["B1"], "B2": pins["B2"], "B3": side}, source, sink_inst)
            return add_gate("OA221x2_ASAP7_75t_SL",
                            {"A1": pins["A1"], "A2": pins["A2"], "B1": pins["B1"], "B2": pins["B2"], "C": side},
                            source, sink_inst)

        def local_gate(signature, old_net, target, sink_inst):
            base = old_value[old_net]
            leaves = []
            for name, (pin, value) in added_state.items():
                leaves.append((name, False, value))
                leaves.append((name, True, MASK ^ value))
            output = absorbed_gate(signature, old_net, sink_inst, leaves, target)
            if output is not None:
                return output
            forms = []
            for name, inverted, value in leaves:
                if base & value == signature:
                    forms.append(("AND2x2_ASAP7_75t_R", {"A": old_net}, {"B": (name, inverted)}, None))
                if base | value == signature:
                    forms.append(("OR2x2_ASAP7_75t_R", {"A": old_net}, {"B": (name, inverted)}, None))
            if not forms:
                for other, value in candidates:
                    if base & value == signature:
                        forms.append(("AND2x2_ASAP7_75t_R", {"A": old_net, "B": other}, {}, other))
                    elif base | value == signature:
                        forms.append(("OR2x2_ASAP7_75t_R", {"A": old_net, "B": other}, {}, other))
            if not forms:
                for name, inverted, leaf in leaves:
                    for other, value in candidates:
                        if base & (value | leaf) == signature:
                            forms.append(("OA21x2_ASAP7_75t_SL", {"B": old_net, "A1": other}, {"A2": (name, inverted)}, other))
                        elif base | (value & leaf) == signature:
                            forms.append(("AO21x1_ASAP7_75t_SL", {"B": old_net, "A1": other}, {"A2": (name, inverted)}, other))
            if not forms:
                return None
            form = min(forms, key=lambda item: (item[2] and any(v[1] for v in item[2].values()),
                                                candidate_cost(item[3], target) if item[3] else 0))
            master, old_pins, added_pins, _ = form
            pins = dict(old_pins)
            for pin, (name, inverted) in added_pins.items():
                pins[pin] = added_input(name, inverted)
            return add_gate(master, pins, f"gate on {old_net}", sink_inst)

        local = 0
        for kind, name, pin, net in changed:
            if kind == "port":
                sink_inst, sink_pin = port_sink(old, name)
            else:
                sink_inst, sink_pin = name, pin
            target = locations.get(sink_inst)
            signature = new_value[net]
            old_net = old.instances[sink_inst]["pins"][sink_pin]
            output = None
            label = f"{name}/{pin}" if pin else name
            if not rare(signature) and by_signature.get(signature) and label not in forced_copy:
                output = map_net(net, target)
            if output is None and label not in forced_copy:
                output = local_gate(signature, old_net, target, sink_inst)
                if output is not None:
                    local += 1
                    mapped[net] = output
            if output is None:
                output = map_net(net, target)
            reconnect.append((sink_inst, sink_pin, output))
        for name in added_registers:
            inst = new.instances[name]
            out_pin = next(pin for pin in inst["pins"] if pin in SEQ_OUT)
            map_register(name, out_pin)

        # Clock of each added register: the routed tree's leaf nets of the
        # registers on the same root are the candidates; the placement stage
        # takes the nearest
        peers_of = {}
        for name in added_registers:
            root = clock_root(new, new.instances[name]["pins"]["CLK"])
            peers = [other for other in sorted(old_registers & new_registers)
                     if clock_root(new, new.instances[other]["pins"]["CLK"]) == root]
            if not peers:
                fail(f"no routed register shares the clock of {name} ({root})")
            peers_of[name] = peers

        # Old cells left without a load, swept back from the pins that were
        # reconnected
        new_loads = defaultdict(int)
        for net, loads in old.loads.items():
            new_loads[net] = len(loads)
        lost = []
        for inst, pin, net in reconnect:
            old_net = old.instances[inst]["pins"].get(pin)
            new_loads[old_net] -= 1
            new_loads[net] += 1
            lost.append(old_net)
        for record in new_cells.values():
            directions = cells[record["master"]]["pins"]
            for pin, net in record["pins"].items():
                if directions.get(pin) == "input":
                    new_loads[net] += 1
        removed = []
        removed_set = set()
        outputs = set(old.outputs)
        while lost:
            net = lost.pop()
            if new_loads[net] > 0 or net in outputs or net not in old.driver:
                continue
            name = old.driver[net][0]
            inst = old.instances[name]
            if name in removed_set or inst["kind"] != "cell":
                continue
            master = inst["master"]
            if FLOP.match(master) or LATCH.match(master) or GATE.match(master):
                continue
            directions = cells[master]["pins"]
            driven = [n for pin, n in inst["pins"].items() if directions.get(pin) == "output"]
            if any(new_loads[n] > 0 or n in outputs for n in driven):
                continue
            removed.append(name)
            removed_set.add(name)
            for pin, n in inst["pins"].items():
                if directions.get(pin) == "input":
                    new_loads[n] -= 1
                    lost.append(n)
        dead_nets = sorted({net for name in removed for pin, net in old.instances[name]["pins"].items()
                            if new_loads[net] <= 0 and (net not in old.driver or old.driver[net][0] in removed_set)
                            and net not in outputs and net not in old.inputs})

        return locals()

    lines = []
    report = lines.append
    # A counterexample joins the patterns with neighbours that differ from it
    # in a few of its leaves, since the nets that agree with the new
    # function by chance tend to differ near the same point. An endpoint
    # whose one-gate form fails three rounds has its cone copied instead.
    extra = []
    forced_copy = set()
    misses = defaultdict(int)
    generator = random.Random(f"{args.seed}:counterexamples")
    for round_number in range(1, 21):
        state = attempt(extra, forced_copy)
        failures = prove_patch(state, cells, old, new, args.prove_seconds)
        print(f"round {round_number}: {len(state['reconnect'])} endpoints, {len(failures)} proofs failed")
        if not failures:
            break
        for label, pattern in failures:
            extra.append(pattern)
            keys = sorted(pattern, key=repr)
            for _ in range(31):
                variant = dict(pattern)
                for key in generator.sample(keys, min(len(keys), 3)):
                    variant[key] ^= 1
                extra.append(variant)
            misses[label] += 1
            if misses[label] >= 3:
                forced_copy.add(label)
    else:
        fail("the patch's proofs still fail after 20 rounds of counterexamples")
    proved_rounds = round_number
    new_cells = state["new_cells"]
    new_nets = state["new_nets"]
    reconnect = state["reconnect"]
    removed = state["removed"]
    dead_nets = state["dead_nets"]
    changed = state["changed"]
    added_registers = state["added_registers"]
    peers_of = state["peers_of"]
    local = state["local"]

    # Tcl for the database
    tcl = []
    emit = tcl.append
    emit("# Written by scripts/eco_patch.py from the netlists named below; do not edit")
    emit(f"# routed: {args.old}")
    emit(f"# changed: {args.new}")
    emit("set eco_block [ord::get_db_block]")
    emit("set eco_db [ord::get_db]")
    emit("set eco_added {}")
    emit("set eco_removed {}")
    emit("set eco_touched {}")
    emit("set eco_clock_peers {}")
    emit("set eco_anchor {}")
    for net in sorted(new_nets, key=lambda n: int(n.rsplit("_", 1)[1])):
        emit(f"odb::dbNet_create $eco_block {{{net}}}")
    for name, record in new_cells.items():
        emit(f"set inst [odb::dbInst_create $eco_block [$eco_db findMaster {record['master']}] {{{name}}}]")
        emit("lappend eco_added $inst")
        for pin, net in record["pins"].items():
            emit(f"[$inst findITerm {pin}] connect [eco_find_net {{{net}}}]")
        if record.get("anchor"):
            emit(f"dict set eco_anchor {{{name}}} {{{record['anchor']}}}")
        if record.get("register"):
            emit(f"dict set eco_clock_peers {{{name}}} {{{' '.join('{' + peer + '}' for peer in peers_of[name])}}}")
    for inst, pin, net in reconnect:
        old_net = old.instances[inst]["pins"].get(pin)
        emit(f"set iterm [[eco_find_inst {{{inst}}}] findITerm {pin}]")
        emit("$iterm disconnect")
        emit(f"$iterm connect [eco_find_net {{{net}}}]")
        emit(f"lappend eco_touched {{{old_net}}} {{{net}}}")
    for name in removed:
        emit(f"set inst [eco_find_inst {{{name}}}]")
        emit("lappend eco_removed [$inst getName]")
        for pin, net in old.instances[name]["pins"].items():
            if net not in dead_nets:
                emit(f"lappend eco_touched {{{net}}}")
        emit("odb::dbInst_destroy $inst")
    for net in dead_nets:
        emit(f"set net [eco_find_net {{{net}}}]")
        emit("if {$net ne \"NULL\"} { odb::dbNet_destroy $net }")
    for name, record in new_cells.items():
        for pin, net in record["pins"].items():
            emit(f"lappend eco_touched {{{net}}}")
    Path(args.tcl).write_text("\n".join(tcl) + "\n")

    # Report
    report("# Written by scripts/eco_patch.py; do not edit")
    report(f"patterns {WIDTH} ({len(extra)} from counterexamples), rare below {RARE_COUNT}")
    report(f"every changed endpoint and added register input proved equal to the new netlist's, "
           f"round {proved_rounds}")
    report(f"old cells {len(old.instances)}, new cells {len(new.instances)}")
    report(f"registers added {len(added_registers)}")
    for name in added_registers:
        report(f"  added register {name} ({len(peers_of[name])} routed registers share its clock)")
    report(f"endpoints changed {len(changed)}")
    for kind, name, pin, net in changed:
        report(f"  changed {kind} {name}{'/' + pin if pin else ''}")
    report(f"endpoints built as one gate on their old net {local}")
    report(f"cells added {len(new_cells)}")
    for name, record in new_cells.items():
        report(f"  add {name} {record['master']} from {record['source']}")
    report(f"cells removed {len(removed)}")
    for name in removed:
        report(f"  remove {name} {old.instances[name]['master']}")
    report(f"nets removed {len(dead_nets)}")
    report(f"pins reconnected {len(reconnect)}")
    for inst, pin, net in reconnect:
        report(f"  reconnect {inst}/{pin} to {net}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

def leaf_symbol(key):
    return "|k:" + repr(key).replace("|", "/") + "|"


def prove_patch(state, cells, old, new, seconds):
    # Each changed endpoint, and the input of each added register, is proved
    # equal as a function of the registers, ports and partition outputs, in
    # the patched netlist and in the new one. A failed proof returns its
    # counterexample, which the next round's patterns contain.
    new_cells = state["new_cells"]
    old_keys = state["old_keys"]
    new_keys = state["new_keys"]
    constants = state["constants"]
    patch_driver = {}
    for name, record in new_cells.items():
        directions = cells[record["master"]]["pins"]
        for pin, net in record["pins"].items():
            if directions.get(pin) == "output" or pin in SEQ_OUT:
                patch_driver[net] = (name, pin)

    def resolve(view, net):
        # ('leaf', key), ('const', text) or ('cell', master, pins, pin, view of the inputs)
        if net in ("1'b0", "1'h0"):
            return ("const", "false")
        if net in ("1'b1", "1'h1"):
            return ("const", "true")
        if view == "patch" and net in patch_driver:
            name, pin = patch_driver[net]
            record = new_cells[name]
            if record.get("register"):
                return ("leaf", ("state", name, pin))
            return ("cell", record["master"], record["pins"], pin, "patch")
        netlist, keys = (new, new_keys) if view == "new" else (old, old_keys)
        if net in keys:
            return ("leaf", keys[net])
        driver = netlist.driver.get(net)
        if driver is None:
            return ("const", "false")
        name, pin = driver
        inst = netlist.instances[name]
        return ("cell", inst["master"], inst["pins"], pin, view)

    def cone(view, root, defined, text, leaves):
        stack = [(view, root, False)]
        while stack:
            current_view, net, expanded = stack.pop()
            symbol_view = "new" if current_view == "new" else ("patch" if net in patch_driver and current_view == "patch" else "old")
            symbol = f"|{symbol_view}:{net}|"
            if symbol in defined and not expanded:
                continue
            kind = resolve(current_view, net)
            if kind[0] == "const":
                defined[symbol] = True
                text.append(f"(define-fun {symbol} () Bool {kind[1]})")
                continue
            if kind[0] == "leaf":
                defined[symbol] = True
                if kind[1] in constants:
                    text.append(f"(define-fun {symbol} () Bool {'true' if constants[kind[1]] else 'false'})")
                    continue
                leaf = leaf_symbol(kind[1])
                leaves[leaf] = kind[1]
                text.append(f"(define-fun {symbol} () Bool {leaf})")
                continue
            _, master, pins, pin, input_view = kind
            directions = cells[master]["pins"]
            inputs = {p: n for p, n in pins.items() if directions.get(p) == "input"}
            if not expanded:
                stack.append((current_view, net, True))
                for input_net in inputs.values():
                    stack.append((input_view, input_net, False))
                continue
            names = {}
            for input_pin in directions:
                if directions[input_pin] != "input":
                    continue
                input_net = inputs.get(input_pin)
                if input_net is None:
                    names[input_pin] = "false"
                    continue
                input_symbol_view = "new" if input_view == "new" else (
                    "patch" if input_net in patch_driver and input_view == "patch" else "old")
                names[input_pin] = f"|{input_symbol_view}:{input_net}|"
            defined[symbol] = True
            text.append(f"(define-fun {symbol} () Bool {cells[master]['functions'][pin].smt(names)})")
        return f"|{'new' if view == 'new' else ('patch' if root in patch_driver and view == 'patch' else 'old')}:{root}|"

    pairs = []
    for (kind, name, pin, new_net), (sink, sink_pin, output) in zip(state["changed"], state["reconnect"]):
        pairs.append((f"{name}/{pin}" if pin else name, new_net, output))
    for name, record in new_cells.items():
        if record.get("register"):
            pairs.append((f"{name}/D", new.instances[name]["pins"]["D"], record["pins"]["D"]))

    failures = []
    for label, new_net, patched_net in pairs:
        defined = {}
        text = []
        leaves = {}
        new_symbol = cone("new", new_net, defined, text, leaves)
        patched_symbol = cone("patch", patched_net, defined, text, leaves)
        declarations = [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)]
        query = "\n".join(declarations + text + [f"(assert (not (= {new_symbol} {patched_symbol})))", "(check-sat)"])
        if leaves:
            query += "\n(get-value (" + " ".join(sorted(leaves)) + "))"
        try:
            result = subprocess.run(["z3", "-in", f"-T:{seconds}"], input=query, capture_output=True,
                                    text=True, timeout=seconds + 30)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"proof of {label} could not run: {error}")
        answer = result.stdout.split("\n", 1)[0].strip()
        if answer == "unsat":
            continue
        if answer != "sat":
            fail(f"proof of {label} is undecided: {result.stdout.strip()[:200]} {result.stderr.strip()[:200]}")
        pattern = {}
        for symbol, value in re.findall(r"\((\|k:[^|]*\|)\s+(true|false)\)", result.stdout):
            pattern[leaves[symbol]] = 1 if value == "true" else 0
        if not pattern and leaves:
            fail(f"proof of {label} failed without a readable counterexample")
        print(f"  proof of {label} failed; its counterexample joins the patterns")
        failures.append((label, pattern))
    return failures


def port_sink(netlist, port):
    # The output's own port buffer stays, and its input takes the new function
    driver = netlist.driver.get(port)
    if driver is None:
        fail(f"output {port} has no driver in the routed netlist")
    name, _ = driver
    if not BUFFER.match(netlist.instances[name]["master"]):
        fail(f"output {port} has no port buffer in the routed netlist")
    return (name, "A")


if __name__ == "__main__":
    main()
