#!/usr/bin/env python3
# ==========================================================================
# check_views.py : hand-off LEF and Liberty against the netlist
# ==========================================================================
"""usage: check_views.py LEVEL FOLDER [--stil STIL MODEL PATTERNS]...

FOLDER holds LEVEL.v, LEVEL.lef, LEVEL_SS.lib, LEVEL_TT.lib and
LEVEL_FF.lib, and LEVEL_MODE_CORNER.sdc for every mode and corner. Each
STIL file is read back against its test model, its pattern file and the
netlist's ports. A missing file or a line that cannot be read fails."""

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
MODES = ("func", "shift", "capture", "bist")

# Commands of SDC and the plain Tcl that a timer reads it with
PLAIN_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock",
    "create_generated_clock", "current_design", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "group_path",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency",
    "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_hierarchy_separator", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_one", "set_logic_zero",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow",
    "set_max_transition", "set_min_capacitance", "set_min_delay", "set_min_pulse_width",
    "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_propagated_clock", "set_sense", "set_timing_derate", "set_units",
    "set", "expr", "list",
}
SOURCING_COMMANDS = {"source", "read_sdc"}
PORT_DELAY_COMMANDS = {"set_input_delay", "set_output_delay"}
PORT_DELAY_VALUES = {"-clock", "-reference_pin"}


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
# SDC
# --------------------------------------------------------------------------

VARIABLE = re.compile(r"\{([^}]*)\}|((?:::)?\w+(?:::\w+)*(?:\([^)]*\))?)")


class Word:
    def __init__(self):
        self.text = ""
        self.literal = True
        self.commands = []
        self.variables = []


def tcl_script(text, position=0, closing=None):
    commands = []
    words = []
    while position < len(text):
        char = text[position]
        if closing and char == closing:
            break
        if text.startswith("\\\n", position):
            position += 2
        elif char in " \t\r":
            position += 1
        elif char in "\n;":
            if words:
                commands.append(words)
                words = []
            position += 1
        elif char == "#" and not words:
            while position < len(text) and text[position] != "\n":
                position += 2 if text[position] == "\\" else 1
        else:
            word, position = tcl_word(text, position, closing)
            words.append(word)
    if words:
        commands.append(words)
    return commands, position


def tcl_word(text, position, closing):
    word = Word()
    if text.startswith("{*}", position) and position + 3 < len(text) and not text[position + 3].isspace():
        word, position = tcl_word(text, position + 3, closing)
        word.text = "{*}" + word.text
        word.literal = False
        return word, position
    if text[position] == "{":
        depth = 1
        start = position + 1
        position += 1
        while position < len(text) and depth:
            if text[position] == "\\":
                position += 2
                continue
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        if depth:
            raise ViewError("unbalanced braces")
        word.text = text[start:position - 1]
        return word, position

    quoted = text[position] == '"'
    position += quoted
    parts = []
    while position < len(text):
        char = text[position]
        if quoted and char == '"':
            position += 1
            break
        if not quoted and (char in " \t\r\n;" or char == closing):
            break
        if char == "\\":
            parts.append(text[position:position + 2])
            position += 2
        elif char == "[":
            nested, position = tcl_script(text, position + 1, "]")
            if position >= len(text):
                raise ViewError("unbalanced brackets")
            position += 1
            word.commands.extend(nested)
            word.literal = False
            parts.append("[...]")
        elif char == "$" and VARIABLE.match(text, position + 1):
            match = VARIABLE.match(text, position + 1)
            word.variables.append(match.group(1) or match.group(2))
            word.literal = False
            parts.append("$" + match.group(0))
            position = match.end()
        else:
            parts.append(char)
            position += 1
    word.text = "".join(parts)
    return word, position


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def every_command(commands):
    for command in commands:
        yield command
        for word in command:
            yield from every_command(word.commands)


def sdc_problems(path):
    commands, _ = tcl_script(path.read_text())
    if not commands:
        raise ViewError(f"{path} holds no command")
    problems = []
    delays = []
    for command in every_command(commands):
        name = command[0].text if command[0].literal else None
        for word in command:
            for variable in word.variables:
                match = re.fullmatch(r"(?:::)?env\((.*)\)", variable)
                if match or variable.lstrip(":") == "env":
                    problems.append(f"reads the environment variable {match.group(1) if match else 'array'}")
        if name is None:
            problems.append(f"calls a command named by substitution ({command[0].text})")
        elif name in SOURCING_COMMANDS:
            problems.append(f"sources {' '.join(word.text for word in command[1:])}")
        elif name not in PLAIN_COMMANDS:
            problems.append(f"calls {name}, which a plain timer lacks")
        if name in PORT_DELAY_COMMANDS:
            values = []
            arguments = iter(command[1:])
            for word in arguments:
                if word.text in PORT_DELAY_VALUES:
                    target = next(arguments, None)
                    if word.text == "-reference_pin":
                        problems.append(f"refers a port delay to pin {target.text if target else '(none)'}")
                elif not word.literal or not word.text.startswith("-") or is_number(word.text):
                    values.append(word)
            if values and values[0].literal and is_number(values[0].text):
                delays.append((name, float(values[0].text)))
            else:
                problems.append(f"has a port delay that is not a number ({values[0].text if values else 'none'})")
    return problems, delays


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
    stil_arguments = sys.argv[3:]
    if len(sys.argv) < 3 or len(stil_arguments) % 4 or stil_arguments[::4] != ["--stil"] * (len(stil_arguments) // 4):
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

    # SDC of each mode and corner: plain commands and port delays as numbers.
    # The mean clock arrival falls from SS to FF, so the input delays fall
    # and the output delays rise.
    for mode in MODES:
        delays = {}
        for corner in SLOW_TO_FAST:
            item = f"sdc {mode} {corner}"
            path = folder / f"{level}_{mode}_{corner}.sdc"
            found = guarded(item, lambda: sdc_problems(path))
            if found is None:
                continue
            problems, delays[corner] = found
            unique = list(dict.fromkeys(problems))
            record(not unique, item, "; ".join(unique) or f"{len(delays[corner])} port delays, all numbers, "
                                                          "plain commands only")
        if len(delays) != len(SLOW_TO_FAST):
            record(False, f"sdc {mode} delays", "not every corner's SDC could be read")
            continue
        for command, trend in (("set_input_delay", "fall"), ("set_output_delay", "rise")):
            series = {corner: [value for name, value in delays[corner] if name == command] for corner in SLOW_TO_FAST}
            item = f"sdc {mode} {command.split('_')[1]} delays"
            if len({len(values) for values in series.values()}) != 1 or not series["SS"]:
                counts = ", ".join(f"{corner} {len(series[corner])}" for corner in SLOW_TO_FAST)
                record(False, item, f"the corners hold different numbers of delays ({counts})")
                continue
            means = [sum(series[corner]) / len(series[corner]) for corner in SLOW_TO_FAST]
            ordered = means[0] > means[1] > means[2] if trend == "fall" else means[0] < means[1] < means[2]
            sign = ">" if trend == "fall" else "<"
            figures = f" {sign if ordered else 'vs'} ".join(f"{corner} {mean:.1f}"
                                                          for corner, mean in zip(SLOW_TO_FAST, means))
            record(ordered, item, f"mean over {len(series['SS'])} delays: {figures} ps")

    # STIL pattern files, read back with the check of dft/
    if stil_arguments:
        sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "dft"))
        import check_stil
        models = {}
        for start in range(0, len(stil_arguments), 4):
            path, model_path, patterns = stil_arguments[start + 1:start + 4]
            if model_path not in models:
                models[model_path] = guarded("stil model", lambda: check_stil.writer.Model(model_path))
            if models[model_path] is not None:
                for passed, item, text in check_stil.check(path, models[model_path], patterns, ports):
                    record(passed, item, text)

    failed = results.count(False)
    if failed:
        print(f"FAIL check_views {level}: {failed} of {len(results)} checks")
        sys.exit(1)
    print(f"PASS check_views {level}: {len(results)} checks")


if __name__ == "__main__":
    main()
