#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
LEVELS = ("rsfec_lane", "rsfec_top")

# The specification's mean insertion and skew limit of each level's own trees, from the level's clock pin
SPEC_CLOCKS = {
    ("rsfec_lane", "core_clk"): "400, 100",
    ("rsfec_lane", "rx_clk"): "340, 80",
    ("rsfec_lane", "tx_clk"): "340, 80",
    ("rsfec_lane", "scan_clk"): "-, 300",
    ("rsfec_top", "core_clk"): "595, 100",
    ("rsfec_top", "ring_clk"): "595, 300",
    ("rsfec_top", "scan_clk"): "-, 300",
}
FLOW_CLOCK = re.compile(r"^(\w+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+|-)\s+(\d+|-)$")
FLAT_CLOCK = re.compile(r"^  (func|shift)\s+(SS|TT|FF)\s+(\w+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)\s+(\S+)\s+(.*)$")
FLAT_NONE = re.compile(r"^  (func|shift)\s+(SS|TT|FF)\s+(\w+)\s+0\s+no (.*) reached$")
PORT_SKEW = re.compile(r"^(-?[\d.e-]+) ns \(at most ([\d.e-]+)\)")
IR_DROP = re.compile(r"^(-?[\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$")
CHAIN = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\S*)\s+(\d+) flops\s+first (\S+)\s+last (\S+)$")


class TableError(Exception):
    pass


def load_report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise TableError(f"{path} is missing")
    report = json.loads(path.read_text())
    for key in ("name", "verdict", "figures", "checks"):
        if key not in report:
            raise TableError(f"{path} has no {key}")
    return report


def check_items(report, check):
    items = report["checks"].get(check, {}).get("items")
    if not items:
        raise TableError(f"the {report['name']} run has no items in its {check} check")
    return {item["name"]: item for item in items}


def flow_clocks(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"{path} is missing")
    clocks = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("clock"):
        raise TableError(f"{path} has no header")
    for line in lines[1:]:
        match = FLOW_CLOCK.match(line)
        if not match:
            raise TableError(f"unparsed line in {path}: {line}")
        clocks[match[1]] = {"sinks": int(match[2]), "mean": float(match[3]), "skew": float(match[6]),
                            "target": match[7], "limit": match[8]}
    if not clocks:
        raise TableError(f"{path} lists no clock")
    return clocks


def flat_clocks(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"{path} is missing")
    text = path.read_text().splitlines()
    if "Clock arrival at the registers through the hierarchy (ps)" not in text:
        raise TableError(f"{path} has no clock arrival section")
    start = text.index("Clock arrival at the registers through the hierarchy (ps)")
    rows = {}
    for line in text[start + 2:]:
        if not line.startswith("  "):
            break
        if none := FLAT_NONE.match(line):
            if none[4] == "registers":
                rows[(none[1], none[2], none[3])] = None
            continue
        match = FLAT_CLOCK.match(line)
        if not match:
            raise TableError(f"unparsed line in {path}: {line}")
        if not match[11].startswith("registers"):
            continue
        rows[(match[1], match[2], match[3])] = {"mean": float(match[5]), "skew": float(match[8]),
                                               "target": match[9], "limit": match[10], "note": match[11]}
    verdict = text[-1] if text else ""
    if not verdict.startswith("flat_timing "):
        raise TableError(f"{path} has no verdict line")
    return rows, verdict


def clock_tables(reports, builds, runs, flat_path):
    lines = [
        f".. list-table:: Clock insertion inside each level, from the level's clock pin (ps; lane run {runs['rsfec_lane']}, "
        f"top run {runs['rsfec_top']})",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Clock",
        "     - Specification mean, skew",
        "     - Tree builder's aim",
        "     - Flow report SS mean, skew",
        *(f"     - Sign-off {corner} mean" for corner in CORNERS),
        "     - Sign-off port skew SS (limit)",
    ]
    for level in LEVELS:
        report = reports[level]
        figures = report["figures"]
        flow = flow_clocks(Path(builds[level]) / "reports/9_final.clocks.txt")
        items = check_items(report, "clocks")
        clocks = sorted({key.split("_clk_")[0].removeprefix("clock_arrival_") + "_clk"
                         for key in figures if key.startswith("clock_arrival_")})
        if not clocks:
            raise TableError(f"the {level} run has no clock arrival figure")
        for clock in clocks:
            mode = "shift" if clock == "scan_clk" else "func"
            means = []
            for corner in CORNERS:
                key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                if key not in figures:
                    raise TableError(f"the {level} run has no figure {key}")
                means.append(f"{figures[key] * 1000:.1f}")
            skew_item = items.get(f"port_skew/{mode}/SS/{clock}")
            if skew_item is None:
                skew = "-"
            else:
                match = PORT_SKEW.match(skew_item["text"])
                if not match:
                    raise TableError(f"unparsed port skew of {level} {clock}: {skew_item['text']}")
                skew = f"{float(match[1]) * 1000:.1f} ({float(match[2]) * 1000:.1f}), {skew_item['status']}"
            entry = flow.get(clock)
            aim = entry["target"] if entry else "-"
            measured = f"{entry['mean']:.1f}, {entry['skew']:.1f}" if entry else "-"
            lines += [f"   * - ``{level}``", f"     - ``{clock}`` ({mode})", f"     - {SPEC_CLOCKS.get((level, clock), '-')}",
                      f"     - {aim}", f"     - {measured}", *(f"     - {mean}" for mean in means), f"     - {skew}"]

    flat, verdict = flat_clocks(flat_path)
    lines += [
        "",
        f".. list-table:: Clock insertion through the hierarchy, from the top's clock port (ps; flat timing on the top "
        f"of run {runs['rsfec_top']} with the lane of run {runs['rsfec_lane']})",
        "   :header-rows: 1",
        "",
        "   * - Clock",
        "     - Target mean, skew",
        "     - SS mean, skew",
        "     - FF mean, skew",
    ]
    clocks = sorted({(mode, clock) for mode, _, clock in flat}, key=lambda item: (item[0] != "func", item[1]))
    for mode, clock in clocks:
        if (mode, "SS", clock) not in flat or (mode, "FF", clock) not in flat:
            raise TableError(f"flat timing lacks {clock} ({mode}) at SS or FF")
        slow, fast = flat[(mode, "SS", clock)], flat[(mode, "FF", clock)]
        target = "-"
        if slow and (slow["target"] != "-" or slow["limit"] != "-"):
            target = f"{slow['target']}, {slow['limit']}"
        lines += [f"   * - ``{clock}`` ({mode})", f"     - {target}",
                  *(f"     - {entry['mean']:.1f}, {entry['skew']:.1f}" if entry else "     - no register reached"
                    for entry in (slow, fast))]
    lines += ["", f"Flat timing verdict: ``{verdict}``."]
    return lines


def feed_pads(power_toml):
    """Feed points of the top's IR analysis per rail, and the bump pads they form."""
    data = tomllib.loads(Path(power_toml).read_text())
    sources = data.get("power", {}).get("sources", {})
    if not sources:
        raise TableError(f"{power_toml} has no power sources")
    pads = {}
    for rail, points in sources.items():
        # Points of one pad lie on neighbouring straps 5 um apart, 2 um apart along each strap, and pads
        # stand tens of microns apart, so points closer than 6 um in both axes share a pad.
        owner = list(range(len(points)))

        def root(index):
            while owner[index] != index:
                owner[index] = owner[owner[index]]
                index = owner[index]
            return index

        order = sorted(range(len(points)), key=lambda index: (points[index][1], points[index][2]))
        for position, first in enumerate(order):
            for second in order[position + 1:]:
                if points[second][1] - points[first][1] > 6:
                    break
                if abs(points[second][2] - points[first][2]) <= 6:
                    owner[root(first)] = root(second)
        count = len({root(index) for index in range(len(points))})
        layers = sorted({point[0] for point in points})
        pads[rail] = (len(points), count, layers)
    return pads


def supply_table(reports, runs, pin_defs, power_toml):
    lines = [
        f".. list-table:: Supplies and static IR drop (lane run {runs['rsfec_lane']}, top run {runs['rsfec_top']})",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Rail",
        "     - Supply pins",
        "     - Power (mW, TT)",
        "     - Drop, limit (% of 0.7 V)",
        "     - Drop (mV)",
        "     - Worst point",
    ]
    sums = {}
    for level in LEVELS:
        report = reports[level]
        items = check_items(report, "ir")
        straps = pin_defs[level]
        for rail in ("VDD", "VSS"):
            item = items.get(f"drop/{rail}")
            if item is None:
                raise TableError(f"the {level} run has no drop/{rail} item")
            match = IR_DROP.match(item["text"])
            if not match:
                raise TableError(f"unparsed IR item of {level} {rail}: {item['text']}")
            sums.setdefault(rail, [0.0, 0.0])
            sums[rail][0] += float(match[1])
            sums[rail][1] += float(match[3])
            layer, count = straps.get(rail, ("-", 0))
            lines += [f"   * - ``{level}``", f"     - {rail}", f"     - {layer}, {count} straps",
                      f"     - {report['figures']['power_mw']:.1f}", f"     - {float(match[1]):.3f}, {match[2]}",
                      f"     - {float(match[3]):.2f}", f"     - ``{match[4]}``"]
    for rail, (percent, millivolts) in sums.items():
        lines += ["   * - sum", f"     - {rail}", "     -", "     -", f"     - {percent:.3f}, under 3", f"     - {millivolts:.2f}",
                  "     -"]
    pads = feed_pads(power_toml)
    lines += ["", "Feed points of the top's IR analysis: " + ", ".join(
        f"{rail} {points} points on {', '.join(layers)} under {count} bump pads" for rail, (points, count, layers) in pads.items()) + "."]
    return lines


def supply_straps(def_path):
    """Layer and shape count of each supply pin in a DEF."""
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from pin_table import read_pins
    _, _, pins = read_pins(def_path)
    straps = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({rect[0] for rect in pin["rects"]})
            straps[pin["name"]] = ("/".join(layers), len(pin["rects"]))
    if not straps:
        raise TableError(f"{def_path} has no supply pin")
    return straps


def scan_table(builds, runs):
    lines = [
        f".. list-table:: Scan chains (lane run {runs['rsfec_lane']}, top run {runs['rsfec_top']})",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Chains",
        "     - Clock domain",
        "     - Column",
        "     - Flops per chain",
        "     - Flops",
    ]
    for level in LEVELS:
        path = Path(builds[level]) / "reports/scan_chains.txt"
        if not path.is_file():
            raise TableError(f"{path} is missing")
        groups = {}
        for line in path.read_text().splitlines():
            if not line.strip():
                continue
            match = CHAIN.match(line)
            if not match:
                raise TableError(f"unparsed line in {path}: {line}")
            group = groups.setdefault((match[2], match[3] or "-"), [])
            group.append((int(match[1]), int(match[4])))
        if not groups:
            raise TableError(f"{path} lists no chain")
        for (domain, column), chains in groups.items():
            numbers = [number for number, _ in chains]
            lengths = [length for _, length in chains]
            span = f"{min(numbers)}" if len(numbers) == 1 else f"{min(numbers)} to {max(numbers)}"
            size = f"{min(lengths)}" if min(lengths) == max(lengths) else f"{min(lengths)} to {max(lengths)}"
            lines += [f"   * - ``{level}``", f"     - {span}", f"     - {domain.replace('_clock', '_clk')}",
                      f"     - {column}", f"     - {size}", f"     - {sum(lengths)}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Clock, supply and scan tables of both levels for the integration notes.")
    parser.add_argument("out", help="folder for clocks.rst, supply.rst and scan.rst")
    parser.add_argument("--lane-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--lane-build", required=True, help="build folder of rsfec_lane (reports, 9_final.def)")
    parser.add_argument("--top-build", required=True)
    parser.add_argument("--flat-timing", required=True, help="report of scripts/checks/flat_timing.py")
    parser.add_argument("--power-sources", default="signoff/rsfec_top.power.toml")
    parser.add_argument("--lane-run", default="unnamed")
    parser.add_argument("--top-run", default="unnamed")
    args = parser.parse_args()

    runs = {"rsfec_lane": args.lane_run or "unnamed", "rsfec_top": args.top_run or "unnamed"}
    reports = {"rsfec_lane": load_report(args.lane_signoff), "rsfec_top": load_report(args.top_signoff)}
    for level, report in reports.items():
        if report["name"] != level:
            raise TableError(f"the sign-off folder given for {level} holds a run of {report['name']}")
    builds = {"rsfec_lane": args.lane_build, "rsfec_top": args.top_build}
    straps = {level: supply_straps(Path(builds[level]) / "9_final.def") for level in LEVELS}

    header = (f".. Generated by scripts/integration_tables.py from the sign-off runs and build reports of "
              f"rsfec_lane ({runs['rsfec_lane']}) and rsfec_top ({runs['rsfec_top']}).")
    tables = {
        "clocks.rst": clock_tables(reports, builds, runs, args.flat_timing),
        "supply.rst": supply_table(reports, runs, straps, args.power_sources),
        "scan.rst": scan_table(builds, runs),
    }
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, lines in tables.items():
        (out / name).write_text("\n".join([header, ""] + lines) + "\n")
    verdicts = ", ".join(f"{level} {report['verdict']}" for level, report in reports.items())
    print(f"integration_tables PASS {', '.join(tables)} in {out} (sign-off verdicts: {verdicts})")


if __name__ == "__main__":
    try:
        main()
    except (TableError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"integration_tables FAIL error: {error}")
        sys.exit(1)
