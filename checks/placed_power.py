#!/usr/bin/env python3
# ============================================================================
# placed_power.py
# Own power estimate of a placed database, before routing
# ============================================================================

"""Power of a placed or clock tree database on the activity of the locked
workload run, simulated in full on the stage's own netlist. The parasitics
are estimated from placement, so the figure serves to compare changes at
placement and does not replace the routed sign-off figure.

The activity comes from a simulation without cell delays, so glitch power is
left out, as in the sign-off. The nets driven by the clock ports belong to no
cell, so their switching power is in no figure. A database without a clock
tree is estimated with ideal clocks: the clock pins see an ideal slew, and
the clock power is then the gates' alone."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

from kit_models import cell_models, sram_models
from power_table import GATE_PREFIXES, SIM_TEST, Missing, clock_trees, digest, read, read_netlist, run, tree_role

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
POWER_TCL = os.path.join(ROOT, "checks", "placed_power.tcl")

# Instance of the block in the bench
DUT = "dut"
MIN_ANNOTATED = 0.95
# Parts against the report's total. The timer sums in single precision.
SUM_TOLERANCE_W = 1e-7
SUM_TOLERANCE = 1e-4
PROGRESS_NS = 20000
SRAM_PREFIX = "RM_IHPSG13_"
FLOP_PREFIXES = ("sg13g2_sdfrbp", "sg13g2_dfrbp")

# Bumped when the simulation changes, so that a cached activity is redone
SIM_VERSION = "1"

PROBE = """\
`timescale 1ns/1ps
// Activity dump of the block and progress of the run
module placed_power_probe;
    string path;
    initial begin
        if (!$value$plusargs("activity=%%s", path)) $fatal(1, "no +activity");
        $dumpfile(path);
        $dumpvars(0, %(top)s.%(dut)s);
    end
    initial forever begin
        #%(step)d;
        $display("PROGRESS %%0d", $time);
        $fflush;
    end
    final $display("PROBE END %%0d", $time);
endmodule
bind %(top)s placed_power_probe placed_power_probe();
"""

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
PARTS = (("flops", "Flops"), ("clock_buffers", "Clock buffers"), ("clock_gates", "Clock gates"),
         ("logic", "Logic"), ("srams", "SRAMs"))


def openroad(script, log, threads, timeout, env=None):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script]
    return run(command, log, timeout, env=env)


def within(value, reference):
    return abs(value - reference) <= SUM_TOLERANCE_W + SUM_TOLERANCE * abs(reference)


# ----------------------------------------------------------------------------
# Netlist and clock trees
# ----------------------------------------------------------------------------

NETLIST_TCL = """\
read_db {%(odb)s}
write_verilog {%(netlist)s}
set handle [open {%(names)s} w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $handle "[$inst getName]\\t[[$inst getMaster] getName]"
}
close $handle
"""


def write_netlist(odb, work, threads, timeout):
    """Netlist of the database, and its instances' names as the database
    holds them (brackets escaped) with their masters."""
    netlist = os.path.join(work, "netlist.v")
    names = os.path.join(work, "instances.txt")
    script = os.path.join(work, "netlist.tcl")
    with open(script, "w") as handle:
        handle.write(NETLIST_TCL % {"odb": odb, "netlist": netlist, "names": names})
    for path in (netlist, names):
        if os.path.exists(path):
            os.remove(path)
    log = os.path.join(work, "netlist.log")
    status = openroad(script, log, threads, timeout)
    if status != 0 or not os.path.isfile(netlist) or not os.path.isfile(names):
        raise Missing(f"OpenROAD could not write the netlist (exit {status}), see {log}")
    return netlist, database_names(names)


def database_names(path):
    """Database name and master by the name as Verilog writes it."""
    found = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise Missing(f"{path}:{number}: unparsed line {line[:120]!r}")
        plain = fields[0].replace("\\", "")
        if plain in found:
            raise Missing(f"{path}:{number}: {plain} names two instances")
        found[plain] = (fields[0], fields[1])
    if not found:
        raise Missing(f"{path}: no instance")
    return found


def trees(netlist, clocks):
    """Clock tree cells of the netlist (buffers, inverters and delay cells,
    and gates) and the pins on the free-running clocks, ahead of any gate."""
    top, ports, instances = read_netlist(netlist)
    cells, sinks, others = clock_trees(instances, clocks)
    if others:
        name, pin, clock = others[0]
        raise Missing(f"{netlist}: {len(others)} pins other than clock pins load the clocks, e.g. {name}/{pin}")
    gates = sorted(name for name in cells if instances[name][0].startswith(GATE_PREFIXES))
    buffers = sorted(name for name in cells if name not in gates)
    free = set()
    for name, (clock, depth, gate) in cells.items():
        master = instances[name][0]
        into, out = tree_role(master)
        if gate is None:
            free.add((name, into))
            if not master.startswith(GATE_PREFIXES):
                free.add((name, out))
    free.update(pin for pin, (clock, depth, gate) in sinks.items() if gate is None)
    return dict(cells=cells, gates=gates, buffers=buffers, sinks=len(sinks), free=free)


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

SAIF_INSTANCE = re.compile(r"\s*\(INSTANCE (\S+)\s*")
SAIF_NET = re.compile(r"\s*\(NET\s*")
SAIF_ENTRY = re.compile(r"\s*\((\S+) ((?:\((?:T0|T1|TX|TZ|TB|TC|IG) \d+\)\s*)+)\)\s*")
SAIF_CLOSE = re.compile(r"\s*\)\s*")
SAIF_HEADER = re.compile(r"\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION|DESIGN|DATE|VENDOR|"
                         r"VERSION)\b.*\)")
# A name that OpenSTA's SAIF reader takes as one word
SAIF_WORD = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*")


def convert_activity(source, target, names, scope, free, clocks, skip=()):
    """Reads the simulator's SAIF and writes the block's part of it for
    OpenSTA. Returns the duration in ns, the number of cells written, the
    pins left out and the transitions of each clock port. Cells named in
    skip are left out.

    The flat netlist's instance names hold slashes, which OpenSTA's SAIF
    reader takes as dividers, so each cell is written with its database name
    quoted, the form that the reader takes as the instance name. The block's
    own wires carry no pin and are left out, and so is anything inside a
    cell (the SRAM models' cores).

    Verilator's SAIF counts one transition in the whole run on clk_core and
    on every net of its tree ahead of the gates, though the bench drives it
    on every edge and the gated clocks behind it are counted right. The clock
    ports and the pins on the free-running clocks (free) are therefore left
    out, so that the timer gives them the clock's own activity, two
    transitions per period."""
    if not os.path.isfile(source):
        raise Missing(f"missing activity file {source}")
    outer, inner = scope.split("/")
    stack, lines = [], []
    cells = unknown = dropped = 0
    cell = None
    written = False
    ports = {}
    duration = timescale = None
    started = closed = False
    with open(source, errors="replace") as handle, open(target + ".tmp", "w") as out:

        def emit(line):
            lines.append(line)
            if len(lines) >= 10000:
                out.write("\n".join(lines) + "\n")
                lines.clear()

        for number, line in enumerate(handle, 1):
            whole = line.endswith("\n")
            line = line.rstrip("\n")
            where = f"{source}:{number}"
            if closed:
                if line.strip():
                    raise Missing(f"{where}: text after the end of the file")
                continue
            if not started:
                if not line.strip() or line.startswith("//"):
                    continue
                if line.strip() == "(SAIFILE":
                    started = True
                    emit("(SAIFILE")
                    continue
                raise Missing(f"{where}: not a SAIF file")
            match = SAIF_INSTANCE.fullmatch(line)
            if match:
                name = match.group(1)
                depth = len(stack)
                parent = stack[-1] if stack else None
                if depth == 0 and name == outer:
                    kind = "outer"
                    emit(f" (INSTANCE {outer}")
                elif parent == "outer" and name == inner:
                    kind = "block"
                    emit(f"  (INSTANCE {inner}")
                elif parent == "block":
                    if name not in names:
                        unknown += 1
                        kind = "skip"
                    elif name in skip:
                        kind = "skip"
                    else:
                        database, master = names[name]
                        quoted = database.replace("\\", "\\\\").replace('"', '\\"')
                        emit(f'   (INSTANCE "{quoted}" {master}')
                        kind = "cell"
                        cell = name
                        cells += 1
                else:
                    kind = "skip"
                stack.append(kind)
                continue
            if SAIF_NET.fullmatch(line):
                if not stack:
                    raise Missing(f"{where}: nets outside any instance")
                stack.append("net " + stack[-1])
                written = False
                continue
            match = SAIF_ENTRY.fullmatch(line)
            if match:
                if not stack or not stack[-1].startswith("net "):
                    raise Missing(f"{where}: activity outside a net list")
                kind = stack[-1][4:]
                pin = match.group(1)
                if kind == "block" and pin in clocks:
                    found = re.search(r"\(TC (\d+)\)", match.group(2))
                    ports[pin] = int(found.group(1)) if found else 0
                    dropped += 1
                elif kind == "cell" and (cell, pin.replace("\\", "")) in free:
                    dropped += 1
                elif kind in ("block", "cell") and SAIF_WORD.fullmatch(pin):
                    # The reader takes no empty net list, so it opens with its first net
                    if not written:
                        emit("    (NET")
                        written = True
                    emit(f"     ({pin} {match.group(2).strip()})")
                continue
            if SAIF_CLOSE.fullmatch(line):
                if not stack:
                    closed = True
                    emit(")")
                    continue
                kind = stack.pop()
                if kind in ("outer", "block", "cell") or (kind in ("net block", "net cell") and written):
                    emit("    )" if kind.startswith("net ") else "   )")
                continue
            if not stack and SAIF_HEADER.fullmatch(line.strip()):
                emit(line.strip())
                found = re.fullmatch(r"\(DURATION (\d+)\)", line.strip())
                if found:
                    duration = int(found.group(1))
                found = re.fullmatch(r"\(TIMESCALE (\d+)\s*(fs|ps|ns|us)\)", line.strip())
                if found:
                    timescale = int(found.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[found.group(2)]
                continue
            if not whole:
                raise Missing(f"{where}: the last line ends in the middle, so the file is cut short")
            raise Missing(f"{where}: unparsed line {line[:120]!r}")
        out.write("\n".join(lines) + ("\n" if lines else ""))
    if not closed:
        raise Missing(f"{source}: {len(stack) + 1} brackets left open at the end, so the file is cut short")
    if duration is None or timescale is None or duration <= 0:
        raise Missing(f"{source}: no DURATION or TIMESCALE in the header")
    if not cells:
        raise Missing(f"{source}: no cell of the database in scope {scope}")
    if unknown:
        raise Missing(f"{source}: {unknown} instances in scope {scope} are not in the database")
    missing = [clock for clock in clocks if clock not in ports]
    if missing:
        raise Missing(f"{source}: no activity of clock port {missing[0]} in scope {scope}")
    os.replace(target + ".tmp", target)
    return duration * timescale, cells, dropped, ports


# ----------------------------------------------------------------------------
# Workload simulation
# ----------------------------------------------------------------------------

def verilator_cells(models, work):
    """Copy of the delayed cell models for Verilator. Verilator leaves the
    timing checks' delayed inputs (delayed_CLK, ...) undriven, so that no
    flop ever loads, and each is assigned its input here; Icarus does the
    same by itself."""
    delayed = [path for path in models if path.endswith("_delayed.v")]
    if len(delayed) != 1:
        raise Missing("no delayed copy of the cell models")
    text = read(delayed[0])
    count = 0

    def assign(match):
        nonlocal count
        body = match.group(0)
        wires = re.search(r"^\s*wire (delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", body, re.M)
        if not wires:
            return body
        names = [name.strip() for name in wires.group(1).split(",")]
        count += len(names)
        lines = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in names)
        return body[:wires.end()] + "\n" + lines + body[wires.end():]

    text = re.sub(r"^module .*?^endmodule", assign, text, flags=re.S | re.M)
    if not count:
        raise Missing(f"{delayed[0]}: no delayed inputs found to assign")
    path = os.path.join(work, "sg13g2_stdcell_verilator.v")
    with open(path, "w") as handle:
        handle.write(text)
    return [path if name == delayed[0] else name for name in models]


def simulate(design, netlist, work, threads, timeout):
    """Builds the bench on the netlist with the kit's models and runs the
    workload in full, dumping the block's activity. Cached by content."""
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    if f"+test={SIM_TEST}" not in design["bench"]["plusargs"]:
        raise Missing(f"design file: the bench has no run +test={SIM_TEST}")
    try:
        models = verilator_cells(cell_models(work), work) + sram_models(design["macros"])
    except (RuntimeError, OSError) as error:
        raise Missing(str(error))
    for path in bench + models:
        if not os.path.isfile(path):
            raise Missing(f"missing {path}")
    top = design["bench"]["top"]
    probe = os.path.join(work, "probe.sv")
    with open(probe, "w") as handle:
        handle.write(PROBE % {"top": top, "dut": DUT, "step": PROGRESS_NS})

    obj = os.path.join(work, "obj")
    includes = sorted({os.path.dirname(path) for path in bench})
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "-DFUNCTIONAL",
               "--Mdir", obj, "--cc", "--main", "--exe", "--top-module", top, "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
               "--trace-saif", "-j", str(threads), "--build", "-MAKEFLAGS",
               f"-j {threads} OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"] \
        + [f"-I{path}" for path in includes] + [netlist] + models + bench + [probe]
    period = design["clocks"][0]["period_ns"]
    activity = os.path.join(work, "activity.saif")
    arguments = ["+verilator+seed+1", f"+test={SIM_TEST}", f"+period_ns={period}", f"+activity={activity}"]
    cases = [os.path.join(ROOT, folder, name) for folder in design["bench"]["data"]
             for name in sorted(os.listdir(os.path.join(ROOT, folder))) if name.endswith(".hex")]
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    key = digest([SIM_VERSION, version, " ".join(command), " ".join(arguments)]
                 + [path + "\0" + read(path) for path in [netlist] + models + bench + [probe] + cases])
    key_path = os.path.join(work, "activity.key")
    summary_path = os.path.join(work, "simulation.json")
    if os.path.isfile(key_path) and read(key_path) == key and os.path.isfile(summary_path) \
            and os.path.isfile(activity):
        with open(summary_path) as handle:
            summary = json.load(handle)
        summary["cached"] = True
        return activity, summary
    for path in (key_path, summary_path, activity):
        if os.path.exists(path):
            os.remove(path)

    # Build
    shutil.rmtree(obj, ignore_errors=True)
    log = os.path.join(work, "build.log")
    start = time.time()
    status = run(command, log, timeout)
    build_s = time.time() - start
    if status != 0:
        raise Missing(f"simulation build failed (exit {status}), see {log}")

    # Workload, from the top folder, where the bench finds its cases
    log = os.path.join(work, "run.log")
    start = time.time()
    try:
        status = run([os.path.join(obj, "bench")] + arguments, log, timeout)
    except Missing:
        reached = [int(value) for value in re.findall(r"^PROGRESS (\d+)$", read(log), re.M)] or [0]
        speed = reached[-1] / 1e3 / (time.time() - start)
        raise Missing(f"the {SIM_TEST} run timed out after {timeout} s at {reached[-1] / 1e3:,.0f} us "
                      f"simulated ({speed:.2f} us/s), see {log}")
    run_s = time.time() - start
    text = read(log)
    end = re.search(r"^PROBE END (\d+)$", text, re.M)
    figure = re.search(r"^FIGURE workload_end_ns (\d+)$", text, re.M)
    if status != 0 or not re.search(r"^BENCH PASS$", text, re.M) or not end or not figure:
        raise Missing(f"the {SIM_TEST} run did not pass to its end on the netlist (exit {status}), see {log}")
    if not os.path.isfile(activity):
        raise Missing(f"the {SIM_TEST} run wrote no activity file")
    summary = dict(end_ns=int(end.group(1)), workload_end_ns=int(figure.group(1)), build_s=build_s, run_s=run_s,
                   speed_us_per_s=int(end.group(1)) / 1e3 / run_s, activity_bytes=os.path.getsize(activity))
    with open(summary_path, "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(key_path, "w") as handle:
        handle.write(key)
    summary["cached"] = False
    return activity, summary


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

REPORT_HEAD = re.compile(r"Group\s+Internal\s+Switching\s+Leakage\s+Total")
REPORT_UNITS = re.compile(r"Power\s+Power\s+Power\s+Power \(Watts\)")
REPORT_ROW = re.compile(r"(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)%")
REPORT_RULE = re.compile(r"-+")
REPORT_SHARES = re.compile(r"(\S+%\s*){3}")


def read_report(text, log):
    """Groups of report_power: internal, switching, leakage and total in W.
    Every line from the header to the closing shares must parse."""
    lines = [line.strip() for line in text.splitlines()]
    starts = [index for index, line in enumerate(lines) if REPORT_HEAD.fullmatch(line)]
    if len(starts) != 1:
        raise Missing(f"{log}: {len(starts)} power reports, not one")
    at = starts[0] + 1

    def expect(pattern, what):
        nonlocal at
        if at >= len(lines) or not pattern.fullmatch(lines[at]):
            raise Missing(f"{log}:{at + 1}: unparsed report line {lines[at] if at < len(lines) else ''!r}, "
                          f"expected {what}")
        at += 1
        return pattern.fullmatch(lines[at - 1])

    expect(REPORT_UNITS, "the units")
    expect(REPORT_RULE, "a rule")
    groups = {}
    for name in GROUPS:
        if name == "Total":
            expect(REPORT_RULE, "a rule")
        match = expect(REPORT_ROW, f"the {name} row")
        if match.group(1) != name:
            raise Missing(f"{log}:{at}: unparsed report line {lines[at - 1]!r}, expected the {name} row")
        try:
            groups[name] = tuple(float(value) for value in match.groups()[1:5])
        except ValueError:
            raise Missing(f"{log}:{at}: unparsed report line {lines[at - 1]!r}")
        if not within(sum(groups[name][:3]), groups[name][3]):
            raise Missing(f"{log}:{at}: the {name} row's total is not the sum of its parts")
    expect(REPORT_SHARES, "the shares of the total")
    return groups


def read_instances(path):
    power = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Missing(f"{path}:{number}: {len(fields)} fields, not 6")
        try:
            power[fields[0]] = (fields[1],) + tuple(float(value) for value in fields[2:])
        except ValueError:
            raise Missing(f"{path}:{number}: unparsed line {line[:120]!r}")
    if not power:
        raise Missing(f"{path}: no instance")
    return power


def estimate_power(design, odb, activity, tree, work, threads, timeout, block):
    env = dict(os.environ, DESIGN=block, BUILD_DIR=os.path.dirname(odb),
               APPROVED_DIR=os.environ.get("APPROVED_DIR", "build/approved"),
               SDC_FUNC=design["flow"]["sdc"][0], PLACED_ODB=odb, PLACED_ACTIVITY=activity,
               PLACED_SCOPE=f"{design['bench']['top']}/{DUT}", PLACED_TREE_BUILT="1" if tree["buffers"] else "0",
               PLACED_OUT=work)
    for name in ("instances.tsv", "unannotated.txt"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    log = os.path.join(work, "power.log")
    start = time.time()
    status = openroad(POWER_TCL, log, threads, timeout, env=env)
    seconds = time.time() - start
    text = read(log)
    if status != 0 or not re.search(r"^PLACED POWER DONE$", text, re.M):
        errors = re.findall(r"^(?:\[ERROR.*|Error.*)$", text, re.M)
        raise Missing(f"the power run failed (exit {status}){': ' + errors[0] if errors else ''}, see {log}")
    unmatched = re.search(r"^constraints unmatched (\d+)$", text, re.M)
    if not unmatched or int(unmatched.group(1)):
        raise Missing(f"{log}: the constraints name objects that the database lacks")
    groups = read_report(text, log)

    # Pins by the origin of their activity
    origins = {}
    for line in re.findall(r"^ORIGIN .*$", text, re.M):
        match = re.fullmatch(r"ORIGIN (\w+) (\d+)", line)
        if not match:
            raise Missing(f"{log}: unparsed line {line!r}")
        origins[match.group(1)] = int(match.group(2))
    pins = sum(origins.values())
    if not pins:
        raise Missing(f"{log}: no pin counted")

    # Clock roots and gates: density (transitions/s), duty and origin
    roots, gates = {}, []
    for line in re.findall(r"^(?:ROOT|GATE) .*$", text, re.M):
        match = re.fullmatch(r"(ROOT|GATE) (\S+) (\S+) (\S+) (\w+)(?: (\S+) (\S+) (\w+))?", line)
        if not match or (match.group(1) == "GATE") != (match.group(6) is not None):
            raise Missing(f"{log}: unparsed line {line!r}")
        try:
            if match.group(1) == "ROOT":
                roots[match.group(2)] = (float(match.group(3)), match.group(5))
            else:
                gates.append((match.group(2), float(match.group(3)), match.group(5), float(match.group(6)),
                              match.group(8)))
        except ValueError:
            raise Missing(f"{log}: unparsed line {line!r}")
    if len(gates) != len(tree["gates"]):
        raise Missing(f"{log}: {len(gates)} gates reported, the netlist has {len(tree['gates'])}")

    # Split: the report's groups, its clock group parted into the gates and
    # the rest of the trees
    power = read_instances(os.path.join(work, "instances.tsv"))
    every = sum(entry[4] for entry in power.values())
    if not within(every, groups["Total"][3]):
        raise Missing(f"the instances sum to {every * 1e3:.4f} mW, the report's total is "
                      f"{groups['Total'][3] * 1e3:.4f} mW")
    absent = [name for name in tree["cells"] if name not in power]
    if absent:
        raise Missing(f"clock tree cell {absent[0]} has no power figure ({len(absent)} in all)")
    gate_power = sum(power[name][4] for name in tree["gates"])
    buffer_power = sum(power[name][4] for name in tree["buffers"])
    if not within(gate_power + buffer_power, groups["Clock"][3]):
        raise Missing(f"the clock trees' cells total {(gate_power + buffer_power) * 1e3:.4f} mW and the report's "
                      f"clock group {groups['Clock'][3] * 1e3:.4f} mW, so the split does not hold")
    flops = sum(entry[4] for entry in power.values() if entry[0].startswith(FLOP_PREFIXES))
    srams = sum(entry[4] for entry in power.values() if entry[0].startswith(SRAM_PREFIX))
    if not within(flops, groups["Sequential"][3]) or not within(srams, groups["Macro"][3]):
        raise Missing(f"flops {flops * 1e3:.4f} mW and SRAMs {srams * 1e3:.4f} mW against the report's "
                      f"{groups['Sequential'][3] * 1e3:.4f} and {groups['Macro'][3] * 1e3:.4f} mW")
    parts = dict(flops=flops, clock_buffers=buffer_power, clock_gates=gate_power,
                 logic=groups["Combinational"][3] + groups["Pad"][3], srams=srams)
    if not within(sum(parts.values()), groups["Total"][3]):
        raise Missing("the parts do not sum to the report's total")
    return dict(groups=groups, parts=parts, total=groups["Total"][3], pins=pins, origins=origins,
                annotated=origins.get("saif", 0) / pins, gates=gates, roots=roots, power_s=seconds,
                instances=len(power))


# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------

def estimate(args, activity=None, skip=()):
    start = time.time()
    for tool in ("openroad",) + (() if activity else ("verilator",)):
        if shutil.which(tool) is None:
            raise Missing(f"{tool} not on PATH")
    odb = os.path.abspath(args.odb)
    if not os.path.isfile(odb):
        raise Missing(f"missing database {odb}")
    design_path = os.path.join(ROOT, args.design)
    if not os.path.isfile(design_path):
        raise Missing(f"missing design file {design_path}")
    with open(design_path) as handle:
        design = json.load(handle)
    for name in design["flow"]["sdc"][:1] + [os.path.join("flow", args.block, "setup.tcl")]:
        if not os.path.isfile(os.path.join(ROOT, name)):
            raise Missing(f"missing {name}")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    netlist, names = write_netlist(odb, work, args.threads, args.timeout)
    clocks = [clock["port"] for clock in design["clocks"]]
    tree = trees(netlist, clocks)

    simulation = None
    if activity is None:
        activity, simulation = simulate(design, netlist, work, args.threads, args.timeout)
    scope = f"{design['bench']['top']}/{DUT}"
    converted = os.path.join(work, "activity_sta.saif")
    duration_ns, cells, dropped, port_transitions = convert_activity(activity, converted, names, scope,
                                                                     tree["free"], clocks, skip)
    if simulation and abs(duration_ns - simulation["end_ns"]) > 1.0:
        raise Missing(f"{activity}: {duration_ns:,.0f} ns dumped, the run ended at {simulation['end_ns']:,} ns")
    figures = estimate_power(design, odb, converted, tree, work, args.threads, args.timeout, args.block)
    figures.update(stage=os.path.splitext(os.path.basename(odb))[0], odb=odb, simulation=simulation,
                   duration_ns=duration_ns, cells_in_activity=cells, cells=len(names),
                   tree_buffers=len(tree["buffers"]), tree_gates=len(tree["gates"]),
                   tree_built=bool(tree["buffers"]), dropped=dropped, port_transitions=port_transitions,
                   periods={clock["port"]: clock["period_ns"] for clock in design["clocks"]},
                   seconds=time.time() - start)

    # Pins on the free-running clocks count as annotated when the timer gave
    # them the clock's own activity, and only then
    path = os.path.join(work, "unannotated.txt")
    clocked, wrong = 0, []
    for number, line in enumerate(read(path).splitlines(), 1):
        match = re.fullmatch(r"(\S+)/([^/\s]+) (\w+)", line)
        if not match:
            raise Missing(f"{path}:{number}: unparsed line {line[:120]!r}")
        if (match.group(1), match.group(2)) in tree["free"]:
            if match.group(3) == "clock":
                clocked += 1
            else:
                wrong.append(line)
    if wrong:
        raise Missing(f"{len(wrong)} pins on the free-running clocks have no clock activity, e.g. {wrong[0]}")
    figures["clocked"] = clocked
    figures["annotated"] = (figures["origins"].get("saif", 0) + clocked) / figures["pins"]
    if figures["annotated"] < MIN_ANNOTATED:
        others = ", ".join(f"{origin} {count:,}" for origin, count in sorted(figures["origins"].items())
                           if origin != "saif")
        raise Missing(f"{figures['annotated'] * 100:.2f}% of {figures['pins']:,} pins annotated from the activity "
                      f"file (or, on the free-running clocks, by the clock), fewer than {MIN_ANNOTATED * 100:.0f}% "
                      f"({others}; see {path})")
    unseen = [gate for gate in figures["gates"] if gate[4] != "saif"]
    if unseen:
        raise Missing(f"{len(unseen)} of {len(figures['gates'])} gated clocks take no activity from the file, "
                      f"e.g. {unseen[0][0]} ({unseen[0][4]})")
    return figures


def report(figures):
    total = figures["total"]
    mode = "built, propagated clocks" if figures["tree_built"] else "not built, ideal clocks"
    print(f"placed power  {figures['stage']}  {figures['odb']}")
    print(f"clock tree    {mode}, {figures['tree_buffers']:,} tree buffers, {figures['tree_gates']} gates")
    simulation = figures["simulation"]
    if simulation:
        print(f"workload      {simulation['end_ns'] / 1e3:,.1f} us simulated in full in {simulation['run_s']:,.0f} s "
              f"({simulation['speed_us_per_s']:.2f} us/s), build {simulation['build_s']:,.0f} s"
              f"{', both cached from an earlier run' if simulation['cached'] else ''}")
    print(f"activity      {figures['duration_ns'] / 1e3:,.1f} us, {figures['cells_in_activity']:,} of "
          f"{figures['cells']:,} cells")
    for clock, transitions in sorted(figures["port_transitions"].items()):
        driven = 2 * figures["duration_ns"] / figures["periods"][clock]
        print(f"clock port    {clock:<9} {driven:,.0f} transitions driven, {transitions:,} in the file")
    print(f"              {figures['dropped']:,} clock ports and pins on the free-running clocks left out of the "
          f"file for the clock's own activity")
    print()
    print(f"{'Part':<15} {'mW':>9} {'Share':>7}")
    for key, label in PARTS:
        print(f"{label:<15} {figures['parts'][key] * 1e3:9.3f} {figures['parts'][key] / total * 100:6.1f}%")
    print(f"{'Total':<15} {total * 1e3:9.3f}")
    print()
    rest = dict(figures["origins"], clock=figures["origins"].get("clock", 0) - figures["clocked"])
    others = ", ".join(f"{origin} {count:,}" for origin, count in sorted(rest.items())
                       if origin != "saif" and count) or "none"
    print(f"annotated     {figures['annotated'] * 100:.2f}% of {figures['pins']:,} pins: "
          f"{figures['origins'].get('saif', 0):,} from the activity file, {figures['clocked']:,} on the "
          f"free-running clocks by the clock (origins of the rest: {others})")
    for name, (density, origin) in sorted(figures["roots"].items()):
        print(f"clock root    {name:<9} {density / 1e6:8.2f} M transitions/s ({origin})")
    gates = figures["gates"]
    if gates:
        slowed = [gate for gate in gates if gate[3] < 0.99 * gate[1]]
        print(f"gated clocks  {len(slowed)} of {len(gates)} run below their input clock, the five slowest "
              f"(GCLK and CLK in M transitions/s):")
        for name, clock, _, gated, _ in sorted(gates, key=lambda gate: gate[3] / gate[1] if gate[1] else 0)[:5]:
            print(f"    {name:<58} {gated / 1e6:8.2f} {clock / 1e6:8.2f} {gated / clock * 100:6.1f}%")
    print(f"runtime       {figures['seconds']:,.0f} s, of which the power run {figures['power_s']:,.0f} s")


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def selftest(args):
    """The work folder's own activity, cut short and, in a second copy,
    without the flops' scopes, must both be rejected."""
    work = os.path.abspath(args.work)
    activity = os.path.join(work, "activity.saif")
    if not os.path.isfile(os.path.join(work, "activity.key")) or not os.path.isfile(activity):
        raise Missing(f"no simulated activity in {work}, so the estimate must run there first")
    folder = os.path.join(work, "selftest")
    os.makedirs(folder, exist_ok=True)
    names = database_names(os.path.join(work, "instances.txt"))
    flops = {name for name, (database, master) in names.items() if master.startswith(FLOP_PREFIXES)}

    cut = os.path.join(folder, "activity_cut.saif")
    size = os.path.getsize(activity)
    with open(activity, "rb") as source, open(cut, "wb") as target:
        target.write(source.read(size * 2 // 5))
    cases = [("truncated", dict(activity=cut), "cut short",
              f"{cut}, the first {size * 2 // 5:,} of {size:,} bytes"),
             ("flopless", dict(activity=activity, skip=flops), "pins annotated from the activity file",
              f"the work folder's activity without the scopes of its {len(flops):,} flops")]
    failed = 0
    for name, options, expected, text in cases:
        print(f"selftest {name}: {text}")
        copy = argparse.Namespace(**vars(args))
        copy.work = os.path.join(folder, name)
        try:
            figures = estimate(copy, **options)
        except Missing as error:
            print(f"PLACED POWER FAIL  {error}")
            if expected in str(error):
                print(f"selftest {name}: rejected as expected")
                continue
            print(f"selftest {name}: rejected, but not for the expected reason ({expected})")
            failed += 1
            continue
        print(f"selftest {name}: not rejected, {figures['total'] * 1e3:.3f} mW")
        failed += 1
    if failed:
        print(f"PLACED POWER SELFTEST FAIL, {failed} of {len(cases)} bad activity files not rejected as expected")
        return 1
    print(f"PLACED POWER SELFTEST PASS, the estimate rejected all {len(cases)} bad activity files")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed or clock tree database")
    parser.add_argument("--design", default="build/lp_src/design.json", help="design file of the bench and RTL")
    parser.add_argument("--block", default="rxbb_lp", help="folder of the block's flow settings under flow/")
    parser.add_argument("--work", default="/tmp/placed_power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--activity", help="simulator SAIF of the workload, read instead of simulating")
    parser.add_argument("--selftest", action="store_true",
                        help="bad copies of the work folder's activity, which must be rejected")
    args = parser.parse_args()

    try:
        if args.selftest:
            return selftest(args)
        figures = estimate(args, activity=args.activity)
    except Missing as error:
        print(f"PLACED POWER FAIL  {error}")
        return 1
    report(figures)
    with open(os.path.join(os.path.abspath(args.work), "summary.json"), "w") as handle:
        json.dump({key: value for key, value in figures.items() if key != "gates"}, handle, indent=1)
    print(f"PLACED POWER PASS  {figures['total'] * 1e3:.2f} mW on {figures['stage']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
