#!/usr/bin/env python3
# ============================================================================
# integration_tables.py
# Measured tables of the integration notes, from a run
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys
import textwrap

SCRIPT = "checks/integration_tables.py"
EDGES = ("west", "east", "north", "south")
CORNERS = (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
DROP_LIMIT_MV = 36.0


class Missing(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        raise Missing(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def table(header, rows, wrap=None):
    """Simple reStructuredText table, every column as wide as its widest
    cell. With wrap, the last column is folded at that width onto
    continuation lines, which leave the first column blank."""
    rows = [[str(cell) for cell in row] for row in rows]
    lines_of = [textwrap.wrap(row[-1], wrap) or [""] if wrap else [row[-1]] for row in rows]
    widths = [max(len(line) for line in [title] + [row[index] for row in rows])
              for index, title in enumerate(header[:-1])]
    widths.append(max(len(line) for line in [header[-1]] + [part for parts in lines_of for part in parts]))
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    for row, parts in zip(rows, lines_of):
        for index, part in enumerate(parts):
            cells = row[:-1] if index == 0 else [""] * (len(row) - 1)
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells + [part], widths)).rstrip())
    return "\n".join(lines + [rule])


def paragraph(text):
    return textwrap.fill(text, 79)


def number(value, digits=3):
    return f"{value:,.{digits}f}"


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def lef_abstract(path):
    text = read(path)
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size:
        raise Missing(f"{path}: no SIZE")
    pins = {}
    for name, body in re.findall(r"\n\s*PIN\s+(\S+)\n(.*?)\n\s*END\s+\1[ \t]*(?=\n)", text, re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes, layer = [], None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        raise Missing(f"{path}: no pins")
    return float(size.group(1)), float(size.group(2)), pins


def signoff_report(folder):
    return json.loads(read(os.path.join(folder, "report.json")))


def port_slacks(folder, corner, edges):
    """Worst hold slack at the ports of each edge and direction, from the
    sign-off's per-endpoint slacks: an output by its own check, an input by
    the endpoints whose worst path starts at it."""
    worst = {}
    path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min":
            continue
        role, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
        if role == "output hold":
            key = (edges.get(end), "out")
        elif role == "hold" and start in edges:
            key = (edges[start], "in")
        else:
            continue
        if key[0] and (key not in worst or slack < worst[key][0]):
            worst[key] = (slack, end if key[1] == "out" else start)
    if not worst:
        raise Missing(f"{path}: no port slack")
    return worst


def chains(path):
    found = re.findall(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops", read(path), re.M)
    if not found:
        raise Missing(f"{path}: no chain")
    return [(int(index), clock, int(length)) for index, clock, length in found]


def pending(path):
    rows = []
    for line in read(path).splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, text = line.partition(" ")
            rows.append((key, text.strip()))
    return rows


def recorded(path, name, config):
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["name"] == config and row["figure"] == name:
                return float(row["value"])
    raise Missing(f"{path}: no figure {name} of {config}")


def clock_tree(path):
    """Insertion delay range that the Liberty gives each clock pin."""
    text = read(path)
    ranges = {}
    for clock in ("clk_core", "clk_cfg"):
        body = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % clock, text, re.S)
        if not body:
            raise Missing(f"{path}: no pin {clock}")
        values = {}
        for kind, rise, fall in re.findall(
                r"timing_type\s*:\s*(min|max)_clock_tree_path;.*?values\(\"([\d.]+)\"\).*?values\(\"([\d.]+)\"\)",
                body.group(1), re.S):
            values[kind] = (float(rise), float(fall))
        if set(values) != {"min", "max"}:
            raise Missing(f"{path}: no clock tree path on {clock}")
        ranges[clock] = (min(values["min"]), max(values["max"]))
    return ranges


def check_ports(path):
    """Setup and hold slack by edge and direction from a view check log."""
    found = {}
    for line in read(path).splitlines():
        words = line.split()
        if len(words) >= 7 and words[0] == "ports" and words[1] == "func":
            found[(words[2], words[3])] = (float(words[5]), float(words[6]))
    if not found:
        raise Missing(f"{path}: no port slack")
    return found


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

def pin_block(lef_path, run):
    width, height, pins = lef_abstract(lef_path)
    lines = [paragraph(f"The pins of each edge are listed below, generated by {SCRIPT} from the LEF "
                       f"abstract of run {run}. Positions are the centres of the pin shapes along the "
                       f"edge, from the south-west corner of the {number(width, 0)} × {number(height, 0)} "
                       f"um outline.")]
    edges = {}
    for edge in EDGES:
        rows, sizes = [], set()
        for name, (direction, use, shapes) in pins.items():
            if use != "SIGNAL":
                continue
            for layer, x0, y0, x1, y1 in shapes:
                at = {"west": x0 == 0, "east": abs(x1 - width) < 1e-6,
                      "south": y0 == 0, "north": abs(y1 - height) < 1e-6}
                if not at[edge]:
                    continue
                along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
                sizes.add(f"{number(y1 - y0 if edge in ('west', 'east') else x1 - x0)} × "
                          f"{number(x1 - x0 if edge in ('west', 'east') else y1 - y0)}")
                rows.append((along, name, direction.lower(), layer))
        rows.sort()
        lines += ["", paragraph(f"{edge.capitalize()} edge, {len(rows)} pins of {' and '.join(sorted(sizes))} "
                                f"um (along the edge × into the block):"), "",
                  table(["Position (um)", "Pin", "Direction", "Layer"],
                        [(number(along), name, direction, layer) for along, name, direction, layer in rows])]
        edges.update((name, edge) for _, name, _, _ in rows)
    return "\n".join(lines), pins, edges, height


def supply_block(pins, height, run):
    rows = []
    for name in ("VDD", "VSS"):
        if name not in pins:
            raise Missing(f"LEF: no pin {name}")
        straps = sorted({(x0, x1) for layer, x0, y0, x1, y1 in pins[name][2] if y0 == 0 and y1 == height})
        if len(straps) < 2:
            raise Missing(f"LEF: {name} has no straps")
        layers = sorted({shape[0] for shape in pins[name][2]})
        rows.append((name, "/".join(layers), len(straps), number(straps[0][1] - straps[0][0], 2),
                     number(straps[0][0], 2), number(straps[-1][0], 2), number(straps[1][0] - straps[0][0], 2)))
    return "\n".join([
        paragraph(f"The supply pins are listed below, generated by {SCRIPT} from the LEF abstract of run {run}. "
                  f"Each strap runs the full height of the block, and x is its west side."), "",
        table(["Pin", "Layer", "Straps", "Width (um)", "First x (um)", "Last x (um)", "Pitch (um)"], rows)])


def clock_block(report, views, run):
    figures = report["figures"]
    spreads = {}
    for item in report["checks"]["clocks"]["items"]:
        match = re.match(r"port_skew/func/(\w+)/(\w+)$", item["name"])
        if match:
            spreads[(match.group(1), match.group(2))] = float(item["text"].split()[0])
    rows = []
    for short, corner in CORNERS:
        tree = clock_tree(os.path.join(views, f"rxbb_{short}.lib"))
        row = [corner]
        for clock in ("clk_core", "clk_cfg"):
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in figures or (corner, clock) not in spreads:
                raise Missing(f"report.json: no arrival or port spread of {clock} at {corner}")
            row += [number(figures[key]), number(spreads[(corner, clock)]),
                    f"{number(tree[clock][0])} to {number(tree[clock][1])}"]
        rows.append(row)
    return "\n".join([
        paragraph(f"The insertion delays of both trees are listed below, generated by {SCRIPT} from run {run}. "
                  "The mean is taken over the registers of each clock, and the spread over its port registers, "
                  "both by the sign-off timing. The Liberty range runs from the earliest register to the "
                  "latest, and on clk_core the earliest are the SRAMs, which are clocked early."), "",
        table(["Corner", "clk_core mean (ns)", "clk_core port spread (ns)", "clk_core Liberty (ns)",
               "clk_cfg mean (ns)", "clk_cfg port spread (ns)", "clk_cfg Liberty (ns)"], rows)])


def hold_block(signoff, edges, run):
    slow = port_slacks(signoff, "slow_1p08V_125C", edges)
    fast = port_slacks(signoff, "fast_1p32V_m40C", edges)
    rows = []
    for edge in EDGES:
        for direction in ("in", "out"):
            if (edge, direction) in slow and (edge, direction) in fast:
                rows.append((edge, {"in": "inputs", "out": "outputs"}[direction],
                             number(slow[(edge, direction)][0]), number(fast[(edge, direction)][0]),
                             fast[(edge, direction)][1]))
    return "\n".join([
        paragraph(f"The block's own hold slack at the ports is listed below, generated by {SCRIPT} from the "
                  f"sign-off timing of run {run} in functional mode. An output is judged by its own check, and "
                  "an input by the registers whose worst hold path starts at it."), "",
        table(["Edge", "Ports", "Slow (ns)", "Fast (ns)", "Worst port at fast"], rows)])


def model_block(checks, run):
    rows = []
    for short in ("slow", "fast"):
        model = check_ports(os.path.join(checks, f"liberty_{short}_func.log"))
        flat = check_ports(os.path.join(checks, f"netlist_{short}_func.log"))
        for edge in EDGES:
            for direction in ("in", "out"):
                key = (edge, direction)
                if key in model and key in flat:
                    rows.append((short, edge, {"in": "inputs", "out": "outputs"}[direction],
                                 number(model[key][0]), number(flat[key][0]),
                                 number(model[key][1]), number(flat[key][1])))
    return "\n".join([
        paragraph(f"The port slack of the timing model is compared below with the flat timing of the netlist, "
                  f"parasitics and SDC, generated by {SCRIPT} from the view checks of run {run}. Both use the "
                  "kit's Liberty and the budgets of section 5."), "",
        table(["Corner", "Edge", "Ports", "Setup, model (ns)", "Setup, flat (ns)",
               "Hold, model (ns)", "Hold, flat (ns)"], rows)])


def decision_block(report, run):
    figures = report["figures"]
    for key in ("bench_min_decision_latency", "bench_max_decision_latency"):
        if key not in figures:
            raise Missing(f"report.json: no {key}")
    low, high = int(figures["bench_min_decision_latency"]), int(figures["bench_max_decision_latency"])
    span = f"{low} cycles for every bit" if low == high else f"{low} to {high} cycles"
    return paragraph(f"The workload bench of run {run} measured a decision latency of {span} "
                     f"(generated by {SCRIPT}).")


def power_block(report, record, run, config):
    figures = report["figures"]
    total = recorded(record, "power_mw", config)
    parts = [("Clock network", "clock_power_mw"), ("Registers", "sequential_power_mw"),
             ("Logic", "combinational_power_mw"), ("SRAMs (estimate)", "macro_power_mw"),
             ("Leakage, within the above", "leakage_power_mw")]
    rows = [(label, number(figures[key], 3 if key == "leakage_power_mw" else 2)) for label, key in parts]
    rows.append(("Total", number(total, 2)))
    workload = figures["workload_ns"] / 1000.0
    text = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"]
    if not text:
        raise Missing("report.json: no total power")
    # A run whose power check takes a window (release 1.3: the frame) says so
    # in a note, e.g. "activity is counted from 1575 to 255145 ns of the
    # run's 529967"
    window = None
    for note in report["checks"]["power"].get("notes", []):
        found = re.match(r"activity is counted from (\d+) to (\d+) ns of the run's (\d+)", note)
        if found:
            window = [int(value) for value in found.groups()]
        elif note.startswith("activity is counted"):
            raise Missing(f"report.json: cannot read the power window '{note}'")
    if window:
        start, end, whole = window
        if abs((end - start) - figures["workload_ns"]) > 1:
            raise Missing(f"report.json: the power window {start} to {end} ns is not the {figures['workload_ns']} ns of activity")
        lead = (f"The power in the frame window of the workload run is listed below, generated by {SCRIPT} "
                f"from run {run} ({text[0]}, activity from {number(start, 0)} to {number(end, 0)} ns of the "
                f"run's {number(whole, 0)} ns).")
    else:
        lead = (f"The power of the sustained workload is listed below, generated by {SCRIPT} from run {run} "
                f"({text[0]}, {number(workload, 0)} us of activity).")
    return "\n".join([paragraph(lead), "", table(["Part", "Power (mW)"], rows)])


def drop_block(report, run):
    rows = []
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        if not match:
            continue
        place = re.search(r"([\d.]+) % .*?, ([\d.]+) mV at (\S+)", item["text"])
        if not place:
            raise Missing(f"report.json: cannot read {item['text']}")
        drop = float(place.group(2))
        rows.append((match.group(1), number(drop, 2), number(float(place.group(1))),
                     number(DROP_LIMIT_MV - drop, 2), place.group(3)))
    if len(rows) != 2:
        raise Missing("report.json: drop of VDD and VSS")
    rows.sort()
    return "\n".join([
        paragraph(f"The static drop of each rail is listed below, generated by {SCRIPT} from run {run}, with "
                  f"the share of the {number(DROP_LIMIT_MV, 0)} mV that it leaves to the chip's grid."), "",
        table(["Rail", "Block drop (mV)", "Block drop (%)", "Left to the chip (mV)", "Worst cell"], rows)])


def scan_block(path, run):
    rows = [(index, clock, f"scan_in[{index}]", f"scan_out[{index}]", length, number(length / 25.0, 1))
            for index, clock, length in chains(path)]
    total = sum(row[4] for row in rows)
    return "\n".join([
        paragraph(f"The chains are listed below, generated by {SCRIPT} from the scan stitching of run {run} "
                  f"({total:,} flops). The load time is one shift per flop at 25 MHz."), "",
        table(["Chain", "Clock", "Scan in", "Scan out", "Flops", "Load (us)"], rows)])


def pending_block(path, run):
    rows = [(f"``{key}``", text) for key, text in pending(path)]
    if not rows:
        return paragraph(f"The project's pending list was empty at run {run}, so no miss is listed as pending "
                         f"(generated by {SCRIPT}).")
    return "\n".join([
        paragraph(f"Every miss listed as pending is given below with its figure, generated by {SCRIPT} from "
                  f"the project's pending list at run {run}."), "",
        table(["Item", "Figure and cause"], rows, wrap=72)])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def replace(text, name, block):
    begin, end = f".. begin generated {name}", f".. end generated {name}"
    pattern = re.compile(re.escape(begin) + r"\n.*?" + re.escape(end), re.S)
    if not pattern.search(text):
        raise Missing(f"no '{begin}' ... '{end}' in the document")
    return pattern.sub(lambda _: f"{begin}\n\n{block}\n\n{end}", text)


def main():
    parser = argparse.ArgumentParser(description="Fill the measured tables of the integration notes")
    parser.add_argument("--run", required=True, help="run name, e.g. signoff-1")
    parser.add_argument("--views", default="build/rxbb/views")
    parser.add_argument("--signoff", default="build/signoff/full")
    parser.add_argument("--checks", default="build/rxbb/checks/views")
    parser.add_argument("--chains", default="build/rxbb/reports/6_stitch_chains.rpt")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--record", default="runs/signoff.csv")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--config", default="rxbb", help="the configuration's name in the record")
    parser.add_argument("--prefix", default="", help="prefix of the generated blocks' names, e.g. 'eco '")
    parser.add_argument("--blocks", nargs="+", help="only these blocks")
    args = parser.parse_args()

    try:
        report = signoff_report(args.signoff)
        pins, abstract, edges, height = pin_block(os.path.join(args.views, "rxbb.lef"), args.run)
        makers = {
            "pins": lambda: pins,
            "supply": lambda: supply_block(abstract, height, args.run),
            "clocks": lambda: clock_block(report, args.views, args.run),
            "hold": lambda: hold_block(args.signoff, edges, args.run),
            "model": lambda: model_block(args.checks, args.run),
            "decisions": lambda: decision_block(report, args.run),
            "drop": lambda: drop_block(report, args.run),
            "power": lambda: power_block(report, args.record, args.run, args.config),
            "scan": lambda: scan_block(args.chains, args.run),
            "pending": lambda: pending_block(args.pending, args.run),
        }
        names = args.blocks or list(makers)
        unknown = [name for name in names if name not in makers]
        if unknown:
            raise Missing(f"no block named {' '.join(unknown)}")
        blocks = {name: makers[name]() for name in names}
        text = read(args.doc)
        for name, block in blocks.items():
            text = replace(text, args.prefix + name, block)
    except (Missing, KeyError, ValueError) as error:
        sys.exit(f"integration_tables: {error}")

    with open(args.doc, "w") as handle:
        handle.write(text)
    print(f"integration_tables: {len(blocks)} tables of run {args.run} written to {args.doc}")


if __name__ == "__main__":
    main()
