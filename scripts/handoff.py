#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ("rsfec_lane", "rsfec_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
LANES = 4
SRAM = "fakeregfile_128x64"
SRAMS = 12
LAYER_MAP = re.compile(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'")


class HandoffError(Exception):
    pass


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise HandoffError(f"{what} {path} is missing or empty")
    return path


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# LEF AND GDS PINS

def lef_pins(path):
    """Rectangles of each pin of the one macro in a LEF, by layer, in um."""
    pins, pin, layer, macro = defaultdict(lambda: defaultdict(list)), None, None, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise HandoffError(f"{path} holds more than one macro")
            macro = words[1]
        elif words[0] == "PIN":
            pin, layer = words[1], None
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None:
                raise HandoffError(f"{path}: pin {pin} has a RECT before its LAYER")
            pins[pin][layer].append(tuple(float(value) for value in words[1:5]))
    if macro is None or not pins:
        raise HandoffError(f"{path} holds no macro with pins")
    return macro, pins


def gds_layers(tech):
    """GDS layer and datatype of each metal's pin shapes and labels, from the kit's KLayout technology."""
    layers = {}
    for metal, kind, layer, datatype in LAYER_MAP.findall(Path(tech).read_text()):
        layers.setdefault(metal, {})[kind] = (int(layer), int(datatype))
    if not layers:
        raise HandoffError(f"{tech} has no pin or label layers")
    return layers


def rounded(x1, y1, x2, y2):
    return tuple(round(value * 1000) for value in (x1, y1, x2, y2))


def gds_pins(layout, cell, layers):
    """Labels and pin rectangles (in nm) drawn in the cell itself (not its children), by metal."""
    import klayout.db as db

    labels, shapes = defaultdict(list), defaultdict(Counter)
    for metal, kinds in layers.items():
        if "LABEL" in kinds:
            index = layout.find_layer(*kinds["LABEL"])
            if index is not None:
                for shape in cell.shapes(index).each(db.Shapes.STexts):
                    text = shape.dtext
                    labels[text.string].append((metal, text.x, text.y))
        if "PIN" in kinds:
            index = layout.find_layer(*kinds["PIN"])
            if index is not None:
                for shape in cell.shapes(index).each():
                    if not shape.is_box():
                        raise HandoffError(f"{cell.name} has a pin shape on {metal} that is no rectangle")
                    box = shape.dbox
                    shapes[metal][rounded(box.left, box.bottom, box.right, box.top)] += 1
    return labels, shapes


def compare_pins(level, lef_path, layout, cell, layers):
    """The LEF's pins against the GDS's labels and pin shapes: names, counts per layer and positions."""
    _, pins = lef_pins(lef_path)
    labels, shapes = gds_pins(layout, cell, layers)
    problems = []
    missing = sorted(set(pins) - set(labels))
    extra = sorted(set(labels) - set(pins))
    if missing:
        problems.append(f"{level}: {len(missing)} LEF pins have no GDS label, e.g. {', '.join(missing[:5])}")
    if extra:
        problems.append(f"{level}: {len(extra)} GDS labels are no LEF pin, e.g. {', '.join(extra[:5])}")
    lef_count = Counter(layer for pin in pins.values() for layer in pin)
    gds_count = Counter(metal for name in labels if name in pins for metal in {label[0] for label in labels[name]})
    lef_rects = Counter({layer: sum(len(pin.get(layer, [])) for pin in pins.values()) for layer in lef_count})
    for layer in sorted(set(lef_count) | set(gds_count)):
        if lef_count[layer] != gds_count[layer]:
            problems.append(f"{level} {layer}: {lef_count[layer]} LEF pins, {gds_count[layer]} labelled in the GDS")

    # Every pin rectangle of the LEF must be drawn in the GDS on the same layer, and no other.
    for layer in sorted(set(lef_count) | set(shapes)):
        drawn = Counter(rounded(*rect) for pin in pins.values() for rect in pin.get(layer, []))
        only_lef, only_gds = drawn - shapes[layer], shapes[layer] - drawn
        if only_lef or only_gds:
            problems.append(f"{level} {layer}: {sum(only_lef.values())} LEF pin rectangles are not in the GDS and "
                            f"{sum(only_gds.values())} GDS pin rectangles are not in the LEF"
                            + (f", e.g. LEF {[value / 1000 for value in next(iter(only_lef))]}" if only_lef else ""))
    placed = 0
    for name, found in labels.items():
        for metal, x, y in found:
            rects = pins.get(name, {}).get(metal)
            if rects is None:
                if name in pins:
                    problems.append(f"{level}: label {name} on {metal}, where the LEF has no shape of it")
                continue
            if not any(x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3 for x1, y1, x2, y2 in rects):
                problems.append(f"{level}: label {name} at ({x:.3f}, {y:.3f}) on {metal} lies outside the LEF pin")
            else:
                placed += 1
    summary = (f"{len(pins)} LEF pins, {sum(len(found) for found in labels.values())} GDS labels ({placed} on their "
               "LEF pin), "
               + ", ".join(f"{layer} {lef_count[layer]} pins ({lef_rects[layer]} LEF shapes, "
                           f"{sum(shapes[layer].values())} GDS pin shapes)"
                           for layer in sorted(lef_count)))
    return problems, summary


def own_shapes(layout, cell):
    tally = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            tally[(info.layer, info.datatype, shape.to_s())] += 1
    return tally


def placements(layout, cell):
    return Counter((layout.cell(instance.cell_index).name, str(instance.cplx_trans)) for instance in cell.each_inst())


def check_gds(build, lane_lef, top_lef, tech):
    """What the top's GDS holds, and whether its lane is the lane's own GDS. Returns notes and problems."""
    import klayout.db as db

    layers = gds_layers(tech)
    notes, problems = [], []
    lane = db.Layout()
    lane.read(str(build / "rsfec_lane/9_final.gds"))
    lane_tops = [cell.name for cell in lane.top_cells()]
    if lane_tops != ["rsfec_lane"]:
        problems.append(f"the lane GDS has top cells {lane_tops}, not rsfec_lane alone")
        return notes, problems
    found, summary = compare_pins("rsfec_lane", lane_lef, lane, lane.top_cell(), layers)
    problems += found
    notes.append(f"lane LEF against lane GDS: {summary}")

    top = db.Layout()
    top.read(str(build / "rsfec_top/9_final.gds"))
    top_tops = [cell.name for cell in top.top_cells()]
    if top_tops != ["rsfec_top"]:
        problems.append(f"the top GDS has top cells {top_tops}, not rsfec_top alone")
        return notes, problems
    top_cell = top.top_cell()
    found, summary = compare_pins("rsfec_top", top_lef, top, top_cell, layers)
    problems += found
    notes.append(f"top LEF against top GDS: {summary}")

    placed = Counter(top.cell(instance.cell_index).name for instance in top_cell.each_inst())
    for name, expected in (("rsfec_lane", LANES), (SRAM, SRAMS)):
        if placed[name] != expected:
            problems.append(f"the top GDS places {placed[name]} {name}, not {expected}")

    # The merge reads the lane's GDS into a layout that already holds the kit's cells and the top's vias,
    # and a cell of the same name then gets the shapes of both. Identical copies leave the geometry as it
    # is, so they are noted; a cell whose two copies differ is a fault.
    doubled, faults = [], []
    for cell in lane.each_cell():
        merged = top.cell(cell.name)
        if merged is None:
            faults.append(f"{cell.name} is missing")
            continue
        ours, theirs = own_shapes(lane, cell), own_shapes(top, merged)
        if theirs == Counter({key: 2 * count for key, count in ours.items()}):
            doubled.append(cell.name)
        elif theirs != ours:
            faults.append(f"{cell.name} differs")
        if placements(lane, cell) != placements(top, merged):
            faults.append(f"{cell.name} places other cells")
    if faults:
        problems.append(f"the lane inside the top GDS is not the lane GDS: {', '.join(faults[:5])}"
                        + (f" and {len(faults) - 5} more" if len(faults) > 5 else ""))
    else:
        notes.append(f"the lane inside the top GDS matches the lane GDS in all {lane.cells()} cells"
                     + (f"; {len(doubled)} of them (standard cells and vias that the top uses too) carry every shape "
                        "twice in the top GDS, the same geometry drawn twice" if doubled else ""))
    sram = top.cell(SRAM)
    if sram is None:
        problems.append(f"the top GDS has no {SRAM} cell")
    elif sram.is_empty():
        notes.append(f"{SRAM} is an empty cell in the top GDS: the kit delivers the macro as LEF and Liberty alone, "
                     "so its layout is merged at the chip level")
    else:
        notes.append(f"{SRAM} carries layout in the top GDS")
    return notes, problems


# SIGN-OFF RUNS

def run_inputs(report, build, level):
    """Inputs of a sign-off run whose recorded hash no longer matches the file, as build or repository paths."""
    stale, repository = [], 0
    for name, recorded in report.get("inputs", {}).items():
        path = build / name[len("build/"):] if name.startswith("build/") else ROOT / name
        if not name.startswith("build/"):
            repository += 1
        if not path.is_file():
            stale.append(f"{name} (missing)")
        elif sha256(path) != recorded:
            stale.append(name)
    return stale, repository


def main():
    parser = argparse.ArgumentParser(description="Collects the chip-integration views of both levels and writes their manifest.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", help="default BUILD/handoff")
    parser.add_argument("--signoff", help="folder of the sign-off runs, default BUILD/signoff")
    parser.add_argument("--top-views", help="folder of the top's LEF and Liberty, default BUILD/rsfec_top/abstract")
    parser.add_argument("--run", action="append", default=[], help="LEVEL=NAME, the run name recorded for a level")
    parser.add_argument("--pins", nargs=3, metavar=("CELL", "LEF", "GDS"),
                        help="compare one abstract's pins with a GDS cell's labels and pin shapes, and collect nothing")
    args = parser.parse_args()
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform = flow_home / "platforms/asap7"

    if args.pins:
        import klayout.db as db

        cell_name, lef, gds = args.pins
        layout = db.Layout()
        layout.read(str(need(gds, "GDS")))
        cell = layout.cell(cell_name)
        if cell is None:
            raise HandoffError(f"{gds} has no cell {cell_name}")
        problems, summary = compare_pins(cell_name, need(lef, "LEF"), layout, cell,
                                         gds_layers(platform / "KLayout/asap7.lyt"))
        for problem in problems:
            print(f"miss: {problem}")
        print(f"handoff {'FAIL' if problems else 'PASS'} pins of {cell_name}: {summary}"
              + (f", {len(problems)} problems" if problems else ""))
        sys.exit(1 if problems else 0)

    # Paths stay as given, without following the build folder's link, so that the manifest names them so.
    build = Path(os.path.abspath(args.build))
    out = Path(os.path.abspath(args.out)) if args.out else build / "handoff"
    signoff = Path(os.path.abspath(args.signoff)) if args.signoff else build / "signoff"
    view_folders = {"rsfec_lane": build / "rsfec_lane/abstract",
                    "rsfec_top": Path(os.path.abspath(args.top_views)) if args.top_views else build / "rsfec_top/abstract"}
    names = dict(item.split("=", 1) for item in args.run if "=" in item and item.split("=", 1)[1])

    # SOURCES
    files, problems, notes = [], [], []
    reports = {}
    for level in LEVELS:
        run_folder = signoff / level
        report_path = need(run_folder / "report.json", f"sign-off report of {level}")
        report = json.loads(report_path.read_text())
        if report.get("name") != level:
            raise HandoffError(f"{report_path} is a run of {report.get('name')}")
        reports[level] = report
        views = view_folders[level]
        files += [
            (level, f"{level}.gds", need(build / level / "9_final.gds", f"{level} GDS"), "GDS"),
            (level, f"{level}.v", need(run_folder / "layout/final.v", f"{level} netlist"), "post-route netlist with scan"),
            (level, f"{level}.pg.v", need(run_folder / "layout/final.pg.v", f"{level} netlist with supplies"),
             "post-route netlist with scan and supply pins"),
            (level, f"{level}.def", need(build / level / "9_final.def", f"{level} DEF"), "routed DEF"),
            (level, f"{level}.lef", need(views / f"{level}.lef", f"{level} abstract LEF"), "abstract LEF"),
        ]
        for corner in CORNERS:
            spef = run_folder / "parasitics" / f"{corner}.spef"
            if not spef.is_file():
                raise HandoffError(f"{level} has no {corner} parasitics in its sign-off run ({spef})")
            files.append((level, f"{level}_{corner}.spef", need(spef, f"{level} {corner} SPEF"), f"parasitics at {corner}"))
            files.append((level, f"{level}_{corner}.lib", need(views / f"{level}_{corner}.lib", f"{level} {corner} Liberty"),
                          f"timing model at {corner}"))
        for mode in MODES:
            files.append((level, f"sdc/{level}.{mode}.sdc", need(ROOT / f"sdc/{level}.{mode}.sdc", "SDC"),
                          f"{mode} constraints as written"))
            for corner in CORNERS:
                files.append((level, f"sdc/{level}.{mode}.{corner}.sdc",
                              need(run_folder / f"timing/{mode}/{corner}/effective.sdc", f"{level} {mode} {corner} SDC"),
                              f"{mode} constraints as the {corner} sign-off session read them, clock arrivals resolved"))
        files.append((level, "sdc/rsfec_common.sdc", need(ROOT / "sdc/rsfec_common.sdc", "SDC"), "settings both modes source"))

        # A layout or view that the run judged must be the file delivered, or the database the DEF and views
        # come from. Other build inputs of the run (the synthesis netlist) are only noted.
        stale, repository = run_inputs(report, build, level)
        delivered = {f"build/{level}/9_final.gds", f"build/{level}/9_final.odb"} | {
            f"build/rsfec_lane/abstract/{name}" for name in ("rsfec_lane.lef", *(f"rsfec_lane_{c}.lib" for c in CORNERS))}
        judged = [name.split(" ")[0] for name in stale if name.split(" ")[0] in delivered]
        if judged:
            problems.append(f"{level}: delivered files differ from those its sign-off run judged: {', '.join(judged)}")
        others = [name for name in stale if name.startswith("build/") and name.split(" ")[0] not in delivered]
        if others:
            notes.append(f"{level}: other build inputs of its sign-off run differ or are missing: {', '.join(others)}")
        tree_stale = [name for name in stale if not name.startswith("build/")]
        notes.append(f"{level}: sign-off {report.get('version')} says {report.get('verdict')}; "
                     f"{len(tree_stale)} of {repository} repository inputs of that run differ from this tree"
                     + (f" ({', '.join(tree_stale)})" if tree_stale else ""))

    # CHECKS
    gds_notes, gds_problems = check_gds(build, view_folders["rsfec_lane"] / "rsfec_lane.lef",
                                        view_folders["rsfec_top"] / "rsfec_top.lef", platform / "KLayout/asap7.lyt")
    notes += gds_notes
    problems += gds_problems
    if problems:
        for problem in problems:
            print(f"miss: {problem}")
        raise HandoffError(f"{len(problems)} problems, nothing collected")

    # COPY
    if out.exists():
        shutil.rmtree(out)
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    rows = []
    for level, name, source, what in files:
        target = out / level / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        rows.append((f"{level}/{name}", md5(target), target.stat().st_size, names.get(level, "unnamed"), what,
                     os.path.relpath(source, ROOT) if str(source).startswith(str(ROOT)) else str(source)))

    # MANIFEST
    lines = [
        "Generated by scripts/handoff.py (make handoff).",
        f"written: {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        f"commit: {commit}" + (f", tree dirty ({len(changed)} tracked files changed: {', '.join(changed)})" if changed
                               else ", tree clean"),
        *(f"run {level}: {names.get(level, 'unnamed')}, sign-off folder {os.path.relpath(signoff / level, ROOT)}, "
          f"verdict {reports[level].get('verdict')}" for level in LEVELS),
        "Not signed off unless both verdicts read PASS.",
        "",
        *(f"note: {note}" for note in notes),
        f"note: {SRAM} is not copied: its LEF and its typical-only Liberty come with the kit "
        f"(platforms/asap7/lef/{SRAM}.lef {md5(platform / 'lef' / (SRAM + '.lef'))}, "
        f"platforms/asap7/lib/NLDM/{SRAM}.lib {md5(platform / 'lib/NLDM' / (SRAM + '.lib'))})",
        "note: the kit has one parasitic rule set, so the SPEF of the three corners are the same extraction",
        "",
        "file\tmd5\tbytes\trun\tcontent\tsource",
        *("\t".join(str(field) for field in row) for row in rows),
    ]
    (out / "MANIFEST").write_text("\n".join(lines) + "\n")
    spefs = {row[1] for row in rows if row[0].endswith(".spef")}
    print("\n".join(f"note: {note}" for note in notes))
    print(f"handoff PASS {len(rows)} files in {out}, manifest {out / 'MANIFEST'} "
          f"(commit {commit[:7]}{', dirty' if changed else ''}; {len(spefs)} distinct SPEF)")


if __name__ == "__main__":
    try:
        main()
    except (HandoffError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"handoff FAIL error: {error}")
        sys.exit(1)
