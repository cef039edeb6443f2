#!/usr/bin/env python3
# ============================================================================
# netlist.py : scan chains and registers of a routed netlist
# ============================================================================

import re
import sys
from pathlib import Path

CHAINS_PER_BLOCK = 8
PARTITION        = "uoc_way"

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
REGISTER = re.compile(r"^(?P<base>[^\[$]+(?:\[\d+\]\.[^\[$]+)*)(?:\[(?P<index>\d+)\])?\$_\w+_$")

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(?:R|L|SL)$")
BUFFER    = re.compile(r"^(?:BUFx\w+|HB\w+)_ASAP7_75t_(?:R|L|SL)$")
INVERTER  = re.compile(r"^INVx\w+_ASAP7_75t_(?:R|L|SL)$")
LATCH     = re.compile(r"^DLLx\d+_ASAP7_75t_(?:R|L|SL)$")


def fail(message):
    sys.exit(f"netlist: {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bus_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [plain(net.strip()) for net in text[1:-1].split(",")]
    return [plain(text)]


class Netlist:
    """Cells of one level that the chains pass through, and the partitions."""

    def __init__(self, path):
        self.path = Path(path)
        try:
            text = self.path.read_text()
        except OSError as error:
            fail(str(error))
        if not re.search(r"^module\s", text, re.M):
            fail(f"no module in {path}")
        self.cells = {}
        self.driver = {}
        self.macros = []
        self.partitions = []
        self.plain_flops = []
        for match in INSTANCE.finditer(text):
            kind, name, body = match.groups()
            if kind in ("module", "input", "output", "wire"):
                continue
            name = plain(name)
            pins = {pin: bus_nets(net) for pin, net in PIN.findall(body)}
            if SCAN_FLOP.match(kind) or LATCH.match(kind) or BUFFER.match(kind) or INVERTER.match(kind):
                self.cells[name] = (kind, pins)
                for pin in ("QN", "Q", "Y"):
                    if pin in pins:
                        self.driver[pins[pin][0]] = (name, pin, None)
            elif kind == PARTITION:
                self.partitions.append(name)
                self.cells[name] = (kind, pins)
                for position, net in enumerate(pins.get("scan_out", [])):
                    self.driver[net] = (name, "scan_out", CHAINS_PER_BLOCK - 1 - position)
            elif kind.startswith("fakeram7_"):
                self.macros.append((name, kind))
            elif kind.startswith("DFF"):
                self.plain_flops.append(name)
        if not any(SCAN_FLOP.match(kind) for kind, _ in self.cells.values()):
            fail(f"no scan flops in {path}")

    def scan_flops(self):
        return [name for name, (kind, _) in self.cells.items() if SCAN_FLOP.match(kind)]

    # Walks from scan_out[chain] back to scan_in. Each member is the flop name
    # and the parity from its stored value to the chain output; the result
    # also gives the parity from scan_in to the output.
    def chain(self, chain, partition=None):
        net = f"scan_out[{chain}]"
        parity = 0
        members = []
        for _ in range(1_000_000):
            if net.startswith("scan_in["):
                if net != f"scan_in[{chain}]":
                    fail(f"chain {chain} starts at {net}")
                return members[::-1], parity
            if net not in self.driver:
                fail(f"chain {chain}: net {net} has no driver on the chain path")
            name, pin, bit = self.driver[net]
            kind, pins = self.cells[name]
            if kind == PARTITION:
                inner, inner_parity = partition.chains[bit]
                prefix = f"{name}."
                members.extend((prefix + flop, flop_parity ^ parity) for flop, flop_parity in inner[::-1])
                parity ^= inner_parity
                net = pins["scan_in"][CHAINS_PER_BLOCK - 1 - bit]
            elif SCAN_FLOP.match(kind):
                parity ^= 1
                members.append((name, parity))
                net = pins["SI"][0]
            elif LATCH.match(kind):
                net = pins["D"][0]
            elif INVERTER.match(kind):
                parity ^= 1
                net = pins["A"][0]
            else:
                net = pins["A"][0]
        fail(f"chain {chain} does not end")


class Level:
    """Chains of a partition, or of the top with its partitions placed."""

    def __init__(self, path, partition=None):
        self.netlist = Netlist(path)
        self.partition = partition
        count = CHAINS_PER_BLOCK
        if partition is not None:
            count += CHAINS_PER_BLOCK * len(self.netlist.partitions)
        self.chains = [self.netlist.chain(chain, partition) for chain in range(count)]
        chained = sum(len(members) for members, _ in self.chains)
        expected = len(self.netlist.scan_flops())
        if partition is not None:
            expected += len(partition.netlist.scan_flops()) * len(self.netlist.partitions)
        if chained != expected:
            fail(f"{chained} flops on the chains of {path}, {expected} in the netlists")

    def flops(self):
        return [flop for members, _ in self.chains for flop, _ in members]

    def macros(self):
        found = list(self.netlist.macros)
        if self.partition is not None:
            for name in self.netlist.partitions:
                found.extend((f"{name}.{macro}", kind) for macro, kind in self.partition.netlist.macros)
        return found


def register(flop):
    match = REGISTER.match(flop)
    if not match:
        fail(f"flop {flop} has no register name")
    index = match.group("index")
    return match.group("base"), None if index is None else int(index)
