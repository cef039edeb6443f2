#!/usr/bin/env python3
# ============================================================================
# cells.py : kit cell models for every threshold flavor
# ============================================================================

import re
import sys
from pathlib import Path

# The kit ships models of the RVT cells alone. The LVT and SLVT cells have
# the same function, so each model is repeated under their names, and the
# primitives that every kit file repeats are kept once.
FLAVORS = ["R", "L", "SL"]
SKIPPED = {"dff.v"}

MODULE    = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\b")
PRIMITIVE = re.compile(r"^\s*primitive\s+(\w+)")


def split_units(text):
    units = []
    current = None
    for line in text.splitlines(keepends=True):
        if current is None:
            module = MODULE.match(line)
            primitive = PRIMITIVE.match(line)
            if module:
                current = ["module", module.group(1), [line]]
            elif primitive:
                current = ["primitive", primitive.group(1), [line]]
            continue
        current[2].append(line)
        end = "endmodule" if current[0] == "module" else "endprimitive"
        if line.strip().startswith(end):
            units.append((current[0], current[1], "".join(current[2])))
            current = None
    if current is not None:
        sys.exit(f"cells: unterminated {current[0]} {current[1]}")
    return units


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cells.py KIT_DIR OUT.v")
    kit = Path(sys.argv[1])
    files = sorted(path for path in kit.glob("*.v") if path.name not in SKIPPED)
    if not files:
        sys.exit(f"cells: no models in {kit}")

    primitives = {}
    modules = {}
    for path in files:
        for kind, name, text in split_units(path.read_text()):
            table = primitives if kind == "primitive" else modules
            table.setdefault(name, text)
    if "SDFHx1" not in modules or "altos_dff" not in primitives:
        sys.exit(f"cells: {kit} lacks the scan flop or its primitive")

    out = ["`timescale 1ns/10ps\n"]
    out.extend(primitives.values())
    for flavor in FLAVORS:
        for text in modules.values():
            out.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
    Path(sys.argv[2]).write_text("".join(out))
    print(f"cells: {len(modules)} cells in {len(FLAVORS)} flavors, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
