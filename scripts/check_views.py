#!/usr/bin/env python3
# ==========================================================================
# check_views.py : hand-off LEF and Liberty against the netlist
# ==========================================================================
"""usage: check_views.py LEVEL FOLDER

FOLDER holds LEVEL.v, LEVEL.lef and LEVEL_SS.lib, LEVEL_TT.lib and
LEVEL_FF.lib. A missing file or a line that cannot be read fails."""

import re
import sys
from pathlib import Path

# Nominal conditions of the kit's cell libraries at each corner
CORNERS = {
    "SS": (0.63, 100.0),
    "TT": (0.70, 25.0),
    "FF": (0.77, 0.0),
}
SLOW_TO_FAST = ("SS", "TT", "FF")


class ViewError(Exception):
    pass


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def clean_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def netlist_ports(path, level):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(level) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ViewError(f"no module {level} in {path}")
    header = {clean_name(name) for name in module.group(1).split(",") if name.strip()}

    ports = {}
    declared = set()
    for statement in module.group(2).split(";"):
        match = re.match(r"\s*(input|output|inout)\b\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$",
                         statement, re.S)
        if not match:
            continue
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = clean_name(name)
            if not re.fullmatch(r"[^\s\[\]]+", name):
                raise ViewError(f"unreadable port declaration in {path}: {statement.strip()[:80]}")
            declared.add(name)
            for bit in bits(name, None if msb is None else int(msb), None if lsb is None else int(lsb)):
                ports[bit] = direction
    if header != declared:
        undeclared = sorted(header - declared)[:5]
        raise ViewError(f"ports of {level} without a declaration in {path}: {' '.join(undeclared)}")
    if not ports:
        raise ViewError(f"module {level} in {path} has no ports")
    return ports


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

def lef_pins(path, level):
    pins = {}
    supplies = []
    macro = None
    pin = None
    direction = None
    use = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
        elif macro == level and words[0] == "PIN" and len(words) == 2:
            pin, direction, use = words[1], None, "SIGNAL"
        elif pin and words[0] == "DIRECTION":
            direction = words[1].lower()
        elif pin and words[0] == "USE":
            use = words[1].rstrip(";").upper()
        elif pin and words[:2] == ["END", pin]:
            if use in ("POWER", "GROUND"):
                supplies.append(pin)
            elif direction is None:
                raise ViewError(f"{path}:{number}: pin {pin} has no direction")
            else:
                pins[pin] = direction
            pin = None
        elif macro and words[:2] == ["END", macro]:
            macro = None
    if not pins:
        raise ViewError(f"no signal pin of macro {level} in {path}")
    return pins, supplies


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = []
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\\')


def liberty_tree(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = [token for token in TOKEN.findall(text) if token != "\\"]
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != value:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise ViewError(f"{path}: expected '{value}', found '{found}' at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        expect(")")
        return values

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value.append(unquote(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.children.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex.append((name, values))
            else:
                raise ViewError(f"{path}: unreadable statement at '{name} {tokens[position]}'")

    root = Group("root", [])
    body(root)
    if position != len(tokens):
        raise ViewError(f"{path}: unbalanced braces at token {position}")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def number(group, name, path):
    try:
        return float(group.attributes[name])
    except (KeyError, ValueError):
        raise ViewError(f"{path}: no number for {name}")


def liberty_cell(library, level, path):
    cells = [cell for cell in library.groups("cell") if cell.args == [level]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {level}")
    return cells[0]


def liberty_pins(library, cell, path):
    types = {}
    for group in library.groups("type"):
        types[group.args[0]] = (int(number(group, "bit_from", path)), int(number(group, "bit_to", path)))

    pins = {}
    for group in cell.children:
        if group.kind == "pin":
            for name in group.args:
                pins[name] = group.attributes.get("direction")
        elif group.kind == "bus":
            name = group.args[0]
            bus_type = group.attributes.get("bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}: bus {name} has no known bus_type")
            bus_bits = bits(name, *types[bus_type])
            for bit in bus_bits:
                pins[bit] = group.attributes.get("direction")
            for member in group.groups("pin"):
                match = re.fullmatch(re.escape(name) + r"\[(\d+)(?::(\d+))?\]", member.args[0])
                if not match:
                    raise ViewError(f"{path}: pin {member.args[0]} in bus {name}")
                first = int(match.group(1))
                last = int(match.group(2)) if match.group(2) else first
                for bit in bits(name, first, last):
                    if bit not in bus_bits:
                        raise ViewError(f"{path}: {bit} lies outside bus {name}")
                    pins[bit] = member.attributes.get("direction", pins[bit])
        elif group.kind == "bundle":
            raise ViewError(f"{path}: bundle {group.args[0]} is not read")
    missing = sorted(name for name, direction in pins.items() if direction is None)
    if missing:
        raise ViewError(f"{path}: pins without a direction: {' '.join(missing[:5])}")
    return pins


def clock_to_output(cell):
    arcs = {}
    for pin in cell.groups("pin") + [member for bus in cell.groups("bus") for member in bus.groups("pin")]:
        for index, timing in enumerate(pin.groups("timing")):
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            values = []
            for table in timing.children:
                if table.kind in ("cell_rise", "cell_fall"):
                    for name, arguments in table.complex:
                        if name == "values":
                            values += [float(value) for row in arguments for value in row.split(",")]
            if values:
                key = (pin.args[0], timing.attributes.get("related_pin"), timing.attributes["timing_type"], index)
                arcs[key] = sum(values) / len(values)
    return arcs


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def compare(ports, pins):
    problems = []
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(ports) & set(pins) if ports[name] != pins[name])
    for label, names in (("missing", missing), ("not in the netlist", extra), ("of another direction", turned)):
        if names:
            shown = " ".join(names[:4]) + (" ..." if len(names) > 4 else "")
            problems.append(f"{len(names)} {label} ({shown})")
    return problems


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    level, folder = sys.argv[1], Path(sys.argv[2])
    results = []

    def record(passed, item, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {level} {item}: {text}")

    def guarded(item, step):
        try:
            return step()
        except (ViewError, OSError, ValueError, IndexError) as error:
            record(False, item, str(error))
            return None

    # Netlist ports
    ports = guarded("netlist", lambda: netlist_ports(folder / f"{level}.v", level))
    if ports is not None:
        inputs = sum(1 for direction in ports.values() if direction == "input")
        record(True, "netlist", f"{len(ports)} port bits, {inputs} in, {len(ports) - inputs} out")

    # LEF pins
    lef = guarded("lef", lambda: lef_pins(folder / f"{level}.lef", level))
    if lef is not None and ports is not None:
        pins, supplies = lef
        problems = compare(ports, pins)
        text = "; ".join(problems) if problems else f"{len(pins)} pins equal the ports, supplies {' '.join(supplies)}"
        record(not problems, "lef", text)

    # Liberty pins and conditions, one view a corner
    arcs = {}
    for corner in SLOW_TO_FAST:
        item = f"lib {corner}"
        path = folder / f"{level}_{corner}.lib"
        library = guarded(item, lambda: liberty_tree(path))
        if library is None:
            continue
        cell = guarded(item, lambda: liberty_cell(library, level, path))
        if cell is None:
            continue
        pins = guarded(item, lambda: liberty_pins(library, cell, path))
        if pins is not None and ports is not None:
            problems = compare(ports, pins)
            record(not problems, f"{item} pins", "; ".join(problems) or f"{len(pins)} pins equal the ports")

        voltage = guarded(item, lambda: number(library, "nom_voltage", path))
        temperature = guarded(item, lambda: number(library, "nom_temperature", path))
        if voltage is not None and temperature is not None:
            expected_voltage, expected_temperature = CORNERS[corner]
            problems = []
            if library.args != [f"{level}_{corner}"]:
                problems.append(f"library named {' '.join(library.args)}")
            if abs(voltage - expected_voltage) > 1e-3 or abs(temperature - expected_temperature) > 1e-3:
                problems.append(f"{voltage:g} V and {temperature:g} C, not {expected_voltage:g} V and "
                                f"{expected_temperature:g} C")
            text = "; ".join(problems) or f"library {level}_{corner} at {voltage:g} V and {temperature:g} C"
            record(not problems, f"{item} corner", text)
        arcs[corner] = clock_to_output(cell)

    # Clock-to-output delays fall from SS to FF
    if len(arcs) == len(SLOW_TO_FAST):
        common = set.intersection(*(set(corner_arcs) for corner_arcs in arcs.values()))
        if not common:
            record(False, "delays", "no clock-to-output arc common to the three views")
        else:
            means = [sum(arcs[corner][key] for key in common) / len(common) for corner in SLOW_TO_FAST]
            ordered = means[0] > means[1] > means[2]
            figures = " > ".join(f"{corner} {mean:.1f}" for corner, mean in zip(SLOW_TO_FAST, means))
            if not ordered:
                figures = figures.replace(">", "vs")
            record(ordered, "delays", f"mean clock-to-output delay over {len(common)} arcs: {figures} ps")
    else:
        record(False, "delays", "not every corner's view could be read")

    failed = results.count(False)
    if failed:
        print(f"FAIL check_views {level}: {failed} of {len(results)} checks")
        sys.exit(1)
    print(f"PASS check_views {level}: {len(results)} checks")


if __name__ == "__main__":
    main()
