#!/usr/bin/env python3
# ============================================================================
# spare_plan.py
# Places of release 1.3's spare cell clusters, from release 1.2's placement
# ============================================================================

"""Writes flow/rxbb_spare/spare_plan.tcl from the facts that
flow/scripts/spare_plan.tcl reads out of release 1.2's final database.

The clusters start on a grid over the core and move, by area-weighted
k-means, to the center of the logic cells nearest to each, so that they
lie denser where the logic is; the units named in DENSE_UNITS weigh
double. A few more clusters go, one at a time, to the logic cell farthest
from any cluster, which bounds the reach. Each center is then moved to the nearest
place where the whole cluster fits on free rows, clear of the SRAM halos,
the placement blockages and the west channels' mouths. Every cluster
holds the same cells, laid out in three rows with two sites between
cells. The file lists each cell's name, kind and lower-left corner; the
placement stage (flow/scripts/place_spare.tcl) creates and fixes them.
"""

import argparse
import math
import re
import sys

# Keep-outs beyond what the database blocks (specification, section 7.6)
SRAM_MARGIN = 40.0       # SRAM box grown by its 30 um halo and 10 um more
MOUTH_WEST = 60.0        # a west channel's mouth: from 60 um inside its east end
MOUTH_EAST = 100.0       # to 100 um east of it,
MOUTH_SIDE = 40.0        # and 40 um above and below the channel
CORE_MARGIN = 20.0       # from the core's edge, where the pins enter
ROWS = 3                 # rows a cluster takes
GAP_SITES = 2            # free sites between two cells of a cluster
SHARE = 0.02             # spares as a share of release 1.2's placed cells
ITERATIONS = 40          # k-means rounds
COVERAGE = 7             # clusters added, each at the logic cell farthest from any cluster
# Units whose logic has needed the most change, weighted double in the k-means
DENSE_UNITS = {"u_correlator_bank": 2.0, "u_slicer": 2.0, "u_first_path": 2.0, "u_timing_loop": 2.0,
               "u_profile_accumulator": 2.0}


def read_facts(path):
    facts = {"rows": [], "blockages": [], "srams": [], "channels": {}, "masters": {}, "cells": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "core":
                facts["core"] = tuple(map(float, fields[1:5]))
            elif kind == "row":
                facts["rows"].append((tuple(map(float, fields[2:6])), fields[6], float(fields[7])))
            elif kind == "blockage":
                facts["blockages"].append(tuple(map(float, fields[1:5])))
            elif kind == "sram":
                facts["srams"].append((fields[1], tuple(map(float, fields[2:6]))))
            elif kind == "channel":
                facts["channels"][fields[1]] = tuple(map(float, fields[2:6]))
            elif kind == "master":
                facts["masters"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "cell":
                unit = fields[1] if fields[1].startswith("u_") else "top"
                facts["cells"].append((unit, float(fields[2]), float(fields[3]), float(fields[4])))
            else:
                sys.exit(f"spare_plan: unread line in {path}: {line.strip()}")
    for key in ("core",):
        if key not in facts:
            sys.exit(f"spare_plan: no {key} line in {path}")
    if not facts["cells"] or not facts["rows"]:
        sys.exit(f"spare_plan: no cells or no rows in {path}")
    return facts


def read_setup(path):
    """Spare kinds with their counts, the tie cell and its fanout."""
    text = open(path).read()
    match = re.search(r"set spare_kinds\s*\{(.*?)\}", text, re.S)
    if not match:
        sys.exit(f"spare_plan: no spare_kinds in {path}")
    words = match.group(1).split()
    kinds = [(words[i], int(words[i + 1])) for i in range(0, len(words), 2)]
    tie = re.search(r"set spare_tie\s+(\S+)", text).group(1)
    fanout = int(re.search(r"set spare_tie_fanout\s+(\d+)", text).group(1))
    return kinds, tie, fanout


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def keep_outs(facts):
    boxes = [grow(box, SRAM_MARGIN) for _, box in facts["srams"]]
    boxes += facts["blockages"]
    for box in facts["channels"].values():
        boxes.append((box[2] - MOUTH_WEST, box[1] - MOUTH_SIDE, box[2] + MOUTH_EAST, box[3] + MOUTH_SIDE))
    return boxes


def cluster_cells(kinds, tie, fanout, masters):
    """The cells of one cluster with their input counts, in layout order."""
    inputs = {"sg13g2_inv_1": 1, "sg13g2_inv_4": 1, "sg13g2_buf_2": 1, "sg13g2_buf_4": 1,
              "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_and2_2": 2, "sg13g2_or2_2": 2,
              "sg13g2_xor2_1": 2, "sg13g2_xnor2_1": 2, "sg13g2_mux2_2": 3, "sg13g2_a21oi_2": 3,
              "sg13g2_o21ai_1": 3, "sg13g2_a22oi_1": 4, "sg13g2_dfrbp_2": 3, "sg13g2_slgcp_1": 3}
    cells = []
    pins = 0
    for master, count in kinds:
        if master not in masters:
            sys.exit(f"spare_plan: no width for {master}")
        if master not in inputs:
            sys.exit(f"spare_plan: no input count for {master}")
        short = master.replace("sg13g2_", "")
        for index in range(count):
            cells.append((f"{short}_{index}", master))
            pins += inputs[master]
    ties = math.ceil(pins / fanout)
    cells += [(f"tie_{index}", tie) for index in range(ties)]
    return cells, pins, ties


def layout(cells, masters, site):
    """Cells dealt to the rows widest first, each to the shortest row; the
    x offset of each cell and the cluster's width."""
    gap = GAP_SITES * site
    rows = [[] for _ in range(ROWS)]
    widths = [0.0] * ROWS
    for name, master in sorted(cells, key=lambda cell: (-masters[cell[1]][0], cell[0])):
        row = min(range(ROWS), key=lambda r: (widths[r], r))
        rows[row].append((name, master, widths[row]))
        widths[row] += masters[master][0] + gap
    return rows, max(widths) - gap


def kmeans(cells, count, core):
    """Area-weighted k-means of the logic cells, started on a grid."""
    lx, ly, ux, uy = core
    aspect = (ux - lx) / (uy - ly)
    columns = max(1, round(math.sqrt(count * aspect)))
    grid_rows = math.ceil(count / columns)
    centers = []
    for r in range(grid_rows):
        for c in range(columns):
            if len(centers) < count:
                centers.append((lx + (c + 0.5) * (ux - lx) / columns, ly + (r + 0.5) * (uy - ly) / grid_rows))
    for _ in range(ITERATIONS):
        sums = [[0.0, 0.0, 0.0] for _ in centers]
        for unit, x, y, area in cells:
            area *= DENSE_UNITS.get(unit, 1.0)
            best = min(range(len(centers)), key=lambda i: (centers[i][0] - x) ** 2 + (centers[i][1] - y) ** 2)
            sums[best][0] += x * area
            sums[best][1] += y * area
            sums[best][2] += area
        centers = [(s[0] / s[2], s[1] / s[2]) if s[2] > 0 else centers[i] for i, s in enumerate(sums)]
    return centers


def cover(cells, centers, extra):
    """Clusters added one at a time at the logic cell farthest from every
    cluster, which bounds the reach where the logic is thin."""
    centers = list(centers)
    for _ in range(extra):
        far = max(cells, key=lambda c: min((cx - c[1]) ** 2 + (cy - c[2]) ** 2 for cx, cy in centers))
        centers.append((far[1], far[2]))
    return centers


def row_index(rows):
    """Rows by their lower edge: a list of (y, [(lx, ux, orient)])."""
    by_y = {}
    for box, orient, site in rows:
        by_y.setdefault(box[1], []).append((box[0], box[2], orient, site, box[3] - box[1]))
    return sorted(by_y.items())


def fits(rows_by_y, start, x, width, boxes, core):
    """True when rows start..start+ROWS-1 all span x..x+width and the
    cluster's box meets no keep-out."""
    if start + ROWS > len(rows_by_y):
        return False
    y0 = rows_by_y[start][0]
    height = sum(segment[0][4] for _, segment in rows_by_y[start:start + ROWS])
    box = (x, y0, x + width, y0 + height)
    if box[0] < core[0] + CORE_MARGIN or box[2] > core[2] - CORE_MARGIN \
            or box[1] < core[1] + CORE_MARGIN or box[3] > core[3] - CORE_MARGIN:
        return False
    for y, segments in rows_by_y[start:start + ROWS]:
        if not any(lx <= x and x + width <= ux for lx, ux, _, _, _ in segments):
            return False
    return not any(overlaps(box, other) for other in boxes)


def snap(center, width, rows_by_y, boxes, core, taken, site):
    """Nearest legal lower-left corner to the center, on the site grid,
    searched in rings of growing distance."""
    cx, cy = center
    origin = min(segment[0] for _, segments in rows_by_y for segment in segments)
    best = None
    starts = []
    for start in range(len(rows_by_y) - ROWS + 1):
        y0 = rows_by_y[start][0]
        height = sum(segment[0][4] for _, segment in rows_by_y[start:start + ROWS])
        starts.append((abs(y0 + height / 2 - cy), start))
    for dy, start in sorted(starts):
        if best and dy >= best[0]:
            break
        for step in range(0, 6000):
            if best and step * site - width > best[0]:
                break
            for sign in (1, -1):
                x = origin + (round((cx - width / 2 - origin) / site) + sign * step) * site
                d = math.hypot(x + width / 2 - cx, dy)
                if best and d >= best[0]:
                    continue
                if fits(rows_by_y, start, x, width, boxes + taken, core):
                    best = (d, x, start)
    if not best:
        sys.exit(f"spare_plan: no legal place for a cluster near {cx:.0f} {cy:.0f}")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--facts", required=True, help="output of flow/scripts/spare_plan.tcl")
    parser.add_argument("--setup", default="flow/rxbb_spare/setup.tcl")
    parser.add_argument("--run", required=True, help="name of the build whose placement was read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    facts = read_facts(args.facts)
    kinds, tie, fanout = read_setup(args.setup)
    cells, pins, ties = cluster_cells(kinds, tie, fanout, facts["masters"])
    site = facts["rows"][0][2]
    rows, width = layout(cells, facts["masters"], site)
    spares_per_cluster = len(cells) - ties
    count = round(SHARE * len(facts["cells"]) / spares_per_cluster)

    centers = kmeans(facts["cells"], count - COVERAGE, facts["core"])
    centers = cover(facts["cells"], centers, COVERAGE)
    # Densest clusters first, so that they keep the places nearest their logic
    rows_by_y = row_index(facts["rows"])
    boxes = keep_outs(facts)
    placed = []
    taken = []
    for index, center in enumerate(centers):
        d, x, start = snap(center, width, rows_by_y, boxes, facts["core"], taken, site)
        y0 = rows_by_y[start][0]
        height = sum(segment[0][4] for _, segment in rows_by_y[start:start + ROWS])
        taken.append((x - 10.0, y0 - 10.0, x + width + 10.0, y0 + height + 10.0))
        placed.append((center, x, start, d))

    # Cluster names west to east, then south to north
    order = sorted(range(len(placed)), key=lambda i: (round(placed[i][1] / 200.0), rows_by_y[placed[i][2]][0]))
    lines = []
    lines.append("# " + "=" * 76)
    lines.append("# spare_plan.tcl")
    lines.append("# Spare cell clusters of release 1.3")
    lines.append("# " + "=" * 76)
    lines.append("")
    lines.append("# Generated by scripts/spare_plan.py (make spare-plan) from the placement")
    lines.append(f"# of {args.run}; do not edit. {len(placed)} clusters of {spares_per_cluster} spares and "
                 f"{ties} tie cells")
    lines.append(f"# ({pins} inputs, at most {fanout} a tie cell), {len(facts['cells'])} placed cells read.")
    lines.append("# Each line: cluster, its center in um, the k-means center it serves,")
    lines.append("# and its cells: name, kind, lower-left x and y in um, orientation.")
    lines.append("set spare_clusters {")
    for number, i in enumerate(order, 1):
        center, x, start, d = placed[i]
        cluster = f"c{number:02d}"
        y0 = rows_by_y[start][0]
        height = sum(segment[0][4] for _, segment in rows_by_y[start:start + ROWS])
        members = []
        for r, row in enumerate(rows):
            ry, segments = rows_by_y[start + r]
            orient = next(seg[2] for seg in segments if seg[0] <= x and x + width <= seg[1])
            for name, master, offset in row:
                members.append(f"spare_{cluster}_{name} {master} {x + offset:.2f} {ry:.2f} {orient}")
        lines.append(f"    {cluster} {{{x + width / 2:.2f} {y0 + height / 2:.2f}}} {{{center[0]:.1f} {center[1]:.1f}}} {{")
        for member in members:
            lines.append(f"        {{{member}}}")
        lines.append("    }")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    moved = max(p[3] for p in placed)
    print(f"spare_plan  {len(placed)} clusters  {spares_per_cluster} spares and {ties} ties each  "
          f"cluster {width:.1f} x {ROWS} rows  largest move from its center {moved:.1f} um  wrote {args.out}")


if __name__ == "__main__":
    main()
