#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py
# Four-state reset simulation of the RTL or a netlist
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

from kit_models import cell_models, sram_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "checks", "reset_xcheck_tb.sv")

# ----------------------------------------------------------------------------
# Expected outputs
# ----------------------------------------------------------------------------

# Control outputs and their values while both domains are in reset and while
# the block idles after release, from the interface specification, sections
# 1 and 11 (None where no value is given). Nothing is started after release,
# so every given value must still hold then.
CONTROL = {
    "adc_phase":   "00000",
    "dec_valid":   "0",
    "tx_trigger":  "0",
    "rpt_valid":   "0",
    "axi_awready": None,
    "axi_wready":  None,
    "axi_arready": None,
    "axi_bvalid":  "0",
    "axi_rvalid":  "0",
    "irq":         "0",
    "scan_out":    None,
}

# The specification holds the three ready outputs low while the configuration
# reset is asserted, and gives them no value after release.
RESET_ONLY = {
    "axi_awready": "0",
    "axi_wready":  "0",
    "axi_arready": "0",
}

# Data buses, meaningful only with their valid. The specification gives none
# of them a reset value, so they are reported and not judged.
DATA = {
    "dec_bit":   "dec_valid",
    "rpt_data":  "rpt_valid",
    "axi_bresp": "axi_bvalid",
    "axi_rdata": "axi_rvalid",
    "axi_rresp": "axi_rvalid",
}

DESIGN = {}


def load_design(path):
    with open(os.path.join(ROOT, path)) as handle:
        DESIGN.update(json.load(handle))


def rtl_files(replacements):
    files = DESIGN["files"]
    result = []
    for name in files:
        result.append(replacements.pop(name, name))
    if replacements:
        raise RuntimeError("replaced files not in design.json: %s" % ", ".join(replacements))
    return [os.path.join(ROOT, name) for name in result]


def run(command, log, timeout):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                              timeout=timeout, cwd=ROOT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate-level netlist instead of the RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of an RTL file of design.json")
    parser.add_argument("--work", default="/tmp/checks/reset_xcheck")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    load_design(args.design)

    misses = []
    label = args.netlist or "RTL"

    def miss(text):
        misses.append(text)

    def verdict():
        for text in misses:
            print("MISS  " + text)
        if misses:
            print("RESET XCHECK FAIL (%d misses) on %s" % (len(misses), label))
            return 1
        print("RESET XCHECK PASS on %s" % label)
        return 0

    # ------------------------------------------------------------------------
    # Sources
    # ------------------------------------------------------------------------

    try:
        if shutil.which("iverilog") is None or shutil.which("vvp") is None:
            raise RuntimeError("iverilog or vvp not on PATH")
        replacements = {}
        for entry in args.replace:
            original, _, path = entry.partition("=")
            if not os.path.isfile(os.path.join(ROOT, path)):
                raise RuntimeError("missing replacement %s" % path)
            replacements[original] = path
            label = "RTL with %s for %s" % (path, original)
        if args.netlist:
            if not os.path.isfile(args.netlist):
                raise RuntimeError("missing netlist %s" % args.netlist)
            design = [os.path.abspath(args.netlist)]
        else:
            design = rtl_files(replacements)
        models = cell_models(args.work) + sram_models(DESIGN["macros"])
    except RuntimeError as error:
        miss(str(error))
        return verdict()

    # ------------------------------------------------------------------------
    # Compile and run
    # ------------------------------------------------------------------------

    image = os.path.join(args.work, "reset_xcheck.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    run_log = os.path.join(args.work, "run.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", image,
               BENCH] + design + models
    try:
        status = run(command, compile_log, args.timeout)
        if status != 0:
            miss("compilation failed (exit %d), see %s" % (status, compile_log))
            return verdict()
        status = run(["vvp", "-n", image], run_log, args.timeout)
    except subprocess.TimeoutExpired:
        miss("simulation timed out after %d s" % args.timeout)
        return verdict()
    if status != 0:
        miss("simulation failed (exit %d), see %s" % (status, run_log))

    # ------------------------------------------------------------------------
    # Samples
    # ------------------------------------------------------------------------

    samples = {}
    finished = False
    released = False
    with open(run_log) as handle:
        for line in handle:
            line = line.strip()
            match = re.fullmatch(r"SAMPLE (powerup|reset|release) (\d+) (\w+) ([01xzXZ]+)", line)
            if match:
                phase, cycle, port, value = match.groups()
                samples.setdefault((phase, port), []).append((int(cycle), value.lower()))
            elif line.startswith("SAMPLE"):
                miss("unparsed line: " + line)
            elif line == "DONE":
                finished = True
            elif line.startswith("RELEASE"):
                released = True
    if not released or not finished:
        miss("simulation ended before the release window was sampled, see %s" % run_log)

    # ------------------------------------------------------------------------
    # Judgement
    # ------------------------------------------------------------------------

    # Unknown outputs before the reset arrives show that the simulation is
    # four-state and starts its registers unknown, so a clean result later
    # is the reset's work.
    powerup = [port for (phase, port), values in samples.items()
               if phase == "powerup" and re.search("[xz]", values[0][1])]
    if not powerup:
        miss("no output is unknown before the reset arrives, so the simulation shows no X")
    else:
        print("powerup: %d of %d outputs unknown before the reset arrives"
              % (len(powerup), len(CONTROL) + len(DATA)))

    # One row per port: the value in reset and after release, shortened
    def shown(values):
        seen = sorted({value for cycle, value in values})
        text = seen[0] if len(seen) == 1 else "%d values" % len(seen)
        return text if len(text) <= 12 else text[:9] + "..."

    print("%-12s  %-12s  %-12s  %s" % ("port", "in reset", "released", "result"))
    for port, expected in list(CONTROL.items()) + [(name, None) for name in DATA]:
        results = []
        for phase in ("reset", "release"):
            values = samples.get((phase, port))
            if not values:
                miss("%s not sampled in %s" % (port, phase))
                values = [(0, "x")]
            unknown = [cycle for cycle, value in values if re.search("[xz]", value)]
            want = RESET_ONLY.get(port, expected) if phase == "reset" else expected
            if port in DATA:
                if unknown:
                    results.append("X/Z %s" % phase)
                continue
            if unknown:
                results.append("X/Z %s in %d of %d samples" % (phase, len(unknown), len(values)))
            elif want is not None and {value for cycle, value in values} != {want}:
                results.append("not %s %s" % (want, phase))
        if port in DATA:
            result = "data with %s%s" % (DATA[port], ", " + ", ".join(results) if results else "")
        else:
            result = "MISS " + ", ".join(results) if results else "ok"
            for text in results:
                miss("%s: %s" % (port, text))
        print("%-12s  %-12s  %-12s  %s" % (port, shown(samples.get(("reset", port), [(0, "-")])),
                                          shown(samples.get(("release", port), [(0, "-")])), result))

    return verdict()


if __name__ == "__main__":
    sys.exit(main())
