#!/usr/bin/env python3
# ============================================================================
# equivalence.py
# Release 1.2 against release 1.1, one miter per module
# ============================================================================

import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import miter  # noqa: E402

GOLD = "build/eco_src"
REVISED = "build/lp_src"

# Both copies run in functional mode. The RTL holds no scan muxes, so
# shift is out of reach of these proofs anyway.
TIED = {"scan_en": "1'b0", "scan_mode": "1'b0"}

# ============================================================================
# Modules
# ============================================================================

SEQUENCER_STEPS = {
    "IDLE": 0, "DETECT_START": 1, "DETECT_ACCUMULATE": 2, "DETECT_SEARCH": 3, "DETECT_SETTLE": 4,
    "DETECT_DECIDE": 5, "ACQUIRE_ALIGN": 6, "ACQUIRE": 7, "SEARCH": 8, "MARKER": 9, "FIRST_PATH": 10,
    "REPORT": 11, "PAYLOAD": 12, "TRIGGER": 13, "CLOSE": 14, "ABORT": 15,
}


def in_steps(*names):
    return "(" + " || ".join(f"gold.step == 4'd{SEQUENCER_STEPS[name]}" for name in names) + ")"


# Units with a gate of release 1.2
GATED_UNITS = ["axi_lite_slave", "register_file", "memory_bridge", "receive_sequencer", "profile_accumulator",
               "timing_loop", "frame_marker", "responder", "report_stream"]

# Expressions name the copies' state as gold.<register> and revised.<register>,
# miter inputs by their port name, and copy outputs as gold_<port> and
# revised_<port>. Assumptions are the environment of the module in the top,
# and guarantees are asserted here because another miter assumes them. The
# check edit is made in the revised copy only and must make the proof fail.
MODULES = {
    "axi_lite_slave": {
        "check": [(255, "(!rst_n || (step == ACCEPT))", "(!rst_n)")],
    },

    "register_file": {
        "check": [(159, "(!rst_n || reg_write)", "(!rst_n)")],
    },

    # A unit request pulse is only ever raised together with active, and the
    # gate holds the pulses while it is closed
    "memory_bridge": {
        "invariants": ["!(gold.profile_req || gold.code_req || gold.result_req) || gold.active"],
        "check": [(112, " || !cfg_ready;", ";")],
    },

    # The count gate opens on the slicer's last-bit flop, and the top drives
    # last_bit with that flop and payload_open
    "responder": {
        "assume": ["!last_bit || last_decision"],
        "check": [(36, " | counting_q", "")],
    },

    # The packer gate opens on the slicer's dec_valid flop, and the top
    # drives dec_valid with that flop and payload_open. Both pointers wrap
    # at entry 6. Past it the store reads undefined data, which would differ
    # between the copies.
    "report_stream": {
        "assume": ["!dec_valid || dec_strobe"],
        "invariants": ["gold.read_ptr <= 3'd6 && gold.write_ptr <= 3'd6"],
        "check": [(90, " | eof_pending", "")],
    },

    # The sum clears in every cycle with the search off, so it is zero
    # whenever the search was off in the cycle before (search_on_q)
    "frame_marker": {
        "invariants": ["revised.search_on_q || gold.sum_q == '0"],
        "guarantees": ["!gold_found || searching"],
        "check": [(74, " | search_on_q", "")],
    },

    "timing_loop": {
        "check": [(98, " | acq_start", "")],
    },

    # The offset follows its lead one cycle later, and the lead moves only
    # at frame start, which clears both, and on an applied slip
    "profile_accumulator": {
        "cut": ["ram_2p_256x32", "profile_bank_adder"],
        "invariants": ["gold.offset_q == gold.offset_lead_q || gold.up_lead_q || gold.down_lead_q"],
        "guarantees": [f"!revised_u_bank_adder{bank}_rst_n"
                       f" || revised_u_bank_adder{bank}_window_clk == revised_u_bank_adder{bank}_mem_req"
                       for bank in range(4)],
        "check": [(93, " | acc_start", "")],
    },

    # The clock inputs are enables here. The window fields of release 1.2
    # have no enable of their own, so out of reset their gate must follow
    # mem_req exactly, which the accumulator guarantees.
    "profile_bank_adder": {
        "clock_ports": ["adder_clk", "window_clk"],
        "assume": ["!rst_n || window_clk == mem_req"],
        "check": [(76, "mem_wdata_q <= mem_wdata;", "")],
    },

    # Outside a frame every pulse is low and the payload closed, so the
    # control gate may close in IDLE. The marker reports a find only while
    # the sequencer has it searching.
    "receive_sequencer": {
        "assume": ["!marker_found || gold_marker_search"],
        "invariants": [
            "!gold.frame_start || " + in_steps("DETECT_START"),
            "!gold.acc_start || " + in_steps("DETECT_ACCUMULATE", "ACQUIRE"),
            "!gold.acq_start || " + in_steps("ACQUIRE"),
            "!gold.search_go || " + in_steps("DETECT_SEARCH", "SEARCH"),
            "!gold.fp_go || " + in_steps("FIRST_PATH"),
            "!gold.push || !" + in_steps("IDLE"),
            "!gold.pay_flush || !" + in_steps("IDLE"),
            "!gold.marker_go || " + in_steps("MARKER", "ABORT", "CLOSE"),
            "!gold.payload_open || " + in_steps("REPORT", "PAYLOAD", "ABORT"),
            "!" + in_steps("REPORT") + " || gold.payload_open == gold.payload_ran",
        ],
        "guarantees": ["!gold_frame_last_bit || last_bit", "!gold_frame_dec_valid || dec_valid"],
        "check": [(209, " | (step == DETECT_START)", "")],
    },

    # Every unit is cut, so the top proves its own wiring and the
    # environment that each unit's miter assumes, from the guarantees of
    # the units that drive it
    "rxbb": {
        "cut": ["reset_sync", "axi_lite_slave", "register_file", "memory_bridge", "receive_sequencer",
                "profile_accumulator", "timing_loop", "frame_marker", "correlator_bank", "first_path",
                "slicer", "responder", "report_stream"],
        "clock": "clk_core",
        "resets": ["u_core_reset_sync_rst_n", "u_cfg_reset_sync_rst_n"],
        "assume": [
            "!u_receive_sequencer_frame_last_bit || gold_u_receive_sequencer_last_bit",
            "!u_receive_sequencer_frame_dec_valid || gold_u_receive_sequencer_dec_valid",
            "!u_frame_marker_found || gold_u_frame_marker_searching",
        ],
        "guarantees": [
            "!revised_u_responder_last_bit || revised_u_responder_last_decision",
            "!revised_u_report_stream_dec_valid || revised_u_report_stream_dec_strobe",
            "!revised_u_receive_sequencer_marker_found || u_receive_sequencer_marker_search",
            "revised_u_profile_accumulator_scan_mode == 1'b0",
        ] + [f"revised_u_{unit}_scan_en == 1'b0" for unit in GATED_UNITS],
        "check": [(645, ".last_decision (last_bit)", ".last_decision (1'b0)")],
    },
}

# ============================================================================
# Copies
# ============================================================================


def read_lines(root, module):
    with open(os.path.join(root, "rtl", f"{module}.sv")) as handle:
        return handle.read().split("\n")


def header(text, module):
    start = re.search(r"\bmodule\s+" + module + r"\b", text).start()
    end = text.index(");", start) + len(");")
    return text[start:end]


# A clock input of a module that is fed from a gate in its parent becomes
# that gate's enable. A gate on the free clock, placed here, lets ungate()
# turn its flops into enabled flops.
def clock_ports(text, names):
    end = text.index(");", text.index("module ")) + len(");")
    gates = []
    for name in names:
        if not re.search(r"\binput\s+logic\s+" + name + r"\b", text):
            continue
        text = re.sub(r"\bposedge\s+" + name + r"\b", f"posedge {name}_gated", text)
        gates.append(f"\n    logic {name}_gated;\n    clock_gate u_{name}_port (.clk (clk), .enable ({name}),"
                     f" .test_enable (1'b0), .gated_clk ({name}_gated));\n")
    return text[:end] + "".join(gates) + text[end:]


def gate_enables(text):
    enables = {}
    for match in re.finditer(r"\bclock_gate\s+\w+\s*\((.*?)\);", text, flags=re.S):
        pins = miter.pins_of(match.group(1))
        enables[pins["gated_clk"]] = f"(({pins['enable']}) | ({pins['test_enable']}))"
    return enables


INSTANCE = r"\b{}\b\s*(?:#\(.*?\)\s*)?(\w+)\s*\((.*?)\);"


# Pin directions and widths of the cut instances, from the module with
# empty copies of its units
def instance_pins(text, root, kinds, directory):
    stubs = ""
    for kind in kinds:
        source = miter.strip_comments("\n".join(read_lines(root, kind)))
        stubs += header(source, kind) + "\nendmodule\n\n"
    path = os.path.join(directory, "pins.sv")
    with open(path, "w") as handle:
        handle.write(text + "\n" + stubs)
    top = re.search(r"\bmodule\s+(\w+)", text).group(1)
    script = f"read_slang -D SYNTHESIS --empty-blackboxes --top {top} {path}; write_json {path}.json"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(f"{path}.json") as handle:
        cells = json.load(handle)["modules"][top]["cells"]
    return {name: {pin: (cell["port_directions"][pin], len(bits), all(bit in ("x", "z") for bit in bits))
                   for pin, bits in cell["connections"].items()}
            for name, cell in cells.items()}


# Cut instances leave their input pins as outputs of the copy, which the
# miter compares, and take their outputs from free inputs shared by both
# copies. A pin on a gated clock carries the gate's enable.
def cut_units(text, kinds, enables, pins):
    ports = []
    for kind in kinds:
        for match in list(re.finditer(INSTANCE.format(kind), text, flags=re.S)):
            name = match.group(1)
            connected = miter.pins_of(match.group(2))
            missing = [pin for pin, (_, _, open_pin) in pins[name].items() if not open_pin and pin not in connected]
            if missing:
                sys.exit(f"{name}: pins {missing} not parsed")
            lines = []
            for pin, expression in connected.items():
                direction, width, _ = pins[name][pin]
                port = f"{name}_{pin}"
                if pin == "clk" or not expression.strip():
                    continue
                if direction == "output":
                    ports.append(("input", width, port))
                    lines.append(f"    assign {expression} = {port};")
                else:
                    ports.append(("output", width, port))
                    lines.append(f"    assign {port} = {enables.get(expression, expression)};")
            text = text.replace(match.group(0), "\n".join(lines))
    return text, ports


def copy_module(module, root, edits, spec, name, directory):
    text = miter.strip_comments("\n".join(miter.apply_edits(read_lines(root, module), edits)))
    text = clock_ports(text, spec.get("clock_ports", []))
    enables = gate_enables(text)
    text = miter.ungate(text)
    kinds = spec.get("cut", [])
    if kinds:
        pins = instance_pins(text, root, kinds, directory)
        text, ports = cut_units(text, kinds, enables, pins)
        text = miter.add_ports(text, ports)
    return miter.rename(text, module, name)

# ============================================================================
# Miter
# ============================================================================


def scoped(expression):
    return re.sub(r"\b(gold|revised)\.", r"u_\1.", expression)


def equivalence_miter(module, ports, spec, state):
    inputs = {}
    for copy in ("gold", "revised"):
        for name, direction, width in ports[copy]:
            if direction != "input" or name in TIED:
                continue
            if inputs.setdefault(name, width) != width:
                sys.exit(f"{module}: input {name} differs in width")

    lines = ["module miter ("]
    lines.append(",\n".join(f"    input logic [{width - 1}:0] {name}" for name, width in inputs.items()))
    lines.append(");")
    lines.append("")
    for copy in ("gold", "revised"):
        for name, direction, width in ports[copy]:
            if direction == "output":
                lines.append(f"    logic [{width - 1}:0] {copy}_{name};")
    lines.append("")

    for copy in ("gold", "revised"):
        connections = []
        for name, direction, width in ports[copy]:
            if direction == "output":
                connections.append((name, f"{copy}_{name}"))
            else:
                connections.append((name, TIED.get(name, name)))
        lines += miter.instance(f"{module}_{copy}", connections, f"u_{copy}")

    # Reset in the first cycle, free afterwards
    clock = spec.get("clock", "clk")
    lines.append("    logic first = 1'b1;")
    lines.append(f"    always_ff @(posedge {clock}) first <= 1'b0;")
    for reset in spec.get("resets", ["rst_n"]):
        lines.append(f"    always_comb if (first) assume (!{reset});")
    lines.append("")

    # Environment
    for assumption in spec.get("assume", []):
        lines.append(f"    always_comb assume ({scoped(assumption)});")
    lines.append("")

    # Outputs in every cycle
    gold_outputs = {name for name, direction, _ in ports["gold"] if direction == "output"}
    revised_outputs = {name for name, direction, _ in ports["revised"] if direction == "output"}
    for name in sorted(gold_outputs - revised_outputs):
        sys.exit(f"{module}: output {name} missing in release 1.2")
    for name, direction, _ in ports["gold"]:
        if direction == "output":
            lines.append(f"    always_comb assert (gold_{name} == revised_{name});")
    lines.append("")

    # Registers of both releases
    for name in state:
        lines.append(f"    always_comb assert (u_gold.{name} == u_revised.{name});")
    lines.append("")

    # Invariants and guarantees
    for invariant in spec.get("invariants", []) + spec.get("guarantees", []):
        lines.append(f"    always_comb assert ({scoped(invariant)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"

# ============================================================================
# Build
# ============================================================================


def build(module, spec, edits, directory):
    os.makedirs(directory, exist_ok=True)
    ports = {}
    state = {}
    for copy, root, copy_edits in (("gold", GOLD, []), ("revised", REVISED, edits)):
        name = f"{module}_{copy}"
        path = os.path.join(directory, f"{copy}.sv")
        text = copy_module(module, root, copy_edits, spec, name, directory)
        with open(path, "w") as handle:
            handle.write(text)
        ports[copy] = miter.port_list(name, path, {})
        state[copy] = miter.registers(name, path, {})

    # Registers of release 1.1 must all survive, and new ones need no
    # match. A check edit may remove one, which the outputs then show.
    lost = sorted(set(state["gold"]) - set(state["revised"]))
    if lost and not edits:
        sys.exit(f"{module}: registers {lost} missing in release 1.2")
    common = [name for name in state["gold"] if name in state["revised"]]
    with open(os.path.join(directory, "miter.sv"), "w") as handle:
        handle.write(equivalence_miter(module, ports, spec, common))
    with open(os.path.join(directory, "registers.txt"), "w") as handle:
        handle.write("".join(f"both     {name}\n" for name in common))
        handle.write("".join(f"revised  {name}\n" for name in state["revised"] if name not in state["gold"]))


if __name__ == "__main__":
    output = sys.argv[1] if len(sys.argv) > 1 else "build/lp_equiv"
    selected = sys.argv[2:] or list(MODULES)
    for module in selected:
        spec = MODULES[module]
        build(module, spec, [], os.path.join(output, module))
        build(module, spec, spec["check"], os.path.join(output, f"{module}_check"))
