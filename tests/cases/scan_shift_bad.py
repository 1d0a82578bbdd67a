#!/usr/bin/env python3
# ============================================================================
# scan_shift_bad.py
# Netlist copy with two broken scan chains
# ============================================================================

# Deliberate test input for the scan shift check. In a copy of the netlist,
# the scan inputs of the 10th and 13th flops of chain 3 are swapped, which
# cuts three flops out of the chain into a loop of their own, and the scan
# enable of the 100th flop of chain 5 is tied low, so it captures instead of
# shifting. The check must fail on both.

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "checks"))

from kit_models import cell_models, sram_models
from scan_shift import Netlist, model_directions


def chain_members(netlist, chain):
    members = []
    net = netlist.port_net("scan_in[%d]" % chain)
    while True:
        found = netlist.reached(net, {netlist.port_net("scan_out[%d]" % chain): ["end"]})
        if len(found) != 1 or found[0][0] == "end":
            return members
        name = found[0][0]
        members.append(name)
        net = netlist.cells[name][1]["Q"]


def reconnect(text, netlist, instance, pin, net):
    escaped = "\\" + instance + " " if not re.fullmatch(r"\w+", instance) else instance + " "
    start = text.index(" %s %s" % (netlist.cells[instance][0], escaped))
    end = text.index(";", start)
    statement = text[start:end]
    rendered = net if re.fullmatch(r"[\w\[\]']+", net) else "\\" + net + " "
    changed, count = re.subn(r"\.%s\((?:\\\S+\s|[^()]*?)\)" % pin, lambda match: ".%s(%s)" % (pin, rendered), statement)
    if count != 1:
        raise RuntimeError("no single %s pin on %s" % (pin, instance))
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    work = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(work, exist_ok=True)
    netlist_path = args.netlist
    if args.odb:
        netlist_path = os.path.join(work, "good.v")
        script = os.path.join(work, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write("read_db {%s}\nwrite_verilog {%s}\n" % (os.path.abspath(args.odb), netlist_path))
        subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                       check=True, stdout=subprocess.DEVNULL)

    with open(netlist_path) as handle:
        text = handle.read()
    masters = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)))
    netlist = Netlist(netlist_path, model_directions(cell_models(work) + sram_models(masters)))

    # Swapped scan inputs in chain 3
    members = chain_members(netlist, 3)
    first, second = members[9], members[12]
    first_input = netlist.cells[first][1]["SCD"]
    second_input = netlist.cells[second][1]["SCD"]
    text = reconnect(text, netlist, first, "SCD", second_input)
    text = reconnect(text, netlist, second, "SCD", first_input)
    print("chain 3: scan inputs of %s and %s swapped" % (first, second))

    # Scan enable tied low in chain 5
    members = chain_members(netlist, 5)
    text = reconnect(text, netlist, members[99], "SCE", "1'b0")
    print("chain 5: scan enable of %s tied low" % members[99])

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
