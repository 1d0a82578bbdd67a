#!/usr/bin/env python3
# ============================================================================
# miter.py
# Miters of surviving mutants for SymbiYosys
# ============================================================================

import json
import os
import re
import subprocess
import sys

SOURCE = "build/lp_src"

# ============================================================================
# Survivors
# ============================================================================

# Edits are (line, old text, new text) on the release source. The check
# edit changes an output and must make the same miter fail. A register
# under differ may disagree between the copies only while its condition
# holds, and every other register must match. An environment is the
# neighbour block, taken from the release source, that drives the listed
# inputs of both copies. The lost reset of mutant30 is proved in both
# readings, holding through reset and loading through it (mutant30_load).
SURVIVORS = {
    "mutant25": {
        "module": "timing_loop",
        "edits": [(152, "(at_last & ~track)", "(at_last & ~1'b1)")],
        "check": [(724, "slip_up_q   <= 1'b0;", "")],
        "environment": {
            "module": "receive_sequencer",
            "drives": ["frame_start", "abort", "acq_start"],
            "listens": [],
            "cut": [],
        },
        "differ": {
            "search_q": "!gold.run_q && gold.search_q && !mutant.search_q"
                        " && (environment.step == 4'd0 || environment.step >= 4'd7"
                        " || (environment.step == 4'd1 && environment.frame_start))",
            "early_select_q": "SELECTS",
            "late_select_q": "SELECTS",
            "upper_hit_q": "SELECTS",
            "upper_lane_q": "SELECTS",
        },
        "invariants": [
            "!gold.run_q || environment.step == 4'd0 || environment.step >= 4'd7"
            " || (environment.step == 4'd1 && environment.frame_start)",
        ],
    },
    "mutant30": {
        "module": "timing_loop",
        "edits": [(506, "positive_limit_q <= 1'b0;", "")],
        "check": [(724, "slip_up_q   <= 1'b0;", "")],
        "differ": {"positive_limit_q": "!gold.run_q && !gold.due_q && !gold.search_end_q"},
    },
    "mutant30_load": {
        "module": "timing_loop",
        "edits": [
            (506, "positive_limit_q <= 1'b0;", ""),
            (520, "positive_limit_q <= positive_limit;", ""),
            (534, "function", "always_ff @(posedge loop_clk) begin\n        if (acquiring) begin\n"
                              "            positive_limit_q <= positive_limit;\n        end\n    end\n\n    function"),
        ],
        "differ": {"positive_limit_q": "!gold.run_q && !gold.due_q && !gold.search_end_q"},
    },
    "mutant101": {
        "module": "first_path",
        "params": {"LANES": 32},
        "edits": [
            (464, "case (state)", "if (state == IDLE) product <= '0;\n            case (state)"),
            (467, "product    <= '0;", ""),
        ],
        "check": [(417, "fp_done   <= 1'b0;", "")],
        "differ": {"product": "gold.state == 3'd0 || (gold.state == 3'd1 && mutant.product == '0)"},
    },
    "mutant105": {
        "module": "receive_sequencer",
        "edits": [(579, "(acc_pending && !acc_done)", "(acc_pending && 1'b0)")],
        "check": [(577, "eof_pending        <= 1'b0;", "")],
        "environment": {
            "module": "profile_accumulator",
            "drives": ["acc_busy", "acc_done"],
            "listens": ["frame_start", "abort", "acc_start", "acc_coarse", "acc_symbols"],
            "cut": ["ram_2p_256x32", "profile_bank_adder"],
        },
        "differ": {
            "acc_pending": "gold.acc_pending && !mutant.acc_pending"
                           " && (gold.step == 4'd2 || gold.step == 4'd7 || (gold.step == 4'd15 && gold.abort))",
        },
        "invariants": [
            "!environment.run_q || gold.step == 4'd2 || gold.step == 4'd7 || (gold.step == 4'd15 && gold.abort)",
            "!environment.last_d1_q || gold.step == 4'd2 || gold.step == 4'd7 || (gold.step == 4'd15 && gold.abort)",
            "!gold.acc_start || gold.step == 4'd2 || gold.step == 4'd7",
        ],
    },
}

# The fine search selects follow search_q one cycle later
SELECTS = "!gold.run_q && !environment.acq_start && (environment.step <= 4'd2 || environment.step >= 4'd7)"
for register, condition in SURVIVORS["mutant25"]["differ"].items():
    if condition == "SELECTS":
        SURVIVORS["mutant25"]["differ"][register] = SELECTS

# RAM wrappers are cut out. Their input pins become outputs of each copy,
# which the miter compares, and both copies read the same free data.
RAMS = {
    "ram_1p_512x64": {"scan_mode": 1, "enable": 1, "write": 1, "read": 1, "addr": 9, "wdata": 64, "wmask": 64},
    "ram_1p_256x48": {"scan_mode": 1, "enable": 1, "write": 1, "read": 1, "addr": 8, "wdata": 48, "wmask": 48},
    "ram_1p_256x64": {"scan_mode": 1, "enable": 1, "write": 1, "read": 1, "addr": 8, "wdata": 64, "wmask": 64},
}
RAM_DATA = {"ram_1p_512x64": 64, "ram_1p_256x48": 48, "ram_1p_256x64": 64}

# ============================================================================
# Source edits
# ============================================================================


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda block: re.sub(r"[^\n]", " ", block.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def apply_edits(lines, edits):
    lines = list(lines)
    for number, old, new in edits:
        if lines[number - 1].count(old) != 1:
            sys.exit(f"line {number}: '{old}' not found")
        lines[number - 1] = lines[number - 1].replace(old, new)
    return lines


def matching_end(text, start):
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return start + token.start()
    sys.exit("unbalanced begin and end")


def pins_of(body):
    return {name: expression.strip()
            for name, expression in re.findall(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\))?[^()]*)\)", body)}


# The gate cell latches its enable while the clock is low, so a flop on a
# gated clock is modelled as a flop on the free clock with that enable.
def ungate(text):
    gates = {}
    for match in re.finditer(r"\bclock_gate\s+\w+\s*\((.*?)\);", text, flags=re.S):
        pins = pins_of(match.group(1))
        gates[pins["gated_clk"]] = (pins["clk"], f"(({pins['enable']}) | ({pins['test_enable']}))")
    text = re.sub(r"\bclock_gate\s+\w+\s*\(.*?\);", "", text, flags=re.S)

    for gated, (clock, enable) in gates.items():
        pattern = re.compile(r"always_ff\s*@\(\s*posedge\s+" + re.escape(gated) + r"\b(.*?)\)\s*begin")
        while match := pattern.search(text):
            body_start = match.end()
            block_end = matching_end(text, match.end() - len("begin"))
            body = text[body_start:block_end]
            if "negedge" in match.group(1):
                reset = re.match(r"\s*if\s*\(\s*!\s*\w+\s*\)\s*begin", body)
                if not reset:
                    sys.exit(f"flop on {gated} without a leading reset branch")
                reset_end = matching_end(body, reset.end() - len("begin")) + len("end")
                rest = re.match(r"\s*else\b", body[reset_end:])
                if not rest:
                    sys.exit(f"flop on {gated} without an else branch")
                split = reset_end + rest.end()
                body = f"{body[:split]} if ({enable}) begin {body[split:]} end\n    "
            else:
                body = f" if ({enable}) begin {body} end\n    "
            head = f"always_ff @(posedge {clock}{match.group(1)}) begin"
            text = text[:match.start()] + head + body + text[block_end:]
    return text


def cut_rams(text):
    ports = []
    for kind, widths in RAMS.items():
        for match in list(re.finditer(r"\b" + kind + r"\s+(\w+)\s*\((.*?)\);", text, flags=re.S)):
            lines = []
            for pin, expression in pins_of(match.group(2)).items():
                name = f"{match.group(1)}_{pin}"
                if pin == "clk":
                    continue
                if pin == "rdata":
                    ports.append(("input", RAM_DATA[kind], name))
                    lines.append(f"assign {expression} = {name};")
                else:
                    ports.append(("output", widths[pin], name))
                    lines.append(f"assign {name} = {expression};")
            text = text.replace(match.group(0), "\n".join(lines))
    return text, ports


def cut_instances(text, kinds):
    for kind in kinds:
        text = re.sub(r"\b" + kind + r"\b\s*(#\(.*?\)\s*)?\w+\s*\(.*?\);", "", text, flags=re.S)
    return text


def add_ports(text, ports):
    header_end = text.index(");", text.index("module "))
    declarations = "".join(f",\n    {direction:<6} logic [{width - 1}:0] {name}" for direction, width, name in ports)
    return text[:header_end] + declarations + "\n" + text[header_end:]


def read_source(module):
    with open(os.path.join(SOURCE, "rtl", f"{module}.sv")) as handle:
        return handle.read().split("\n")


def rename(text, module, name):
    return re.sub(r"\bmodule\s+" + module + r"\b", f"module {name}", text, count=1)


def copy_module(module, edits, name):
    text = ungate(strip_comments("\n".join(apply_edits(read_source(module), edits))))
    text, ports = cut_rams(text)
    if ports:
        text = add_ports(text, ports)
    return rename(text, module, name)


def environment_module(module, cut):
    text = cut_instances(ungate(strip_comments("\n".join(read_source(module)))), cut)
    return rename(text, module, f"{module}_environment")

# ============================================================================
# Ports and registers
# ============================================================================


def elaborate(top, path, params, passes):
    settings = "".join(f" -G {name}={value}" for name, value in params.items())
    script = f"read_slang -D SYNTHESIS --top {top}{settings} {path}; {passes}write_json {path}.json"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(f"{path}.json") as handle:
        return json.load(handle)["modules"][top]


def port_list(top, path, params):
    ports = elaborate(top, path, params, "")["ports"]
    return [(name, port["direction"], len(port["bits"])) for name, port in ports.items()]


def registers(top, path, params):
    module = elaborate(top, path, params, "proc; opt_clean; ")
    state = {bit for cell in module["cells"].values() if "dff" in cell["type"] for bit in cell["connections"]["Q"]}
    return sorted(name for name, net in module["netnames"].items()
                  if not net.get("hide_name") and "." not in name and all(bit in state for bit in net["bits"]))

# ============================================================================
# Miter
# ============================================================================


def scoped(expression):
    return re.sub(r"\b(gold|mutant|environment)\.", r"u_\1.", expression)


def instance(module, connections, name):
    lines = [f"    {module} {name} ("]
    lines.append(",\n".join(f"        .{port} ({target})" for port, target in connections))
    lines.append("    );")
    lines.append("")
    return lines


# The environment listens to the gold copy. Both copies agree up to the
# first difference, which the output checks catch in that cycle.
def miter(module, ports, params, spec, state, environment_ports):
    overrides = ""
    if params:
        overrides = " #(" + ", ".join(f".{name}({value})" for name, value in params.items()) + ")"
    environment = spec.get("environment", {"drives": [], "listens": []})
    shared = {"clk", "rst_n", "scan_en"}

    inputs = [(name, width) for name, direction, width in ports
              if direction == "input" and name not in environment["drives"]]
    for name, direction, width in environment_ports:
        if direction == "input" and name not in environment["listens"] and name not in shared:
            inputs.append((f"environment_{name}", width))

    lines = ["module miter ("]
    lines.append(",\n".join(f"    input logic [{width - 1}:0] {name}" for name, width in inputs))
    lines.append(");")
    lines.append("")
    for name, direction, width in ports:
        if direction == "output":
            lines.append(f"    logic [{width - 1}:0] gold_{name};")
            lines.append(f"    logic [{width - 1}:0] mutant_{name};")
        elif name in environment["drives"]:
            lines.append(f"    logic [{width - 1}:0] {name};")
    lines.append("")

    for copy in ("gold", "mutant"):
        connections = [(name, name if direction == "input" else f"{copy}_{name}") for name, direction, width in ports]
        lines += instance(f"{module}_{copy}{overrides}", connections, f"u_{copy}")

    if environment_ports:
        connections = []
        for name, direction, width in environment_ports:
            if name in shared or name in environment["drives"]:
                connections.append((name, name))
            elif name in environment["listens"]:
                connections.append((name, f"gold_{name}"))
            elif direction == "input":
                connections.append((name, f"environment_{name}"))
            else:
                connections.append((name, ""))
        lines += instance(f"{environment['module']}_environment", connections, "u_environment")

    # Reset in the first cycle, free afterwards
    lines.append("    logic first = 1'b1;")
    lines.append("    always_ff @(posedge clk) first <= 1'b0;")
    lines.append("    always_comb if (first) assume (!rst_n);")
    lines.append("")

    # Outputs in every cycle
    for name, direction, width in ports:
        if direction == "output":
            lines.append(f"    always_comb assert (gold_{name} == mutant_{name});")
    lines.append("")

    # Registers equal outside the listed cases
    for name in state:
        same = f"u_gold.{name} == u_mutant.{name}"
        if name in spec["differ"]:
            lines.append(f"    always_comb assert (({same}) || ({scoped(spec['differ'][name])}));")
        else:
            lines.append(f"    always_comb assert ({same});")

    # Invariants of the pair and its environment
    for invariant in spec.get("invariants", []):
        lines.append(f"    always_comb assert ({scoped(invariant)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"

# ============================================================================
# Build
# ============================================================================


def build(name, edits, spec, directory):
    module = spec["module"]
    params = spec.get("params", {})
    os.makedirs(directory, exist_ok=True)

    gold = os.path.join(directory, "gold.sv")
    with open(gold, "w") as handle:
        handle.write(copy_module(module, [], f"{module}_gold"))
    with open(os.path.join(directory, "mutant.sv"), "w") as handle:
        handle.write(copy_module(module, edits, f"{module}_mutant"))

    environment = os.path.join(directory, "environment.sv")
    environment_ports = []
    with open(environment, "w") as handle:
        if "environment" in spec:
            handle.write(environment_module(spec["environment"]["module"], spec["environment"]["cut"]))
    if "environment" in spec:
        environment_ports = port_list(f"{spec['environment']['module']}_environment", environment, {})

    ports = port_list(f"{module}_gold", gold, params)
    state = registers(f"{module}_gold", gold, params)
    with open(os.path.join(directory, "miter.sv"), "w") as handle:
        handle.write(miter(module, ports, params, spec, state, environment_ports))


if __name__ == "__main__":
    output = sys.argv[1] if len(sys.argv) > 1 else "build/lp_formal"
    for name, spec in SURVIVORS.items():
        build(name, spec["edits"], spec, os.path.join(output, name))
        if "check" in spec:
            build(f"{name}_check", spec["check"], spec, os.path.join(output, f"{name}_check"))
