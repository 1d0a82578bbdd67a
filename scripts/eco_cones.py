#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed register cones between two syntheses, as edits
# ============================================================================

import argparse
import collections
import fnmatch
import json
import os
import re
import subprocess
import sys

KIT_LIB = "{root}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIB = "{root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib"

TIES = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
TIE_MASTERS = {"1": ("sg13g2_tiehi", "L_HI"), "0": ("sg13g2_tielo", "L_LO")}
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr\w+|sdfbbp\w+|dl\w+)$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|sighold)")
CLOCK_PINS = re.compile(r"^(CLK|GATE|GATE_N|[AB]_CLK)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def family(master):
    return re.sub(r"_\d+$", "", master)


def register_base(name):
    return REGISTER_SUFFIX.sub("", name)


def db_name(name):
    """A flat name as the database spells it, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def to_json(verilog, top, liberty_files, path, log):
    with open(verilog) as handle:
        macros = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s", handle.read())))
    root = os.environ["PDK_ROOT"]
    liberty_files = liberty_files + [SRAM_LIB.format(root=root, macro=macro) for macro in macros]
    script = "".join("read_liberty -lib %s\n" % lib for lib in sorted(set(liberty_files)))
    script += "read_verilog %s\nhierarchy -top %s\nflatten -separator /\nwrite_json %s\n" % (verilog, top, path)
    with open(path + ".ys", "w") as handle:
        handle.write(script)
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-s", path + ".ys"], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit("eco_cones: yosys could not read %s, see %s" % (verilog, log))
    with open(path) as handle:
        return json.load(handle)["modules"][top]


def kind(master):
    if master.startswith("RM_"):
        return "macro"
    if master in TIES:
        return "tie"
    if BUFFER.match(master):
        return "buffer"
    if CLOCK_GATE.match(master):
        return "gate"
    if SEQUENTIAL.match(master):
        return "register"
    if PHYSICAL.match(master):
        return "physical"
    return "logic"


class Design:
    def __init__(self, module, interned):
        self.interned = interned
        self.cells = {}
        self.driver = {}
        self.inputs = {}
        self.outputs = {}
        for port, entry in module["ports"].items():
            bits = entry["bits"]
            for index, bit in enumerate(bits):
                name = port if len(bits) == 1 else "%s[%d]" % (port, index + entry.get("offset", 0))
                if entry["direction"] == "input":
                    self.inputs[bit] = name
                else:
                    self.outputs[name] = bit
        for name, cell in module["cells"].items():
            pins = {}
            directions = {}
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else "%s[%d]" % (pin, index)
                    pins[pin_name] = bit
                    directions[pin_name] = cell["port_directions"][pin]
                    if directions[pin_name] == "output" and not isinstance(bit, str):
                        self.driver[bit] = (name, pin_name)
            self.cells[name] = (cell["type"], pins, directions)
        self.registers = {}
        for name, (master, pins, directions) in self.cells.items():
            if kind(master) == "register":
                self.registers[register_base(name)] = name
        self.memo = {}

    def inputs_of(self, name):
        master, pins, directions = self.cells[name]
        return [(pin, pins[pin]) for pin in sorted(pins) if directions[pin] == "input"]

    def intern(self, key):
        return self.interned.setdefault(key, len(self.interned))

    # Leaves are register and macro outputs, clock gate outputs, input
    # ports and constants; buffers pass their input through.
    def leaf(self, bit):
        if isinstance(bit, str):
            return ("const", "1" if bit == "1" else "0")
        if bit not in self.driver:
            if bit in self.inputs:
                return ("port", self.inputs[bit])
            return ("undriven", id(self), bit)
        name, pin = self.driver[bit]
        master = self.cells[name][0]
        role = kind(master)
        if role == "register":
            return ("register", register_base(name), pin)
        if role == "macro":
            return ("macro", name, pin)
        if role == "gate":
            return ("gate", name, pin)
        if role == "tie":
            return ("const", TIES[master])
        return None

    def through_buffers(self, bit):
        while not isinstance(bit, str) and bit in self.driver:
            name, pin = self.driver[bit]
            if kind(self.cells[name][0]) != "buffer":
                break
            bit = self.cells[name][1]["A"]
        return bit

    # Structural signature of a net, shared between designs through the
    # interned table, so equal cones get equal numbers.
    def signature(self, bit):
        stack = [bit]
        while stack:
            bit = stack[-1]
            key = bit if not isinstance(bit, str) else "const" + bit
            if key in self.memo:
                stack.pop()
                continue
            source = self.through_buffers(bit)
            found = self.leaf(source)
            if found is not None:
                self.memo[key] = self.intern(found)
                stack.pop()
                continue
            skey = source
            if skey in self.memo:
                self.memo[key] = self.memo[skey]
                stack.pop()
                continue
            name, pin = self.driver[source]
            missing = [b for p, b in self.inputs_of(name)
                       if (b if not isinstance(b, str) else "const" + b) not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            master = self.cells[name][0]
            children = tuple((p, self.memo[b if not isinstance(b, str) else "const" + b])
                             for p, b in self.inputs_of(name))
            value = self.intern(("logic", family(master), pin, children))
            self.memo[skey] = value
            self.memo[key] = value
            stack.pop()
        return self.memo[bit if not isinstance(bit, str) else "const" + bit]

    # Clock source of a clock pin: a port or a clock gate, through buffers
    # and inverters
    def clock_root(self, bit):
        inverted = 0
        while True:
            if isinstance(bit, str):
                return ("const", bit, 0)
            if bit not in self.driver:
                return ("port", self.inputs.get(bit, "?"), inverted)
            name, pin = self.driver[bit]
            master = self.cells[name][0]
            if kind(master) == "buffer":
                bit = self.cells[name][1]["A"]
            elif INVERTER.match(master):
                inverted ^= 1
                bit = self.cells[name][1]["A"]
            elif kind(master) == "gate":
                return ("gate", name, inverted)
            else:
                return ("net", self.signature(bit), inverted)

    # Data endpoints (register, gate and macro inputs, output ports) and
    # clock endpoints, keyed by names that match between syntheses
    def endpoints(self):
        data = {}
        clocks = {}
        for name, (master, pins, directions) in self.cells.items():
            role = kind(master)
            if role not in ("register", "gate", "macro"):
                continue
            owner = register_base(name) if role == "register" else name
            for pin, bit in pins.items():
                if directions[pin] != "input":
                    continue
                if CLOCK_PINS.match(pin) and not (role == "gate" and pin == "GATE"):
                    clocks[(role, owner, pin)] = self.clock_root(bit)
                else:
                    data[(role, owner, pin)] = bit
        for name, bit in self.outputs.items():
            data[("port", name, "")] = bit
        return data, clocks

    def cone(self, bit, cells, wires):
        """Logic cells and buffers between a net and its leaves."""
        stack = [bit]
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in wires:
                continue
            wires.add(bit)
            if self.leaf(bit) is not None:
                continue
            name, pin = self.driver[bit]
            cells.add(name)
            for p, b in self.inputs_of(name):
                stack.append(b)


# ----------------------------------------------------------------------------
# Functional comparison
# ----------------------------------------------------------------------------

def cone_body(design, prefix, endpoints, leaf_names):
    cells = set()
    wires = set()
    for index, bit in endpoints:
        design.cone(bit, cells, wires)

    def wire(bit):
        if isinstance(bit, str):
            return "1'b1" if bit == "1" else "1'b0"
        found = design.leaf(bit)
        if found is not None:
            if found[0] == "const":
                return "1'b" + found[1]
            return leaf_names.setdefault(found, "l%d" % len(leaf_names))
        return "%s%d" % (prefix, bit)

    body = []
    for bit in sorted(wires):
        if design.leaf(bit) is None:
            body.append("  wire %s%d;" % (prefix, bit))
    for name in sorted(cells):
        master, pins, directions = design.cells[name]
        if kind(master) == "buffer":
            output = "X"
            body.append("  assign %s = %s;" % (wire(pins[output]), wire(pins["A"])))
            continue
        connections = ", ".join(".%s(%s)" % (pin, wire(bit)) for pin, bit in sorted(pins.items())
                                if directions[pin] == "input" or not isinstance(bit, str))
        body.append("  %s %sc%d (%s);" % (master, prefix, len(body), connections))
    # An endpoint leaves through a cell of its own, or equiv_make would put
    # its $equiv on a net that other cones share and prove them against it
    for index, bit in endpoints:
        body.append("  assign e%d = %s ^ 1'b0;" % (index, wire(bit)))
    return body


def prove(old, new, candidates, work, liberty):
    """Endpoints whose functions differ, by equiv_simple on a miter of cones."""
    if not candidates:
        return set(), 0.0
    leaf_names = {}
    gold = cone_body(old, "a", [(i, c[1]) for i, c in enumerate(candidates)], leaf_names)
    gate = cone_body(new, "b", [(i, c[2]) for i, c in enumerate(candidates)], leaf_names)
    ports = sorted(leaf_names.values()) + ["e%d" % i for i in range(len(candidates))]
    path = os.path.join(work, "cones.v")
    with open(path, "w") as handle:
        for module, body in (("gold", gold), ("gate", gate)):
            handle.write("module %s(%s);\n" % (module, ", ".join(ports)))
            for name in sorted(leaf_names.values()):
                handle.write("  input %s;\n" % name)
            for index in range(len(candidates)):
                handle.write("  output e%d;\n" % index)
            handle.write("\n".join(body) + "\nendmodule\n")
    script = os.path.join(work, "cones.ys")
    with open(script, "w") as handle:
        handle.write("read_liberty -ignore_miss_func -ignore_miss_dir %s\n" % liberty)
        handle.write("read_verilog %s\nhierarchy\nflatten\nopt_clean\n" % path)
        handle.write("equiv_make gold gate equiv\nhierarchy -top equiv\nequiv_simple\nequiv_status\n")
    log = os.path.join(work, "cones.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-s", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit("eco_cones: functional comparison failed, see %s" % log)
    differing = set()
    proven = 0
    with open(log) as handle:
        text = handle.read()
    match = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if match is None and "Found 0 $equiv cells" not in text:
        sys.exit("eco_cones: no equiv_status summary in %s" % log)
    for found in re.finditer(r"Unproven \$equiv \S+ \\?e(\d+)_gold \\?e\d+_gate", text):
        differing.add(int(found.group(1)))
    if match is not None and len(differing) != int(match.group(2)):
        sys.exit("eco_cones: %s unproven, %d read from %s" % (match.group(2), len(differing), log))
    return {candidates[i][0] for i in differing}, len(candidates) - len(differing)


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, old, new, layout, reuse):
        self.old = old
        self.new = new
        self.layout = {name: master for name, (master, pins, directions) in layout.cells.items()}
        self.reuse = reuse
        self.lines = []
        self.refs = {}
        self.counts = collections.Counter()
        self.cell_index = 0
        self.net_index = 0
        self.new_registers = {}
        self.register_map = {}
        for base, name in old.registers.items():
            if name in self.layout:
                self.register_map[old.cells[name][0]] = self.layout[name]
        # An old net that an unchanged gate in the layout drives, by signature
        self.drivers = {}
        for name, (master, pins, directions) in old.cells.items():
            if kind(master) != "logic" or family(self.layout.get(name, "")) != family(master):
                continue
            for pin, bit in pins.items():
                if directions[pin] == "output" and not isinstance(bit, str):
                    self.drivers.setdefault(old.signature(bit), (name, pin))

    def emit(self, *words):
        self.lines.append(" ".join(tcl_word(str(word)) for word in words))

    def new_net(self):
        self.net_index += 1
        return "eco_net_%d" % self.net_index

    def existing(self, name):
        if name not in self.layout:
            sys.exit("eco_cones: %s is not in the released layout" % name)
        return db_name(name)

    # A net of the new design as a reference into the layout: an existing
    # pin's net, a port, a constant, or the output of a copied cell
    def ref(self, bit):
        stack = [bit]
        while stack:
            bit = stack[-1]
            if bit in self.refs:
                stack.pop()
                continue
            source = self.new.through_buffers(bit)
            found = self.new.leaf(source)
            if found is not None:
                self.refs[bit] = self.leaf_ref(found)
                stack.pop()
                continue
            signature = self.new.signature(source)
            if self.reuse and signature in self.drivers:
                name, pin = self.drivers[signature]
                self.refs[bit] = ("pin", db_name(name), pin)
                self.counts["nets reused"] += 1
                stack.pop()
                continue
            name, pin = self.new.driver[source]
            missing = [b for p, b in self.new.inputs_of(name) if b not in self.refs]
            if missing:
                stack.extend(missing)
                continue
            master = self.new.cells[name][0]
            self.cell_index += 1
            scope = name.rsplit("/", 1)[0] + "/" if "/" in name else ""
            instance = db_name("%seco_%d" % (scope, self.cell_index))
            self.emit("cell", instance, master)
            self.counts["cells added " + master] += 1
            output = None
            for p, value in sorted(self.new.cells[name][1].items()):
                if self.new.cells[name][2][p] == "output":
                    net = self.new_net()
                    self.emit("connect", instance, p, "net", net)
                    if p == pin:
                        output = ("net", net)
                else:
                    self.emit("connect", instance, p, *self.refs[value])
            self.refs[bit] = output
            self.refs[source] = output
            stack.pop()
        return self.refs[bit]

    def leaf_ref(self, found):
        role = found[0]
        if role == "const":
            return ("tie", found[1])
        if role == "port":
            return ("port", found[1])
        if role == "register":
            base, pin = found[1], found[2]
            if base in self.old.registers:
                return ("pin", self.existing(self.old.registers[base]), pin)
            return ("pin", self.new_registers[base], pin)
        if role in ("macro", "gate"):
            return ("pin", self.existing(found[1]), found[2])
        sys.exit("eco_cones: undriven net in the new design")

    def ref_words(self, ref):
        if ref[0] == "tie":
            master, pin = TIE_MASTERS[ref[1]]
            return ("tie", master, pin)
        return ref


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", help="netlist written from the released database")
    parser.add_argument("--top", default="rxbb")
    parser.add_argument("--macros", nargs="*", default=[], help="SRAM masters beyond those the netlists name")
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--no-reuse", action="store_true", help="copy whole cones down to register outputs")
    parser.add_argument("--verify", action="store_true",
                        help="compare the patched netlist with the layout's netlist and write no edits")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that the layout adds or rewires, left out of --verify")
    args = parser.parse_args()
    if args.verify:
        return verify(args)
    if not args.layout or not args.edits:
        parser.error("--layout and --edits are needed to write edits")

    root = os.environ["PDK_ROOT"]
    liberty = KIT_LIB.format(root=root)
    libraries = [liberty] + [SRAM_LIB.format(root=root, macro=macro) for macro in args.macros]
    os.makedirs(args.work, exist_ok=True)

    interned = {}
    designs = []
    for label, path in (("released", args.released), ("patched", args.patched), ("layout", args.layout)):
        module = to_json(path, args.top, libraries, os.path.join(args.work, label + ".json"),
                         os.path.join(args.work, label + ".log"))
        designs.append(Design(module, interned))
    old, new, layout = designs

    # ------------------------------------------------------------------------
    # Endpoints compared
    # ------------------------------------------------------------------------

    old_data, old_clocks = old.endpoints()
    new_data, new_clocks = new.endpoints()

    structural = 0
    candidates = []
    for key, bit in sorted(new_data.items()):
        if key not in old_data:
            continue
        if old.signature(old_data[key]) == new.signature(bit):
            structural += 1
        else:
            candidates.append((key, old_data[key], bit))
    changed, functional = prove(old, new, candidates, args.work, liberty)

    added = sorted(base for base in new.registers if base not in old.registers)
    removed = sorted(base for base in old.registers if base not in new.registers)
    for key in new_data:
        if key[0] in ("gate", "macro") and key not in old_data:
            sys.exit("eco_cones: new %s %s is not supported" % key[:2])
    for key in old_data:
        if key[0] in ("gate", "macro", "port") and key not in new_data:
            sys.exit("eco_cones: %s %s is gone in the patched design" % key[:2])
    clock_changed = sorted(key for key, root in new_clocks.items()
                           if key in old_clocks and old_clocks[key] != root)

    # ------------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------------

    patch = Patch(old, new, layout, not args.no_reuse)
    for base in added:
        name = new.registers[base]
        master = new.cells[name][0]
        if master not in patch.register_map:
            sys.exit("eco_cones: no scan flop in the layout for %s" % master)
        instance = db_name(name)
        if name in layout.cells:
            sys.exit("eco_cones: %s already in the layout" % name)
        patch.new_registers[base] = instance
        patch.emit("register", instance, patch.register_map[master])
        patch.counts["registers added"] += 1
        for pin, bit in new.cells[name][1].items():
            if new.cells[name][2][pin] == "output":
                patch.emit("connect", instance, pin, "net", patch.new_net())
                patch.refs[bit] = ("pin", instance, pin)

    for base in removed:
        patch.emit("remove", patch.existing(old.registers[base]))
        patch.counts["registers removed"] += 1

    def pin_owner(key):
        role, owner, pin = key
        if role == "register":
            return patch.new_registers.get(owner) or patch.existing(old.registers[owner])
        return patch.existing(owner)

    # A port takes over its driver's net, so it goes last, once every cell
    # that reads that net is connected
    reconnected = []
    drives = []
    for key, bit in sorted(new_data.items()):
        role, owner, pin = key
        fresh = role == "register" and owner in added
        if key not in changed and not fresh:
            continue
        reconnected.append(key)
        source = new.through_buffers(bit)
        if role == "register" and pin == "RESET_B":
            # Reset pins join the tree of the same reset in the clock stage
            found = new.leaf(source)
            if found is not None and found[0] == "const":
                patch.emit("reset", pin_owner(key), pin, *patch.ref_words(("tie", found[1])))
                continue
            signature = new.signature(source)
            if signature in patch.drivers:
                name, out = patch.drivers[signature]
                patch.emit("reset", pin_owner(key), pin, "pin", db_name(name), out)
                continue
        reference = patch.ref(bit)
        if role == "port":
            drives.append((owner, patch.ref_words(reference)))
        else:
            patch.emit("reconnect" if not fresh else "connect", pin_owner(key), pin, *patch.ref_words(reference))
        patch.counts["endpoints reconnected"] += 1

    for port, words in drives:
        patch.emit("drive", port, *words)

    for key, root in sorted(new_clocks.items()):
        role, owner, pin = key
        fresh = role == "register" and owner in added
        if key not in clock_changed and not fresh:
            continue
        if root[0] == "port":
            patch.emit("clock", pin_owner(key), pin, "port", root[1])
        elif root[0] == "gate":
            patch.emit("clock", pin_owner(key), pin, "gate", patch.existing(root[1]))
        else:
            sys.exit("eco_cones: clock of %s %s comes from no port or gate" % (owner, pin))
        if root[2]:
            sys.exit("eco_cones: inverted clock at %s %s is not supported" % (owner, pin))
        patch.counts["clock pins"] += 1

    with open(args.edits, "w") as handle:
        handle.write("\n".join(patch.lines) + "\n")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    with open(args.report, "w") as handle:
        handle.write("endpoints  %d compared, %d equal by structure, %d proved equal, %d changed, "
                     "%d new register pins\n" % (len(candidates) + structural, structural, functional,
                                                 len(changed), sum(1 for k in new_data if k[0] == "register"
                                                                  and k[1] in added)))
        handle.write("registers  %d added, %d removed, %d with a changed clock\n"
                     % (len(added), len(removed), len(clock_changed)))
        for label, count in sorted(patch.counts.items()):
            handle.write("%-40s %6d\n" % (label, count))
        for base in added:
            handle.write("added    %s\n" % new.registers[base])
        for base in removed:
            handle.write("removed  %s\n" % old.registers[base])
        for key in reconnected:
            handle.write("changed  %s %s %s\n" % key)
    with open(args.report) as handle:
        sys.stdout.write("".join(handle.readlines()[:2]))


# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

def verify(args):
    """The layout's netlist against the patched synthesis, endpoint by endpoint."""
    root = os.environ["PDK_ROOT"]
    liberty = KIT_LIB.format(root=root)
    libraries = [liberty] + [SRAM_LIB.format(root=root, macro=macro) for macro in args.macros]
    os.makedirs(args.work, exist_ok=True)
    interned = {}
    gold = Design(to_json(args.released, args.top, libraries, os.path.join(args.work, "gold.json"),
                          os.path.join(args.work, "gold.log")), interned)
    gate = Design(to_json(args.patched, args.top, libraries, os.path.join(args.work, "gate.json"),
                          os.path.join(args.work, "gate.log")), interned)
    gold_data, gold_clocks = gold.endpoints()
    gate_data, gate_clocks = gate.endpoints()

    def inserted(key):
        return key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.inserted)

    misses = []
    candidates = []
    structural = 0
    for key, bit in sorted(gold_data.items()):
        if inserted(key):
            continue
        if key not in gate_data:
            misses.append("%s %s %s is not connected in the layout" % key)
        elif gold.signature(bit) == gate.signature(gate_data[key]):
            structural += 1
        else:
            candidates.append((key, bit, gate_data[key]))
    changed, functional = prove(gold, gate, candidates, args.work, liberty)
    misses += ["%s %s %s differs" % key for key in sorted(changed)]
    for key, found in sorted(gold_clocks.items()):
        if key not in gate_clocks:
            misses.append("%s %s %s has no clock in the layout" % key)
        elif gate_clocks[key][:2] != found[:2] or gate_clocks[key][2] != found[2]:
            misses.append("%s %s %s is clocked from %s, not %s" % (key + (gate_clocks[key][1], found[1])))
    for base in sorted(set(gold.registers) ^ set(gate.registers)):
        misses.append("register %s is only in the %s netlist" % (base, "patched" if base in gold.registers else "layout"))
    with open(args.report, "w") as handle:
        handle.write("verify  endpoints %d  equal by structure %d  proved equal %d  registers %d  misses %d\n"
                     % (structural + len(candidates), structural, functional, len(gold.registers), len(misses)))
        for text in misses:
            handle.write("MISS  %s\n" % text)
        handle.write("ECO VERIFY %s\n" % ("FAIL" if misses else "PASS"))
    with open(args.report) as handle:
        lines = handle.readlines()
    sys.stdout.write("".join(lines[:1] + lines[1:21] + lines[-1:] if len(lines) > 22 else lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
