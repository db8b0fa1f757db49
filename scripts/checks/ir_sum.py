#!/usr/bin/env python3
import argparse
import json
import re
from pathlib import Path

from sessions import CheckError, finish, guarded

NAME = "ir_sum"
LIMIT_PCT = 3.0
DROP_TEXT = re.compile(r"(-?[\d.]+(?:e[-+]?\d+)?) % \(at most ([\d.]+(?:e[-+]?\d+)?)\)(?:, ([\d.]+(?:e[-+]?\d+)?) mV at (.*))?$")


def level_drops(path):
    """The drop on each rail (% of the supply, mV, where) and the figure ir_drop_pct of one sign-off report."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON ({error})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise CheckError(f"{path} has no figure ir_drop_pct (the ir check was not run or did not finish)")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    rails = {}
    for item in items:
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise CheckError(f"{path}: unparsed ir item {item['name']}: {item.get('text')!r}")
        millivolts = float(match[3]) if match[3] else None
        rails[rail] = {"pct": float(match[1]), "limit": float(match[2]), "mv": millivolts,
                       "where": match[4] or "", "status": item.get("status")}
    if not rails:
        raise CheckError(f"{path} has no drop item per rail")
    worst = max(entry["pct"] for entry in rails.values())
    if abs(worst - figure) > 1e-3 * max(1.0, figure):
        raise CheckError(f"{path}: ir_drop_pct {figure} is not the worst rail ({worst})")
    return {"name": report.get("name"), "verdict": report.get("verdict"), "figure": figure, "rails": rails}


def main():
    parser = argparse.ArgumentParser(description="Sum of the levels' static IR drop on each rail.")
    parser.add_argument("lane_report", help="report.json of a whole sign-off run of rsfec_lane")
    parser.add_argument("top_report", help="report.json of a whole sign-off run of rsfec_top")
    parser.add_argument("report", help="report to write")
    args = parser.parse_args()

    levels = {"rsfec_lane": level_drops(args.lane_report), "rsfec_top": level_drops(args.top_report)}
    for level, found in levels.items():
        if found["name"] != level:
            raise CheckError(f"the report for {level} is of {found['name']}")
    rails = sorted(levels["rsfec_lane"]["rails"])
    if rails != sorted(levels["rsfec_top"]["rails"]):
        raise CheckError(f"the levels have different rails: {rails} and {sorted(levels['rsfec_top']['rails'])}")

    lines = [
        "Static IR drop per rail, lane and top added, as a share of the supply",
        f"lane: {Path(args.lane_report).resolve()} ({levels['rsfec_lane']['verdict']})",
        f"top:  {Path(args.top_report).resolve()} ({levels['rsfec_top']['verdict']})",
        "",
        f"{'rail':6} {'lane %':>8} {'top %':>8} {'sum %':>8} {'sum mV':>8}",
    ]
    failures = []
    sums = {}
    for rail in rails:
        lane, top = levels["rsfec_lane"]["rails"][rail], levels["rsfec_top"]["rails"][rail]
        sums[rail] = lane["pct"] + top["pct"]
        millivolts = f"{lane['mv'] + top['mv']:8.2f}" if lane["mv"] is not None and top["mv"] is not None else f"{'-':>8}"
        lines.append(f"{rail:6} {lane['pct']:8.3f} {top['pct']:8.3f} {sums[rail]:8.3f} {millivolts}")
        if sums[rail] >= LIMIT_PCT:
            failures.append(f"{rail}: {sums[rail]:.3f}% of the supply")
    lines.append("")
    for level, found in levels.items():
        for rail in rails:
            entry = found["rails"][rail]
            lines.append(f"{level} {rail}: worst at {entry['where'] or '-'}, level limit {entry['limit']:g}% ({entry['status']})")
    lines.append(f"limit: the sum under {LIMIT_PCT:g}% on each rail")

    worst_rail = max(sums, key=sums.get)
    figure = f"worst sum {sums[worst_rail]:.3f}% on {worst_rail} (" + ", ".join(f"{rail} {sums[rail]:.3f}%" for rail in rails) + ")"
    lines.extend(f"miss: {failure}" for failure in failures)
    lines.append(f"{NAME} {'FAIL' if failures else 'PASS'} {figure}")
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    finish(NAME, not failures, figure)


if __name__ == "__main__":
    guarded(NAME, main)
