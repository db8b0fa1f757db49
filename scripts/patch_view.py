#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHECK = re.compile(r"check (\S+) (rise|fall) (setup|hold) (\S+) (rise|fall) (-?[\d.]+)$")
OUTPUT = re.compile(r"output (\S+) (rise|fall) (\S+) (rise|fall) (-?[\d.]+) (-?[\d.]+)$")
PIN = re.compile(r'\s*pin\("?([^")]+)"?\)\s*\{')
RELATED = re.compile(r'related_pin\s*:\s*"([^"]+)"\s*;')
TIMING_TYPE = re.compile(r"timing_type\s*:\s*(\w+)\s*;")
CONSTRAINT = re.compile(r"(rise|fall)_constraint\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"\);", re.S)
CELL_TABLE = re.compile(r"(cell_(rise|fall)\(\w+\)\s*\{.*?values\()(.*?)(\);)", re.S)
NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?")


class PatchError(Exception):
    pass


def read_figures(path):
    checks, outputs = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip():
            continue
        if match := CHECK.match(line):
            port, transition, check, clock_pin, edge, value = match.groups()
            checks.setdefault((port, check, clock_pin, edge), {})[transition] = float(value)
        elif match := OUTPUT.match(line):
            port, transition, clock_pin, edge, latest, earliest = match.groups()
            if float(earliest) > float(latest):
                raise PatchError(f"{path}:{number}: earliest arrival after the latest")
            outputs.setdefault((port, clock_pin, edge), {})[transition] = (float(latest), float(earliest))
        else:
            raise PatchError(f"{path}:{number}: unparsed line: {line}")
    if not checks or not outputs:
        raise PatchError(f"{path} holds {len(checks)} input checks and {len(outputs)} output arrivals")
    return checks, outputs


def timing_groups(lines):
    """Yields ('line', text) for lines outside timing groups and ('timing', pin, text) for each group."""
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if match := PIN.match(line):
            pin = match[1]
        if not re.match(r"\s*timing\(\)\s*\{", line):
            yield ("line", line)
            index += 1
            continue
        depth = 0
        group = []
        while True:
            if index == len(lines):
                raise PatchError(f"timing group of pin {pin} is not closed")
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        yield ("timing", pin, "\n".join(group))


def derated_constraints(text, figures, where):
    def replace(match):
        transition, template, _ = match.groups()
        if template != "scalar":
            raise PatchError(f"{where}: {transition}_constraint has table {template}, not a scalar")
        if transition not in figures:
            raise PatchError(f"{where}: no derated figure for data {transition}")
        return f'{transition}_constraint(scalar) {{\n          values("{figures[transition]:.5f}");'

    result, count = CONSTRAINT.subn(replace, text)
    if count == 0:
        raise PatchError(f"{where}: no constraint in the group")
    return result


def earliest_arc(text, related, figures, where):
    def shift(match):
        head, transition, values, tail = match[1], match[2], match[3], match[4]
        if transition not in figures:
            raise PatchError(f"{where}: no arrival for an output {transition}")
        latest, earliest = figures[transition]
        spread = latest - earliest
        return head + NUMBER.sub(lambda number: f"{float(number[0]) - spread:.5f}", values) + tail

    result, count = CELL_TABLE.subn(shift, text)
    if count == 0:
        raise PatchError(f"{where}: no cell_rise or cell_fall table")
    # OpenSTA keeps one arc of a kind between two pins, so the earliest arc differs by a condition that
    # always holds while the clock pin switches. Min analysis then takes the smaller of the two arcs.
    kind = TIMING_TYPE.search(result)
    return result[:kind.end()] + f'\n        when : "{related}";' + result[kind.end():]


def mend_model(model, checks, outputs):
    lines = Path(model).read_text().splitlines()
    if not lines or not lines[0].startswith("library"):
        raise PatchError(f"{model} is not a Liberty library")
    used_checks, used_outputs = set(), set()
    result = []
    for item in timing_groups(lines):
        if item[0] == "line":
            result.append(item[1])
            continue
        _, pin, text = item
        related = RELATED.search(text)
        kind = TIMING_TYPE.search(text)
        if not related or not kind:
            result.append(text)
            continue
        if re.search(r"^\s*when\s*:", text, re.M):
            raise PatchError(f"{model}: pin {pin} already has a conditional arc, so the model was patched before")
        related, kind = related[1], kind[1]
        where = f"{model} pin {pin} {kind} {related}"
        if match := re.match(r"(setup|hold)_(rising|falling)$", kind):
            key = (pin, match[1], related, "rise" if match[2] == "rising" else "fall")
            if key not in checks:
                raise PatchError(f"{where}: no derated figure")
            used_checks.add(key)
            result.append(derated_constraints(text, checks[key], where))
        elif match := re.match(r"(rising|falling)_edge$", kind):
            key = (pin, related, "rise" if match[1] == "rising" else "fall")
            if key not in outputs:
                raise PatchError(f"{where}: no earliest arrival")
            used_outputs.add(key)
            result.append(text)
            result.append(earliest_arc(text, related, outputs[key], where))
        else:
            result.append(text)
    for figures, used, what in ((checks, used_checks, "input check"), (outputs, used_outputs, "output arrival")):
        left = sorted(set(figures) - used)
        if left:
            raise PatchError(f"{len(left)} {what}s have no arc in {model}, first {' '.join(left[0])}")
    return "\n".join(result) + "\n", len(used_checks), len(used_outputs)


def main():
    parser = argparse.ArgumentParser(description="Derated setup and hold and an earliest clock-to-output arc "
                                                 "for a timing model that write_timing_model wrote.")
    parser.add_argument("model", help="Liberty from write_timing_model")
    parser.add_argument("figures", help="figures that flow/common/abstract.tcl measured beside it")
    parser.add_argument("view", help="Liberty to write")
    args = parser.parse_args()
    try:
        checks, outputs = read_figures(args.figures)
        text, check_count, output_count = mend_model(args.model, checks, outputs)
    except (PatchError, OSError) as error:
        sys.exit(f"patch_view: {error}")
    Path(args.view).write_text(text)
    print(f"patch_view: {check_count} setup and hold arcs derated, {output_count} earliest clock-to-output arcs "
          f"added, {args.view}")


if __name__ == "__main__":
    main()
