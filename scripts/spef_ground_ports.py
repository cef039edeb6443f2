#!/usr/bin/env python3
# ==========================================================================
# spef_ground_ports.py : partition SPEF with port-node couplings grounded
# ==========================================================================
"""usage: spef_ground_ports.py IN.spef OUT.spef

read_spef -path drops every coupling capacitor whose first node is a port
node and keeps that node's ground capacitor, so the nets at a partition's
pins lose wire load in flat timing. The copy written here moves each such
coupling onto the ground capacitor of its port node, so that every net
keeps its total. A section, keyword or capacitor line that cannot be read
fails, and so does a file without a D_NET."""

import sys
from pathlib import Path

HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
PROGRAM = "scripts/spef_ground_ports.py"


class SpefError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"{where}: '{text}' is not a capacitance") from None


# --------------------------------------------------------------------------
# One D_NET
# --------------------------------------------------------------------------

class Net:
    def __init__(self, line, line_number, names):
        fields = line.split()
        if len(fields) < 3:
            raise SpefError(f"line {line_number}: D_NET without a name and total")
        number(fields[2], f"line {line_number}")
        self.name = fields[1]
        self.line_number = line_number
        self.names = names
        self.head = [line]
        self.ports = set()
        self.grounds = {}
        self.couplings = []
        self.tail = []

    def node(self, name):
        return self.names.get(name, name)

    def add_conn(self, line, line_number):
        fields = line.split()
        if fields[0] == "*P" and len(fields) >= 3:
            self.ports.add(self.node(fields[1]))
        elif fields[0] != "*I" or len(fields) < 3:
            raise SpefError(f"line {line_number}: CONN entry '{line.strip()}' cannot be read")
        self.head.append(line)

    def add_cap(self, line, line_number):
        fields = line.split()
        where = f"line {line_number}"
        if len(fields) == 3:
            if fields[1] in self.grounds:
                raise SpefError(f"{where}: second ground capacitor on {fields[1]}")
            self.grounds[fields[1]] = [number(fields[2], where), fields[2]]
        elif len(fields) == 4:
            self.couplings.append((fields[1], fields[2], number(fields[3], where), fields[3]))
        else:
            raise SpefError(f"{where}: capacitor line '{line.strip()}' cannot be read")

    def total(self):
        return sum(value for value, _ in self.grounds.values()) + \
            sum(coupling[2] for coupling in self.couplings)

    def ground_port_couplings(self):
        before = self.total()
        kept = []
        moved = 0.0
        for coupling in self.couplings:
            first, _, value, _ = coupling
            if self.node(first) not in self.ports:
                kept.append(coupling)
                continue
            entry = self.grounds.setdefault(first, [0.0, None])
            entry[0] += value
            entry[1] = None
            moved += value
        count = len(self.couplings) - len(kept)
        self.couplings = kept
        if abs(self.total() - before) > 1e-6 * abs(before):
            raise SpefError(f"D_NET {self.name} (line {self.line_number}): total {before:g} "
                            f"became {self.total():g}")
        return count, moved, before

    def write(self, out):
        out.writelines(self.head)
        if self.grounds or self.couplings:
            out.write("*CAP\n")
        index = 0
        for node, (value, text) in self.grounds.items():
            index += 1
            out.write(f"{index} {node} {text or format(value, '.9g')}\n")
        for first, second, _, text in self.couplings:
            index += 1
            out.write(f"{index} {first} {second} {text}\n")
        out.writelines(self.tail)


# --------------------------------------------------------------------------
# Whole file
# --------------------------------------------------------------------------

def convert(source, target):
    names = {}
    nets = port_nets = moved = 0
    moved_cap = total_cap = 0.0
    section = "header"
    net = None
    with source.open() as spef, target.open("w") as out:
        for line_number, line in enumerate(spef, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                if net is None:
                    out.write(line)
                continue
            keyword = stripped.split()[0]

            if section == "header":
                if keyword == "*SPEF":
                    out.write(line)
                    out.write(f"// Written by {PROGRAM} from {source}, with every coupling\n")
                    out.write("// capacitor on a port node added to that node's ground capacitor\n")
                    continue
                if keyword == "*PROGRAM":
                    out.write(f'*PROGRAM "{PROGRAM}"\n')
                    continue
                if keyword in HEADER:
                    out.write(line)
                    continue
                section = "body"

            if net is None:
                if keyword in ("*NAME_MAP", "*PORTS"):
                    section = keyword
                    out.write(line)
                elif keyword == "*D_NET":
                    net = Net(line, line_number, names)
                    section = keyword
                elif section == "*NAME_MAP" and keyword[1:].isdigit() and len(stripped.split()) == 2:
                    names[keyword] = stripped.split()[1]
                    out.write(line)
                elif section == "*PORTS" and not keyword.startswith("*"):
                    out.write(line)
                else:
                    raise SpefError(f"line {line_number}: unknown section or line '{stripped[:60]}'")
                continue

            if keyword in ("*CONN", "*CAP"):
                section = keyword
                if keyword == "*CONN":
                    net.head.append(line)
            elif keyword in ("*RES", "*INDUC"):
                section = keyword
                net.tail.append(line)
            elif keyword == "*END":
                count, cap, before = net.ground_port_couplings()
                nets += 1
                port_nets += 1 if net.ports else 0
                moved += count
                moved_cap += cap
                total_cap += before
                net.tail.append(line)
                net.write(out)
                net = None
                section = "body"
            elif section == "*CONN":
                net.add_conn(line, line_number)
            elif section == "*CAP":
                net.add_cap(line, line_number)
            elif section in ("*RES", "*INDUC") and not keyword.startswith("*"):
                net.tail.append(line)
            else:
                raise SpefError(f"line {line_number}: unknown section or line '{stripped[:60]}' "
                                f"in D_NET {net.name}")

    if net is not None:
        raise SpefError(f"D_NET {net.name} (line {net.line_number}) has no *END")
    if nets == 0:
        raise SpefError(f"{source} holds no D_NET")
    return nets, port_nets, moved, moved_cap, total_cap


def main():
    if len(sys.argv) != 3:
        print(__doc__.splitlines()[0])
        sys.exit(2)
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        nets, port_nets, moved, moved_cap, total_cap = convert(source, target)
    except (OSError, SpefError) as error:
        target.unlink(missing_ok=True)
        print(f"FAIL spef_ground_ports: {error}")
        sys.exit(1)
    print(f"{target}: {nets} nets, {port_nets} at ports; {moved} coupling capacitors grounded on port "
          f"nodes ({moved_cap:.6g} in C_UNIT); total capacitance {total_cap:.6g} kept")


if __name__ == "__main__":
    main()
