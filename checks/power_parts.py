#!/usr/bin/env python3
# ============================================================================
# power_parts.py
# Power of a sign-off run by part, for the specification
# ============================================================================

"""Splits the power figure of one or more sign-off runs into flops, clock
buffers, clock gates, logic, spares and SRAMs, from the run's own
power/instances.tsv and its groups in power/clocks.log, and prints a
reStructuredText table with one column a run. Each part's sum must equal
the run's own figures in report.json (sequential, clock, combinational
plus macro, total) within 0.001 mW, or the script stops with a message and
a non-zero exit, as it does on any missing or unparsed input."""

import argparse
import json
import os
import re
import sys

TOLERANCE_MW = 0.001
PARTS = ("Flops", "Clock buffers", "Clock gates", "Logic", "Spares", "SRAMs")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")


def fail(text):
    sys.exit(f"power_parts: {text}")


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    instances_path = os.path.join(folder, "power", "instances.tsv")
    groups_path = os.path.join(folder, "power", "clocks.log")
    for path in (report_path, instances_path, groups_path):
        if not os.path.isfile(path):
            fail(f"no {path}")
    figures = json.load(open(report_path)).get("figures", {})
    for key in ("power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{report_path} has no figure {key}")

    groups = {}
    text = open(groups_path).read()
    if "SCRIPT FINISHED" not in text:
        fail(f"{groups_path} did not finish")
    for line in text.splitlines():
        match = re.match(r"^GROUP (\w+) (\S+)$", line)
        if match:
            groups[match.group(2)] = match.group(1)
        elif not re.match(r"^(CLOCK \S+ \S+ \d+|SCRIPT FINISHED)$", line):
            fail(f"unparsed line in {groups_path}: {line}")
    if not groups:
        fail(f"{groups_path}: no GROUP lines")

    sums = dict.fromkeys(PARTS, 0.0)
    checks = {"sequential": 0.0, "clock": 0.0, "other": 0.0}
    total = 0.0
    with open(instances_path) as handle:
        header = handle.readline().split("\t")
        if [field.strip() for field in header] != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                                    "total_w"]:
            fail(f"unexpected header in {instances_path}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {instances_path}: {line.strip()}")
            name, cell = fields[0], fields[1]
            watts = float(fields[5]) * 1e3
            total += watts
            group = groups.get(name)
            # The SRAMs stand in the sequential group, but in the macro figure
            if cell.startswith("RM_IHPSG13_"):
                group = "macro"
            if name.startswith("spare_"):
                part = "Spares"
            elif group == "sequential":
                part = "Flops"
            elif group == "clock":
                part = "Clock gates" if GATE.match(cell) else "Clock buffers"
            elif group == "macro":
                part = "SRAMs"
            else:
                part = "Logic"
            sums[part] += watts
            checks[group if group in ("sequential", "clock") else "other"] += watts

    expected = {"sequential": figures["sequential_power_mw"], "clock": figures["clock_power_mw"],
                "other": figures["combinational_power_mw"] + figures["macro_power_mw"]}
    for key, value in expected.items():
        if abs(checks[key] - value) > TOLERANCE_MW:
            fail(f"{folder}: {key} cells sum to {checks[key]:.4f} mW against the run's {value:.4f} mW")
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"{folder}: the cells sum to {total:.4f} mW against the run's {figures['power_mw']:.4f} mW")
    sums["Total"] = total
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--run", nargs=2, action="append", metavar=("LABEL", "FOLDER"), required=True,
                        help="a column's label and the run's --out folder")
    args = parser.parse_args()

    columns = [(label, read_run(folder)) for label, folder in args.run]
    width = max(len(label) for label, _ in columns) + 5
    rule = "=" * 15 + "  " + "  ".join("=" * width for _ in columns)
    print(rule)
    print((f"{'Part':<15}  " + "  ".join(f"{label + ' (mW)':<{width}}" for label, _ in columns)).rstrip())
    print(rule)
    for part in PARTS + ("Total",):
        if part == "Spares" and not any(sums["Spares"] for _, sums in columns):
            continue
        print((f"{part:<15}  " + "  ".join(f"{sums[part]:<{width}.2f}" for _, sums in columns)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
