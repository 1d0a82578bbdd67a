#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chains traced in the netlist and shifted in simulation
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

from kit_models import cell_models, sram_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "checks", "scan_shift_tb.sv")

# Interface specification, section 1: scan_in and scan_out bits 7:0 on
# clk_core, bit 8 on clk_cfg
CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_cfg"]

# Cells that pass a chain's data on unchanged or inverted
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATES = re.compile(r"^sg13g2_(s?lgcp)_\d+$")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def model_directions(paths):
    """Pin directions of every module in the given Verilog models."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            pins = directions.setdefault(match.group(1), {})
            for kind, names in re.findall(r"^\s*(input|output|inout)\b(?:\s*(?:wire|reg))?\s*(?:\[[^\]]*\])?\s*([^;]*);",
                                          match.group(2), re.M):
                for name in names.split(","):
                    pins[name.strip()] = kind
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\w+)", text)
        if len(modules) != 1:
            raise RuntimeError("expected one module in %s, found %d" % (path, len(modules)))

        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        aliases = {}

        body = text.split(";", 1)[1]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                match = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
                if not match:
                    raise RuntimeError("unparsed port declaration: " + statement[:80])
                kind, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = net_name(name)
                    if msb is None:
                        bits = [name]
                    else:
                        low, high = sorted((int(msb), int(lsb)))
                        bits = ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            if keyword in ("wire", "supply0", "supply1", "endmodule"):
                continue
            if keyword == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
                if not match:
                    raise RuntimeError("unparsed assignment: " + statement[:80])
                aliases[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
            if not match:
                raise RuntimeError("unparsed statement: " + statement[:80])
            master, name, connections = match.groups()
            name = net_name(name)
            if master not in directions:
                raise RuntimeError("no model for %s (%s)" % (master, name))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", connections):
                if net.startswith("{"):
                    bits = re.findall(r"\\\S+\s|[^,{}\s]+", net)
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = net_name(bit)
                elif net:
                    pins[pin] = net_name(net)
            self.cells[name] = (master, pins)

        # Assigned ports are followed back to the net that drives them
        def resolve(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net

        self.aliases = {net: resolve(net) for net in aliases}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.aliases.get(net, net)
                pins[pin] = net
                kind = directions[master].get(pin.split("[")[0])
                if kind is None:
                    raise RuntimeError("%s has no pin %s (%s)" % (master, pin, name))
                if kind == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def port_net(self, port):
        return self.aliases.get(port, port)

    def scan_flops(self):
        return sorted(name for name, (master, pins) in self.cells.items() if "SCD" in pins)

    # A chain's next element: every scan input or scan_out port reached from
    # the net through buffers and inverters, with the inversions on the way.
    def reached(self, net, scan_outputs):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in scan_outputs.get(net, []):
                found.append((port, parity))
            for name, pin in self.loads.get(net, []):
                master, pins = self.cells[name]
                if pin == "SCD":
                    found.append((name, parity))
                elif BUFFERS.match(master) and pin == "A":
                    stack.append((pins.get("X"), parity))
                elif INVERTERS.match(master) and pin == "A":
                    stack.append((pins.get("Y"), parity ^ 1))
        return found

    # The clock port behind a clock pin, through buffers, inverters and gates
    def clock_root(self, net, memo):
        path = []
        while net not in memo:
            path.append(net)
            if net in self.inputs:
                memo[net] = net
                break
            driver = self.drivers.get(net)
            if driver is None:
                memo[net] = None
                break
            name, pin = driver
            master, pins = self.cells[name]
            if BUFFERS.match(master) or INVERTERS.match(master):
                net = pins.get("A")
            elif CLOCK_GATES.match(master):
                net = pins.get("CLK")
            else:
                memo[net] = None
                break
            if net in path:
                memo[net] = None
                break
        root = memo[net]
        for step in path:
            memo[step] = root
        return root


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

# A 16-bit maximal-length sequence per chain, each from its own seed. Every
# 16-bit window of it is unique, so a shift by any count shows.
def sequence(seed, length):
    state = seed
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
    return bits


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database to write the netlist from")
    source.add_argument("--netlist", help="netlist to trace and simulate")
    parser.add_argument("--work", default="/tmp/checks/scan_shift")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    misses = []
    label = args.odb or args.netlist

    def miss(text):
        misses.append(text)

    def verdict():
        for text in misses:
            print("MISS  " + text)
        if misses:
            print("SCAN SHIFT FAIL (%d misses) on %s" % (len(misses), label))
            return 1
        print("SCAN SHIFT PASS on %s" % label)
        return 0

    os.makedirs(args.work, exist_ok=True)
    for tool in ("iverilog", "vvp") + (("openroad",) if args.odb else ()):
        if shutil.which(tool) is None:
            miss("%s not on PATH" % tool)
            return verdict()

    # ------------------------------------------------------------------------
    # Netlist from the database
    # ------------------------------------------------------------------------

    netlist_path = args.netlist
    if args.odb:
        if not os.path.isfile(args.odb):
            miss("missing database %s" % args.odb)
            return verdict()
        netlist_path = os.path.join(args.work, "netlist.v")
        script = os.path.join(args.work, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write("read_db {%s}\nwrite_verilog {%s}\n" % (os.path.abspath(args.odb), netlist_path))
        if os.path.exists(netlist_path):
            os.remove(netlist_path)
        log = os.path.join(args.work, "write_netlist.log")
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads),
                                     "-exit", script], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        if status != 0 or not os.path.isfile(netlist_path):
            miss("openroad could not write the netlist (exit %d), see %s" % (status, log))
            return verdict()
    elif not os.path.isfile(netlist_path):
        miss("missing netlist %s" % netlist_path)
        return verdict()

    # ------------------------------------------------------------------------
    # Chain trace
    # ------------------------------------------------------------------------

    try:
        models = cell_models(args.work)
        with open(netlist_path) as handle:
            masters = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", handle.read(), re.M)))
        models += sram_models(masters)
        netlist = Netlist(netlist_path, model_directions(models))
    except (RuntimeError, OSError) as error:
        miss(str(error))
        return verdict()

    flops = netlist.scan_flops()
    if not flops:
        miss("no scan flops in the netlist")
        return verdict()

    scan_outputs = {}
    for chain in range(len(CHAIN_CLOCKS)):
        port = "scan_out[%d]" % chain
        if port not in netlist.outputs or "scan_in[%d]" % chain not in netlist.inputs:
            miss("no scan_in or scan_out port for chain %d" % chain)
            continue
        scan_outputs.setdefault(netlist.port_net(port), []).append(port)

    clock_memo = {}
    chains = []
    placed = {}
    for chain, clock in enumerate(CHAIN_CLOCKS):
        members = []
        inversions = 0
        fault = None
        net = netlist.port_net("scan_in[%d]" % chain)
        while True:
            found = netlist.reached(net, scan_outputs)
            if len(found) != 1:
                names = ", ".join(name for name, parity in found[:4]) or "nothing"
                where = members[-1] if members else "scan_in[%d]" % chain
                fault = "%s reaches %s" % (where, names)
                break
            name, parity = found[0]
            inversions += parity
            if name.startswith("scan_out["):
                if name != "scan_out[%d]" % chain:
                    fault = "ends on %s" % name
                break
            if name in placed:
                fault = "%s is already in chain %d" % (name, placed[name])
                break
            placed[name] = chain
            members.append(name)
            master, pins = netlist.cells[name]
            net = pins.get("Q")
            if net is None:
                fault = "%s has no Q connection" % name
                break

        roots = {}
        for name in members:
            master, pins = netlist.cells[name]
            root = netlist.clock_root(pins.get("CLK"), clock_memo)
            roots[root] = roots.get(root, 0) + 1
        if fault is None and set(roots) != {clock}:
            fault = "clocked by %s, expected %s only" % (
                ", ".join("%s (%d)" % (root, count) for root, count in roots.items()), clock)
        chains.append({"chain": chain, "clock": clock, "members": members,
                       "inversions": inversions, "fault": fault})

    unchained = [name for name in flops if name not in placed]

    # ------------------------------------------------------------------------
    # Shift simulation
    # ------------------------------------------------------------------------

    traced = [entry for entry in chains if entry["fault"] is None]
    longest = max([len(entry["members"]) for entry in chains] + [1])
    cycles = 2 * longest + 16
    patterns = [sequence(0xACE1 ^ (0x1111 * chain), cycles) for chain in range(len(CHAIN_CLOCKS))]
    pattern_path = os.path.join(args.work, "pattern.mem")
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(len(CHAIN_CLOCKS)))) + "\n")

    image = os.path.join(args.work, "scan_shift.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    run_log = os.path.join(args.work, "run.log")
    outputs = {}
    finished = False
    try:
        with open(compile_log, "w") as handle:
            status = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", image,
                                     BENCH, netlist_path] + models,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        if status != 0:
            miss("compilation failed (exit %d), see %s" % (status, compile_log))
        else:
            with open(run_log, "w") as handle:
                status = subprocess.run(["vvp", "-n", image, "+pattern=" + pattern_path, "+cycles=%d" % cycles],
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            if status != 0:
                miss("simulation failed (exit %d), see %s" % (status, run_log))
            with open(run_log) as handle:
                for line in handle:
                    match = re.fullmatch(r"OUT (\d+) ([01xz]{9})", line.strip())
                    if match:
                        outputs[int(match.group(1))] = match.group(2)
                    elif line.startswith("OUT") or line.startswith("ERROR"):
                        miss("unparsed line: " + line.strip())
                    elif line.strip() == "DONE":
                        finished = True
            if not finished or len(outputs) != cycles:
                miss("simulation gave %d of %d cycles, see %s" % (len(outputs), cycles, run_log))
    except subprocess.TimeoutExpired:
        miss("simulation timed out after %d s" % args.timeout)

    # Bit k of a chain's stream leaves after exactly its length in cycles.
    # Before that, scan_out shows the unknown power-up state.
    def shifted(entry):
        chain = entry["chain"]
        length = len(entry["members"])
        stream = [outputs[cycle][len(CHAIN_CLOCKS) - 1 - chain] for cycle in range(1, cycles + 1)]
        first = next((index + 1 for index, bit in enumerate(stream) if bit in "01"), None)
        if first is None:
            return "nothing defined left scan_out in %d cycles" % cycles
        if first != length:
            return "first defined bit after %d cycles, not %d" % (first, length)
        wrong = 0
        first_wrong = None
        for cycle in range(length, cycles + 1):
            expected = str(patterns[chain][cycle - length] ^ (entry["inversions"] & 1))
            if stream[cycle - 1] != expected:
                wrong += 1
                first_wrong = first_wrong or cycle
        if wrong:
            return "%d of %d bits wrong, first at cycle %d" % (wrong, cycles - length + 1, first_wrong)
        return None

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    print("%-5s  %-8s  %6s  %10s  %-6s  %s" % ("chain", "clock", "length", "inversions", "shift", "result"))
    total = 0
    for entry in chains:
        length = len(entry["members"])
        total += length
        if entry["fault"]:
            result = "MISS trace: " + entry["fault"]
            shift = "-"
        elif len(outputs) != cycles:
            result = "MISS not simulated"
            shift = "-"
        else:
            problem = shifted(entry)
            shift = "ok" if problem is None else "fail"
            result = "ok" if problem is None else "MISS " + problem
        print("%-5d  %-8s  %6d  %10d  %-6s  %s" % (entry["chain"], entry["clock"], length,
                                                   entry["inversions"], shift, result))
        if result != "ok":
            miss("chain %d: %s" % (entry["chain"], result[5:]))
    print("chains %d  flops in chains %d of %d  shift cycles %d  patterns 16-bit maximal length"
          % (len(chains), total, len(flops), cycles))
    if unchained:
        miss("%d scan flops in no chain, e.g. %s" % (len(unchained), ", ".join(unchained[:3])))
    if not traced:
        miss("no chain could be traced")
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
