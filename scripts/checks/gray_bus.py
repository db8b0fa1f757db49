#!/usr/bin/env python3
import argparse
import os
import re
from pathlib import Path

from sessions import ROOT, CheckError, existing, finish, guarded, kit_libraries, run_session

NAME = "gray_bus"
SPREAD_LIMIT_PS = 250.0
DELAY_BOUND_PS = 800.0
CORNERS = ("SS", "TT", "FF")
LANES = 4
SRAM = "fakeregfile_128x64"
TIMEOUT_S = {"lane": 1800, "top": 3 * 3600}

# Gray-coded pointers of the elastic buffers. Each names its RTL module, the register that holds the Gray
# code and the synchronizer that takes it, and its place in the lane.
BUSES = [
    # name            module           register      sync instance             lane path               bits  crossing
    ("rx_write_gray", "rsfec_rx_fifo", "write_gray", "u_write_sync",           "u_frontend.u_rx_fifo", 4, "rx_clk -> core_clk"),
    ("rx_read_gray",  "rsfec_rx_fifo", "read_gray",  "u_read_sync",            "u_frontend.u_rx_fifo", 4, "core_clk -> rx_clk"),
    ("tx_write_gray", "rsfec_tx_fifo", "write_gray", "u_write_pointer_sync",   "u_tx_fifo",            4, "core_clk -> tx_clk"),
    ("tx_read_gray",  "rsfec_tx_fifo", "read_gray",  "u_read_pointer_sync",    "u_tx_fifo",            4, "tx_clk -> core_clk"),
]

# Synchronizers of more than one bit that carry no Gray code. Their bits are decoded one by one, so the
# spread between them does not matter.
INDEPENDENT_BITS = {
    ("rsfec_ring_node", "u_sync_request"): "snapshot and configuration request toggles, each compared alone",
    ("rsfec_ring_node", "u_sync_acknowledge"): "snapshot and configuration acknowledge toggles, each compared alone",
}

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
SYNC = re.compile(r"rsfec_sync\s*(#\s*\((?P<parameters>[^;]*?)\)\s*)?(?P<instance>\w+)\s*\((?P<ports>.*?)\);", re.S)
D_PORT = re.compile(r"\.d\s*\(\s*(?P<signal>[^)]*?)\s*\)")
WIDTH = re.compile(r"\.WIDTH\s*\(\s*([^)]+?)\s*\)")

FOUND = re.compile(r"FOUND (\S+) (\w+) (\d+) ([\d,]*)$")
CAPTURE = re.compile(r"CAPTURE (\S+) (\w+) (\d+) (\S+) (\S+)(?: (\d+))?$")
UNANNOTATED = re.compile(r"Found (\d+) (unannotated|partially unannotated) drivers")
PATH_PIN = re.compile(r"UNANNOTATED (\S+) (\w+) (\d+) (\S+)$")
BIT = re.compile(r"BIT (\S+) (\w+) (\d+) (\S+) (\S+) (\d+) ([01]) (-?[\d.]+) (-?[\d.]+)$")
LANE = re.compile(r"LANE (\S+)$")


def rtl_buses(rtl_folder):
    """Every multi-bit rsfec_sync in the RTL, as (module, instance, signal)."""
    found = []
    for path in sorted(Path(rtl_folder).glob("*.sv")):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        modules = [(match.start(), match[1]) for match in MODULE.finditer(text)]
        for match in SYNC.finditer(text):
            width = WIDTH.search(match["parameters"] or "")
            if width is None or width[1] == "1":
                continue
            owner = [name for start, name in modules if start < match.start()]
            port = D_PORT.search(match["ports"])
            if not owner or port is None:
                raise CheckError(f"unparsed rsfec_sync {match['instance']} in {path.name}")
            found.append((owner[-1], match["instance"], port["signal"]))
    return found


def check_coverage(rtl_folder):
    """Fails when the RTL has a Gray-coded synchronizer that BUSES leaves out, or BUSES names one it lacks."""
    problems = []
    listed = {(module, sync): register for _, module, register, sync, _, _, _ in BUSES}
    seen = set()
    for module, instance, signal in rtl_buses(rtl_folder):
        key = (module, instance)
        seen.add(key)
        if key in listed:
            if signal != listed[key]:
                problems.append(f"{module}.{instance} takes {signal}, not {listed[key]}")
        elif key not in INDEPENDENT_BITS:
            problems.append(f"{module}.{instance} synchronizes {signal} ({'Gray' if 'gray' in signal.lower() else 'several bits'}), "
                            "which the check does not measure")
    for key in listed:
        if key not in seen:
            problems.append(f"{key[0]}.{key[1]} is measured but not found in the RTL")
    return problems, len(seen)


def measure(level, corner, files, sdc, kit, work):
    kit_libraries(kit, corner)
    env = {
        "CHECK_LEVEL": level,
        "CHECK_CORNER": corner,
        "CHECK_KIT": kit,
        "CHECK_LANE_NETLIST": files["lane netlist"],
        "CHECK_LANE_SPEF": files[f"lane SPEF {corner}"],
        "CHECK_SDC": sdc,
        "CHECK_BUSES": " ".join(f"{name}:{path}:{register}" for name, _, register, _, path, _, _ in BUSES),
        # The SDC picks its corner role and sign-off settings from these.
        "SIGNOFF_MODE": "func",
        "SIGNOFF_CORNER": corner,
    }
    if level == "top":
        env.update({"CHECK_TOP_NETLIST": files["top netlist"], "CHECK_TOP_SPEF": files[f"top SPEF {corner}"],
                    "CHECK_SRAM_LIB": files["SRAM Liberty"]})
    log = work / f"gray_bus.{level}.{corner}.log"
    output, seconds, peak_mb = run_session("sta", ROOT / "scripts/checks/gray_bus.tcl", env, log, TIMEOUT_S[level])

    found, bits, problems, annotation, lanes = {}, {}, [], {}, []
    done = False
    patterns = {"FOUND": FOUND, "CAPTURE": CAPTURE, "UNANNOTATED": PATH_PIN, "BIT": BIT, "LANE": LANE}
    for line in output.splitlines():
        tag = line.split(" ", 1)[0]
        if line.startswith("Found ") and "unannotated" in line:
            match = UNANNOTATED.match(line)
            if not match:
                raise CheckError(f"unparsed line in {log}: {line}")
            annotation[match[2]] = int(match[1])
            continue
        if line == "DONE":
            done = True
            continue
        if tag not in patterns:
            continue
        match = patterns[tag].match(line)
        if not match:
            raise CheckError(f"unparsed line in {log}: {line}")
        if tag == "LANE":
            lanes.append(match[1])
        elif tag == "FOUND":
            found[(match[1], match[2])] = sorted(int(bit) for bit in match[4].split(",") if bit)
        elif tag == "CAPTURE":
            problems.append(f"{level} {corner} {match[1]} {match[2]} bit {match[3]}: no single synchronizer path from "
                            f"{match[4]} ({line})")
        elif tag == "UNANNOTATED":
            problems.append(f"{level} {corner} {match[1]} {match[2]} bit {match[3]}: {match[4]} has no parasitics")
        else:
            bits[(match[1], match[2], int(match[3]))] = {
                "launch": match[4], "capture": match[5], "capture_bit": int(match[6]),
                "bounded": match[7] == "1", "delay": float(match[8]), "slack": float(match[9]),
            }
    if not done:
        raise CheckError(f"the {level} {corner} session stopped early, see {log}")
    if "unannotated" not in annotation:
        raise CheckError(f"the {level} {corner} session gave no parasitic annotation summary, see {log}")
    return {"found": found, "bits": bits, "problems": problems, "annotation": annotation, "lanes": lanes,
            "seconds": seconds, "peak_mb": peak_mb, "log": log}


def run_files(folder, level):
    """Netlist and per-corner SPEF of one sign-off run folder. A missing corner is an error, never a skip."""
    folder = Path(folder).resolve()
    if not folder.is_dir():
        raise CheckError(f"sign-off folder {folder} of {level} is missing")
    files = {f"{level} netlist": existing(folder / "layout/final.v", f"{level} netlist")}
    for corner in CORNERS:
        spef = folder / f"parasitics/{corner}.spef"
        if not spef.is_file():
            raise CheckError(f"{level} has no {corner} parasitics: {spef} is missing (a sign-off run without that corner "
                             "cannot be measured)")
        files[f"{level} SPEF {corner}"] = existing(spef, f"{level} {corner} SPEF")
    return files


def rst_table(rows, runs, verdict, figure):
    source = f"lane run {runs['lane']}" + (f", top run {runs['top']}" if runs["top"] else ", top not measured")
    lines = [
        f".. Generated by scripts/checks/gray_bus.py ({source}).",
        "",
        f".. list-table:: Gray-coded buses, bit-to-bit spread and longest bit delay (ps), {source}",
        "   :header-rows: 1",
        "",
        "   * - Measured in",
        "     - Bus",
        "     - Crossing",
        *(f"     - {corner} spread, delay" for corner in CORNERS),
    ]
    for where, bus, crossing, figures in rows:
        lines += [f"   * - {where}", f"     - ``{bus}``", f"     - {crossing}"]
        for corner in CORNERS:
            entry = figures.get(corner)
            lines.append(f"     - {entry[0]:.1f}, {entry[1]:.1f}" if entry else "     - not measured")
    lines += [
        "",
        f"Limits: spread under {SPREAD_LIMIT_PS:.0f} ps, every bit under {DELAY_BOUND_PS:.0f} ps. Verdict: {verdict}, {figure}.",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Spread and delay of every Gray-coded bus, in the lane and through each lane of the top.")
    parser.add_argument("lane", help="sign-off folder of rsfec_lane (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("top", help="sign-off folder of rsfec_top")
    parser.add_argument("report", help="report to write; the table goes beside it with the suffix .rst")
    parser.add_argument("--lane-run", default=os.environ.get("RUN_rsfec_lane", "unnamed"), help="run name of the lane's figures")
    parser.add_argument("--top-run", default=os.environ.get("RUN_rsfec_top", "unnamed"), help="run name of the top's figures")
    parser.add_argument("--kit", default=str(ROOT / "build/kit"))
    parser.add_argument("--sram-lib", default=f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7/lib/NLDM/{SRAM}.lib")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--lane-only", action="store_true",
                        help="measure the lane alone, for a layout whose top is not built; the verdict says so")
    args = parser.parse_args()

    report = Path(args.report).resolve()
    report.parent.mkdir(parents=True, exist_ok=True)
    table = report.with_suffix(".rst")
    table.unlink(missing_ok=True)
    work = report.parent
    runs = {"lane": args.lane_run or "unnamed", "top": None if args.lane_only else args.top_run or "unnamed"}

    coverage, synchronizers = check_coverage(args.rtl)
    if coverage:
        raise CheckError("the RTL and the bus list disagree: " + "; ".join(coverage))
    levels = ("lane",) if args.lane_only else ("lane", "top")
    files = run_files(args.lane, "lane")
    if "top" in levels:
        files.update(run_files(args.top, "top"))
        files["SRAM Liberty"] = existing(args.sram_lib, "SRAM Liberty")
    sdc = {"lane": existing(ROOT / "sdc/rsfec_lane.func.sdc", "SDC"), "top": existing(ROOT / "sdc/rsfec_top.func.sdc", "SDC")}

    lines = [
        "Gray-coded buses of the elastic buffers, launching clock pin to the synchronizer's first D pin",
        f"RTL: {synchronizers} multi-bit synchronizers, {len(BUSES)} Gray-coded buses per lane; "
        f"{', '.join(f'{module}.{instance} not Gray ({reason})' for (module, instance), reason in INDEPENDENT_BITS.items())}",
        *(f"{what}: {path}" for what, path in files.items()),
        f"SDC: {sdc['lane']} (lane), {sdc['top']} (top, with the lane's crossing bounds)",
        f"runs: lane {runs['lane']}, top {runs['top'] or 'not measured'}",
        "Delays are the late arrivals with the SDC's derates and without clock latency, as the crossing's",
        "set_max_delay -ignore_clock_latency counts them. The spread is the largest minus the smallest bit delay",
        f"of one bus at one corner, limit under {SPREAD_LIMIT_PS:.0f} ps, and each bit's delay must stay under "
        f"{DELAY_BOUND_PS:.0f} ps.",
        "",
    ]
    failures = []
    worst_spread = (-1.0, "")
    worst_delay = (-1.0, "")
    rows = {}
    for level in levels:
        for corner in CORNERS:
            result = measure(level, corner, {key: str(value) for key, value in files.items()}, str(sdc[level]),
                             args.kit, work)
            failures.extend(result["problems"])
            scopes = ["lane"] if level == "lane" else result["lanes"]
            if level == "top" and len(scopes) != LANES:
                failures.append(f"top {corner}: {len(scopes)} lanes linked, not {LANES}")
            lines.append(f"{level} {corner}: sta session {result['seconds']:.0f} s, peak {result['peak_mb']:.0f} MB, "
                         f"log {result['log'].name}")
            lines.append(f"  parasitics: {result['annotation']['unannotated']} unannotated and "
                         f"{result['annotation'].get('partially unannotated', 0)} partly annotated drivers, "
                         "none may lie on a bus path")
            lines.append(f"  {'scope':8} {'bus':14} {'bit':>3}  {'delay ps':>9} {'slack ps':>9}  launch -> capture")
            for scope in scopes:
                where = f"rsfec_lane ({runs['lane']})" if level == "lane" else f"{scope} in rsfec_top ({runs['top']})"
                for bus, module, register, _, path, width, crossing in BUSES:
                    expected = list(range(width))
                    seen = result["found"].get((scope, bus))
                    label = f"{level} {corner} {scope} {bus}"
                    row = rows.setdefault((where, bus), {"crossing": crossing, "figures": {}})
                    if seen is None:
                        failures.append(f"{label}: the session did not look for it")
                        continue
                    if seen != expected:
                        failures.append(f"{label}: found bits {seen} of {path}.{register}, the RTL has {width}")
                    delays = []
                    for bit in expected:
                        entry = result["bits"].get((scope, bus, bit))
                        if entry is None:
                            failures.append(f"{label} bit {bit}: not timed")
                            continue
                        if entry["capture_bit"] != bit:
                            failures.append(f"{label} bit {bit} is captured by {entry['capture']}")
                        if not entry["bounded"]:
                            failures.append(f"{label} bit {bit}: the path has no set_max_delay, so its delay holds clock latency")
                        delays.append(entry["delay"])
                        lines.append(f"  {scope:8} {bus:14} {bit:>3}  {entry['delay']:9.1f} {entry['slack']:9.1f}  "
                                     f"{entry['launch']} -> {entry['capture']}")
                        if entry["delay"] >= DELAY_BOUND_PS:
                            failures.append(f"{label} bit {bit}: delay {entry['delay']:.1f} ps")
                        if entry["delay"] > worst_delay[0]:
                            worst_delay = (entry["delay"], f"{bus} {scope} {corner}")
                    if len(delays) != width:
                        continue
                    spread = max(delays) - min(delays)
                    lines.append(f"  {scope:8} {bus:14} spread {spread:.1f} ps, delay {min(delays):.1f} to {max(delays):.1f} ps "
                                 f"({crossing})")
                    row["figures"][corner] = (spread, max(delays))
                    if spread >= SPREAD_LIMIT_PS:
                        failures.append(f"{label}: spread {spread:.1f} ps")
                    if spread > worst_spread[0]:
                        worst_spread = (spread, f"{bus} {scope} {corner}")
            lines.append("")

    expected_rows = len(BUSES) * (1 + (LANES if "top" in levels else 0))
    complete = [key for key, row in rows.items() if len(row["figures"]) == len(CORNERS)]
    if len(complete) != expected_rows:
        failures.append(f"{len(complete)} of {expected_rows} buses measured at every corner")
    if worst_spread[0] < 0:
        failures.append("no bus was measured")
    figure = (f"worst spread {worst_spread[0]:.1f} ps ({worst_spread[1]}), "
              f"worst delay {worst_delay[0]:.1f} ps ({worst_delay[1]}), {len(complete)} buses at {'/'.join(CORNERS)}")
    if args.lane_only:
        figure += ", lane only (the top was not measured)"
    if failures:
        figure += f", {len(failures)} misses"
    verdict = "FAIL" if failures else "PASS"
    lines.extend(f"miss: {failure}" for failure in failures)
    lines.append(f"{NAME} {verdict} {figure}")
    report.write_text("\n".join(lines) + "\n")
    table.write_text(rst_table([(where, bus, row["crossing"], row["figures"]) for (where, bus), row in rows.items()],
                               runs, verdict, figure))
    for failure in failures:
        print(f"miss: {failure}")
    print(f"table: {table}")
    finish(NAME, not failures, figure)


if __name__ == "__main__":
    guarded(NAME, main)
