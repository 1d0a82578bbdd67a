#!/usr/bin/env python3
# ============================================================================
# spare_report.py
# Spare cells of release 1.3 against their plan
# ============================================================================

"""The spare clusters of the plan, checked in the placement stage's
database, the final database and the final GDS. The facts of each database
are written by checks/spare_report.tcl in OpenROAD. Every miss fails the
report, and so does any input, fact or section that cannot be read."""

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FACTS_TCL = os.path.join(ROOT, "checks", "spare_report.tcl")

# Fields of each fact line, the keyword included
FIELDS = {
    "database": 2, "block": 3, "setup": None, "cluster": 6, "plan": 7, "master": 6,
    "spare": 8, "pin": 6, "net": 4, "netpin": 5, "netport": 3, "cell": 6,
    "clockport": 3, "clocknet": 2, "scanflop": 2, "scanport": 3, "scannet": 2, "end": 1,
}
SETUP_FIELDS = {"kind": 4, "tie": 3, "fanout": 3}
FIXED = ("FIRM", "LOCKED", "COVER")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")
LOGIC_TYPES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_FEEDTHRU")
KIT_PREFIX = "sg13g2_"
PRINTED_MISSES = 60

# DEF orientation as KLayout's transformation code (R0, R90, R180, R270,
# M0, M45, M90, M135)
ORIENT_CODES = {"R0": 0, "R90": 1, "R180": 2, "R270": 3, "MX": 4, "MXR90": 5, "MY": 6, "MYR90": 7}


class Misses:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)

    def __len__(self):
        return len(self.lines)


# ----------------------------------------------------------------------------
# Facts of a database
# ----------------------------------------------------------------------------

class Facts:
    def __init__(self, path, label, misses):
        self.label = label
        self.kinds = []
        self.tie = None
        self.fanout = None
        self.clusters = {}
        self.plan = {}
        self.masters = {}
        self.spares = {}
        self.pins = {}
        self.nets = {}
        self.cells = []
        self.clock_ports = {}
        self.clock_nets = set()
        self.scan_flops = set()
        self.scan_ports = {}
        self.scan_nets = set()
        self.block = None
        self.dbu = None
        self.complete = False
        self.parse(path, misses)

    def parse(self, path, misses):
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                try:
                    self.take(fields)
                except (ValueError, KeyError, IndexError):
                    misses.add(f"{self.label} facts line {number} unparsed: {line.strip()[:100]}")

    def take(self, fields):
        keyword = fields[0]
        if self.complete:
            raise ValueError("after end")
        count = FIELDS[keyword] if keyword != "setup" else SETUP_FIELDS[fields[1]]
        if len(fields) != count:
            raise ValueError("field count")
        if keyword == "database":
            pass
        elif keyword == "block":
            self.block, self.dbu = fields[1], int(fields[2])
        elif keyword == "setup":
            if fields[1] == "kind":
                self.kinds.append((fields[2], int(fields[3])))
            elif fields[1] == "tie":
                self.tie = fields[2]
            else:
                self.fanout = int(fields[2])
        elif keyword == "cluster":
            self.clusters[fields[1]] = (float(fields[2]), float(fields[3]))
        elif keyword == "plan":
            cluster, name, master, x, y, orient = fields[1:]
            if name in self.plan:
                raise ValueError("twice in the plan")
            self.plan[name] = (cluster, master, float(x), float(y), orient)
        elif keyword == "master":
            self.masters[fields[1]] = tuple(int(value) for value in fields[2:])
        elif keyword == "spare":
            name, master, x, y, orient, status, dont_touch = fields[1:]
            self.spares[name] = (master, int(x), int(y), orient, status, dont_touch == "1")
            self.pins.setdefault(name, [])
        elif keyword == "pin":
            inst, pin, direction, signal, net = fields[1:]
            self.pins[inst].append((pin, direction, signal, None if net == "-" else net))
        elif keyword == "net":
            self.nets[fields[1]] = {"dont_touch": fields[2] == "1", "pins": [], "ports": []}
        elif keyword == "netpin":
            self.nets[fields[1]]["pins"].append((fields[2], fields[3], fields[4]))
        elif keyword == "netport":
            self.nets[fields[1]]["ports"].append(fields[2])
        elif keyword == "cell":
            self.cells.append((fields[1], fields[2], fields[3], int(fields[4]), int(fields[5])))
        elif keyword == "clockport":
            self.clock_ports[fields[1]] = None if fields[2] == "-" else fields[2]
        elif keyword == "clocknet":
            self.clock_nets.add(fields[1])
        elif keyword == "scanflop":
            self.scan_flops.add(fields[1])
        elif keyword == "scanport":
            self.scan_ports[fields[1]] = fields[2]
        elif keyword == "scannet":
            self.scan_nets.add(fields[1])
        elif keyword == "end":
            self.complete = True

    def require(self, misses, final):
        sections = {
            "block": self.block is not None, "spare kinds": bool(self.kinds), "tie cell": self.tie is not None,
            "tie fanout": self.fanout is not None, "clusters": bool(self.clusters), "plan": bool(self.plan),
            "masters": bool(self.masters), "cells": bool(self.cells), "end": self.complete,
        }
        if final:
            sections.update({
                "clock ports": bool(self.clock_ports), "clock nets": bool(self.clock_nets),
                "scan ports": bool(self.scan_ports), "scan flops": bool(self.scan_flops),
                "scan nets": bool(self.scan_nets),
            })
        for section, present in sections.items():
            if not present:
                misses.add(f"{self.label} facts have no {section} section")
        return all(sections.values())


def write_facts(openroad, odb, facts_path, log_path, args, clock_ports, misses, label):
    environment = dict(os.environ, SPARE_ODB=odb, SPARE_DUMP=facts_path, SPARE_SETUP=args.setup,
                       SPARE_PLAN=args.plan, SPARE_CLOCK_PORTS=" ".join(clock_ports))
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    if os.path.exists(facts_path):
        os.remove(facts_path)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(openroad) + [FACTS_TCL], cwd=ROOT, env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            misses.add(f"{label} facts timed out after {args.timeout} s ({log_path})")
            return None
        except OSError as error:
            misses.add(f"{label} facts: OpenROAD did not start ({error})")
            return None
    if status != 0 or not os.path.exists(facts_path):
        misses.add(f"{label} facts: OpenROAD exited {status} ({log_path})")
        return None
    print(f"facts    {label} read in {time.time() - start:.0f} s")
    return Facts(facts_path, label, misses)


# ----------------------------------------------------------------------------
# Plan and mix
# ----------------------------------------------------------------------------

def plan_kind(facts, master):
    return "tie" if master == facts.tie else master[len(KIT_PREFIX):]


def check_plan(facts, misses):
    mix = dict(facts.kinds)
    for name, (cluster, master, x, y, orient) in facts.plan.items():
        if not re.fullmatch(rf"spare_{re.escape(cluster)}_{re.escape(plan_kind(facts, master))}_\d+", name):
            misses.add(f"plan {name} is not named after its cluster {cluster} and kind {master}")
        if master not in facts.masters:
            misses.add(f"plan {name}: no master {master} in the libraries")
        if orient not in ORIENT_CODES:
            misses.add(f"plan {name}: orientation {orient} unknown")
    for cluster in facts.clusters:
        counts = {}
        for entry in facts.plan.values():
            if entry[0] == cluster:
                counts[entry[1]] = counts.get(entry[1], 0) + 1
        for kind, count in mix.items():
            if counts.get(kind, 0) != count:
                misses.add(f"plan {cluster} holds {counts.get(kind, 0)} {kind}, the mix {count}")
        for kind in counts:
            if kind not in mix and kind != facts.tie:
                misses.add(f"plan {cluster} holds {kind}, which the mix does not")


# ----------------------------------------------------------------------------
# Spares, ties and outputs in a database
# ----------------------------------------------------------------------------

def check_database(facts, plan, misses):
    label = facts.label
    dbu = facts.dbu
    for name, (cluster, master, x, y, orient) in plan.items():
        if name not in facts.spares:
            misses.add(f"{label} {name} missing")
            continue
        found_master, found_x, found_y, found_orient, status, dont_touch = facts.spares[name]
        if found_master != master:
            misses.add(f"{label} {name} is {found_master}, the plan {master}")
        if (found_x, found_y) != (round(x * dbu), round(y * dbu)):
            misses.add(f"{label} {name} at ({found_x / dbu:.3f}, {found_y / dbu:.3f}), the plan ({x:.3f}, {y:.3f})")
        if found_orient != orient:
            misses.add(f"{label} {name} orientation {found_orient}, the plan {orient}")
        if status not in FIXED:
            misses.add(f"{label} {name} placement {status}, not fixed")
        if not dont_touch:
            misses.add(f"{label} {name} not dont_touch")
    for name in facts.spares:
        if name not in plan:
            misses.add(f"{label} {name} is a spare cell outside the plan")

    tie_nets = {}
    for name, (cluster, master, *_) in plan.items():
        if master == facts.tie:
            tie_nets[name + "_lo"] = (name, cluster)
    for name in facts.nets:
        if name.startswith("spare_") and name not in tie_nets:
            misses.add(f"{label} net {name} is not a tie net of the plan")

    tied = 0
    fanouts = []
    for net_name, (tie, cluster) in tie_nets.items():
        if tie not in facts.spares:
            continue
        outputs = [pin for pin in facts.pins[tie] if pin[1] == "OUTPUT"]
        if [pin[3] for pin in outputs] != [net_name]:
            misses.add(f"{label} {tie} drives {', '.join(str(pin[3]) for pin in outputs)}, not {net_name}")
            continue
        net = facts.nets[net_name]
        if not net["dont_touch"]:
            misses.add(f"{label} tie net {net_name} not dont_touch")
        for port in net["ports"]:
            misses.add(f"{label} tie net {net_name} reaches port {port}")
        loads = 0
        for inst, pin, direction in net["pins"]:
            if inst == tie:
                continue
            entry = plan.get(inst)
            if entry is None:
                misses.add(f"{label} tie net {net_name} drives a logic load {inst}/{pin}")
            elif entry[0] != cluster:
                misses.add(f"{label} tie net {net_name} drives {inst}/{pin} of cluster {entry[0]}")
            elif entry[1] == facts.tie or direction != "INPUT":
                misses.add(f"{label} tie net {net_name} reaches {inst}/{pin}, not a spare input")
            else:
                loads += 1
        if loads > facts.fanout:
            misses.add(f"{label} tie net {net_name} drives {loads} inputs, more than {facts.fanout}")
        tied += loads
        fanouts.append(loads)

    inputs = 0
    for name, (cluster, master, *_) in plan.items():
        if name not in facts.spares or master == facts.tie:
            continue
        for pin, direction, signal, net in facts.pins[name]:
            if pin == "SCD":
                misses.add(f"{label} {name} has a scan input SCD")
            if direction == "INPUT":
                inputs += 1
                if net is None:
                    misses.add(f"{label} input {name}/{pin} unconnected")
                elif tie_nets.get(net, (None, None))[1] != cluster:
                    misses.add(f"{label} input {name}/{pin} on net {net}, not a tie net of {cluster}")
            elif net is not None:
                others = [f"{inst}/{other}" for inst, other, _ in facts.nets[net]["pins"] if inst != name]
                others += [f"port {port}" for port in facts.nets[net]["ports"]]
                if others:
                    misses.add(f"{label} output {name}/{pin} on net {net} drives {', '.join(others[:3])}")
    return {"tie nets": len(fanouts), "tied": tied, "inputs": inputs, "fanout": max(fanouts, default=0)}


def check_clock_and_scan(facts, plan, misses):
    for port, net in facts.clock_ports.items():
        if net is None:
            misses.add(f"{facts.label} clock port {port} missing or unconnected")
    on_clock = on_scan = 0
    for name in plan:
        if name in facts.scan_flops:
            misses.add(f"{facts.label} {name} is a flop of a scan chain")
        for pin, direction, signal, net in facts.pins.get(name, []):
            if net in facts.clock_nets:
                on_clock += 1
                misses.add(f"{facts.label} {name}/{pin} on clock net {net}")
            if net in facts.scan_nets:
                on_scan += 1
                misses.add(f"{facts.label} {name}/{pin} on scan path net {net}")
    return on_clock, on_scan


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

def placed_center(facts, name):
    master, x, y, orient, *_ = facts.spares[name]
    width, height = facts.masters[master][:2]
    if ORIENT_CODES.get(orient, 0) % 2:
        width, height = height, width
    return x + width / 2, y + height / 2


# A cell within the current figure of the last nearest point cannot raise
# the figure, so only the other cells are measured against every point
def reach(cells, points, metric):
    worst = -1.0
    worst_cell = None
    last = points[0]
    for name, x, y in cells:
        if metric(x - last[0], y - last[1]) <= worst:
            continue
        distance, last = min((metric(x - px, y - py), (px, py)) for px, py in points)
        if distance > worst:
            worst, worst_cell = distance, name
    return worst, worst_cell


def euclidean(dx, dy):
    return math.hypot(dx, dy)


def manhattan(dx, dy):
    return abs(dx) + abs(dy)


def logic_cells(facts):
    cells = [(name, x, y) for name, master, cell_type, x, y in facts.cells
             if cell_type in LOGIC_TYPES and not NOT_LOGIC.match(master)]
    # Rows of 20 um, each walked the other way, so that neighbours follow
    band = 20 * facts.dbu
    cells.sort(key=lambda cell: (cell[2] // band, cell[1] if (cell[2] // band) % 2 == 0 else -cell[1]))
    return cells


def check_reach(facts, plan, misses):
    cells = logic_cells(facts)
    if not cells:
        misses.add(f"{facts.label} has no logic cells to measure the reach from")
        return [], 0
    rows = []
    targets = []
    for kind, _ in facts.kinds:
        names = [name for name, entry in plan.items() if entry[1] == kind and name in facts.spares
                 and facts.spares[name][0] == kind]
        targets.append((kind, len({plan[name][0] for name in names}), [placed_center(facts, name) for name in names]))
    centers = [(x * facts.dbu, y * facts.dbu) for x, y in facts.clusters.values()]
    targets.append(("cluster centers", len(centers), centers))
    for kind, clusters, points in targets:
        if not points:
            misses.add(f"{facts.label} holds no {kind} to measure the reach to")
            continue
        straight, straight_cell = reach(cells, points, euclidean)
        along, along_cell = reach(cells, points, manhattan)
        rows.append((kind, clusters, straight / facts.dbu, straight_cell, along / facts.dbu, along_cell))
    return rows, len(cells)


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def load_klayout():
    try:
        import klayout.db as db
    except ImportError:
        import pya as db
    return db


def gds_references(db, layout, top, names):
    references = {}
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index).name
        if cell not in names:
            continue
        if inst.is_complex():
            trans = inst.cplx_trans
            key = (cell, "complex", str(trans))
            references.setdefault(key, []).append(inst)
            continue
        trans = inst.trans
        steps = [(0, 0)]
        if inst.is_regular_array():
            steps = [(i * inst.a.x + j * inst.b.x, i * inst.a.y + j * inst.b.y)
                     for i in range(inst.na) for j in range(inst.nb)]
        for dx, dy in steps:
            key = (cell, trans.disp.x + dx, trans.disp.y + dy, trans.rot)
            references.setdefault(key, []).append(inst)
    return references


def expected_reference(db, facts, layout, master, x, y, orient):
    """Reference of a cell placed at DEF lower-left (x, y) in um. The stream
    puts the LEF box, turned by the orientation, with its lower-left corner
    on the DEF location, so the reference's origin is that location less
    the lower-left of the turned box."""
    width, height = facts.masters[master][:2]
    code = ORIENT_CODES[orient]
    box = db.Trans(code % 4, code >= 4, 0, 0) * db.Box(0, 0, width, height)
    scale = 1.0 / (facts.dbu * layout.dbu)
    origin_x = round((round(x * facts.dbu) - box.left) * scale)
    origin_y = round((round(y * facts.dbu) - box.bottom) * scale)
    return (master, origin_x, origin_y, code)


def check_gds(path, facts, plan, misses):
    try:
        db = load_klayout()
    except ImportError as error:
        misses.add(f"GDS not read, no KLayout module ({error})")
        return None
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        misses.add(f"GDS {path} not read ({str(error)[:100]})")
        return None
    top = layout.cell(facts.block)
    if top is None:
        misses.add(f"GDS {path} has no cell {facts.block}")
        return None
    for master, (width, height, origin_x, origin_y) in facts.masters.items():
        if (origin_x, origin_y) != (0, 0):
            misses.add(f"GDS: {master} has its LEF origin at ({origin_x}, {origin_y}), not 0 0")
    masters = {entry[1] for entry in plan.values()}
    references = gds_references(db, layout, top, masters)
    matched = 0
    for name, (cluster, master, x, y, orient) in plan.items():
        if master not in facts.masters or orient not in ORIENT_CODES:
            continue
        key = expected_reference(db, facts, layout, master, x, y, orient)
        if references.get(key):
            references[key].pop()
            matched += 1
        else:
            misses.add(f"GDS {name}: no {master} reference at ({key[1] * layout.dbu:.3f}, "
                       f"{key[2] * layout.dbu:.3f}) for {orient} at ({x:.3f}, {y:.3f})")
    return matched


def break_gds(source, target, plan_path, top_name):
    """Deliberately broken copy for the self-test: the first R0 spare of
    cluster c35 moved by one site, the first R0 spare of cluster c40
    removed. An R0 reference has its origin on the plan's lower-left."""
    db = load_klayout()
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    with open(plan_path) as handle:
        cells = re.findall(r"\{(spare_(c\d+)_\S+) (\S+) ([\d.]+) ([\d.]+) R0\}", handle.read())
    scale = 1.0 / layout.dbu
    for cluster, action in (("c35", "moved"), ("c40", "removed")):
        name, _, master, x, y = next(cell for cell in cells if cell[1] == cluster)
        origin = (round(float(x) * scale), round(float(y) * scale))
        for inst in top.each_inst():
            if (layout.cell(inst.cell_index).name == master and not inst.trans.is_mirror() and inst.trans.rot == 0
                    and (inst.trans.disp.x, inst.trans.disp.y) == origin):
                if action == "moved":
                    inst.transform(db.Trans(round(0.48 * scale), 0))
                else:
                    inst.delete()
                print(f"spare_bad gds {action} {name}")
                break
        else:
            sys.exit(f"spare_bad: no reference of {name} in {source}")
    layout.write(target)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def kind_table(facts_by_label, plan, kinds, tie):
    clusters = sorted({entry[0] for entry in plan.values()})
    lines = ["Kind              Mix  Plan  " + "  ".join(f"{label:>9}" for label in facts_by_label)]
    for kind, count in kinds + [(tie, None)]:
        planned = sum(1 for entry in plan.values() if entry[1] == kind)
        found = []
        for facts in facts_by_label.values():
            found.append(sum(1 for name, entry in facts.spares.items() if entry[0] == kind and name in plan))
        mix = "-" if count is None else str(count)
        lines.append(f"{kind:<16}  {mix:>3}  {planned:>4}  " + "  ".join(f"{value:>9}" for value in found))
    return lines, clusters


def cluster_counts(facts, plan):
    counts = {}
    for name, entry in facts.spares.items():
        if name in plan:
            kinds = counts.setdefault(plan[name][0], {})
            kinds[entry[0]] = kinds.get(entry[0], 0) + 1
    return counts


def check_mix(facts, plan, misses):
    counts = cluster_counts(facts, plan)
    for cluster in facts.clusters:
        for kind, count in facts.kinds:
            found = counts.get(cluster, {}).get(kind, 0)
            if found != count:
                misses.add(f"{facts.label} {cluster} holds {found} {kind}, the mix {count}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--place", help="database of the placement stage (5_place.odb)")
    parser.add_argument("--final", help="final database")
    parser.add_argument("--gds", help="final GDS")
    parser.add_argument("--plan", default=os.path.join(ROOT, "flow", "rxbb_spare", "spare_plan.tcl"))
    parser.add_argument("--setup", default=os.path.join(ROOT, "flow", "rxbb_spare", "setup.tcl"))
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -threads 4 -exit")
    parser.add_argument("--work", help="folder of the facts and logs")
    parser.add_argument("--report", help="text report")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--break-gds", nargs=2, metavar=("GDS", "BAD_GDS"),
                        help="write a broken copy of a GDS for the self-test and stop")
    parser.add_argument("--top", default="rxbb")
    args = parser.parse_args()

    if args.break_gds:
        break_gds(*args.break_gds, args.plan, args.top)
        return 0

    misses = Misses()
    try:
        summary, report = run_report(args, misses)
    except Exception as error:
        misses.add(f"report crashed: {type(error).__name__}: {error}")
        summary, report = [], []

    verdict = (f"spare_report: FAIL, {len(misses)} misses" if misses else
               "spare_report: PASS, every spare of the plan in place, tied and unchanged in the database and GDS")
    for line in summary:
        print(line)
    for line in misses.lines[:PRINTED_MISSES]:
        print(f"MISS  {line}")
    if len(misses) > PRINTED_MISSES:
        print(f"MISS  and {len(misses) - PRINTED_MISSES} more in the report")
    print(verdict)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(report + ["", "Misses", "------", ""] +
                                   [f"MISS  {line}" for line in misses.lines] + ["", verdict]) + "\n")
    return 1 if misses else 0


def run_report(args, misses):
    summary = []
    report = []
    for option in ("place", "final", "gds", "report", "work"):
        if getattr(args, option) is None:
            misses.add(f"no --{option} given")
    for option in ("place", "final", "gds", "plan", "setup", "design"):
        path = getattr(args, option)
        if path is not None and not os.path.isfile(path):
            misses.add(f"missing input {option} {path}")
    if misses:
        return summary, report
    for option in ("place", "final", "gds", "plan", "setup"):
        setattr(args, option, os.path.abspath(getattr(args, option)))
    os.makedirs(args.work, exist_ok=True)

    with open(args.design) as handle:
        clock_ports = [clock["port"] for clock in json.load(handle).get("clocks", [])]
    if not clock_ports:
        misses.add(f"no clock ports in {args.design}")

    # Facts
    stages = {}
    for label, odb in (("place", args.place), ("final", args.final)):
        facts = write_facts(args.openroad, odb, os.path.join(args.work, f"{label}.facts"),
                            os.path.join(args.work, f"{label}_facts.log"), args, clock_ports, misses, label)
        if facts is None or not facts.require(misses, label == "final"):
            return summary, report
        stages[label] = facts
    final = stages["final"]
    plan = final.plan
    if stages["place"].plan != plan or stages["place"].kinds != final.kinds:
        misses.add("the plan and settings read in the two sessions differ")

    report += ["Spare cell report of release 1.3", "================================", "",
               f"Placement database  {args.place}", f"Final database      {args.final}",
               f"Final GDS           {args.gds}", f"Plan                {args.plan}",
               f"Settings            {args.setup}", ""]

    # Plan
    check_plan(final, misses)
    ties = sum(1 for entry in plan.values() if entry[1] == final.tie)
    summary.append(f"plan     {len(final.clusters)} clusters, {len(plan) - ties} spares of {len(final.kinds)} kinds, "
                   f"{ties} tie cells {final.tie} of fanout {final.fanout}")

    # Databases
    figures = {}
    for label, facts in stages.items():
        before = len(misses)
        figures[label] = check_database(facts, plan, misses)
        check_mix(facts, plan, misses)
        found = sum(1 for name in plan if name in facts.spares)
        summary.append(f"{label:<8} {found} of {len(plan)} cells of the plan, {len(facts.spares)} spare_* cells, "
                       f"{figures[label]['tied']} of {figures[label]['inputs']} inputs tied on "
                       f"{figures[label]['tie nets']} tie nets (at most {figures[label]['fanout']} a net), "
                       f"{len(misses) - before} misses")
    on_clock, on_scan = check_clock_and_scan(final, plan, misses)
    summary.append(f"final    {len(final.clock_nets)} clock nets from {len(final.clock_ports)} ports, "
                   f"{len(final.scan_flops)} scan flops from {len(final.scan_ports)} scan inputs, "
                   f"{on_clock} spare pins on clock nets, {on_scan} on scan paths")

    report += ["1. Spares by kind", "-----------------", "",
               "The table counts the cells of each kind in the plan and in each database.", ""]
    lines, clusters = kind_table(stages, plan, final.kinds, final.tie)
    report += lines + [""]

    report += ["2. Spares by cluster", "--------------------", "",
               "The table counts the cells of each kind of every cluster in the final database.", "",
               "Cluster  " + " ".join(f"{plan_kind(final, kind)[:7]:>7}" for kind, _ in final.kinds) + "      tie  Misses"]
    counts = cluster_counts(final, plan)
    for cluster in clusters:
        kinds = counts.get(cluster, {})
        cluster_misses = sum(1 for line in misses.lines if re.search(rf"\bspare_{cluster}_|\b{cluster}\b", line))
        report.append(f"{cluster:<7}  " + " ".join(f"{kinds.get(kind, 0):>7}" for kind, _ in final.kinds) +
                      f"  {kinds.get(final.tie, 0):>7}  {cluster_misses:>6}")
    report.append("")

    report += ["3. Tie cells", "------------", "",
               "The table gives the tie nets and the inputs that they hold low in each database.", "",
               "Database  Tie nets  Inputs  Tied  Largest fanout"]
    for label, values in figures.items():
        report.append(f"{label:<8}  {values['tie nets']:>8}  {values['inputs']:>6}  {values['tied']:>4}  "
                      f"{values['fanout']:>14}")
    report += ["", f"Clock nets {len(final.clock_nets)}, spare pins on them {on_clock}. "
               f"Scan flops {len(final.scan_flops)}, spare pins on scan paths {on_scan}.", ""]

    # Reach
    rows, logic = check_reach(final, plan, misses)
    report += ["4. Reach", "--------", "",
               f"The reach of a kind is the largest distance from any of the {logic} logic cells of the final",
               "database to the nearest spare of that kind, cell center to cell center. The last line",
               "measures to the plan's cluster centers instead.", "",
               "Kind              Clusters  Euclidean um  Worst cell                               Manhattan um  Worst cell"]
    for kind, count, straight, straight_cell, along, along_cell in rows:
        report.append(f"{kind:<16}  {count:>8}  {straight:>12.1f}  {straight_cell:<40} {along:>12.1f}  {along_cell}")
        summary.append(f"reach    {kind:<16} {straight:6.1f} um ({straight_cell}), "
                       f"{along:6.1f} um along x and y ({along_cell})")
    report.append("")

    # GDS
    matched = check_gds(args.gds, final, plan, misses)
    if matched is not None:
        summary.append(f"gds      {matched} of {len(plan)} cells of the plan placed as in the plan")
    report += ["5. GDS", "------", "",
               f"{matched if matched is not None else 'No'} of {len(plan)} cells of the plan are referenced in the GDS "
               "at their place and orientation.", ""]
    return summary, report


if __name__ == "__main__":
    sys.exit(main())
