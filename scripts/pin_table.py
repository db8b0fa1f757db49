#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
RECT = re.compile(r"\+ LAYER (\w+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
DIRECTION = re.compile(r"\+ DIRECTION (\w+)")
USE = re.compile(r"\+ USE (\w+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
EDGES = ("south", "north", "west", "east", "over the die")


class TableError(Exception):
    pass


def orient(orientation, x, y):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


def read_pins(def_path):
    """Pins of a DEF: name, direction, use and absolute rectangles in um per port."""
    units = die = None
    pins, current, ports, in_pins = [], None, [], False
    with open(def_path) as handle:
        for line in handle:
            if units is None and (match := UNITS.match(line)):
                units = int(match[1])
            elif die is None and (match := DIEAREA.match(line)):
                die = tuple(int(value) for value in match.groups())
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                if match := PIN.match(line):
                    current = {"name": match[1], "direction": "", "use": "", "rects": []}
                    ports = []
                    pins.append(current)
                    line = match[3]
                if current is None:
                    continue
                if match := DIRECTION.search(line):
                    current["direction"] = match[1]
                if match := USE.search(line):
                    current["use"] = match[1]
                if "+ PORT" in line:
                    ports.append([])
                for match in RECT.finditer(line):
                    if not ports:
                        ports.append([])
                    ports[-1].append((match[1], *(int(value) for value in match.groups()[1:])))
                if match := PLACED.search(line):
                    x, y, orientation = int(match[1]), int(match[2]), match[3]
                    for layer, x1, y1, x2, y2 in (ports[-1] if ports else []):
                        corners = [orient(orientation, px, py) for px, py in ((x1, y1), (x2, y2))]
                        current["rects"].append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                                 x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
    if units is None or die is None or not in_pins:
        raise TableError(f"{def_path}: no UNITS, DIEAREA or PINS section")
    for pin in pins:
        if not pin["rects"]:
            raise TableError(f"{def_path}: pin {pin['name']} has no placed shape")
    return units, die, pins


def edge_of(rect, die):
    _, x1, y1, x2, y2 = rect
    left, bottom, right, top = die
    touches = [edge for edge, hit in (("south", y1 <= bottom), ("north", y2 >= top), ("west", x1 <= left),
                                      ("east", x2 >= right)) if hit]
    if len(touches) == 1:
        return touches[0]
    return "over the die"


def bus_name(name):
    match = BIT.match(name)
    return (match[1], int(match[2])) if match else (name, None)


def bit_ranges(bits):
    """Collapses bit numbers into high:low runs."""
    bits = sorted(bits)
    runs, start = [], bits[0]
    for previous, bit in zip(bits, bits[1:] + [None]):
        if bit != previous + 1:
            runs.append(f"{previous}:{start}" if previous != start else f"{start}")
            if bit is not None:
                start = bit
    return ",".join(reversed(runs))


def level_table(level, def_path, run):
    units, die, pins = read_pins(def_path)
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    groups = defaultdict(lambda: {"bits": [], "low": None, "high": None, "shapes": 0})
    placed = 0
    for pin in pins:
        edges = {edge_of(rect, die) for rect in pin["rects"]}
        edge = edges.pop() if len(edges) == 1 else "over the die"
        name, bit = bus_name(pin["name"])
        for layer in sorted({rect[0] for rect in pin["rects"]}):
            group = groups[(edge, layer, name)]
            group["bits"].append(bit)
            group["supply"] = pin["use"] in ("POWER", "GROUND")
            for rect in (r for r in pin["rects"] if r[0] == layer):
                group["shapes"] += 1
                along = (rect[1] + rect[3]) / 2 if edge in ("south", "north") else (rect[2] + rect[4]) / 2
                group["low"] = along if group["low"] is None else min(group["low"], along)
                group["high"] = along if group["high"] is None else max(group["high"], along)
        placed += 1

    lines = [
        f".. list-table:: Pins of ``{level}`` by edge and layer ({run}, die {width:.3f} x {height:.3f} um)",
        "   :header-rows: 1",
        "   :widths: 12 8 30 8 30",
        "",
        "   * - Edge",
        "     - Layer",
        "     - Pin or bus",
        "     - Pins",
        "     - Position (um)",
    ]
    axis = {"south": "x", "north": "x", "west": "y", "east": "y"}
    for (edge, layer, name), group in sorted(groups.items(), key=lambda item: (EDGES.index(item[0][0]), item[0][1],
                                                                                   item[1]["bits"] == [None], item[0][2])):
        bits = group["bits"]
        label = f"``{name}``" if bits == [None] else f"``{name}[{bit_ranges(bits)}]``"
        if group["supply"]:
            position = f"{group['shapes']} straps"
        elif edge not in axis:
            position = "-"
        elif group["low"] == group["high"]:
            position = f"{axis[edge]} {group['low'] / units:.3f}"
        else:
            position = f"{axis[edge]} {group['low'] / units:.3f} to {group['high'] / units:.3f}"
        lines += [f"   * - {edge}", f"     - {layer}", f"     - {label}", f"     - {len(bits)}", f"     - {position}"]
    if placed != len(pins):
        raise TableError(f"{def_path}: {placed} pins placed in the table, {len(pins)} in the DEF")
    return lines, len(pins)


def main():
    parser = argparse.ArgumentParser(description="Pins of each level by edge and layer, as a reStructuredText table.")
    parser.add_argument("out", help="table to write")
    parser.add_argument("levels", nargs="+", help="LEVEL=DEF[=RUN], e.g. rsfec_lane=build/rsfec_lane/9_final.def=r016")
    args = parser.parse_args()

    lines = [f".. Generated by scripts/pin_table.py from the DEF of {', '.join(item.split('=')[0] for item in args.levels)}.", ""]
    summary = []
    for item in args.levels:
        parts = item.split("=")
        if len(parts) not in (2, 3):
            raise TableError(f"unreadable level {item}, give LEVEL=DEF or LEVEL=DEF=RUN")
        level, def_path = parts[0], Path(parts[1])
        run = parts[2] if len(parts) == 3 and parts[2] else "unnamed run"
        if not def_path.is_file():
            raise TableError(f"{def_path} is missing")
        table, count = level_table(level, def_path, run)
        lines += table + [""]
        summary.append(f"{level} {count} pins")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"pin_table PASS {', '.join(summary)}, table {out}")


if __name__ == "__main__":
    try:
        main()
    except (TableError, OSError, ValueError, KeyError) as error:
        print(f"pin_table FAIL error: {error}")
        sys.exit(1)
