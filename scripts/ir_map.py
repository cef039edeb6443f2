#!/usr/bin/env python3
# ==========================================================================
# ir_map.py : IR-drop map of one rail as a PNG
# ==========================================================================
"""Usage: ir_map.py VOLTAGE_CSV RAIL SUPPLY_VOLTS WIDTH_UM HEIGHT_UM OUT_PNG

Reads the per-pin voltages that the sign-off command's IR check writes
(ir/NET.voltage.csv) and draws the worst drop in each 1 um square, from
blue (no drop) through green and yellow to red (the worst drop of the map).
A hardened partition is one load at the top, read at one point: it is
drawn as a 9 um square there, and its outline stays white.
"""

import csv
import struct
import sys
import zlib

SCALE = 2


def colour(fraction):
    stops = [(0.0, (20, 40, 160)), (0.35, (0, 170, 170)), (0.6, (60, 190, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def png(width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    path, rail, supply, width_um, height_um, out = sys.argv[1:]
    supply = float(supply)
    columns = int(float(width_um)) + 1
    lines = int(float(height_um)) + 1
    worst = [[None] * columns for _ in range(lines)]
    count = 0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            x = int(float(row["X location"]))
            y = int(float(row["Y location"]))
            if not (0 <= x < columns and 0 <= y < lines):
                sys.exit(f"ir_map: pin at ({x}, {y}) lies outside the die")
            size = 4 if row["Instance"].endswith(".u_way") else 0
            for line in range(max(0, y - size), min(lines, y + size + 1)):
                for column in range(max(0, x - size), min(columns, x + size + 1)):
                    if worst[line][column] is None or drop > worst[line][column]:
                        worst[line][column] = drop
            count += 1
    if count == 0:
        sys.exit(f"ir_map: no pin in {path}")
    peak = max(value for line in worst for value in line if value is not None)
    rows = []
    for y in reversed(range(lines)):
        row = []
        for x in range(columns):
            value = worst[y][x]
            rgb = (255, 255, 255) if value is None else colour(value / peak if peak > 0 else 0.0)
            row.extend(rgb * SCALE)
        rows.extend([row] * SCALE)
    with open(out, "wb") as handle:
        handle.write(png(columns * SCALE, lines * SCALE, rows))
    print(f"ir_map: {count} pins, worst {rail} drop {peak * 1000:.2f} mV "
          f"({100 * peak / (supply if supply > 0 else 1):.2f}% of {supply} V), {out}")


if __name__ == "__main__":
    main()
