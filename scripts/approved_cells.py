#!/usr/bin/env python3
# ============================================================================
# approved_cells.py
# Approved standard-cell subset derived from the kit's Liberty
# ============================================================================

import argparse
import glob
import os
import re
import sys

KEEP_DRIVE_1 = {"sg13g2_inv_1", "sg13g2_buf_1", "sg13g2_nand2_1", "sg13g2_nor2_1"}
MAX_COMPLEX_INPUTS = 4

TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[^\s(){};:,"\\]+|[(){};:,]|\\', re.S)


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token != "\\":
            yield token


def parse_group(stream, kind, args):
    group = Group(kind, args)
    for token in stream:
        if token == "}":
            return group
        name = token
        token = next(stream)
        if token == ":":
            value = []
            for token in stream:
                if token == ";":
                    break
                value.append(token.strip('"'))
            group.attrs[name] = " ".join(value)
        elif token == "(":
            values = []
            for token in stream:
                if token == ")":
                    break
                if token != ",":
                    values.append(token.strip('"'))
            token = next(stream)
            if token == "{":
                group.groups.append(parse_group(stream, name, values))
            elif token == ";":
                group.attrs[name] = ", ".join(values)
            else:
                raise ValueError(f"unexpected '{token}' after {name}(...)")
        else:
            raise ValueError(f"unexpected '{token}' after {name}")
    raise ValueError("unterminated group")


def read_liberty(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    kind = next(stream)
    if kind != "library" or next(stream) != "(":
        raise ValueError(f"{path}: not a Liberty library")
    args = []
    for token in stream:
        if token == ")":
            break
        args.append(token.strip('"'))
    if next(stream) != "{":
        raise ValueError(f"{path}: library group expected")
    return parse_group(stream, kind, args)


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

def cell_inputs(cell):
    return [pin.args[0] for pin in cell.children("pin")
            if pin.attrs.get("direction") == "input"]


def cell_outputs(cell):
    return [pin for pin in cell.children("pin")
            if pin.attrs.get("direction") == "output"]


def drive_strength(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


def is_complex_inverting(cell):
    footprint = cell.attrs.get("cell_footprint", "")
    return re.fullmatch(r"[ao]\d+(oi|ai)", footprint) is not None


def is_set_reset_flop(cell):
    return any("clear" in ff.attrs and "preset" in ff.attrs for ff in cell.children("ff"))


def is_latch(cell):
    return bool(cell.children("latch")) and "clock_gating_integrated_cell" not in cell.attrs


def is_delay(cell):
    outputs = cell_outputs(cell)
    inputs = cell_inputs(cell)
    return (cell.attrs.get("cell_footprint", "").startswith("dly")
            and len(inputs) == 1 and len(outputs) == 1
            and outputs[0].attrs.get("function") == inputs[0])


def delay_of(cell):
    for pin in cell_outputs(cell):
        for timing in pin.children("timing"):
            for table in timing.children("cell_rise"):
                numbers = re.findall(r"[-+]?\d*\.\d+(?:[eE][-+]?\d+)?",
                                     table.attrs.get("values", ""))
                if numbers:
                    return float(numbers[0])
    raise ValueError(f"{cell.args[0]}: no cell_rise table")


def classify(library):
    cells = {cell.args[0]: cell for cell in library.children("cell")}
    footprints = {}
    for name, cell in cells.items():
        footprints.setdefault(cell.attrs.get("cell_footprint", name), []).append(name)

    removed = {}
    for name, cell in cells.items():
        footprint = cell.attrs.get("cell_footprint", name)
        drive = drive_strength(name)
        stronger = [other for other in footprints[footprint]
                    if (drive_strength(other) or 0) > 1]
        if drive == 1 and stronger and cell_outputs(cell) and name not in KEEP_DRIVE_1:
            removed[name] = "drive 1, also offered at drive " + ", ".join(
                str(drive_strength(other)) for other in sorted(stronger, key=drive_strength))
        elif is_complex_inverting(cell) and len(cell_inputs(cell)) > MAX_COMPLEX_INPUTS:
            removed[name] = f"AOI/OAI of {len(cell_inputs(cell))} inputs"
        elif is_set_reset_flop(cell):
            removed[name] = "flop with both set and reset"
        elif is_latch(cell):
            removed[name] = "latch"

    delays = sorted((name for name, cell in cells.items() if is_delay(cell)),
                    key=lambda name: delay_of(cells[name]))
    for name in delays[1:]:
        removed.setdefault(name, f"delay cell, {delays[0]} is the shortest")
    return sorted(cells), removed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Derive the approved cell list")
    default_libs = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/*.lib")
    parser.add_argument("--liberty", default=default_libs, help="glob of the kit's Liberty files")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    paths = sorted(glob.glob(args.liberty))
    if not paths:
        sys.exit(f"approved_cells: no Liberty file matches {args.liberty}")

    every = None
    seen = set()
    removed = {}
    for path in paths:
        cells, cut = classify(read_liberty(path))
        every = set(cells) if every is None else every & set(cells)
        seen |= set(cells)
        for name, reason in cut.items():
            removed.setdefault(name, reason)
    for name in seen - every:
        removed.setdefault(name, "missing from some corner")
    names = seen

    approved = sorted(name for name in names if name not in removed)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "approved.txt"), "w") as handle:
        handle.write("\n".join(approved) + "\n")
    with open(os.path.join(args.out, "removed.txt"), "w") as handle:
        handle.write("\n".join(sorted(removed)) + "\n")

    print(f"{len(paths)} Liberty files, {len(names)} cells, "
          f"{len(approved)} approved, {len(removed)} removed")
    width = max(len(name) for name in removed)
    for name in sorted(removed):
        print(f"  {name:<{width}}  {removed[name]}")


if __name__ == "__main__":
    main()
