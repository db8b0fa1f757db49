#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from sessions import ROOT, CheckError, existing, finish, guarded, kit_libraries, run_session

NAME = "gray_bus"
SPREAD_LIMIT_PS = 250.0
DELAY_BOUND_PS = 800.0
CORNERS = ("SS", "FF")
TIMEOUT_S = 1800

# Gray-coded pointers of the elastic buffers, with the widths of the RTL (rsfec_rx_fifo and rsfec_tx_fifo)
BUSES = [
    # name            buffer                  register      bits  launch -> capture
    ("rx_write_gray", "u_frontend.u_rx_fifo", "write_gray", 4, "rx_clk -> core_clk"),
    ("rx_read_gray", "u_frontend.u_rx_fifo", "read_gray", 4, "core_clk -> rx_clk"),
    ("tx_write_gray", "u_tx_fifo", "write_gray", 4, "core_clk -> tx_clk"),
    ("tx_read_gray", "u_tx_fifo", "read_gray", 4, "tx_clk -> core_clk"),
]

FOUND = re.compile(r"FOUND (\w+) (\d+) ([\d,]*)$")
CAPTURE = re.compile(r"CAPTURE (\w+) (\d+) (\S+) (\S+)(?: (\d+))?$")
UNANNOTATED = re.compile(r"Found (\d+) (unannotated|partially unannotated) drivers")
BIT = re.compile(r"BIT (\w+) (\d+) (\S+) (\S+) (\d+) ([01]) (-?[\d.]+) (-?[\d.]+)$")


def measure(corner, netlist, spef, sdc, kit, work):
    kit_libraries(kit, corner)
    env = {
        "CHECK_CORNER": corner,
        "CHECK_KIT": kit,
        "CHECK_NETLIST": netlist,
        "CHECK_SPEF": spef,
        "CHECK_SDC": sdc,
        "CHECK_BUSES": " ".join(f"{name}:{buffer}:{register}" for name, buffer, register, _, _ in BUSES),
        # The SDC picks its corner role and sign-off settings from these.
        "SIGNOFF_MODE": "func",
        "SIGNOFF_CORNER": corner,
    }
    log = work / f"gray_bus.{corner}.log"
    output, seconds, peak_mb = run_session("sta", ROOT / "scripts/checks/gray_bus.tcl", env, log, TIMEOUT_S)

    found, bits, problems, annotation = {}, {}, [], {}
    done = False
    for line in output.splitlines():
        tag = line.split(" ", 1)[0]
        if line.startswith("Found ") and "unannotated" in line:
            match = UNANNOTATED.match(line)
            if not match:
                raise CheckError(f"unparsed line in {log}: {line}")
            annotation[match[2]] = int(match[1])
        elif tag == "UNANNOTATED":
            match = re.match(r"UNANNOTATED (\w+) (\d+) (\S+)$", line)
            if not match:
                raise CheckError(f"unparsed line in {log}: {line}")
            problems.append(f"{corner} {match[1]} bit {match[2]}: {match[3]} has no parasitics")
        elif tag == "FOUND":
            match = FOUND.match(line)
            if not match:
                raise CheckError(f"unparsed line in {log}: {line}")
            found[match[1]] = sorted(int(bit) for bit in match[3].split(",") if bit)
        elif tag == "CAPTURE":
            match = CAPTURE.match(line)
            if not match:
                raise CheckError(f"unparsed line in {log}: {line}")
            problems.append(f"{corner} {match[1]} bit {match[2]}: no single synchronizer path from {match[3]} ({line})")
        elif tag == "BIT":
            match = BIT.match(line)
            if not match:
                raise CheckError(f"unparsed line in {log}: {line}")
            bus, bit = match[1], int(match[2])
            bits[(bus, bit)] = {
                "launch": match[3], "capture": match[4], "capture_bit": int(match[5]),
                "bounded": match[6] == "1", "delay": float(match[7]), "slack": float(match[8]),
            }
        elif tag == "DONE":
            done = True
    if not done:
        raise CheckError(f"the {corner} session stopped early, see {log}")
    if "unannotated" not in annotation:
        raise CheckError(f"the {corner} session gave no parasitic annotation summary, see {log}")
    return found, bits, problems, annotation, seconds, peak_mb


def main():
    parser = argparse.ArgumentParser(description="Spread and delay of the lane's Gray-coded buses from routed parasitics.")
    parser.add_argument("netlist", help="final netlist of rsfec_lane")
    parser.add_argument("spef_ss", help="SPEF of the slow corner")
    parser.add_argument("spef_ff", help="SPEF of the fast corner")
    parser.add_argument("report", help="report to write")
    parser.add_argument("--sdc", default=str(ROOT / "sdc/rsfec_lane.func.sdc"))
    parser.add_argument("--kit", default=str(ROOT / "build/kit"))
    args = parser.parse_args()

    report = Path(args.report).resolve()
    report.parent.mkdir(parents=True, exist_ok=True)
    work = report.parent

    netlist = existing(args.netlist, "netlist")
    spefs = {"SS": existing(args.spef_ss, "SPEF"), "FF": existing(args.spef_ff, "SPEF")}
    sdc = existing(args.sdc, "SDC")

    lines = [
        "Gray-coded buses of the elastic buffers, launching clock pin to the synchronizer's first D pin",
        f"netlist: {netlist}",
        *(f"SPEF {corner}: {spefs[corner]}" for corner in CORNERS),
        f"SDC: {sdc}",
        "Delays are the late arrivals with the SDC's derates and without clock latency, as the crossing's",
        "set_max_delay -ignore_clock_latency counts them. The spread is the largest minus the smallest bit delay",
        f"of one bus at one corner, limit under {SPREAD_LIMIT_PS:.0f} ps, and each bit's delay must stay under",
        f"{DELAY_BOUND_PS:.0f} ps.",
        "",
    ]
    failures = []
    worst_spread = (-1.0, "", "")
    worst_delay = (-1.0, "", "")
    for corner in CORNERS:
        found, bits, problems, annotation, seconds, peak_mb = measure(corner, str(netlist), str(spefs[corner]),
                                                                      str(sdc), args.kit, work)
        failures.extend(problems)
        lines.append(f"{corner}: sta session {seconds:.0f} s, peak {peak_mb:.0f} MB")
        lines.append(f"  parasitics: {annotation['unannotated']} unannotated and "
                     f"{annotation.get('partially unannotated', 0)} partly annotated drivers in the lane, "
                     "none may lie on a bus path")
        lines.append(f"  {'bus':14} {'bit':>3}  {'delay ps':>9} {'slack ps':>9}  launch -> capture")
        for bus, buffer, register, width, crossing in BUSES:
            expected = list(range(width))
            seen = found.get(bus)
            if seen is None:
                failures.append(f"{corner} {bus}: the session did not look for it")
                continue
            if seen != expected:
                failures.append(f"{corner} {bus}: found bits {seen} of {buffer}.{register}, the RTL has {width}")
            delays = []
            for bit in expected:
                entry = bits.get((bus, bit))
                if entry is None:
                    failures.append(f"{corner} {bus} bit {bit}: not timed")
                    continue
                if entry["capture_bit"] != bit:
                    failures.append(f"{corner} {bus} bit {bit} is captured by {entry['capture']}")
                if not entry["bounded"]:
                    failures.append(f"{corner} {bus} bit {bit}: the path has no set_max_delay, so its delay holds clock latency")
                delays.append(entry["delay"])
                lines.append(f"  {bus:14} {bit:>3}  {entry['delay']:9.1f} {entry['slack']:9.1f}  "
                             f"{entry['launch']} -> {entry['capture']}")
                if entry["delay"] >= DELAY_BOUND_PS:
                    failures.append(f"{corner} {bus} bit {bit}: delay {entry['delay']:.1f} ps")
                if entry["delay"] > worst_delay[0]:
                    worst_delay = (entry["delay"], bus, corner)
            if len(delays) == width:
                spread = max(delays) - min(delays)
                lines.append(f"  {bus:14} spread {spread:.1f} ps, delay {min(delays):.1f} to {max(delays):.1f} ps ({crossing})")
                if spread >= SPREAD_LIMIT_PS:
                    failures.append(f"{corner} {bus}: spread {spread:.1f} ps")
                if spread > worst_spread[0]:
                    worst_spread = (spread, bus, corner)
        lines.append("")

    if worst_spread[0] < 0:
        failures.append("no bus was measured")
    figure = (f"worst spread {worst_spread[0]:.1f} ps ({worst_spread[1]} {worst_spread[2]}), "
              f"worst delay {worst_delay[0]:.1f} ps ({worst_delay[1]} {worst_delay[2]})")
    lines.extend(f"miss: {failure}" for failure in failures)
    lines.append(f"{NAME} {'FAIL' if failures else 'PASS'} {figure}")
    report.write_text("\n".join(lines) + "\n")
    for failure in failures:
        print(f"miss: {failure}")
    finish(NAME, not failures, figure)


if __name__ == "__main__":
    guarded(NAME, main)
