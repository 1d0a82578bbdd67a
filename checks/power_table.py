#!/usr/bin/env python3
# ============================================================================
# power_table.py
# Flop, clock tree and clock gate power tables of a sign-off run
# ============================================================================

"""Prints reStructuredText tables for the specification's power section from
the folder of one sign-off run:

1. per unit: flops, flops with a synthesis enable, share of cycles clocked,
   with Q changing and loading, clock-pin power and register power;
2. the clock network by tree level and master, the clock nets' switching
   power and the clock gates;
3. the existing clock gates as the power figure sees them;
4. the flops, the clock tree and the other cells against the run's own
   figures in report.json, which they must equal.

With --compare, two runs' --figures files give side-by-side tables of two
releases for the specification.

Power and activity are the sign-off command's own: power/instances.tsv,
power/clocks.log (its groups of cells), activity/activity.tcl, the netlist
layout/final.v and, for the clock pins' slews, its database, parasitics and
port constraints. The share of cycles in
which an enable flop loads is measured here: the flow's synthesis script is run
on the design's RTL down to generic cells (each flop a $_DFF_ or $_DFFE_ cell
with its enable pin, named as in the final netlist), and the locked workload
test is simulated on that netlist with a counter per enable.
Any missing or unparsed input, or a measurement that does not run, stops the
script with a message and a non-zero exit."""

import argparse
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import textwrap

from kit_models import sram_models

SCRIPT = "checks/power_table.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FLOP_MASTER = "sg13g2_sdfrbp_2"
FLOP_PINS = ("CLK", "D", "Q", "Q_N", "RESET_B", "SCD", "SCE")
GATE_PREFIXES = ("sg13g2_slgcp_", "sg13g2_lgcp_")
# Cells a clock passes through, by master prefix: input pin and output pin
TREE_CELLS = (("sg13g2_buf_", "A", "X"), ("sg13g2_inv_", "A", "Y"), ("sg13g2_dlygate", "A", "X"),
              ("sg13g2_dlyb", "A", "X"), ("sg13g2_slgcp_", "CLK", "GCLK"), ("sg13g2_lgcp_", "CLK", "GCLK"))
DELAY_PREFIXES = ("sg13g2_dlygate", "sg13g2_dlyb")
TREE_KINDS = ("Buffers on the free clock", "Buffers behind a gate", "Clock gates")
BANK = "u_correlator_bank"
BANK_PARTS = (("gen_lanes[", "lanes"), ("u_buffer_a/", "u_buffer_a"), ("u_control/", "u_control"))
TOP = "(top)"

# Bumped when the enable measurement changes, so that a cached result is redone
MEASURE_VERSION = "1"
SIM_TEST = "workload"
# The generic simulation must see the sign-off's workload: its clock edges
# may differ from the sign-off activity's by this share at most
EDGE_TOLERANCE = 1e-3
# Parts of the power against report.json: float sums in another order
SUM_TOLERANCE_MW = 1e-6
# Clock-pin power against a quiet flop's internal power; the reset's few
# edges are the only other input transitions
PIN_TOLERANCE = 1e-4


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def table(header, rows):
    """Simple reStructuredText table, every column as wide as its widest cell.
    The header is one row of titles or a list of rows; a header row after the
    first leaves the first column empty, so that it continues the titles."""
    heads = header if isinstance(header[0], (list, tuple)) else [header]
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(line) for line in [head[index] for head in heads] + [row[index] for row in rows])
              for index in range(len(heads[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule] + ["  ".join(title.ljust(width) for title, width in zip(head, widths)).rstrip()
                      for head in heads] + [rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines + [rule])


def paragraph(text):
    return textwrap.fill(text, 79)


def mw(watts, digits=3):
    return f"{watts * 1e3:,.{digits}f}"


def pct(share, digits=2):
    return "not measured" if share is None else f"{share * 100:.{digits}f}"


def run(command, log, timeout, cwd=ROOT, env=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=cwd, env=env).returncode
        except subprocess.TimeoutExpired:
            raise Missing(f"{command[0]} timed out after {timeout} s, see {log}")


def digest(parts):
    sha = hashlib.sha256()
    for part in parts:
        sha.update(part.encode() if isinstance(part, str) else part)
        sha.update(b"\0")
    return sha.hexdigest()


# ----------------------------------------------------------------------------
# Sign-off outputs
# ----------------------------------------------------------------------------

def read_instances(path):
    """power/instances.tsv: instance, cell and internal, switching, leakage and
    total power in W."""
    lines = read(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Missing(f"{path}:1: not the header '{header}'")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Missing(f"{path}:{number}: {len(fields)} fields, not 6: {line[:120]!r}")
        try:
            values = tuple(float(field) for field in fields[2:])
        except ValueError:
            raise Missing(f"{path}:{number}: unparsed power figures: {line[:120]!r}")
        if not all(math.isfinite(value) for value in values):
            raise Missing(f"{path}:{number}: power not a finite figure: {line[:120]!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, values[3]) + 1e-15:
            raise Missing(f"{path}:{number}: total is not the sum of its parts: {line[:120]!r}")
        if fields[0] in power:
            raise Missing(f"{path}:{number}: instance {fields[0]} listed twice")
        power[fields[0]] = (fields[1],) + values
    if not power:
        raise Missing(f"{path}: no instance")
    return power


ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)*)\)" \{(\S+) (\S+)\}')
ACTIVITY_TRAILER = "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity " \
                   "[get_ports *] sta::set_power_input_port_activity] {"


def read_activity(path):
    """activity/activity.tcl: per pin (INSTANCE.PIN, the hierarchy's slashes
    as dots) or port, transitions per second and share of time high. The file
    ends in the loop that applies it, which shows that it is whole."""
    lines = read(path).split("\n")
    activity = {}
    trailer = None
    for number, line in enumerate(lines, 1):
        if line == ACTIVITY_TRAILER:
            trailer = number
            break
        match = ACTIVITY_LINE.fullmatch(line)
        if not match:
            raise Missing(f"{path}:{number}: unparsed line: {line[:120]!r}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            toggles, high = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise Missing(f"{path}:{number}: unparsed figures: {line[:120]!r}")
        if not (math.isfinite(toggles) and toggles >= 0 and -1e-6 <= high <= 1 + 1e-6):
            raise Missing(f"{path}:{number}: activity out of range: {line[:120]!r}")
        if name in activity and activity[name] != (toggles, high):
            raise Missing(f"{path}:{number}: {name} given twice with other figures")
        activity[name] = (toggles, high)
    if trailer is None:
        raise Missing(f"{path}: no closing loop that applies the activities, so the file is cut short")
    rest = "\n".join(lines[trailer - 1:]).rstrip()
    if rest.count("{") != rest.count("}") or not rest.endswith("}"):
        raise Missing(f"{path}:{trailer}: the closing loop is cut short")
    if not activity:
        raise Missing(f"{path}: no activity")
    return activity


def pin_key(instance, pin):
    return instance.replace("/", ".") + "." + pin


INSTANCE = re.compile(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)


def pin_connections(text, name, path):
    """(pin, connection) of an instance's named connections; an escaped name
    runs to the next white space, a bus is kept in its braces."""
    at, found = 0, []
    if not text.strip():
        return found
    while True:
        match = re.compile(r"\s*\.(\w+)\s*\(").match(text, at)
        if not match:
            raise Missing(f"{path}: unparsed pins of {name}: {text[at:at + 120]!r}")
        at, depth, value = match.end(), 0, []
        while True:
            if at >= len(text):
                raise Missing(f"{path}: pin {match.group(1)} of {name} not closed")
            char = text[at]
            if char == "\\":
                end = at
                while end < len(text) and not text[end].isspace():
                    end += 1
                value.append(text[at:end] + " ")
                at = end
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            elif char == ")" and depth == 0:
                break
            value.append(char)
            at += 1
        found.append((match.group(1), re.sub(r"\s+", " ", "".join(value)).strip().replace(" ,", ",")))
        tail = re.compile(r"\)\s*(,|$)").match(text, at)
        if not tail:
            raise Missing(f"{path}: unparsed pins of {name}: {text[at:at + 120]!r}")
        at = tail.end()
        if not tail.group(1):
            return found


def read_netlist(path):
    """layout/final.v: one flat module; instances by name with their master and
    pin-to-net map. Pins left open (.PIN()) are left out."""
    text = read(path)
    match = re.match(r"\s*module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not match:
        raise Missing(f"{path}: no module header")
    top = match.group(1)
    body = text[match.end():]
    end = body.rfind("endmodule")
    if end < 0:
        raise Missing(f"{path}: no endmodule, so the netlist is cut short")
    if "endmodule" in body[:end] or body[end + len("endmodule"):].strip():
        raise Missing(f"{path}: more than one module")
    instances, ports = {}, {}
    for statement in body[:end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            ports[words[-1]] = words[0]
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            raise Missing(f"{path}: assign statements are not read: {statement[:120]!r}")
        match = INSTANCE.fullmatch(statement)
        if not match:
            raise Missing(f"{path}: unparsed statement: {statement[:120]!r}")
        master, name, pins = match.groups()
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, value in pin_connections(pins, name, path):
            if value.startswith("{"):
                # A bus: its bits, most significant first, as PIN[index]
                bits = [bit.strip() for bit in value[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if bit and not re.fullmatch(r"\d+'[bh][0-9a-fA-FxzXZ]+", bit):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit[1:] if bit.startswith("\\") else bit
            elif value and not re.fullmatch(r"\d+'[bh][0-9a-fA-FxzXZ]+", value):
                connections[pin] = value[1:] if value.startswith("\\") else value
        if name in instances:
            raise Missing(f"{path}: instance {name} twice")
        instances[name] = (master, connections)
    if not instances:
        raise Missing(f"{path}: no instance")
    return top, ports, instances


def tcl_setting(text, path, name):
    match = re.search(r"^set ::so::%s (.*)$" % name, text, re.M)
    if not match:
        raise Missing(f"{path}: no setting ::so::{name}")
    return re.findall(r'"([^"]*)"', match.group(1))


def power_inputs(folder):
    """The libraries, database and parasitics that the sign-off's power
    command read, from its script; paths inside the run folder where it was
    written are moved to the folder given."""
    path = os.path.join(folder, "power", "power.tcl")
    text = read(path)
    here = tcl_setting(text, path, "here")
    if len(here) != 1:
        raise Missing(f"{path}: ::so::here is not one path")
    recorded = os.path.dirname(here[0].rstrip("/"))

    def moved(name):
        if name == recorded or name.startswith(recorded + "/"):
            name = os.path.join(folder, os.path.relpath(name, recorded))
        if not os.path.isfile(name):
            raise Missing(f"{path}: input {name} does not exist")
        return name

    libs = [moved(name) for name in tcl_setting(text, path, "libs")]
    odb = [moved(name) for name in tcl_setting(text, path, "odb")]
    spef = [moved(name) for name in tcl_setting(text, path, "spef") if name]
    if not libs or len(odb) != 1 or len(spef) != 1:
        raise Missing(f"{path}: expected libraries, one database and one parasitics file")
    if "source ports.sdc" not in text:
        raise Missing(f"{path}: the power command no longer reads ports.sdc, which the slews need")
    return libs, odb[0], spef[0], os.path.join(folder, "power", "ports.sdc")


# ----------------------------------------------------------------------------
# Liberty: the flop's clock pin
# ----------------------------------------------------------------------------

def braced(text, start):
    """Body of the group whose opening brace is at or after start."""
    begin = text.index("{", start) + 1
    depth, at = 1, begin
    while depth:
        if at >= len(text):
            raise Missing("Liberty group not closed")
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        at += 1
    return text[begin:at - 1]


def groups(text, head):
    return [braced(text, match.end() - 1) for match in re.finditer(head + r"\s*\{", text)]


def numbers(text):
    return [float(value) for value in re.sub(r'["\\\s]', "", text).split(",") if value]


def liberty_clock_pin(path, cell):
    """Internal energy models of the cell's CLK pin: (when, {rise_power,
    fall_power: (slews or None, energies)}), energies in J, slews in ns."""
    text = read(path)
    units = {}
    for key, pattern in (("cap", r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)"),
                         ("volt", r'voltage_unit\s*:\s*"?([\d.]+)\s*(\w+)"?'),
                         ("time", r'time_unit\s*:\s*"?([\d.]+)\s*(\w+)"?')):
        match = re.search(pattern, text)
        if not match:
            raise Missing(f"{path}: no {key} unit")
        units[key] = (float(match.group(1)), match.group(2).lower())
    scale = {"ff": 1e-15, "pf": 1e-12, "v": 1.0, "mv": 1e-3, "ns": 1.0, "ps": 1e-3}
    try:
        energy_unit = units["cap"][0] * scale[units["cap"][1]] * (units["volt"][0] * scale[units["volt"][1]]) ** 2
        time_unit_ns = units["time"][0] * scale[units["time"][1]]
    except KeyError:
        raise Missing(f"{path}: units not known: {units}")
    templates = {}
    for match in re.finditer(r"\b(?:power_lut_template|lu_table_template)\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = braced(text, match.end() - 1)
        variable = re.search(r"variable_1\s*:\s*(\w+)", body)
        templates[match.group(1)] = variable.group(1) if variable else None
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not match:
        raise Missing(f"{path}: no cell {cell}")
    body = braced(text, match.end() - 1)
    pins = {}
    for found in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        # The first group of each pin; a test_cell group repeats them later
        pins.setdefault(found.group(1), braced(body, found.end() - 1))
    if "CLK" not in pins:
        raise Missing(f"{path}: {cell} has no pin CLK")
    for output in ("Q", "Q_N"):
        function = re.search(r'function\s*:\s*"([^"]*)"', pins.get(output, ""))
        if not function or "CLK" in function.group(1):
            raise Missing(f"{path}: {cell} pin {output} has no state function apart from CLK")
    models = []
    for model in groups(pins["CLK"], r"\binternal_power\s*\(\s*\)"):
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', model)
        tables = {}
        for kind in ("rise_power", "fall_power"):
            found = re.search(r"\b%s\s*\(\s*(\w+)\s*\)\s*\{" % kind, model)
            if not found:
                raise Missing(f"{path}: {cell}/CLK internal power without {kind}")
            group = braced(model, found.end() - 1)
            values = re.search(r"\bvalues\s*\((.*?)\)\s*;", group, re.S)
            index = re.search(r"\bindex_1\s*\((.*?)\)\s*;", group, re.S)
            if not values:
                raise Missing(f"{path}: {cell}/CLK {kind} without values")
            energies = [value * energy_unit for value in numbers(values.group(1))]
            if found.group(1) == "scalar":
                tables[kind] = (None, energies[:1])
                continue
            if templates.get(found.group(1)) != "input_transition_time":
                raise Missing(f"{path}: {cell}/CLK {kind} table {found.group(1)} is not by input transition")
            slews = [value * time_unit_ns for value in numbers(index.group(1))] if index else None
            if not slews or len(slews) != len(energies):
                raise Missing(f"{path}: {cell}/CLK {kind} table without a matching index")
            tables[kind] = (slews, energies)
        models.append((when.group(1) if when else None, tables))
    if not models or not any(when is None for when, _ in models):
        raise Missing(f"{path}: {cell}/CLK has no unconditional internal power")
    return models


def interpolate(table_, slew):
    """As the timer reads a one-dimensional table: linear between points and
    beyond the ends along the end segments."""
    slews, energies = table_
    if slews is None or len(slews) == 1:
        return energies[0]
    index = 0
    while index < len(slews) - 2 and slew > slews[index + 1]:
        index += 1
    low, high = slews[index], slews[index + 1]
    return energies[index] + (energies[index + 1] - energies[index]) * (slew - low) / (high - low)


def when_duty(expression, duty):
    """Probability of a Liberty 'when' expression from the pins' shares of
    time high, each pin independent, as the timer evaluates it."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&|+^]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise Missing(f"Liberty: unparsed when '{expression}'")
    at = [0]

    def peek():
        return tokens[at[0]] if at[0] < len(tokens) else None

    def take():
        at[0] += 1
        return tokens[at[0] - 1]

    def atom():
        token = take()
        if token == "!":
            return 1.0 - atom()
        if token == "(":
            value = either()
            if take() != ")":
                raise Missing(f"Liberty: unbalanced when '{expression}'")
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in duty:
                raise Missing(f"Liberty: when '{expression}' names pin {token} without activity")
            value = duty[token]
        else:
            raise Missing(f"Liberty: unparsed when '{expression}'")
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def both():
        value = atom()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value *= atom()
        return value

    def either():
        value = both()
        while peek() in ("|", "+", "^"):
            operator, other = take(), both()
            value = value + other - (2 if operator == "^" else 1) * value * other
        return value

    value = either()
    if peek() is not None:
        raise Missing(f"Liberty: unparsed when '{expression}'")
    return value


def clock_pin_energy(models, rise_slew, fall_slew, duty):
    """Energy per CLK transition as the sign-off's timer charges it: every
    model's rise and fall energy at the pin's slews, averaged, weighted by the
    chance of its 'when' (1 without one), summed. Returns the sum and the
    unconditional model's part."""
    total = plain = 0.0
    for when, tables in models:
        energy = (interpolate(tables["rise_power"], rise_slew) + interpolate(tables["fall_power"], fall_slew)) / 2
        if when is None:
            plain += energy
            total += energy
        else:
            total += energy * when_duty(when, duty)
    return total, plain


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

def tree_role(master):
    for prefix, into, out in TREE_CELLS:
        if master.startswith(prefix):
            return into, out
    return None


def clock_trees(instances, clocks):
    """Cells of each clock's tree by depth from the port (buffers, inverters,
    delay cells and clock gates) and the clock pins it reaches."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    cells, sinks, others = {}, {}, []
    for clock in clocks:
        if clock not in loads:
            raise Missing(f"netlist: clock port {clock} drives nothing")
        stack = [(clock, 0, None, None)]
        while stack:
            net, depth, gate, driver = stack.pop()
            for name, pin in loads.get(net, []):
                if (name, pin) == driver:
                    continue
                master, pins = instances[name]
                role = tree_role(master)
                if role and pin == role[0]:
                    if name in cells:
                        raise Missing(f"netlist: {name} is reached twice from the clock ports")
                    cells[name] = (clock, depth + 1, gate)
                    if role[1] not in pins:
                        raise Missing(f"netlist: clock cell {name} drives no net")
                    below = name if master.startswith(GATE_PREFIXES) else gate
                    stack.append((pins[role[1]], depth + 1, below, (name, role[1])))
                elif (master == FLOP_MASTER and pin == "CLK") or pin.endswith("CLK"):
                    sinks[(name, pin)] = (clock, depth, gate)
                else:
                    others.append((name, pin, clock))
    return cells, sinks, others


# ----------------------------------------------------------------------------
# Slews of the flops' clock pins
# ----------------------------------------------------------------------------

SLEW_TCL = r"""
foreach lib {%(libs)s} { read_liberty $lib }
read_db {%(odb)s}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER {%(spef)s}] 1]
read_spef {%(spef)s}
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd {%(power_dir)s}
source ports.sdc
set out [open {%(out)s} w]
set count 0
foreach inst [get_cells -hierarchical * -filter "ref_name == %(master)s"] {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    puts $out "[string map {\\ {}} [get_full_name $inst]]\t[get_property $pin slew_max_rise]\t[get_property $pin slew_max_fall]"
    incr count
}
close $out
puts "SLEWS $count"
"""


def clock_pin_slews(folder, work, threads, timeout):
    """Rise and fall slew (ns) at each flop's CLK pin, from the timer on the
    sign-off's database, typical parasitics and port constraints, as its power
    command sees them (no clock is defined there, so the slews are the
    propagated ones)."""
    libs, odb, spef, ports = power_inputs(folder)
    if shutil.which("openroad") is None:
        raise Missing("openroad not on PATH, so the clock pins' slews cannot be had")
    os.makedirs(work, exist_ok=True)
    out = os.path.join(work, "slews.tsv")
    key = digest([SLEW_TCL, FLOP_MASTER] + [f"{name} {os.path.getsize(name)} {os.path.getmtime(name)}"
                                            for name in libs + [odb, spef, ports]])
    key_path = os.path.join(work, "slews.key")
    if not (os.path.isfile(out) and os.path.isfile(key_path) and read(key_path) == key):
        script = os.path.join(work, "slews.tcl")
        with open(script, "w") as handle:
            handle.write(SLEW_TCL % {"libs": " ".join(libs), "odb": odb, "spef": spef, "out": out,
                                     "power_dir": os.path.dirname(ports), "master": FLOP_MASTER})
        log = os.path.join(work, "slews.log")
        status = run(["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", script],
                     log, timeout, cwd=work)
        if status != 0 or not re.search(r"^SLEWS \d+$", read(log), re.M):
            raise Missing(f"the slew run failed (exit {status}), see {log}")
        with open(key_path, "w") as handle:
            handle.write(key)
    slews = {}
    for number, line in enumerate(read(out).splitlines(), 1):
        fields = line.split("\t")
        try:
            slews[fields[0]] = (float(fields[1]), float(fields[2]))
        except (IndexError, ValueError):
            raise Missing(f"{out}:{number}: unparsed slew line {line[:120]!r}")
    return slews


# ----------------------------------------------------------------------------
# Enables: generic synthesis and simulation of the workload
# ----------------------------------------------------------------------------

GENERIC_TCL = r"""
yosys -import
source {%(setup)s}
read_liberty -lib {%(cell_lib)s}
foreach macro $sram_masters { read_liberty -lib "%(sram_lib_dir)s/${macro}_slow_1p08V_125C.lib" }
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design %(files)s
setattr -unset init
hierarchy -check -top $design
# The flow's synthesis script (flow/scripts/synth.tcl) up to the Liberty mapping
synth -top $design -run :fine
setattr -mod -set keep_hierarchy 1 {*}$synth_keep_modules
set nand2_area [rtlil::get_attr -mod -string sg13g2_nand2_1 area]
foreach cell [tee -q -s result.string select -list-mod =A:area] {
    set area [rtlil::get_attr -mod -string $cell area]
    rtlil::set_attr -mod -uint $cell gate_cost_equivalent [expr {max(1, int($area / $nand2_area))}]
}
keep_hierarchy -min_cost $synth_keep_cost
synth -top $design -flatten -run coarse:fine
synth -top $design -run fine:check -noabc -extra-map $synth_adder_map
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge
# One flat module for the simulation; nothing is optimized after flattening,
# so that every flop of the kept modules stays
setattr -mod -unset keep_hierarchy
setattr -unset keep_hierarchy
flatten
tee -o {%(stat)s} stat
write_json {%(json)s}
write_verilog -norename -noattr {%(verilog)s}
"""

GATE_MODEL = """\
// Clock gate for the generic simulation: the enable (GATE or SCE) is latched
// while CLK is low, and GCLK is CLK while the latch holds 1
module %s (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
    logic open_q;
    always_latch if (!CLK) open_q = GATE | SCE;
    assign GCLK = CLK & open_q;
endmodule
"""

VERILOG_KEYWORDS = {"always", "assign", "begin", "end", "final", "initial", "input", "output", "module", "reg",
                    "wire", "logic", "string", "int", "if", "else", "for", "posedge", "negedge", "or", "and",
                    "not", "buf", "case", "default", "edge", "event", "time", "real"}

FLOP_TYPE = re.compile(r"\$_(DFFE?)_([PN])(?:([PN])([01]))?([PN])?_")


def flop_kind(cell_type):
    """Clock, reset and enable polarity of a generic flop: ($_DFF_P_,
    $_DFF_PN0_, $_DFFE_PP_, $_DFFE_PN0P_, ...)."""
    match = FLOP_TYPE.fullmatch(cell_type)
    if not match:
        return None
    kind, clock, reset, _, enable = match.groups()
    if (kind == "DFFE") != (enable is not None):
        return None
    return clock, reset, enable


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) and name not in VERILOG_KEYWORDS:
        return name
    return "\\" + name + " "


def bit_names(module):
    """A Verilog reference to each bit of the generic netlist, from a public
    wire where there is one."""
    best = {}
    for name, wire in module["netnames"].items():
        bits = wire["bits"]
        offset, upto = wire.get("offset", 0), wire.get("upto", 0)
        rank = (1 if name.startswith("$") else 0, len(name))
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if len(bits) == 1 and offset == 0:
                text = verilog_name(name)
            else:
                text = f"{verilog_name(name)}[{offset + (len(bits) - 1 - index if upto else index)}]"
            if bit not in best or rank < best[bit][0]:
                best[bit] = (rank, text)
    return {bit: text for bit, (rank, text) in best.items()}


def signal(bit, names, what):
    if isinstance(bit, str):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        raise Missing(f"generic netlist: {what} is {bit!r}")
    if bit not in names:
        raise Missing(f"generic netlist: {what} has no wire name")
    return names[bit]


def monitor(module, clocks, gates):
    """Counters added to the generic netlist: per group of enable flops with
    the same clock, enable and reset, the clock edges at which the enable is
    on and the reset off (the flops load), and the edges of each clock net."""
    names = bit_names(module)
    flops, groups_, edges = {}, {}, {}

    def edge_index(bit, polarity, what):
        key = (signal(bit, names, what), polarity)
        return edges.setdefault(key, len(edges))

    for clock in clocks:
        port = module["ports"].get(clock)
        if not port or len(port["bits"]) != 1:
            raise Missing(f"generic netlist: no one-bit clock port {clock}")
        edge_index(port["bits"][0], "P", f"clock port {clock}")
    for name, cell in module["cells"].items():
        if cell["type"].startswith("$_") and ("DFF" in cell["type"] or "LATCH" in cell["type"]
                                               or "SR_" in cell["type"]):
            kind = flop_kind(cell["type"])
            if kind is None:
                raise Missing(f"generic netlist: flop {name} of type {cell['type']} is not read")
            clock, reset, enable = kind
            pins = cell["connections"]
            clock_edge = edge_index(pins["C"][0], clock, f"clock of {name}")
            entry = {"type": cell["type"], "clock": pins["C"][0], "edge": clock_edge, "group": None}
            if enable:
                key = (clock_edge, signal(pins["E"][0], names, f"enable of {name}"), enable,
                       signal(pins["R"][0], names, f"reset of {name}") if reset else None, reset)
                entry["group"] = groups_.setdefault(key, len(groups_))
            flops[name] = entry
        elif cell["type"].startswith(GATE_PREFIXES):
            gates[name] = (cell["connections"]["CLK"][0], cell["connections"]["GCLK"][0])
            edge_index(cell["connections"]["GCLK"][0], "P", f"gated clock of {name}")
    lines = ["", "    // " + "-" * 72, f"    // Counters of {SCRIPT}", "    // " + "-" * 72,
             f"    longint unsigned lp_edges [0:{len(edges) - 1}];",
             f"    longint unsigned lp_loads [0:{max(len(groups_), 1) - 1}];",
             "    string lp_path;", "    integer lp_file;", "    initial begin",
             f"        for (int i = 0; i < {len(edges)}; i++) lp_edges[i] = 0;",
             f"        for (int i = 0; i < {max(len(groups_), 1)}; i++) lp_loads[i] = 0;", "    end"]
    by_edge = {}
    for (edge, enable, enable_on, reset, reset_on), index in groups_.items():
        by_edge.setdefault(edge, []).append((index, enable, enable_on, reset, reset_on))
    for (net, polarity), edge in edges.items():
        lines.append(f"    always @({'posedge' if polarity == 'P' else 'negedge'} {net}) begin")
        lines.append(f"        lp_edges[{edge}] = lp_edges[{edge}] + 1;")
        for index, enable, enable_on, reset, reset_on in sorted(by_edge.get(edge, [])):
            condition = f"{enable} == 1'b{1 if enable_on == 'P' else 0}"
            if reset is not None:
                condition += f" && {reset} == 1'b{0 if reset_on == 'P' else 1}"
            lines.append(f"        if ({condition}) lp_loads[{index}] = lp_loads[{index}] + 1;")
        lines.append("    end")
    lines += ["    final begin",
              "        if (!$value$plusargs(\"lp_counts=%s\", lp_path)) $fatal(1, \"no +lp_counts\");",
              "        lp_file = $fopen(lp_path, \"w\");",
              f"        for (int i = 0; i < {len(edges)}; i++) $fwrite(lp_file, \"edges %0d %0d\\n\", i, lp_edges[i]);",
              f"        for (int i = 0; i < {len(groups_)}; i++) $fwrite(lp_file, \"loads %0d %0d\\n\", i, lp_loads[i]);",
              "        $fwrite(lp_file, \"end\\n\");", "        $fclose(lp_file);", "    end", ""]
    return "\n".join(lines), flops, len(groups_), {(net, pol): index for (net, pol), index in edges.items()}


def generic_clock_root(bit, module, gates, clocks):
    """Clock port behind a generic flop's clock bit, through clock gates."""
    ports = {module["ports"][clock]["bits"][0]: clock for clock in clocks}
    through = {gclk: clk for name, (clk, gclk) in gates.items()}
    seen = 0
    while bit not in ports:
        if bit not in through or seen > len(gates):
            return None
        bit, seen = through[bit], seen + 1
    return ports[bit]


def measure_enables(design, work, threads, timeout):
    """Synthesis of the design's RTL to generic flops, simulation of the
    workload test and count of the cycles in which each enable flop loads.
    Returns, by flop name, (generic type, clock port, load cycles or None),
    the clock ports' rising edges and each gate's gated-clock edges."""
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise Missing(f"{tool} not on PATH, so the enables cannot be measured")
    files = [os.path.join(ROOT, name) for name in design["files"]]
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    clocks = [clock["port"] for clock in design["clocks"]]
    if f"+test={SIM_TEST}" not in design["bench"]["plusargs"]:
        raise Missing(f"design file: the bench has no run +test={SIM_TEST}")
    setup = os.path.join(ROOT, "flow", design["top"], "setup.tcl")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cell_lib = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    sram_lib_dir = os.path.join(kit, "sg13g2_sram", "lib")
    try:
        models = sram_models(design["macros"])
    except RuntimeError as error:
        raise Missing(str(error))
    sources = files + bench + models + [setup, cell_lib, os.path.join(ROOT, "flow", "scripts", "synth.tcl")]
    for path in sources:
        if not os.path.isfile(path):
            raise Missing(f"missing {path}")
    os.makedirs(work, exist_ok=True)
    versions = [subprocess.run([tool, flag], capture_output=True, text=True).stdout.strip()
                for tool, flag in (("yosys", "-V"), ("verilator", "--version"))]
    key = digest([MEASURE_VERSION, GENERIC_TCL, GATE_MODEL, json.dumps(design, sort_keys=True)] + versions
                 + [path + "\0" + read(path) for path in sources])
    counts_path = os.path.join(work, "counts.txt")
    result_path = os.path.join(work, "enables.json")
    key_path = os.path.join(work, "enables.key")
    if os.path.isfile(result_path) and os.path.isfile(key_path) and read(key_path) == key:
        with open(result_path) as handle:
            saved = json.load(handle)
        return saved["flops"], saved["roots"], saved["gates"], saved["notes"]
    if os.path.exists(key_path):
        os.remove(key_path)

    # Generic netlist by the flow's own synthesis script
    netlist_json = os.path.join(work, "generic.json")
    netlist = os.path.join(work, "generic.v")
    script = os.path.join(work, "generic.tcl")
    with open(script, "w") as handle:
        handle.write(GENERIC_TCL % {"setup": setup, "cell_lib": cell_lib, "sram_lib_dir": sram_lib_dir,
                                    "files": " ".join("{%s}" % name for name in files),
                                    "stat": os.path.join(work, "generic_stat.txt"),
                                    "json": netlist_json, "verilog": netlist})
    log = os.path.join(work, "generic.log")
    status = run(["yosys", "-q", "-l", log, "-c", script], os.path.join(work, "generic.out"), timeout)
    if status != 0:
        raise Missing(f"generic synthesis failed (exit {status}), see {log}")
    with open(netlist_json) as handle:
        module = json.load(handle)["modules"].get(design["top"])
    if module is None:
        raise Missing(f"{netlist_json}: no module {design['top']}")

    # Counters, then the gate model beside the kit's SRAM models
    gates = {}
    counters, flops, group_count, edges = monitor(module, clocks, gates)
    text = read(netlist)
    end = text.rfind("endmodule")
    if end < 0 or text.count("endmodule") != 1:
        raise Missing(f"{netlist}: not one module")
    with open(os.path.join(work, "generic_counted.v"), "w") as handle:
        handle.write(text[:end] + counters + text[end:])
    gate_masters = sorted({cell["type"] for cell in module["cells"].values()
                           if cell["type"].startswith(GATE_PREFIXES)})
    with open(os.path.join(work, "gate_models.sv"), "w") as handle:
        handle.write("\n".join(GATE_MODEL % master for master in gate_masters))

    # Build and run
    obj = os.path.join(work, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    includes = sorted({os.path.dirname(path) for path in bench})
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--Mdir", obj,
               "--cc", "--main", "--exe", "--top-module", design["bench"]["top"], "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
               "-j", str(threads), "--build", "-MAKEFLAGS",
               f"-j {threads} OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] \
        + [f"-I{path}" for path in includes] \
        + [os.path.join(work, "generic_counted.v"), os.path.join(work, "gate_models.sv")] + models + bench
    log = os.path.join(work, "build.log")
    status = run(command, log, timeout)
    if status != 0:
        raise Missing(f"simulation build failed (exit {status}), see {log}")
    if os.path.exists(counts_path):
        os.remove(counts_path)
    period = design["clocks"][0]["period_ns"]
    log = os.path.join(work, "run.log")
    status = run([os.path.join(obj, "bench"), "+verilator+seed+1", f"+test={SIM_TEST}", f"+period_ns={period}",
                  f"+lp_counts={counts_path}"], log, timeout)
    if status != 0 or not re.search(r"^BENCH PASS$", read(log), re.M):
        raise Missing(f"the {SIM_TEST} test did not pass on the generic netlist (exit {status}), see {log}")

    # Counts
    counted = {"edges": {}, "loads": {}}
    lines = read(counts_path).splitlines()
    if not lines or lines[-1] != "end":
        raise Missing(f"{counts_path}: cut short")
    for number, line in enumerate(lines[:-1], 1):
        match = re.fullmatch(r"(edges|loads) (\d+) (\d+)", line)
        if not match:
            raise Missing(f"{counts_path}:{number}: unparsed line {line!r}")
        counted[match.group(1)][int(match.group(2))] = int(match.group(3))
    if len(counted["edges"]) != len(edges) or len(counted["loads"]) != group_count:
        raise Missing(f"{counts_path}: {len(counted['edges'])} clocks and {len(counted['loads'])} groups counted, "
                      f"not {len(edges)} and {group_count}")
    names = bit_names(module)
    roots = {clock: counted["edges"][edges[(names[module["ports"][clock]["bits"][0]], "P")]]
             for clock in clocks}
    result = {}
    for name, entry in flops.items():
        root = generic_clock_root(entry["clock"], module, gates, clocks)
        if root is None:
            raise Missing(f"generic netlist: the clock of flop {name} comes from no clock port")
        loads = None if entry["group"] is None else counted["loads"][entry["group"]]
        result[name] = (entry["type"], root, loads)
    gate_edges = {name: counted["edges"][edges[(names[gclk], "P")]] for name, (clk, gclk) in gates.items()}
    notes = {"groups": group_count, "generic_flops": len(flops)}
    with open(result_path, "w") as handle:
        json.dump({"flops": result, "roots": roots, "gates": gate_edges, "notes": notes}, handle)
    with open(key_path, "w") as handle:
        handle.write(key)
    return result, roots, gate_edges, notes


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def base_name(flop):
    """Register bit of a flop: its name without the cell type Yosys appended,
    the hierarchy's slashes as dots (as in the flat generic netlist)."""
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", flop).replace("/", ".")


def unit_of(name):
    if name.startswith(BANK + "/"):
        rest = name[len(BANK) + 1:]
        for prefix, label in BANK_PARTS:
            if rest.startswith(prefix):
                return f"{BANK} {label}"
        return f"{BANK} other"
    first = name.split("/")[0]
    head = first.split(".")[0]
    return head if head.startswith("u_") and ("/" in name or "." in first) else TOP


def unit_order(unit):
    return (unit == TOP, unit.split()[0], unit.endswith(" other"), unit)


def empty_row():
    return dict(flops=0, dffe=0, clocked=0.0, changes=0.0, enable=0, loads=0.0, loads_all=0.0, measured=0,
                unmeasured=0, clock_pin=0.0, clock_pin_plain=0.0, register=0.0, renamed=0)


def load_share(row):
    return row["loads_all"] / row["measured"] if row["measured"] else None


def short_gate(name):
    return name[:-len(".u_gate")] if name.endswith(".u_gate") else name


def read_figures(path):
    try:
        summary = json.loads(read(path))
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: not JSON ({error})")
    for key in ("run", "units", "levels", "masters", "kinds", "tree", "parts", "pin_check", "figures"):
        if key not in summary:
            raise Missing(f"{path}: no {key}")
    if "Total" not in summary["units"]:
        raise Missing(f"{path}: no unit total")
    return summary


def compare(paths, labels, names):
    """Side-by-side tables of two runs' figures files."""
    old, new = (read_figures(path) for path in paths)
    names = names or [old["run"], new["run"]]
    first, second = labels

    def both(values, form):
        return [form(value) if value is not None else "-" for value in values]

    # Units
    units = sorted((set(old["units"]) | set(new["units"])) - {"Total"}, key=unit_order) + ["Total"]
    unit_rows = []
    for unit in units:
        pair = [summary["units"].get(unit) for summary in (old, new)]
        row = [unit]
        row += both([entry and entry["flops"] for entry in pair], lambda value: f"{value:,}")
        row += both([entry and entry["clocked"] for entry in pair], pct)
        row += both([entry and entry["load"] for entry in pair], pct)
        row += both([entry and entry["clock_pin_mw"] for entry in pair], lambda value: f"{value:,.3f}")
        row += both([entry and entry["register_mw"] for entry in pair], lambda value: f"{value:,.3f}")
        unit_rows.append(row)

    # Clock tree by level and master
    levels = {}
    for index, summary in enumerate((old, new)):
        for clock, depth, master, count, total, switching in summary["levels"]:
            levels.setdefault((clock, depth, master), [None, None])[index] = (count, total)
    clock_order = {clock: rank for rank, clock in enumerate(dict.fromkeys(
        [entry[0] for entry in old["levels"]] + [entry[0] for entry in new["levels"]]))}
    level_rows = []
    for (clock, depth, master), pair in sorted(levels.items(), key=lambda item: (clock_order[item[0][0]],
                                                                                  item[0][1], item[0][2])):
        row = [clock, depth, master]
        row += both([entry and entry[0] for entry in pair], lambda value: f"{value:,}")
        row += both([entry and entry[1] for entry in pair], lambda value: f"{value:,.3f}")
        level_rows.append(row)
    level_rows.append(["Total", "", ""] + [f"{summary['tree']['cells']:,}" for summary in (old, new)]
                      + [f"{summary['tree']['total_mw']:,.3f}" for summary in (old, new)])
    master_rows = []
    for master in sorted(set(old["masters"]) | set(new["masters"])):
        pair = [summary["masters"].get(master) for summary in (old, new)]
        row = [master]
        row += both([entry and entry["cells"] for entry in pair], lambda value: f"{value:,}")
        row += both([entry and entry["internal_mw"] for entry in pair], lambda value: f"{value:,.3f}")
        row += both([entry and entry["switching_mw"] for entry in pair], lambda value: f"{value:,.3f}")
        row += both([entry and entry["total_mw"] for entry in pair], lambda value: f"{value:,.3f}")
        master_rows.append(row)
    master_rows.append(["Total"] + [f"{summary['tree']['cells']:,}" for summary in (old, new)]
                       + [f"{sum(entry['internal_mw'] for entry in summary['masters'].values()):,.3f}"
                          for summary in (old, new)]
                       + [f"{summary['tree']['switching_mw']:,.3f}" for summary in (old, new)]
                       + [f"{summary['tree']['total_mw']:,.3f}" for summary in (old, new)])
    kind_rows = []
    for kind in list(old["kinds"]) + ["Total"]:
        pair = [summary["kinds"][kind] if kind != "Total" else summary["tree"] for summary in (old, new)]
        kind_rows.append([kind] + [f"{entry['cells']:,}" for entry in pair]
                         + [f"{entry['total_mw']:,.3f}" for entry in pair])
    part_rows = []
    for index, (label, _, _, _) in enumerate(old["parts"]):
        part_rows.append([label] + [f"{summary['parts'][index][2]:,.3f}" for summary in (old, new)])

    def header(titles, *groups):
        top = list(titles) + [word for word, unit in groups for _ in (first, second)]
        below = [""] * len(titles) + [f"{label} {unit}".strip() for word, unit in groups for label in (first, second)]
        return [top, below]

    return {"units": table(header(["Unit"], ("Flops", ""), ("Clocked", "(%)"), ("Load", "(%)"),
                                  ("Clock pin", "(mW)"), ("Register", "(mW)")), unit_rows),
            "levels": table(header(["Clock", "Level", "Master"], ("Cells", ""), ("Power", "(mW)")), level_rows),
            "masters": table(header(["Master"], ("Cells", ""), ("Internal", "(mW)"), ("Switching", "(mW)"),
                                    ("Total", "(mW)")), master_rows),
            "kinds": table(header(["Kind"], ("Cells", ""), ("Power", "(mW)")), kind_rows),
            "parts": table(["Part", f"{first} (mW)", f"{second} (mW)"], part_rows),
            "names": names, "old": old, "new": new}


def bound(value, floor):
    """The power of ten at or above value, and at least floor."""
    return max(floor, 10 ** math.ceil(math.log10(value))) if value > 0 else floor


def chain(summary, clock):
    """Levels from the port of a clock that hold a single buffer."""
    single = {depth for name, depth, master, count, total, switching in summary["levels"]
              if name == clock and count == 1 and not master.startswith(GATE_PREFIXES)}
    length = 0
    while length + 1 in single:
        length += 1
    return length


def write_comparison(tables, labels, title, out):
    old, new = tables["old"], tables["new"]
    first, second = labels
    names = tables["names"]
    pair = (old, new)
    power = [summary["figures"]["power_mw"] for summary in pair]
    flops = [summary["units"]["Total"]["register_mw"] for summary in pair]
    pins = [summary["units"]["Total"]["clock_pin_mw"] for summary in pair]
    trees = [summary["tree"]["total_mw"] for summary in pair]
    quiet = [summary["pin_check"]["flops"] for summary in pair]
    pin_error = bound(max(summary["pin_check"]["error"] for summary in pair), 1e-6) * 100
    sum_error = bound(max(abs(part[2] - part[3]) for summary in pair for part in summary["parts"]), 1e-12)
    microseconds = old["figures"]["workload_ns"] / 1e3
    if abs(new["figures"]["workload_ns"] / 1e3 - microseconds) > 0.5:
        raise Missing("the two runs' workloads differ in length")
    delays = [chain(summary, "clk_cfg") for summary in pair]
    pin_text = f"{pin_error:.10f}".rstrip("0") + "%"
    lines = [title, "-" * len(title), ""]
    lines += [
        paragraph(f"Release {first} (run {names[0]}, {power[0]:.2f} mW) and release {second} (run {names[1]}, "
                  f"{power[1]:.2f} mW) are compared below on the sustained workload at the typical corner, "
                  f"with the activity of the sign-off command's own simulation of the workload test "
                  f"({microseconds:,.0f} us). The flops draw {flops[0]:.2f} and {flops[1]:.2f} mW, of which "
                  f"their clock pins draw {pins[0]:.2f} and {pins[1]:.2f} mW, and the clock tree draws "
                  f"{trees[0]:.2f} and {trees[1]:.2f} mW. These totals equal the command's sequential and "
                  f"clock figures of each run to within {sum_error:.0e} mW."),
        "",
        paragraph(f"The flops of each unit are listed below. The clocked share is the share of its clock's "
                  f"cycles in which a flop's clock pin pulses, and the load share the share in which the flop "
                  f"takes data. A flop without an enable takes data at every pulse, so its load share is its "
                  f"clocked share, and a flop with an enable takes data at a pulse with the enable on. The "
                  f"enables are counted in a simulation of the workload test on a generic netlist of each "
                  f"release's RTL, which the flow's synthesis script maps up to the cell library. Register "
                  f"power is the whole power of the flops, and the clock-pin power is the part drawn by their "
                  f"CLK pins. It is computed from the cell library at each pin's slew and activity as the "
                  f"command computes it. For the {quiet[0]:,} and {quiet[1]:,} flops whose other pins never "
                  f"toggle, it equals the command's internal power of the flop to within {pin_text}. The "
                  f"correlator bank is split into its lanes, its column buffer (u_buffer_a), its control and "
                  f"schedule (u_control) and its other registers, and (top) holds the flops outside the units."),
        "",
        tables["units"],
        "",
        paragraph("The clock tree cells are listed below by level, counted in cells from the clock port. "
                  "A cell's power includes the switching power of the clock net that it drives. "
                  "The nets driven by the clock ports themselves have no driving cell and are not counted."
                  + (f" At its first levels, clk_cfg runs through a chain of single buffers ({delays[0]} and "
                     f"{delays[1]} levels), mostly the delay buffers that match its insertion delay to that of "
                     f"clk_core (section 5.1)." if min(delays) >= 3 else "")),
        "",
        tables["levels"],
        "",
        paragraph("The same cells are listed below by kind. A buffer behind a gate is one below a clock gate, "
                  "nested or not, and a buffer on the free clock runs at every cycle of its clock."),
        "",
        tables["kinds"],
        "",
        paragraph("The same cells are listed below by master."),
        "",
        tables["masters"],
        "",
        paragraph("The flops, the clock tree and the other cells add up to each run's power figure as listed "
                  "below."),
        "",
        tables["parts"],
        "",
    ]
    text = "\n".join(lines)
    print(text)
    if out:
        with open(out, "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Power tables of a sign-off run for the specification")
    parser.add_argument("--run", help="the run's name, e.g. signoff-e1")
    parser.add_argument("--dir", help="the run's folder, e.g. build/signoff/eco")
    parser.add_argument("--compare", nargs=2, metavar="FIGURES", help="side-by-side tables of two --figures files")
    parser.add_argument("--labels", nargs=2, default=["1.1", "1.2"], help="column labels of the two runs")
    parser.add_argument("--names", nargs=2, help="run names for the text (default: those in the files)")
    parser.add_argument("--title", default="6.3 Flop and clock power by unit", help="section title of --compare")
    parser.add_argument("--design", help="design file of the RTL (default: the one the run read)")
    parser.add_argument("--work", help="work folder (default /var/cache/lp-measure/RUN)")
    parser.add_argument("--out", help="also write the tables to this file")
    parser.add_argument("--figures", help="also write the figures as JSON, for --compare")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()
    if args.compare:
        try:
            tables = compare(args.compare, args.labels, args.names)
            write_comparison(tables, args.labels, args.title, args.out)
        except (Missing, KeyError, TypeError, ValueError) as error:
            sys.exit(f"power_table: {type(error).__name__ + ': ' if not isinstance(error, Missing) else ''}{error}")
        return
    if not (args.run and args.dir):
        parser.error("--run and --dir are needed, unless --compare is given")
    work = args.work or os.path.join("/var/cache/lp-measure", args.run)

    try:
        if not 1 <= args.threads <= 2:
            raise Missing("--threads must be 1 or 2")
        folder = os.path.realpath(args.dir)
        report = json.loads(read(os.path.join(folder, "report.json")))
        figures = report.get("figures", {})
        for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                    "pad_power_mw", "workload_ns"):
            if key not in figures:
                raise Missing(f"{folder}/report.json: no figure {key}")
        design_path = args.design
        if not design_path:
            named = [name for name in report.get("inputs", {}) if name.endswith("design.json")]
            if len(named) != 1:
                raise Missing(f"{folder}/report.json: no one design file among its inputs; give --design")
            design_path = named[0]
        design = json.loads(read(os.path.join(ROOT, design_path)))
        clocks = [clock["port"] for clock in design.get("clocks", [])]
        if not clocks:
            raise Missing(f"{design_path}: no clocks")

        power = read_instances(os.path.join(folder, "power", "instances.tsv"))
        activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        top, ports, instances = read_netlist(os.path.join(folder, "layout", "final.v"))
        libs = power_inputs(folder)[0]
        cell_libs = [path for path in libs if re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % FLOP_MASTER, read(path))]
        if len(cell_libs) != 1:
            raise Missing(f"power/power.tcl: {len(cell_libs)} of its libraries hold {FLOP_MASTER}, not one")
        models = liberty_clock_pin(cell_libs[0], FLOP_MASTER)

        # Netlist and power table list the same cells
        unpowered = [name for name in instances if name not in power]
        if unpowered:
            raise Missing(f"instances.tsv: no power for {len(unpowered)} netlist instances, e.g. {unpowered[0]}")
        for name, (master, pins) in instances.items():
            if power[name][0] != master:
                raise Missing(f"instances.tsv: {name} is {power[name][0]}, the netlist has {master}")
        flops = sorted(name for name, (master, pins) in instances.items() if master == FLOP_MASTER)
        if not flops:
            raise Missing(f"netlist: no {FLOP_MASTER}")
        other_flops = sorted({master for master, pins in instances.values()
                              if re.match(r"sg13g2_(s?dfr|dll|dlh|sdfb)", master) and master != FLOP_MASTER})
        if other_flops:
            raise Missing(f"netlist: sequential masters other than {FLOP_MASTER}: {' '.join(other_flops)}")

        # Clock activity
        clock_rate = {}
        for clock in clocks:
            if clock not in activity or activity[clock][0] <= 0:
                raise Missing(f"activity.tcl: no activity of clock port {clock}")
            clock_rate[clock] = activity[clock][0]

        def act(instance, pin):
            key = pin_key(instance, pin)
            if key not in activity:
                raise Missing(f"activity.tcl: no activity of {instance}/{pin}")
            return activity[key]

        cells, sinks, others = clock_trees(instances, clocks)
        slews = clock_pin_slews(folder, os.path.join(work, "slews"), args.threads, args.timeout)
        enables, roots, gate_edges, sim_notes = measure_enables(design, os.path.join(work, "enable"),
                                                                args.threads, args.timeout)

        # The generic simulation ran the sign-off's workload
        for clock in clocks:
            expected = clock_rate[clock] * figures["workload_ns"] * 1e-9 / 2
            if abs(roots[clock] - expected) > EDGE_TOLERANCE * expected:
                raise Missing(f"the generic simulation saw {roots[clock]} {clock} edges, the sign-off's activity "
                              f"gives {expected:.0f} in {figures['workload_ns']} ns")
        generic = {}
        for name, entry in enables.items():
            generic.setdefault(base_name(name), []).append((name, entry))

        # ------------------------------------------------------------------
        # Per flop
        # ------------------------------------------------------------------
        rows = {}
        totals = empty_row()
        unmeasured = []
        per_flop = {}
        quiet = []
        for flop in flops:
            pins = instances[flop][1]
            if (flop, "CLK") not in sinks:
                raise Missing(f"netlist: {flop}/CLK is reached by no clock tree")
            clock, depth, gate = sinks[(flop, "CLK")]
            clk_toggles, _ = act(flop, "CLK")
            q_toggles, _ = act(flop, "Q")
            duty = {pin: act(flop, pin)[1] for pin in FLOP_PINS}
            if flop not in slews:
                raise Missing(f"slews: no slew at {flop}/CLK")
            energy, plain = clock_pin_energy(models, *slews[flop], duty)
            clocked = clk_toggles / clock_rate[clock]
            changes = q_toggles / (clock_rate[clock] / 2)
            matches = generic.get(base_name(flop), [])
            dffe = "$_DFFE_" in flop
            load = None
            if len(matches) != 1:
                reason = "no flop of that register bit" if not matches else "several flops of that register bit"
                unmeasured.append((flop, reason))
                has_enable = None
            else:
                generic_name, (generic_type, root, loads) = matches[0]
                if root != clock:
                    raise Missing(f"{flop} is clocked by {clock} in the netlist and by {root} in the generic one")
                has_enable = loads is not None
                if has_enable:
                    load = loads / roots[clock]
                if has_enable != dffe:
                    totals["renamed"] += 1
            if clk_toggles > 0 and all(act(flop, pin)[0] == 0 for pin in ("D", "Q", "SCD", "SCE")):
                quiet.append((clk_toggles * energy, power[flop][1]))
            per_flop[flop] = dict(clock=clock, gate=gate, clocked=clocked, changes=changes, dffe=dffe,
                                  has_enable=has_enable, load=load, clock_pin=clk_toggles * energy,
                                  clock_pin_plain=clk_toggles * plain, register=power[flop][4])
            row = rows.setdefault(unit_of(flop), empty_row())
            for target in (row, totals):
                target["flops"] += 1
                target["dffe"] += dffe
                target["clocked"] += clocked
                target["changes"] += changes
                target["enable"] += bool(has_enable)
                target["loads"] += load or 0.0
                target["unmeasured"] += has_enable is None
                if has_enable is not None:
                    # A flop without an enable loads on every pulse of its clock pin
                    target["loads_all"] += load if has_enable else clocked
                    target["measured"] += 1
                target["clock_pin"] += clk_toggles * energy
                target["clock_pin_plain"] += clk_toggles * plain
                target["register"] += power[flop][4]
            if has_enable is not None and has_enable != dffe:
                row["renamed"] += 1

        # Flops whose clock pin alone toggles (the reset aside) draw exactly
        # their clock-pin power, so they check the energy model
        if not quiet:
            raise Missing("no flop with only its clock toggling, so the clock-pin energy is not checked")
        quiet_error = max(abs(ours - theirs) / theirs for ours, theirs in quiet)
        if quiet_error > PIN_TOLERANCE:
            raise Missing(f"the clock-pin power of {len(quiet)} flops with only their clock toggling differs from "
                          f"their internal power in instances.tsv by up to {quiet_error:.2e} of it")

        def unit_row(label, row):
            enable = row["enable"]
            return (label, f"{row['flops']:,}", f"{row['dffe']:,}", pct(row["clocked"] / row["flops"]),
                    pct(row["changes"] / row["flops"]), f"{enable:,}",
                    pct(row["loads"] / enable) if enable else "-",
                    pct(load_share(row)),
                    f"{row['unmeasured']:,}" if row["unmeasured"] else "-",
                    mw(row["clock_pin"]), mw(row["register"]))

        unit_rows = [unit_row(unit, rows[unit]) for unit in sorted(rows, key=unit_order)]
        unit_rows.append(unit_row("Total", totals))

        # ------------------------------------------------------------------
        # Clock network
        # ------------------------------------------------------------------
        level_rows, by_level, by_master = [], {}, {}
        for name, (clock, depth, gate) in cells.items():
            master = instances[name][0]
            entry = by_level.setdefault((clocks.index(clock), depth, master), [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += power[name][4]
            entry[2] += power[name][2]
            totals_master = by_master.setdefault(master, [0, 0.0, 0.0, 0.0, 0.0])
            totals_master[0] += 1
            for index in range(4):
                totals_master[index + 1] += power[name][index + 1]
        for (clock_index, depth, master), (count, total, switching) in sorted(by_level.items()):
            level_rows.append((clocks[clock_index], depth, master, f"{count:,}", mw(total), mw(switching)))
        tree_total = sum(power[name][4] for name in cells)
        tree_switching = sum(power[name][2] for name in cells)
        level_rows.append(("Total", "", "", f"{len(cells):,}", mw(tree_total), mw(tree_switching)))
        master_rows = [(master, f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(total))
                       for master, (count, internal, switching, leakage, total) in sorted(by_master.items())]
        master_rows.append(("Total", f"{len(cells):,}",
                            mw(sum(value[1] for value in by_master.values())),
                            mw(tree_switching), mw(sum(value[3] for value in by_master.values())),
                            mw(tree_total)))
        delay_cells = sum(1 for name in cells if instances[name][0].startswith(DELAY_PREFIXES))
        by_kind = {kind: [0, 0.0] for kind in TREE_KINDS}
        for name, (clock, depth, gate) in cells.items():
            if instances[name][0].startswith(GATE_PREFIXES):
                kind = TREE_KINDS[2]
            else:
                kind = TREE_KINDS[1] if gate else TREE_KINDS[0]
            by_kind[kind][0] += 1
            by_kind[kind][1] += power[name][4]
        kind_rows = [(kind, f"{count:,}", mw(total)) for kind, (count, total) in by_kind.items()]
        kind_rows.append(("Total", f"{len(cells):,}", mw(tree_total)))
        sink_count = {}
        for (name, pin), (clock, depth, gate) in sinks.items():
            kind = "flop" if instances[name][0] == FLOP_MASTER else "macro"
            sink_count[(clock, kind)] = sink_count.get((clock, kind), 0) + 1

        # Gates
        gate_names = sorted((name for name in cells if instances[name][0].startswith(GATE_PREFIXES)),
                            key=lambda name: (clocks.index(cells[name][0]), name))
        below = {name: [] for name in gate_names}
        for name in gate_names:
            above = cells[name][2]
            while above:
                below[above].append(name)
                above = cells[above][2]
        behind = {name: [] for name in gate_names}
        direct = {name: 0 for name in gate_names}
        for flop in flops:
            gate = per_flop[flop]["gate"]
            if gate:
                direct[gate] += 1
            while gate:
                behind[gate].append(flop)
                gate = cells[gate][2]
        gate_rows, seen_rows = [], []
        gate_totals = dict(flops=0, clock_pin=0.0, register=0.0, gates=0.0, seen=0)
        worst_sim = 0.0
        for name in gate_names:
            clock, depth, _ = cells[name]
            gclk_toggles, _ = act(name, "GCLK")
            gate_high = act(name, "GATE")[1]
            runs = gclk_toggles / clock_rate[clock]
            generic_gate = name.replace("/", ".")
            if generic_gate not in gate_edges:
                raise Missing(f"generic netlist: no clock gate {generic_gate}")
            simulated = gate_edges[generic_gate] / roots[clock]
            worst_sim = max(worst_sim, abs(simulated - runs))
            flops_behind = behind[name]
            nested = f" ({direct[name]} direct, {len(below[name])} gates)" if below[name] else ""
            gate_rows.append((short_gate(name), clock, depth, pct(gate_high), pct(runs), pct(simulated),
                              f"{len(flops_behind):,}{nested}"))
            seen = gclk_toggles < clock_rate[clock]
            clocked = [per_flop[flop]["clocked"] for flop in flops_behind]
            clock_pin = sum(per_flop[flop]["clock_pin"] for flop in flops_behind)
            register = sum(per_flop[flop]["register"] for flop in flops_behind)
            seen_rows.append((short_gate(name), "yes" if seen else "no", pct(runs),
                              pct(sum(clocked) / len(clocked)) if clocked else "-",
                              f"{len(flops_behind):,}", mw(clock_pin), mw(register), mw(power[name][4])))
            if not cells[name][2]:
                gate_totals["flops"] += len(flops_behind)
                gate_totals["clock_pin"] += clock_pin
                gate_totals["register"] += register
            gate_totals["gates"] += power[name][4]
            gate_totals["seen"] += seen
        seen_rows.append(("Total", f"{gate_totals['seen']} of {len(gate_names)}", "", "",
                          f"{gate_totals['flops']:,}", mw(gate_totals["clock_pin"]), mw(gate_totals["register"]),
                          mw(gate_totals["gates"])))
        ungated = [flop for flop in flops if per_flop[flop]["gate"] is None]

        # Against the sign-off's own groups and figures
        groups_path = os.path.join(folder, "power", "clocks.log")
        grouped = {}
        for group, name in re.findall(r"^GROUP (\w+) (\S+)$", read(groups_path), re.M):
            grouped[name] = group
        for name, (master, pins) in instances.items():
            if master.startswith("RM_IHPSG13_"):
                grouped[name] = "macro"
        if not grouped:
            raise Missing(f"{groups_path}: no GROUP lines")
        parts = [("Flops", "sequential", set(flops)), ("Clock tree", "clock", set(cells))]
        parts.append(("Other cells", None, set(power) - set(flops) - set(cells)))
        check_rows = []
        for label, group, members in parts:
            if group:
                theirs = {name for name, kind in grouped.items() if kind == group}
                if theirs != members:
                    odd = sorted(theirs ^ members)
                    raise Missing(f"the sign-off's {group} group and this script's {label.lower()} differ in "
                                  f"{len(odd)} cells, e.g. {odd[0]}")
                figure = figures[f"{group}_power_mw"]
            else:
                figure = sum(figures[f"{kind}_power_mw"] for kind in ("combinational", "macro", "pad"))
            ours = sum(power[name][4] for name in sorted(members)) * 1e3
            check_rows.append((label, len(members), ours, figure))
        every = sum(entry[4] for entry in power.values()) * 1e3
        check_rows.append(("Total", len(power), every, figures["power_mw"]))
        worst_check = max(abs(ours - figure) for _, _, ours, figure in check_rows)
        if worst_check > SUM_TOLERANCE_MW:
            raise Missing(f"the parts differ from the sign-off's figures by up to {worst_check:.6f} mW")
    except (Missing, KeyError, ValueError, ZeroDivisionError) as error:
        sys.exit(f"power_table: {type(error).__name__ + ': ' if not isinstance(error, Missing) else ''}{error}")

    # ----------------------------------------------------------------------
    # Text
    # ----------------------------------------------------------------------
    run_name = args.run
    core = clocks[0]
    energy_note = (
        f"The clock-pin power is each flop's CLK transitions per second times the internal energy of the CLK pin "
        f"of {FLOP_MASTER} in {os.path.basename(cell_libs[0])}, the library the sign-off's power command reads, "
        f"at the pin's own rise and fall slews (the timer on the run's database, typical parasitics and port "
        f"constraints; {min(s for pair in slews.values() for s in pair):.3f} to "
        f"{max(s for pair in slews.values() for s in pair):.3f} ns). The energy is charged as the sign-off's "
        f"timer charges it: the unconditional table plus each state-dependent ('when') table weighted by the "
        f"chance of its state from the pins' shares of time high. The unconditional table alone gives "
        f"{mw(totals['clock_pin_plain'])} mW of the {mw(totals['clock_pin'])} mW. For the {len(quiet):,} "
        f"flops whose D, Q, SCD and SCE never toggle, the clock-pin power equals their internal power in "
        f"instances.tsv to {quiet_error:.1e} of it.")
    load_note = (
        f"'Enable load' is the share of {core} (or clk_cfg) cycles of the {SIM_TEST} test in which an enable "
        f"flop takes new data: its clock pulses with the enable on (and the reset off). It is measured on a generic "
        f"netlist: the flow's synthesis script (flow/scripts/synth.tcl with flow/{design['top']}/setup.tcl) run "
        f"by Yosys on the RTL of {design_path} up to, not including, the Liberty mapping, flattened, so that "
        f"each flop is a $_DFF_ or $_DFFE_ cell with its enable pin, named by its register bit as in the final "
        f"netlist; the {SIM_TEST} test of the bench simulated on it by Verilator (kit SRAM models, a latch "
        f"model of the clock gate) passes, with {sim_notes['groups']:,} counters, one per clock, enable and "
        f"reset. 'Enable flops' are those that the generic synthesis gives an enable; the flops without one "
        f"take data on every clock pulse ('Clocked'). 'Load' is the share of cycles in which a flop takes "
        f"data, whether by its enable or by a clock pulse alone, averaged over the measured flops of the unit. "
        f"The enable load share is averaged over the enable flops, the other shares over all flops of the unit.")
    lines = [
        f".. Generated by {SCRIPT} from sign-off run {run_name} ({args.dir}); do not edit.",
        "",
        f"Flops by unit, run {run_name}",
        "-" * len(f"Flops by unit, run {run_name}"),
        "",
        paragraph(f"Figures of sign-off run {run_name}: power from its power/instances.tsv (total "
                  f"{figures['power_mw']:.2f} mW), activity from its activity/activity.tcl over the whole "
                  f"{SIM_TEST} test ({figures['workload_ns'] / 1e3:,.1f} us; {core} at "
                  f"{clock_rate[core]:.6g} transitions/s), units and clock trees from its netlist "
                  f"layout/final.v. Shares are per cycle of the flop's clock (transitions / 2): 'Clocked' "
                  f"is CLK-pin transitions over the clock port's, 'Q changes' is Q transitions per cycle. "
                  f"'Enable (name)' counts the flops that synthesis gave an enable ($_DFFE_ in the name)."),
        "",
        paragraph(load_note),
        "",
        paragraph(energy_note + " Register power is the flops' total power (internal, switching and leakage) "
                  "from instances.tsv."),
        "",
        table(["Unit", "Flops", "Enable (name)", "Clocked %", "Q changes %", "Enable flops", "Enable load %",
               "Load %", "Not measured", "Clock pin mW", "Register mW"], unit_rows),
        "",
    ]
    notes = []
    if totals["renamed"]:
        notes.append(f"{totals['renamed']} flops are named $_DFFE_ in the final netlist but get no enable in "
                     f"the generic synthesis of {design_path}, or the reverse; the name comes from the synthesis "
                     f"that made the flop, which the ECO kept. They are counted by name in 'Enable (name)' and "
                     f"by the generic synthesis in 'Enable flops'.")
    if unmeasured:
        reasons = {}
        for flop, reason in unmeasured:
            reasons.setdefault(reason, []).append(flop)
        for reason, names in reasons.items():
            notes.append(f"Load not measured for {len(names)} flops: the generic netlist has {reason} "
                         f"(e.g. {names[0]}).")
    else:
        notes.append(f"Every one of the {len(flops):,} flops is matched by its register bit to one generic "
                     f"flop, so no load share is left unmeasured.")
    lines += [paragraph(" ".join(notes)), ""]

    title = f"Clock network, run {run_name}"
    lines += [title, "-" * len(title), ""]
    sink_text = "; ".join(f"{clock}: {sink_count.get((clock, 'flop'), 0):,} flop and "
                          f"{sink_count.get((clock, 'macro'), 0)} SRAM clock pins" for clock in clocks)
    other_text = (f" {len(others)} other loads hang on clock nets ({', '.join(sorted({name + '/' + pin for name, pin, _ in others})[:3])})."
                  if others else " No other cell hangs on a clock net.")
    lines += [
        paragraph(f"The clock trees of the netlist, traced from the ports {' and '.join(clocks)} through "
                  f"buffers, inverters, delay cells and clock gates; the level is the number of such cells "
                  f"from the port. They reach {sink_text}.{other_text} "
                  f"{delay_cells} delay cells are in the trees. Power is each cell's total from instances.tsv; "
                  f"'Net switching' is the switching power of the clock net that the cell drives. The two nets "
                  f"driven by the ports themselves are charged to no cell and are not in the figures. The "
                  f"tree's {len(cells):,} cells total {mw(tree_total)} mW, the sign-off's clock power is "
                  f"{figures['clock_power_mw']:.3f} mW."),
        "",
        table(["Clock", "Level", "Master", "Cells", "Power mW", "Net switching mW"], level_rows),
        "",
        paragraph(f"By master (mW); the clock nets' switching power is the switching column, "
                  f"{mw(tree_switching)} mW."),
        "",
        table(["Master", "Cells", "Internal", "Switching", "Leakage", "Total"], master_rows),
        "",
        paragraph("By kind: buffers and inverters on the free clock, those behind a clock gate (nested "
                  "or not) and the gates themselves."),
        "",
        table(["Kind", "Cells", "Power mW"], kind_rows),
        "",
        paragraph(f"The {len(gate_names)} clock gates: share of time their GATE input is high, share of the "
                  f"clock's cycles in which the gated clock runs (GCLK transitions over the clock port's, "
                  f"sign-off activity; 'Sim' is the same share in the generic simulation of the enables, "
                  f"which differs from the sign-off's by {worst_sim * 100:.2f} points at most) and the flops "
                  f"behind each (through buffers and any nested gate). {len(ungated):,} flops are behind "
                  f"no gate."),
        "",
        table(["Gate", "Clock", "Level", "GATE high %", "Runs %", "Sim %", "Flops behind"], gate_rows),
        "",
    ]
    title = f"Existing clock gates in the power figure, run {run_name}"
    lines += [title, "-" * len(title), "",
              paragraph(f"The power figure sees a gate when the activity of its gated clock net is below the "
                        f"clock's: then the flops behind it are charged for the cycles the gated clock runs "
                        f"('Flops clocked' is their mean CLK-pin share). Power of the flops behind each gate: "
                        f"clock-pin and register power as in the unit table; 'Gate' is the gate cell's own "
                        f"power. The totals count each flop once."),
              "",
              table(["Gate", "Seen", "Runs %", "Flops clocked %", "Flops", "Clock pin mW", "Register mW",
                     "Gate mW"], seen_rows),
              ""]
    title = f"Parts against the sign-off's figures, run {run_name}"
    lines += [title, "-" * len(title), "",
              paragraph(f"Each part is the sum of its cells' total power in instances.tsv. The sign-off's "
                        f"figures are the groups of its power command (power/clocks.log), which hold exactly the "
                        f"same cells. 'Other cells' is its combinational, macro and pad figures together. The "
                        f"largest difference is {worst_check:.2e} mW."),
              "",
              table(["Part", "Cells", "This script mW", "Sign-off mW", "Difference mW"],
                    [(label, f"{count:,}", mw(ours / 1e3, 4), mw(figure / 1e3, 4), f"{ours - figure:+.2e}")
                     for label, count, ours, figure in check_rows]),
              ""]
    text = "\n".join(lines)
    print(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text + "\n")

    # Figures for the side-by-side tables
    if args.figures:
        units = {}
        for unit in list(rows) + ["Total"]:
            row = rows.get(unit, totals)
            units[unit] = dict(flops=row["flops"], enable=row["enable"], unmeasured=row["unmeasured"],
                               clocked=row["clocked"] / row["flops"], load=load_share(row),
                               clock_pin_mw=row["clock_pin"] * 1e3, register_mw=row["register"] * 1e3)
        summary = dict(run=run_name, folder=folder, design=design_path, figures=figures, units=units,
                       levels=[[clocks[index], depth, master, count, total * 1e3, switching * 1e3]
                               for (index, depth, master), (count, total, switching) in sorted(by_level.items())],
                       masters={master: dict(cells=count, internal_mw=internal * 1e3, switching_mw=switching * 1e3,
                                             leakage_mw=leakage * 1e3, total_mw=total * 1e3)
                                for master, (count, internal, switching, leakage, total) in by_master.items()},
                       tree=dict(cells=len(cells), total_mw=tree_total * 1e3, switching_mw=tree_switching * 1e3,
                                 gates=len(gate_names), delay_cells=delay_cells),
                       kinds={kind: dict(cells=count, total_mw=total * 1e3) for kind, (count, total) in by_kind.items()},
                       pin_check=dict(flops=len(quiet), error=quiet_error),
                       parts=[[label, count, ours, figure] for label, count, ours, figure in check_rows],
                       clock_rate=clock_rate)
        with open(args.figures, "w") as handle:
            json.dump(summary, handle, indent=1)


if __name__ == "__main__":
    main()
