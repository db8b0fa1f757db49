#!/usr/bin/env python3
import json
import re
import sys


def main():
    source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(source) as handle:
        modules = json.load(handle)["modules"]

    units = {}
    for name, data in modules.items():
        name = name.lstrip("\\")
        cells = data.get("num_cells_by_type", {})
        count = sum(n for cell, n in cells.items() if not cell.startswith("$") and not cell.lstrip("\\").startswith("rsfec_"))
        flops = sum(n for cell, n in cells.items() if re.match(r"(DFF|SDF)", cell))
        area = float(data.get("area", 0.0))
        if "$" in name:
            module, path = name.split("$", 1)
            parts = re.split(r"\.(?![^\[]*\])", path)[1:]
            depth = next((i for i, part in enumerate(parts) if part.startswith("u_")), len(parts) - 1) + 1
            unit = ".".join(parts[:depth])
            owner = module if len(parts) == depth else None
        else:
            # The top module's own area in the statistics includes its submodules, so only its cells count.
            module, unit, owner = name, "(top glue)", name
            area = 0.0
        entry = units.setdefault(unit, {"module": None, "cells": 0, "flops": 0, "area": 0.0})
        if owner and entry["module"] is None:
            entry["module"] = owner
        entry["cells"] += count
        entry["flops"] += flops
        entry["area"] += area

    if not units:
        raise SystemExit(f"no modules in {source}")
    total = {key: sum(entry[key] for entry in units.values()) for key in ("cells", "flops", "area")}
    lines = [f"{top}: cells per unit after mapping, before flattening (ties and port buffers not counted)", ""]
    lines.append(f"{'unit':<28} {'module':<24} {'cells':>8} {'flops':>7} {'area um2':>10}")
    for unit, entry in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        lines.append(f"{unit:<28} {entry['module'] or '':<24} {entry['cells']:>8} {entry['flops']:>7} {entry['area']:>10.1f}")
    lines.append(f"{'level total':<28} {top:<24} {total['cells']:>8} {total['flops']:>7} {total['area']:>10.1f}")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
