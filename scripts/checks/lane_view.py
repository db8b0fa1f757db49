#!/usr/bin/env python3
import argparse
import re
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from sessions import ROOT, CheckError, existing, finish, guarded, kit_libraries, run_session

NAME = "lane_view"
LIMIT_PS = 5.0
CAP_LIMIT_FF = 0.05
CORNERS = ("SS", "FF")
TIMEOUT_S = 2 * 3600

# PORT CLASSES
# Every lane pin must fall in exactly one class. Clock pins are left out of the comparison, because
# every path through the lane passes one of them, and supply pins carry no timing.
CLASSES = (
    ("cfg", "input", r"cfg_"),
    ("cd", "input", r"cd_"),
    ("rx_data", "input", r"rx_data\["),
    ("reset", "input", r"(core|rx|tx)_rst_n$"),
    ("scan_in", "input", r"scan_in\["),
    ("test", "input", r"(scan_en|test_mode)$"),
    ("sts", "output", r"sts_"),
    ("cw", "output", r"cw_"),
    ("ev", "output", r"ev_"),
    ("tx_data", "output", r"tx_data\["),
    ("scan_out", "output", r"scan_out\["),
)
LEFT_OUT = re.compile(r"((core|rx|tx|scan)_clk|VDD|VSS)$")
CHECKS = ("setup", "hold")

# Arcs that each class must show in func. The resets and the scan inputs have no hold check there (false
# paths), and test_mode and scan_en are held constant.
ARCS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")
EXPECTED = {
    "cfg": ("setup", "hold"), "cd": ("setup", "hold"), "rx_data": ("setup", "hold"), "reset": ("setup",),
    "scan_in": ("setup",), "test": (),
    "sts": ARCS[2:], "cw": ARCS[2:], "ev": ARCS[2:], "tx_data": ARCS[2:], "scan_out": ARCS[2:],
}

PORT = re.compile(r"PORT (\S+) (\S+) (input|output) (\d+) (none|-?[\d.]+) (none|-?[\d.]+) ([\d.]+)$")
ARC = re.compile(r"ARC (sdc|plain) (\S+) (rise|fall|-) (setup|hold|clock_to_output_max|clock_to_output_min) "
                 r"(\S+) (rise|fall) (-?[\d.]+)$")
CAP = re.compile(r"CAP (\S+) (none|[\d.]+)$")
ANNOTATION = re.compile(r"Found (\d+) (unannotated|partially unannotated) drivers")
UNANNOTATED = re.compile(r"UNANNOTATED (\S+)$")
NOMINAL = re.compile(r"^\s*nom_(voltage|temperature|process)\s*:\s*([-\d.eE+]+)\s*;", re.M)


def port_class(port, direction):
    found = [name for name, side, pattern in CLASSES if side == direction and re.match(pattern, port)]
    if len(found) != 1:
        return None
    return found[0]


# LANE PINS THROUGH THE TOP
# Used by flat_timing: slack at each lane pin with the top timed through the view and flat.

def parse_ports(output, log):
    """Lane pins of one session: {(lane, port): (direction, loads, setup, hold, slew)}."""
    ports = {}
    for line in output.splitlines():
        if not line.startswith("PORT "):
            continue
        match = PORT.match(line)
        if not match:
            raise CheckError(f"unparsed line in {log}: {line}")
        lane, port, direction, loads, setup, hold, slew = match.groups()
        value = lambda text: None if text == "none" else float(text)
        ports[(lane, port)] = (direction, int(loads), value(setup), value(hold), float(slew))
    return ports


def compare(where, view, flat, required=True):
    """Rows of the class table and the misses, for one mode and corner of flat timing."""
    failures = []
    if not view:
        failures.append(f"{where}: the view run listed no lane pin")
    if not flat:
        failures.append(f"{where}: the flat run listed no lane pin")
    classes = {(name, check): {"pins": 0, "untimed": 0, "view": None, "flat": None, "high": None, "low": None,
                               "slew": 0.0, "misses": 0, "side": side}
               for name, side, _ in CLASSES for check in CHECKS}
    for key in sorted(set(view) | set(flat)):
        pin = "/".join(key)
        if LEFT_OUT.match(key[1]):
            continue
        if key not in view or key not in flat:
            failures.append(f"{where} {pin}: listed by the {'flat' if key in flat else 'view'} run alone")
            continue
        direction = view[key][0]
        if flat[key][0] != direction:
            failures.append(f"{where} {pin}: {direction} in the view, {flat[key][0]} flat")
            continue
        name = port_class(key[1], direction)
        if name is None:
            failures.append(f"{where} {pin}: {direction} of no class")
            continue
        for index, check in enumerate(CHECKS, start=2):
            entry = classes[(name, check)]
            entry["slew"] = max(entry["slew"], view[key][4])
            view_slack, flat_slack = view[key][index], flat[key][index]
            if view_slack is None and flat_slack is None:
                entry["untimed"] += 1
                continue
            if view_slack is None or flat_slack is None:
                timed = "flat" if view_slack is None else "view"
                failures.append(f"{where} {check} {pin}: timed in the {timed} run alone")
                entry["misses"] += 1
                continue
            entry["pins"] += 1
            difference = view_slack - flat_slack
            if entry["view"] is None or view_slack < entry["view"]:
                entry["view"] = view_slack
            if entry["flat"] is None or flat_slack < entry["flat"]:
                entry["flat"] = flat_slack
            if entry["high"] is None or difference > entry["high"][0]:
                entry["high"] = (difference, pin)
            if entry["low"] is None or difference < entry["low"][0]:
                entry["low"] = (difference, pin)
            if abs(difference) > LIMIT_PS:
                entry["misses"] += 1

    rows = []
    for (name, check), entry in classes.items():
        if required and entry["pins"] + entry["untimed"] == 0 and entry["misses"] == 0:
            failures.append(f"{where} {check} {name}: no pin of the class listed")
        worst = max((entry[side] for side in ("high", "low") if entry[side]), key=lambda item: abs(item[0]),
                    default=None)
        if worst and abs(worst[0]) > LIMIT_PS:
            failures.append(f"{where} {check} {name}: view and flat slack differ by {worst[0]:+.1f} ps at {worst[1]}"
                            f" ({entry['misses']} pins past {LIMIT_PS:.0f} ps)")
        rows.append((name, entry["side"], where, check, entry))
    return rows, failures


def order(places):
    names = [name for name, _, _ in CLASSES]
    return lambda row: (names.index(row[0]), CHECKS.index(row[3]), places.index(row[2]))


def table(rows):
    lines = [f"  {'class':9} {'side':6} {'run':9} {'check':5} {'pins':>5} {'untimed':>7} {'view WNS':>9} "
             f"{'flat WNS':>9} {'high':>8} {'low':>8} {'slew':>6}  worst pin"]
    for name, side, where, check, entry in rows:
        if entry["pins"] == 0:
            lines.append(f"  {name:9} {side:6} {where:9} {check:5} {0:5d} {entry['untimed']:7d} {'-':>9} {'-':>9} "
                         f"{'-':>8} {'-':>8} {entry['slew']:6.1f}")
            continue
        worst = max((entry[side] for side in ("high", "low")), key=lambda item: abs(item[0]))
        lines.append(f"  {name:9} {side:6} {where:9} {check:5} {entry['pins']:5d} {entry['untimed']:7d} "
                     f"{entry['view']:9.1f} {entry['flat']:9.1f} {entry['high'][0]:+8.1f} {entry['low'][0]:+8.1f} "
                     f"{entry['slew']:6.1f}  {worst[1]}")
    return lines


NOTES = [
    "Slack is the worst of the paths through each lane pin, read on the same pins in both runs: an input at",
    "its loads inside the lane (flat) or at the view's pin, an output at its loads in the top. high and low",
    "are the largest and smallest view slack less flat slack over the class, so a positive figure is a view",
    f"that reads better than the netlist. Any pin past {LIMIT_PS:.0f} ps either way fails. slew is the largest",
    "transition at the class's lane pins in the view run (ps). Clock and supply pins are left out.",
]


# LANE ARCS
# The view's setup, hold and clock-to-output arcs against the same quantities on the lane's netlist.

def parse_arcs(output, log):
    """One session of lane_view.tcl: arcs {label: {(port, transition, arc, clock, edge): ps}}, capacitances,
    annotation counts and the drivers with loads that the SPEF leaves out."""
    arcs = {"sdc": {}, "plain": {}}
    caps = {}
    annotation = {"loaded": []}
    done = False
    for line in output.splitlines():
        if line.startswith("ARC "):
            match = ARC.match(line)
            if not match:
                raise CheckError(f"unparsed line in {log}: {line}")
            label, port, transition, arc, clock, edge, value = match.groups()
            arcs[label][(port, transition, arc, clock, edge)] = float(value)
        elif line.startswith("CAP "):
            match = CAP.match(line)
            if not match:
                raise CheckError(f"unparsed line in {log}: {line}")
            caps[match[1]] = None if match[2] == "none" else float(match[2])
        elif line.startswith("UNANNOTATED "):
            match = UNANNOTATED.match(line)
            if not match:
                raise CheckError(f"unparsed line in {log}: {line}")
            annotation["loaded"].append(match[1])
        elif line.startswith("Found ") and "unannotated" in line:
            match = ANNOTATION.match(line)
            if not match:
                raise CheckError(f"unparsed line in {log}: {line}")
            annotation[match[2]] = int(match[1])
        elif line == "DONE":
            done = True
    if not done:
        raise CheckError(f"the session stopped early, see {log}")
    return arcs, caps, annotation


def worse(arc, first, second):
    """The worse of two figures of an arc for the top: the larger, or the smaller earliest output."""
    if first is None:
        return second
    return min(first, second) if arc == "clock_to_output_min" else max(first, second)


def nominal(library):
    values = dict(NOMINAL.findall(Path(library).read_text(errors="replace")[:200000]))
    return {key: float(value) for key, value in values.items()}


def compare_arcs(corner, view, netlist, plain):
    """Rows (class, arc, entry) and the misses for one corner."""
    failures = []
    entries = {}
    for key in sorted(set(view) | set(netlist)):
        port, transition, arc, clock, edge = key
        if LEFT_OUT.match(port):
            continue
        name = port_class(port, "output" if arc.startswith("clock_to_output") else "input")
        where = f"{corner} {arc} {port} {transition if transition != '-' else ''}".rstrip() + f" from {clock} {edge}"
        if name is None:
            failures.append(f"{where}: pin of no class")
            continue
        entry = entries.setdefault((name, arc), {"pins": set(), "view": None, "netlist": None, "worst": None,
                                                  "plain": None, "misses": 0, "alone": 0})
        if key not in view or key not in netlist:
            entry["alone"] += 1
            failures.append(f"{where}: arc in the {'netlist' if key in netlist else 'view'} alone")
            continue
        entry["pins"].add(port)
        entry["view"] = worse(arc, entry["view"], view[key])
        entry["netlist"] = worse(arc, entry["netlist"], netlist[key])
        difference = view[key] - netlist[key]
        if entry["worst"] is None or abs(difference) > abs(entry["worst"][0]):
            entry["worst"] = (difference, f"{port} {transition if transition != '-' else ''}".rstrip())
        if abs(difference) > LIMIT_PS:
            entry["misses"] += 1
        if key in plain:
            plain_difference = view[key] - plain[key]
            if entry["plain"] is None or abs(plain_difference) > abs(entry["plain"]):
                entry["plain"] = plain_difference

    rows = []
    for name, side, _ in CLASSES:
        arcs = ARCS[:2] if side == "input" else ARCS[2:]
        for arc in arcs:
            entry = entries.get((name, arc))
            if entry is None:
                if arc in EXPECTED[name]:
                    failures.append(f"{corner} {name} {arc}: no arc in the view or the netlist, so not measured")
                continue
            rows.append((name, corner, arc, entry))
            if not entry["pins"] and arc in EXPECTED[name]:
                failures.append(f"{corner} {name} {arc}: no arc in both the view and the netlist")
            if entry["misses"]:
                difference, pin = entry["worst"]
                failures.append(f"{corner} {name} {arc}: view less netlist {difference:+.1f} ps at {pin}, "
                                f"{entry['misses']} arcs past {LIMIT_PS:.0f} ps")
    return rows, failures


def arc_table(rows, with_plain):
    lines = [f"  {'class':9} {'corner':6} {'arc':19} {'pins':>5} {'view':>9} {'netlist':>9} {'diff':>8}"
             + (f" {'no derate':>9}" if with_plain else "") + "  largest at"]
    for name, corner, arc, entry in rows:
        if not entry["pins"]:
            lines.append(f"  {name:9} {corner:6} {arc:19} {0:5d} {'-':>9} {'-':>9} {'-':>8}"
                         + (f" {'-':>9}" if with_plain else "") + f"  {entry['alone']} arcs on one side alone")
            continue
        plain = "-" if entry["plain"] is None else f"{entry['plain']:+.1f}"
        lines.append(f"  {name:9} {corner:6} {arc:19} {len(entry['pins']):5d} {entry['view']:9.1f} "
                     f"{entry['netlist']:9.1f} {entry['worst'][0]:+8.1f}" + (f" {plain:>9}" if with_plain else "")
                     + f"  {entry['worst'][1]}")
    return lines


ARC_NOTES = [
    "Each figure is a quantity that the view carries, read the same way on both sides with",
    "the lane's own constraints (no port drivers, clocks ideal at the lane's pins and propagated inside, the",
    "SDC's derates and output load). setup and hold: data arrival from the pin less capture clock latency,",
    "plus the check's margin (hold reversed), the largest over the pin's checks. clock_to_output: latest and",
    "earliest arrival at the pin after the launching edge. view is the view timed as one cell under a",
    "wrapper, with the derates that the top applies to it; netlist is the lane's netlist with its SPEF.",
    "view and netlist give the worst pin of the class (largest, or smallest earliest output); diff is view",
    f"less netlist at the pin where they differ most, and any arc past {LIMIT_PS:.0f} ps either way fails. A view",
    "that is optimistic for the top reads a negative setup, hold or latest-output diff, or a positive",
    "earliest-output diff.",
]
PLAIN_NOTE = "no derate: the same diff against the netlist timed with the derates taken off."


def cap_rows(corner, view_caps, netlist_caps):
    failures = []
    worst = None
    for port in sorted(set(view_caps) | set(netlist_caps)):
        if LEFT_OUT.match(port):
            continue
        if port not in view_caps or port not in netlist_caps:
            failures.append(f"{corner} {port}: input pin in the {'view' if port in view_caps else 'netlist'} alone")
            continue
        view_cap, netlist_cap = view_caps[port], netlist_caps[port]
        if view_cap is None or netlist_cap is None:
            failures.append(f"{corner} {port}: no net on the {'view' if view_cap is None else 'netlist'} side")
            continue
        difference = view_cap - netlist_cap
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, port, view_cap, netlist_cap)
    if worst is None:
        failures.append(f"{corner}: no input pin capacitance to compare")
    elif abs(worst[0]) > CAP_LIMIT_FF:
        failures.append(f"{corner}: input pin capacitance of the view differs from the netlist's by {worst[0]:+.3f} fF "
                        f"at {worst[1]} ({worst[2]:.3f} against {worst[3]:.3f}), so the view comes from another "
                        "layout or other parasitics")
    return worst, failures


def main():
    parser = argparse.ArgumentParser(description="The lane's timing view against its netlist with parasitics, per port class.")
    parser.add_argument("report", help="report to write")
    parser.add_argument("--db", required=True, help="lane database (the view's source)")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB", help="view at a corner")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=SPEF", help="lane parasitics at a corner")
    parser.add_argument("--sdc", default=str(ROOT / "sdc/rsfec_lane.func.sdc"))
    parser.add_argument("--kit", default=str(ROOT / "build/kit"))
    parser.add_argument("--plain", action="store_true", help="also time the netlist without derates, for a diagnosis")
    parser.add_argument("--corners", default=",".join(CORNERS), help="for development only; a partial run fails")
    parser.add_argument("--threads", type=int, default=4, help="threads in all, two for each netlist session")
    args = parser.parse_args()

    report = Path(args.report).resolve()
    work = report.parent / "lane_view"
    work.mkdir(parents=True, exist_ok=True)
    corners = [corner for corner in args.corners.split(",") if corner]
    pairs = {}
    for option, values in (("view", args.view), ("spef", args.spef)):
        for choice in values:
            corner, _, path = choice.partition("=")
            if not path:
                raise CheckError(f"--{option} {choice} is not CORNER=PATH")
            pairs.setdefault(corner, {})[option] = path
    files = {"lane database": existing(args.db, "lane database"), "SDC": existing(args.sdc, "SDC")}
    for corner in corners:
        kit_libraries(args.kit, corner)
        for option in ("view", "spef"):
            if option not in pairs.get(corner, {}):
                raise CheckError(f"no --{option} for {corner}")
            files[f"{option} {corner}"] = existing(pairs[corner][option], f"{option} at {corner}")

    sessions = []
    for corner in corners:
        base = {"CHECK_CORNER": corner, "CHECK_KIT": args.kit, "CHECK_SDC": files["SDC"], "CHECK_WORK": work,
                "SIGNOFF_CORNER": corner, "CHECK_THREADS": 1}
        netlist = dict(base, CHECK_SIDE="netlist", CHECK_DB=files["lane database"], CHECK_SPEF=files[f"spef {corner}"],
                       CHECK_PLAIN=int(args.plain), CHECK_THREADS=max(1, min(2, args.threads)))
        view = dict(base, CHECK_SIDE="view", CHECK_VIEW=files[f"view {corner}"], CHECK_WORK=work / corner)
        (work / corner).mkdir(exist_ok=True)
        sessions.append((corner, "netlist", "openroad", netlist))
        sessions.append((corner, "view", "sta", view))

    def run(session):
        corner, side, tool, env = session
        log = work / f"{side}.{corner}.log"
        output, seconds, _ = run_session(tool, ROOT / "scripts/checks/lane_view.tcl", env, log, TIMEOUT_S)
        return (corner, side), (parse_arcs(output, log), seconds, log)

    # The netlist sessions take most of the time, so they start first, and the views follow in the threads
    # that the first to end leaves.
    sessions.sort(key=lambda session: session[1] != "netlist")
    with ThreadPoolExecutor(max_workers=max(1, args.threads // 2)) as pool:
        results = dict(pool.map(run, sessions))

    lines = ["The lane's timing view against its netlist", ""]
    lines += [f"{what}: {path}" for what, path in files.items()]
    lines.append("")
    failures = []
    if corners != list(CORNERS):
        failures.append(f"only {', '.join(corners)} run")
    rows = []
    for corner in corners:
        (view_arcs, view_caps, _), view_seconds, view_log = results[(corner, "view")]
        (netlist_arcs, netlist_caps, annotation), netlist_seconds, netlist_log = results[(corner, "netlist")]
        lines.append(f"{corner}: netlist {netlist_seconds / 60:.1f} min ({netlist_log.name}), "
                     f"view {view_seconds / 60:.1f} min ({view_log.name})")

        # Corner of the view
        expected = nominal(sorted(Path(args.kit).glob(f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib"))[0])
        found = nominal(files[f"view {corner}"])
        if not found:
            failures.append(f"{corner}: the view names no nominal voltage or temperature")
        for key, value in found.items():
            if key in expected and abs(value - expected[key]) > 1e-6:
                failures.append(f"{corner}: the view's nominal {key} is {value:g}, the kit's at {corner} {expected[key]:g}")
        lines.append("  view nominal: " + ", ".join(f"{key} {value:g}" for key, value in sorted(found.items())))

        # Parasitics
        loaded = annotation["loaded"]
        if "unannotated" not in annotation:
            failures.append(f"{corner}: no parasitic annotation summary in {netlist_log.name}")
        elif loaded or annotation.get("partially unannotated", 0):
            failures.append(f"{corner}: {len(loaded)} drivers with loads unannotated (first {loaded[:3]}) and "
                            f"{annotation.get('partially unannotated', 0)} partly annotated in the netlist")
        lines.append(f"  netlist parasitics: {annotation.get('unannotated', '?')} unannotated drivers, "
                     f"{len(loaded)} of them with loads, {annotation.get('partially unannotated', '?')} partly annotated")

        worst, misses = cap_rows(corner, view_caps, netlist_caps)
        failures += misses
        if worst:
            lines.append(f"  input pin capacitance, largest view less netlist: {worst[0]:+.3f} fF at {worst[1]}")

        corner_rows, misses = compare_arcs(corner, view_arcs["sdc"], netlist_arcs["sdc"], netlist_arcs["plain"])
        rows += corner_rows
        failures += misses
    lines.append("")

    names = [name for name, _, _ in CLASSES]
    rows.sort(key=lambda row: (names.index(row[0]), ARCS.index(row[2]), corners.index(row[1])))
    lines += ["Arcs by port class (ps)"] + ["  " + note for note in ARC_NOTES]
    if args.plain:
        lines.append("  " + PLAIN_NOTE)
    lines += [""] + arc_table(rows, args.plain) + [""]

    worst = max((row[3]["worst"] for row in rows if row[3]["worst"]), key=lambda item: abs(item[0]), default=None)
    figure = "no arc compared" if worst is None else f"largest view less netlist {worst[0]:+.1f} ps ({worst[1]})"
    if failures:
        figure += f", {len(failures)} misses"
    lines += [f"miss: {failure}" for failure in failures]
    lines.append(f"{NAME} {'FAIL' if failures else 'PASS'} {figure}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:-1]))
    finish(NAME, not failures, figure)


if __name__ == "__main__":
    guarded(NAME, main)
