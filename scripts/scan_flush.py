#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

PATTERN = (0, 0, 1, 1)
PERIOD_NS = 10                      # scan_clk at 100 MHz
CLOCK_TO_OUTPUT_NS = 0.01
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class FlushError(Exception):
    pass


def run(command, log, timeout, environment=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except FileNotFoundError:
            raise FlushError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise FlushError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise FlushError(f"{command[0]} exited with {result.returncode}, see {log}:\n    " + "\n    ".join(tail))


# CHAIN LIST
def read_chains(path):
    chains = []
    unreached = []
    unscanned = []
    clashes = []
    macro_pins = {}
    design = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            word, _, rest = line.partition(" ")
            fields = rest.split("\t")
            if word == "design":
                design = rest
            elif word == "chain":
                chains.append({"input": rest, "stages": [], "end": None, "broken": None, "enters": None})
            elif word in ("stage", "end", "broken", "enters") and chains:
                chain = chains[-1]
                if word == "stage":
                    kind = fields[0]
                    if kind == "flop" and len(fields) == 5:
                        chain["stages"].append({"kind": kind, "name": fields[1], "master": fields[2],
                                                "root": fields[3], "pin": fields[4]})
                    elif kind in ("buffer", "inverter", "pin") and len(fields) >= 3:
                        chain["stages"].append({"kind": kind, "name": fields[1], "master": fields[2]})
                    elif kind == "latch" and len(fields) == 4:
                        chain["stages"].append({"kind": kind, "name": fields[1], "master": fields[2],
                                                "root": fields[3]})
                    else:
                        raise FlushError(f"{path}:{number}: unparsed stage: {line}")
                else:
                    chain[word] = rest
            elif word == "unreached":
                unreached.append(fields)
            elif word == "unscanned":
                unscanned.append(fields)
            elif word == "name_clash":
                clashes.append(fields)
            elif word == "macro_pin" and len(fields) == 3:
                macro_pins.setdefault(fields[0], []).append((fields[1], fields[2]))
            else:
                raise FlushError(f"{path}:{number}: unparsed line: {line}")
    if design is None:
        raise FlushError(f"{path} names no design")
    return design, chains, unreached, unscanned, clashes, macro_pins


def bit_of(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not match:
        raise FlushError(f"port {port} is not a bus bit")
    return match.group(1), int(match.group(2))


# NETLIST
def read_ports(netlist, design):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(design) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise FlushError(f"{netlist} holds no module {design}")
    body = match.group(1)
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                                body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        ports.append((direction, name, width))
    masters = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M))
    masters -= {"module", "input", "output", "inout", "wire", "assign"}
    return ports, masters


# CELL MODELS
# The kit's models are written for the R flavour. The library built here holds each master the netlist
# uses under its own flavour suffix, with the UDPs once. Flops and latches get a small clock-to-output
# delay, because the models have none and a capturing flop whose clock passes more buffers than the
# launching one would otherwise take the new value in the same edge.
def build_cells(masters, target, black_boxes):
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    primitives = {}
    modules = {}
    for name in KIT_MODELS:
        path = os.path.join(kit, name)
        if not os.path.isfile(path):
            raise FlushError(f"kit model {path} does not exist")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))

    own = []
    parts = []
    missing = []
    for master in sorted(masters):
        if master in black_boxes:
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
        if match and match.group(1) in modules:
            base = match.group(1)
            model = modules[base].replace(f"{base}_ASAP7_75t_R", master, 1)
            if re.match(r"(SDF|DFF|DHL|DLL)", base):
                model, count = re.subn(r"^(\s*)buf\s*\((QN?),", rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2,", model,
                                       flags=re.M)
                if count != 1:
                    raise FlushError(f"kit model of {base} has {count} output buffers, expected one")
            parts.append("`celldefine\n" + model + "\n`endcelldefine\n")
            continue
        found = [os.path.join("tb/models", master + suffix) for suffix in (".v", ".sv")]
        found = [path for path in found if os.path.isfile(path)]
        if found:
            own.append(found[0])
        else:
            missing.append(master)
    if missing:
        raise FlushError(f"no model for {len(missing)} masters: {' '.join(missing[:10])}")

    with open(target, "w") as handle:
        handle.write("// Generated by scripts/scan_flush.py from the ASAP7 kit's cell models\n")
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(primitives.values()) + "\n")
        handle.write("\n".join(parts))
    return own


# A hard macro at the top is an empty module with the pins of its abstract, so its scan outputs float.
# Its ports follow the instance in the netlist, which names either whole buses or escaped bits.
def build_stub(master, pins, netlist_text, target):
    instance = re.search(r"^\s*" + re.escape(master) + r"\s+\S+\s*\((.*?)\);", netlist_text, re.S | re.M)
    if not instance:
        raise FlushError(f"no instance of {master} in the netlist")
    used = re.findall(r"\.(\\\S+|\w+)\s*\(", instance.group(1))
    directions = {}
    buses = {}
    for pin, direction in pins:
        directions[pin] = direction.lower()
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            directions[match.group(1)] = direction.lower()
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    names = []
    declarations = []
    for port in used:
        escaped = port.startswith("\\")
        name = port[1:] if escaped else port
        if name not in directions:
            raise FlushError(f"{master} pin {name} is not in the abstract")
        width = f"[{max(buses[name])}:{min(buses[name])}] " if name in buses and not escaped else ""
        names.append(port + " " if escaped else port)
        declarations.append(f"  {directions[name]} {width}{names[-1]};")
    lines = [f"// Generated by scripts/scan_flush.py, an empty stand-in for the {master} macro",
             f"module {master} ({', '.join(names)});"] + declarations + ["endmodule"]
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# TESTBENCH
# Every functional clock is held low, so only scan_clk through the test-mode clock muxes can move a
# chain, and a chain that still needs a functional clock stalls and fails. Resets are held inactive.
def build_testbench(design, database, ports, cycles, target):
    lines = [f"// Generated by scripts/scan_flush.py for {design} from {database}",
             "`timescale 1ns/1ps",
             "module scan_flush_tb;"]
    connections = []
    settings = []
    scan_width = 0
    for direction, name, width in ports:
        range_text = f"[{width - 1}:0] " if width else ""
        if direction == "input":
            lines.append(f"  reg  {range_text}{name};")
            if name == "scan_in":
                scan_width = width
            elif name in ("test_mode", "scan_en") or name.endswith("rst_n"):
                settings.append(f"    {name} = 1'b1;")
            elif name != "scan_clk":
                settings.append(f"    {name} = '0;")
        else:
            lines.append(f"  wire {range_text}{name};")
        connections.append(f"    .{name}({name})")
    if not scan_width or not any(name == "scan_out" for _, name, _ in ports):
        raise FlushError(f"{design} lacks a scan_in or scan_out bus")
    for needed in ("scan_clk", "scan_en", "test_mode"):
        if not any(name == needed for _, name, _ in ports):
            raise FlushError(f"{design} has no {needed} port")

    pattern = "".join(str(bit) for bit in reversed(PATTERN))
    lines += [
        "",
        f"  {design} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  localparam integer CYCLES = {cycles};",
        f"  localparam [3:0] PATTERN = 4'b{pattern};",
        "  integer cycle;",
        "",
        "  initial scan_clk = 1'b0;",
        f"  always #({PERIOD_NS / 2}) scan_clk = ~scan_clk;",
        "",
        "  initial begin",
    ] + settings + [
        f"    scan_in = {{{scan_width}{{PATTERN[0]}}}};",
        "    #1 $display(\"SAMPLE 0 %b\", scan_out);",
        "    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin",
        "      @(negedge scan_clk);",
        "      $display(\"SAMPLE %0d %b\", cycle, scan_out);",
        f"      scan_in = {{{scan_width}{{PATTERN[cycle % 4]}}}};",
        "    end",
        "    $display(\"DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_samples(log, cycles, width):
    samples = {}
    done = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"SAMPLE (\d+) ([01xzXZ]+)$", line.strip())
            if match:
                bits = match.group(2).lower()
                if len(bits) != width:
                    raise FlushError(f"sample {match.group(1)} has {len(bits)} bits, expected {width}")
                samples[int(match.group(1))] = bits
            elif line.strip() == "DONE":
                done = True
    if not done or sorted(samples) != list(range(cycles + 1)):
        raise FlushError(f"simulation stopped early, {len(samples)} of {cycles + 1} samples in {log}")
    return samples


def flush(arguments, report):
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    if "FLOW_HOME" not in os.environ:
        raise FlushError("FLOW_HOME is not set")

    # EXTRACTION
    netlist = arguments.netlist or os.path.join(work, "netlist.v")
    chain_list = arguments.chains or os.path.join(work, "chains.txt")
    if not (arguments.netlist and arguments.chains):
        if not arguments.db or not os.path.isfile(arguments.db):
            raise FlushError(f"database {arguments.db} does not exist")
        for stale in ("netlist.v", "chains.txt"):
            if os.path.exists(os.path.join(work, stale)):
                os.remove(os.path.join(work, stale))
        environment = dict(os.environ, BLOCK=arguments.block, DB=arguments.db, WORK=work)
        run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", "scripts/scan_flush.tcl"],
            os.path.join(work, "extract.log"), 1800, environment)
    for path in (netlist, chain_list):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise FlushError(f"{path} is missing or empty")

    design, chains, unreached, unscanned, clashes, macro_pins = read_chains(chain_list)
    if design != arguments.block:
        raise FlushError(f"{chain_list} describes {design}, not {arguments.block}")

    # CHAIN CHECKS
    checked = []
    passing = []
    problems = []
    notes = []
    for chain in chains:
        if chain["broken"]:
            problems.append(f"{chain['input']} is broken: {chain['broken']}")
        elif chain["enters"]:
            passing.append(chain)
        elif chain["end"]:
            checked.append(chain)
        else:
            problems.append(f"{chain['input']} has no end in {chain_list}")
    if not checked:
        raise FlushError(f"no complete scan chain in {chain_list}")
    if len(checked) != arguments.expect_chains:
        problems.append(f"{len(checked)} complete chains, expected {arguments.expect_chains}")
    for chain in checked:
        if bit_of(chain["input"])[1] != bit_of(chain["end"])[1]:
            problems.append(f"{chain['input']} ends at {chain['end']}")
        chain["flops"] = [stage for stage in chain["stages"] if stage["kind"] == "flop"]
        chain["length"] = len(chain["flops"])
        chain["inversions"] = sum(1 for stage in chain["stages"]
                                  if stage["kind"] == "inverter" or (stage["kind"] == "flop" and stage["pin"] == "QN"))
        if chain["length"] == 0:
            problems.append(f"{chain['input']} holds no flop")
    if clashes:
        examples = ", ".join(f"{fields[0]} driven by {fields[1] if len(fields) > 1 and fields[1] else 'nothing'}"
                             for fields in clashes[:3])
        subject = "net is" if len(clashes) == 1 else "nets are"
        problems.append(f"{len(clashes)} {subject} no longer on the port named alike, so the netlist shorts "
                        f"them to that port: {examples}")
    for fields in unreached:
        if len(fields) == 4 and fields[2] in macro_pins and re.fullmatch(r"scan_out\[\d+\]", fields[3]):
            continue
        problems.append(f"{fields[0]} is reached by no chain (driver {' '.join(fields[1:])})")

    # CELL LIBRARY AND TESTBENCH
    ports, masters = read_ports(netlist, design)
    with open(netlist) as handle:
        netlist_text = handle.read()
    black_boxes = {master for master in macro_pins
                   if not any(os.path.isfile(os.path.join("tb/models", master + suffix))
                              for suffix in (".v", ".sv"))}
    own_models = build_cells(masters, os.path.join(work, "cells.v"), black_boxes)
    sources = [os.path.join(work, "cells.v")] + own_models
    for master in sorted(black_boxes & masters):
        stub = os.path.join(work, f"stub_{master}.v")
        build_stub(master, macro_pins[master], netlist_text, stub)
        sources.append(stub)
    longest = max(chain["length"] for chain in checked)
    cycles = longest + 2 * len(PATTERN)
    testbench = os.path.join(work, "scan_flush_tb.v")
    build_testbench(design, arguments.db or netlist, ports, cycles, testbench)
    scan_width = next(width for _, name, width in ports if name == "scan_out")

    # SIMULATION
    image = os.path.join(work, "scan_flush.vvp")
    begin = time.time()
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb"] + sources + [netlist, testbench],
        os.path.join(work, "compile.log"), 3600)
    compiled = time.time()
    run(["vvp", "-n", image], os.path.join(work, "simulate.log"), 7200)
    simulated = time.time()
    samples = read_samples(os.path.join(work, "simulate.log"), cycles, scan_width)

    # COMPARISON
    # Each chain's output is unknown until the first value shifted in arrives, which gives the simulated
    # length. After that the output carries the pattern delayed by the length and inverted once for every
    # inverting stage on the path.
    lines = []
    for chain in checked:
        _, out_bit = bit_of(chain["end"])
        stream = [samples[cycle][scan_width - 1 - out_bit] for cycle in range(cycles + 1)]
        known = [cycle for cycle, value in enumerate(stream) if value in "01"]
        measured = known[0] if known else None
        parity = chain["inversions"] % 2
        mismatches = 0
        unknown = 0
        compared = 0
        for cycle in range(chain["length"], cycles + 1):
            compared += 1
            if stream[cycle] not in "01":
                unknown += 1
            elif int(stream[cycle]) != PATTERN[(cycle - chain["length"]) % len(PATTERN)] ^ parity:
                mismatches += 1
        ok = measured == chain["length"] and mismatches == 0 and unknown == 0 and compared >= len(PATTERN)
        if measured == 0:
            problems.append(f"{chain['end']} is known before any shift, so the length can't be measured")
        chain["ok"] = ok
        lines.append(f"chain {bit_of(chain['input'])[1]:2d}  {chain['input']:>12} -> {chain['end']:<12}  "
                     f"flops {chain['length']:4d}  simulated {measured if measured is not None else '-':>4}  "
                     f"inversions {chain['inversions']:4d} ({'odd' if parity else 'even'})  "
                     f"bits {compared:4d}  mismatches {mismatches:3d}  unknown {unknown:3d}  "
                     f"{'PASS' if ok else 'FAIL'}")

    # NOTES
    for chain in checked:
        roots = sorted({stage["root"] for stage in chain["flops"]})
        latches = [stage for stage in chain["stages"] if stage["kind"] == "latch"]
        extra = [stage for stage in chain["stages"] if stage["kind"] in ("buffer", "inverter")]
        if len(roots) > 1:
            notes.append(f"{chain['input']} spans clock roots {', '.join(roots)} with {len(latches)} lockup latches")
        elif latches:
            notes.append(f"{chain['input']} holds {len(latches)} latches within one clock root")
        chain["extra"] = len(extra)
        if chain["length"] > arguments.max_length:
            notes.append(f"{chain['input']} holds {chain['length']} flops, above {arguments.max_length}")
        if re.search(arguments.sync_first_stage, chain["flops"][-1]["name"]):
            notes.append(f"{chain['input']} ends on synchronizer first stage {chain['flops'][-1]['name']}")
    buffered = [chain for chain in checked if chain["extra"]]
    if buffered:
        notes.append(f"{len(buffered)} chains pass {sum(chain['extra'] for chain in buffered)} buffers or "
                     f"inverters in all, at most {max(chain['extra'] for chain in buffered)} on one chain")
    if unscanned:
        notes.append(f"{len(unscanned)} flops or latches are on no chain, first {unscanned[0][0]}")
    if passing:
        notes.append(f"{len(passing)} scan inputs pass into hard macros and are not checked here "
                     f"({passing[0]['input']} to {passing[-1]['input']})")

    total = sum(chain["length"] for chain in checked)
    report.append(f"scan flush of {design} from {arguments.db or netlist}")
    report.append(f"{len(checked)} chains, {total} flops, longest {longest}, {cycles} shift cycles at "
                  f"{1000 // PERIOD_NS} MHz, Icarus compile {compiled - begin:.0f} s, "
                  f"simulation {simulated - compiled:.0f} s")
    report.extend(lines)
    report.extend(f"note: {note}" for note in notes)
    report.extend(f"error: {problem}" for problem in problems)
    return not problems and all(chain["ok"] for chain in checked)


def main():
    parser = argparse.ArgumentParser(description="Scan shift flush of every chain in a placed or routed block.")
    parser.add_argument("--block", default=os.environ.get("BLOCK"))
    parser.add_argument("--db", default=os.environ.get("DB"))
    parser.add_argument("--work", default=os.environ.get("WORK"))
    parser.add_argument("--netlist", help="netlist to use instead of one written from the database")
    parser.add_argument("--chains", help="chain list to use instead of one written from the database")
    parser.add_argument("--expect-chains", type=int, default=16)
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--sync-first-stage", default=r"(^|[./])meta")
    arguments = parser.parse_args()
    if not arguments.block or not arguments.work:
        parser.error("--block and --work (or BLOCK and WORK) are required")

    # Tools run in the repository, so every path is taken relative to it.
    for name in ("db", "work", "netlist", "chains"):
        if getattr(arguments, name):
            setattr(arguments, name, os.path.relpath(os.path.abspath(getattr(arguments, name)), REPOSITORY))
    os.chdir(REPOSITORY)

    begin = time.time()
    report = []
    try:
        ok = flush(arguments, report)
    except FlushError as error:
        report.append(f"error: {error}")
        ok = False
    report.append(f"run time {time.time() - begin:.0f} s")
    report.append("SCAN FLUSH PASS" if ok else "SCAN FLUSH FAIL")
    print("\n".join(report))
    if os.path.isdir(arguments.work):
        with open(os.path.join(arguments.work, "scan_flush.txt"), "w") as handle:
            handle.write("\n".join(report) + "\n")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
