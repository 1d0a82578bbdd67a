#!/usr/bin/env python3
# ============================================================================
# audit_cells.py
# Count unlisted cell masters in a netlist, database or GDS
# ============================================================================

import argparse
import collections
import fnmatch
import glob
import os
import re
import subprocess
import sys

PASS, UNLISTED, BROKEN = 0, 1, 2

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "always", "initial", "parameter", "localparam", "supply0", "supply1", "tri", "genvar",
    "generate", "endgenerate", "function", "endfunction", "task", "endtask", "defparam",
}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def netlist_masters(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    bodies = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S)
    if not bodies:
        raise ValueError("no module found")
    modules = {name for name, _ in bodies}

    instance = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)"
                          r"(?:\s*\[[^\]]*\])?\s*\(", re.S)
    contents = {}
    for name, body in bodies:
        body = re.sub(r"^[^;]*\([^;]*?\)\s*;", "", body, count=1, flags=re.S)
        counts = collections.Counter()
        for statement in body.split(";"):
            match = instance.match(statement)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
        contents[name] = counts

    # Expand from the top, so a module used twice counts its cells twice
    used = set().union(*(set(counts) for counts in contents.values()))
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {len(tops)}")

    def expand(name):
        total = collections.Counter()
        for master, count in contents[name].items():
            if master in modules:
                for leaf, number in expand(master).items():
                    total[leaf] += number * count
            else:
                total[master.lstrip("\\")] += count
        return total

    return expand(tops[0])


def odb_masters(path):
    # The database is read by OpenROAD's own Python, which runs this file again
    result = subprocess.run(
        ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), "--dump-odb", path],
        capture_output=True, text=True)
    return parse_dump(result, path)


def gds_masters(path, top):
    python = os.environ.get("PYTHON_EXE", "python3")
    command = [python, os.path.abspath(__file__), "--dump-gds", path]
    if top:
        command += ["--top", top]
    return parse_dump(subprocess.run(command, capture_output=True, text=True), path)


def parse_dump(result, path):
    counts = collections.Counter()
    lines = [line for line in result.stdout.splitlines() if line.startswith("MASTER ")]
    if result.returncode != 0 or not any(line.startswith("DONE") for line in result.stdout.splitlines()):
        raise RuntimeError(f"reader failed on {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    for line in lines:
        _, master, count = line.split()
        counts[master] += int(count)
    return counts


def dump_odb(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    counts = collections.Counter(inst.getMaster().getName() for inst in block.getInsts())
    for master, count in sorted(counts.items()):
        print(f"MASTER {master} {count}")
    print("DONE")


def dump_gds(path, top):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top) if top else layout.top_cell()
    if cell is None:
        raise SystemExit(f"no top cell {top or ''} in {path}")
    counts = collections.Counter()
    for inst in cell.each_inst():
        counts[layout.cell(inst.cell_index).name] += inst.size()
    for master, count in sorted(counts.items()):
        print(f"MASTER {master} {count}")
    print("DONE")


# ----------------------------------------------------------------------------
# Audit
# ----------------------------------------------------------------------------

def kit_cells():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    names = set()
    for lef in glob.glob(os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/*.lef")):
        with open(lef) as handle:
            names |= set(re.findall(r"^MACRO\s+(\S+)", handle.read(), flags=re.M))
    return names


def audit(path, approved, macros, top):
    kind = os.path.splitext(path)[1].lower()
    if kind in (".v", ".vg", ".sv"):
        counts = netlist_masters(path)
    elif kind == ".odb":
        counts = odb_masters(path)
    elif kind in (".gds", ".gds2", ".gz"):
        counts = gds_masters(path, top)
    else:
        raise ValueError(f"unknown file type {kind}")
    if not counts:
        raise ValueError("no instance found")

    library = kit_cells()
    rows = []
    for master, count in sorted(counts.items()):
        if master in approved:
            status = "approved"
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
            status = "macro"
        elif kind.startswith(".gds") or kind == ".gz":
            # Vias and other generated cells are part of the layout, not masters
            status = "UNLISTED" if master in library else "layout"
        else:
            status = "UNLISTED"
        rows.append((master, count, status))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Count unlisted cell masters")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--approved", default="build/approved/approved.txt")
    parser.add_argument("--macro", action="append", default=[], help="allowed macro master (glob)")
    parser.add_argument("--top", help="top cell of a GDS")
    parser.add_argument("--dump-odb", help=argparse.SUPPRESS)
    parser.add_argument("--dump-gds", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump_odb:
        dump_odb(args.dump_odb)
        return PASS
    if args.dump_gds:
        dump_gds(args.dump_gds, args.top)
        return PASS

    if not args.files:
        print("audit: no input file", file=sys.stderr)
        return BROKEN
    try:
        with open(args.approved) as handle:
            approved = {line.strip() for line in handle if line.strip()}
    except OSError as error:
        print(f"audit: {error}", file=sys.stderr)
        return BROKEN

    verdict = PASS
    for path in args.files:
        try:
            rows = audit(path, approved, args.macro, args.top)
        except (OSError, ValueError, RuntimeError) as error:
            print(f"audit: {path}: {error}", file=sys.stderr)
            return BROKEN
        unlisted = sum(count for _, count, status in rows if status == "UNLISTED")
        total = sum(count for _, count, status in rows if status != "layout")
        print(f"audit {path}: {total} instances, {unlisted} of unlisted masters")
        width = max(len(master) for master, _, _ in rows)
        for master, count, status in rows:
            print(f"  {master:<{width}}  {count:>7}  {status}")
        if unlisted:
            verdict = UNLISTED
    print("audit: " + ("FAIL, unlisted masters found" if verdict else "PASS"))
    return verdict


if __name__ == "__main__":
    sys.exit(main())
