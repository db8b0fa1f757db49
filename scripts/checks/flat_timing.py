#!/usr/bin/env python3
import argparse
import os
import re
import tomllib
from pathlib import Path

import lane_view
from sessions import ROOT, CheckError, existing, finish, guarded, kit_libraries, run_session

NAME = "flat_timing"
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
LANES = 4
SRAM = "fakeregfile_128x64"
TIMEOUT_S = 3 * 3600

# Clock targets through the hierarchy: mean arrival (ps) at the slow corner, where the trees are built to
# it, and skew (ps) at every corner. Clocks not listed are reported only. The core clock's mean is held
# within MEAN_TOLERANCE of its target. The lane clocks have no band: the receive and transmit port budgets
# count from LANE_CLOCK_PS after the clock port, so a lane tree's distance from it is taken as slack.
LANE_CLOCK_PS = 350.0
TARGETS = {"core_clk": (595.0, 100.0)}
TARGETS.update({f"{side}{lane}_clk": (LANE_CLOCK_PS, 80.0) for side in ("rx", "tx") for lane in range(LANES)})
BANDED = ("core_clk",)
MEAN_TOLERANCE = 0.05
MEAN_CORNER = "SS"

SLACK = re.compile(r"SLACK (setup|hold) \{([^}]*)\} (?:none|(-?[\d.]+) (-?[\d.]+) (\d+))$")
CLOCK = re.compile(r"(CLOCK|MACRO) (\S+) (\d+) (\d+)(?: (-?[\d.]+) (-?[\d.]+) (-?[\d.]+))?$")
OTHER = re.compile(r"OTHER_SINKS (\S+) (\d+) (\d+)$")
LANE = re.compile(r"LANE (\S+)$")
REFERENCE = re.compile(r"REFERENCE ([\d.]+)$")
PATH_PIN = re.compile(r"UNANNOTATED (setup|hold) \{([^}]*)\} (\S+)$")
UNANNOTATED = re.compile(r"Found (\d+) (unannotated|partially unannotated) drivers")


def parse(output, log):
    result = {"lanes": [], "slack": [], "clocks": {}, "macros": {}, "other": {}, "unannotated": {}, "path_pins": [],
              "reference": None, "done": False}
    patterns = {"SLACK": SLACK, "CLOCK": CLOCK, "MACRO": CLOCK, "OTHER_SINKS": OTHER, "LANE": LANE, "UNANNOTATED": PATH_PIN,
                "REFERENCE": REFERENCE}
    for line in output.splitlines():
        tag = line.split(" ", 1)[0]
        if tag in patterns:
            match = patterns[tag].match(line)
            if not match:
                raise CheckError(f"unparsed line in {log}: {line}")
            if tag == "LANE":
                result["lanes"].append(match[1])
            elif tag == "REFERENCE":
                result["reference"] = float(match[1])
            elif tag == "UNANNOTATED":
                result["path_pins"].append(f"{match[1]} {match[2]}: {match[3]}")
            elif tag == "SLACK":
                worst = None if match[3] is None else float(match[3])
                total = 0.0 if match[4] is None else float(match[4])
                failing = 0 if match[5] is None else int(match[5])
                result["slack"].append((match[1], match[2], worst, total, failing))
            elif tag in ("CLOCK", "MACRO"):
                entry = {"sinks": int(match[3]), "skipped": int(match[4])}
                if match[5] is not None:
                    entry.update(mean=float(match[5]), low=float(match[6]), high=float(match[7]))
                result["clocks" if tag == "CLOCK" else "macros"][match[2]] = entry
            else:
                result["other"][match[1]] = (int(match[2]), int(match[3]))
        elif line.startswith("Found ") and "unannotated" in line:
            match = UNANNOTATED.match(line)
            if not match:
                raise CheckError(f"unparsed line in {log}: {line}")
            result["unannotated"][match[2]] = int(match[1])
        elif line == "DONE":
            result["done"] = True
    if not result["done"]:
        raise CheckError(f"the session stopped early, see {log}")
    return result


def sign_off_views():
    """The lane's timing view at each corner, as the top's sign-off configuration names it."""
    config = ROOT / "signoff/rsfec_top.toml"
    with open(existing(config, "top sign-off configuration"), "rb") as file:
        macros = tomllib.load(file).get("macro", [])
    libraries = next((macro.get("lib", {}) for macro in macros if macro.get("name") == "rsfec_lane"), {})
    roles = {"SS": "slow", "FF": "fast"}
    missing = [role for role in roles.values() if role not in libraries]
    if missing:
        raise CheckError(f"{config} names no {', '.join(missing)} view of rsfec_lane")
    return {corner: ROOT / libraries[role] for corner, role in roles.items()}


def slack_table(result):
    lines = [f"  {'check':6} {'path group':16} {'WNS ps':>10} {'TNS ps':>14} {'failing':>8}"]
    for check, group, slack, total, failing in result["slack"]:
        if slack is None:
            lines.append(f"  {check:6} {group:16} {'-':>10} {'-':>14} {'-':>8}")
        else:
            lines.append(f"  {check:6} {group:16} {slack:10.1f} {total:14.1f} {failing:8d}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Flat timing of rsfec_top with its four lanes, and the clock trees through the hierarchy.")
    parser.add_argument("top", help="sign-off folder of rsfec_top (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("lane", help="sign-off folder of rsfec_lane")
    parser.add_argument("report", help="report to write")
    parser.add_argument("--kit", default=str(ROOT / "build/kit"))
    parser.add_argument("--sram-lib", default=f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7/lib/NLDM/{SRAM}.lib")
    parser.add_argument("--modes", default=",".join(MODES), help="for development only; a partial run fails")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB",
                        help="lane view to time the top with, in place of the one sign-off reads")
    parser.add_argument("--probe", action="append", default=[], metavar="PIN",
                        help="also report the paths through this lane pin, with the view and flat")
    args = parser.parse_args()

    report = Path(args.report).resolve()
    report.parent.mkdir(parents=True, exist_ok=True)
    top, lane = Path(args.top).resolve(), Path(args.lane).resolve()
    views = sign_off_views()
    for choice in args.view:
        corner, _, library = choice.partition("=")
        if corner not in CORNERS or not library:
            raise CheckError(f"--view {choice} is not CORNER=LIB with a corner of {', '.join(CORNERS)}")
        views[corner] = Path(library).resolve()
    files = {
        "top database": existing(top / "layout/final.odb", "top database"),
        "top netlist": existing(top / "layout/final.v", "top netlist"),
        "lane netlist": existing(lane / "layout/final.v", "lane netlist"),
        "SRAM Liberty": existing(args.sram_lib, "SRAM Liberty"),
    }
    for corner in CORNERS:
        files[f"top SPEF {corner}"] = existing(top / f"parasitics/{corner}.spef", "top SPEF")
        files[f"lane SPEF {corner}"] = existing(lane / f"parasitics/{corner}.spef", "lane SPEF")
        files[f"lane view {corner}"] = existing(views[corner], "lane view")
    modes = [mode for mode in args.modes.split(",") if mode]
    if any(mode not in MODES for mode in modes):
        raise CheckError(f"unknown mode in {args.modes}")

    lines = ["Flat timing of rsfec_top with the lane's netlist linked under each rsfec_lane instance", ""]
    lines += [f"{what}: {path}" for what, path in files.items()]
    lines += [
        "",
        "One sta session per mode and corner, with the top's SDC, propagated clocks and the SDC's own",
        "derates. Slack is reported per path group (the capture clock, or the kind of exception).",
        "func is read as in sign-off (SIGNOFF_MODE set). shift is read as the flow reads it, with scan_en",
        "clocked and not held at 1, so that the registers behind clock gates keep their clock in OpenSTA.",
        "Clock arrival is the mean of early and late arrival at each register's clock pin, from the clock port.",
        "Each mode and corner is timed a second time as sign-off times it, in openroad from the top's database",
        "with the lane's view and the flat run's settings, and every lane pin is compared between the two runs.",
        "",
    ]
    failures = []
    if modes != list(MODES):
        failures.append(f"only {', '.join(modes)} run")
    worst = {"setup": (float("inf"), ""), "hold": (float("inf"), "")}
    clock_rows = []
    port_rows = []
    for mode in modes:
        sdc = existing(ROOT / f"sdc/rsfec_top.{mode}.sdc", "SDC")
        for corner in CORNERS:
            kit_libraries(args.kit, corner)
            env = {
                "CHECK_CORNER": corner, "CHECK_KIT": args.kit, "CHECK_SRAM_LIB": files["SRAM Liberty"],
                "CHECK_SRAM": SRAM, "CHECK_TOP_NETLIST": files["top netlist"],
                "CHECK_LANE_NETLIST": files["lane netlist"], "CHECK_TOP_SPEF": files[f"top SPEF {corner}"],
                "CHECK_LANE_SPEF": files[f"lane SPEF {corner}"], "CHECK_SDC": sdc, "CHECK_MODE": mode,
                "SIGNOFF_CORNER": corner, "CHECK_LANE_CLOCK_PS": f"{LANE_CLOCK_PS:.1f}",
            }
            # In a sign-off session the shift SDC holds scan_en at 1, and OpenSTA then passes no clock edge
            # through the clock gates, so the gated registers would go untimed. Shift is therefore timed as
            # the flow times it, with scan_en as a clocked input.
            if mode == "func":
                env["SIGNOFF_MODE"] = mode
            if args.probe:
                env["CHECK_PROBE"] = " ".join(args.probe)
            log = report.parent / f"flat_timing.{mode}.{corner}.log"
            output, seconds, peak_mb = run_session("sta", ROOT / "scripts/checks/flat_timing.tcl", env, log, TIMEOUT_S)
            result = parse(output, log)
            where = f"{mode} {corner}"
            lines.append(f"{where}: {seconds / 60:.1f} min, peak {peak_mb / 1024:.1f} GB, log {log.name}")

            # The view run's slack is sign-off's own figure, so here it is only shown.
            view_env = dict(env, CHECK_LANE_VIEW=files[f"lane view {corner}"], CHECK_TOP_DB=files["top database"])
            view_log = report.parent / f"flat_timing.view.{mode}.{corner}.log"
            view_output, view_seconds, view_mb = run_session(
                "openroad", ROOT / "scripts/checks/flat_timing.tcl", view_env, view_log, TIMEOUT_S)
            view_result = parse(view_output, view_log)
            for label, session in (("flat", result), ("view", view_result)):
                if mode == "func" and session["reference"] != LANE_CLOCK_PS:
                    failures.append(f"{where}: the {label} run did not time the lane ports from {LANE_CLOCK_PS:.0f} ps")
            if len(view_result["lanes"]) != LANES:
                failures.append(f"{where}: {len(view_result['lanes'])} lane views placed, not {LANES}")
            rows, misses = lane_view.compare(where, lane_view.parse_ports(view_output, view_log),
                                             lane_view.parse_ports(output, log))
            port_rows += rows
            failures += misses
            lines.append(f"  with the lane's view: {view_seconds / 60:.1f} min, peak {view_mb / 1024:.1f} GB, "
                         f"log {view_log.name}")
            lines += ["  " + line for line in slack_table(view_result)]
            lines.append("  flat:")

            if len(result["lanes"]) != LANES:
                failures.append(f"{where}: {len(result['lanes'])} lanes linked, not {LANES}")
            unannotated = result["unannotated"]
            if "unannotated" not in unannotated:
                failures.append(f"{where}: no parasitic annotation summary")
            lines.append(f"  parasitics: {unannotated.get('unannotated', '?')} unannotated and "
                         f"{unannotated.get('partially unannotated', '?')} partly annotated drivers, "
                         "none may lie on a group's worst path")
            failures.extend(f"{where} {pin} has no parasitics on the worst path" for pin in result["path_pins"])

            if not result["slack"]:
                failures.append(f"{where}: no path group timed")
            lines += slack_table(result)
            for check, group, slack, total, failing in result["slack"]:
                if slack is None:
                    continue
                if slack < worst[check][0]:
                    worst[check] = (slack, f"{group} {where}")
                if slack < 0:
                    failures.append(f"{where} {check} {group}: WNS {slack:.1f} ps, TNS {total:.1f} ps, {failing} endpoints")
            for check in ("setup", "hold"):
                if not any(row[0] == check and row[2] is not None for row in result["slack"]):
                    failures.append(f"{where}: no {check} path found")

            if not result["clocks"]:
                failures.append(f"{where}: no clock arrival measured")
            for clock, entry in sorted(result["clocks"].items()):
                falling, latches = result["other"].get(clock, (0, 0))
                clock_rows.append((mode, corner, clock, entry, falling, latches, "registers"))
            for clock, entry in sorted(result["macros"].items()):
                clock_rows.append((mode, corner, clock, entry, 0, 0, f"{SRAM} pins"))
            lines.append("")

    lines.append("Clock arrival at the registers through the hierarchy (ps)")
    lines.append(f"  {'mode':5} {'corner':6} {'clock':9} {'sinks':>6} {'mean':>7} {'min':>7} {'max':>7} {'skew':>6}"
                 f"  {'target':>6} {'limit':>5}  note")
    for mode, corner, clock, entry, falling, latches, kind in clock_rows:
        if entry["sinks"] == 0:
            lines.append(f"  {mode:5} {corner:6} {clock:9} {0:6d}  no {kind} reached")
            if kind == "registers":
                failures.append(f"{mode} {corner} {clock}: reaches no register")
            continue
        skew = entry["high"] - entry["low"]
        target, limit = TARGETS.get(clock, (None, None)) if kind == "registers" and mode == "func" else (None, None)
        notes = [kind]
        if entry["skipped"]:
            notes.append(f"{entry['skipped']} without arrival")
            failures.append(f"{mode} {corner} {clock}: {entry['skipped']} {kind} without a clock arrival")
        if falling or latches:
            notes.append(f"{falling} on the falling edge and {latches} latches left out")
        if target is not None and corner == MEAN_CORNER:
            target_text = f"{target:.0f}"
            if clock in BANDED and abs(entry["mean"] - target) > MEAN_TOLERANCE * target:
                failures.append(f"{corner} {clock}: mean arrival {entry['mean']:.1f} ps against {target:.0f} ps +/- 5%")
            if clock not in BANDED:
                notes.append(f"{entry['mean'] - target:+.1f} ps against the port budgets' reference")
        else:
            target_text = "-"
        if limit is not None:
            limit_text = f"{limit:.0f}"
            if skew > limit:
                failures.append(f"{corner} {clock}: skew {skew:.1f} ps over {limit:.0f} ps")
        else:
            limit_text = "-"
        lines.append(f"  {mode:5} {corner:6} {clock:9} {entry['sinks']:6d} {entry['mean']:7.1f} {entry['low']:7.1f} "
                     f"{entry['high']:7.1f} {skew:6.1f}  {target_text:>6} {limit_text:>5}  {', '.join(notes)}")
    lines.append("")
    lines.append(f"The core clock's mean is held to its target within {MEAN_TOLERANCE:.0%} at {MEAN_CORNER}. The lane clocks'"
                 f" port budgets count from {LANE_CLOCK_PS:.0f} ps,")
    lines.append("so their distance from it is in the slack above. The skew limit holds at every corner.")

    port_rows.sort(key=lane_view.order([f"{mode} {corner}" for mode in modes for corner in CORNERS]))
    lines += ["", "Lane pins timed through the lane's view against flat timing (ps)"]
    lines += ["  " + line for line in lane_view.NOTES] + [""] + lane_view.table(port_rows)
    ports_off = sum(1 for failure in failures if re.match(r"\S+ \S+ (setup|hold) \S+: view and flat", failure))

    figure = (f"worst setup {worst['setup'][0]:.1f} ps ({worst['setup'][1]}), "
              f"worst hold {worst['hold'][0]:.1f} ps ({worst['hold'][1]}), "
              f"{ports_off} lane pin classes off their view by more than {lane_view.LIMIT_PS:.0f} ps in some mode and corner")
    if failures:
        figure += f", {len(failures)} misses"
    lines.extend(f"miss: {failure}" for failure in failures)
    lines.append(f"{NAME} {'FAIL' if failures else 'PASS'} {figure}")
    report.write_text("\n".join(lines) + "\n")
    for failure in failures:
        print(f"miss: {failure}")
    finish(NAME, not failures, figure)


if __name__ == "__main__":
    guarded(NAME, main)
