#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLICE_RESULTS = ROOT / "build/eor_slice/results/asap7/eor_slice/base"
TOP_RESULTS = ROOT / "build/eor_top/results/asap7/eor_top/base"

SLVT_LIMIT = 32.0               # percent of standard cells
SLICE_MODULE = "eor_slice"
SLICE_COPIES = 4
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}

DUMP_TCL = r"""
set odb_masters {}
read_db $::env(SHARE_ODB)
set out [open $::env(SHARE_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr odb_masters [[$inst getMaster] getName]
}
dict for {master count} $odb_masters {
  puts $out "$master $count"
}
close $out
"""


def is_slvt(master):
    return master.endswith("_SL") or "_SL" in master


def masters_from_odb(path):
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.tcl"
        result = Path(scratch) / "masters.txt"
        script.write_text(DUMP_TCL)
        environment = dict(os.environ, SHARE_ODB=str(path), SHARE_OUT=str(result))
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                 env=environment, capture_output=True, text=True, timeout=900)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"openroad did not read {path} in 900 s")
        if run.returncode != 0 or not result.exists():
            raise RuntimeError(f"openroad could not read {path}: {(run.stdout + run.stderr)[-1500:]}")
        counts = collections.Counter()
        for number, line in enumerate(result.read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit():
                raise ValueError(f"{path}: unreadable master count on line {number}: {line!r}")
            counts[fields[0]] += int(fields[1])
        return counts


def masters_from_netlist(path, module):
    """Instance count per master in one module of a structural netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    bodies = re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S)
    if not bodies:
        raise ValueError(f"{path}: no module found")
    found = dict(bodies)
    if module not in found:
        raise ValueError(f"{path}: no module {module} (found {', '.join(found)})")
    body = found[module]
    header_end = body.find(";")
    counts = collections.Counter()
    instance = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    for statement in body[header_end + 1:].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.split()[0] in KEYWORDS:
            continue
        match = instance.match(statement)
        if not match:
            raise ValueError(f"{path}: cannot read the statement {statement[:120]!r}")
        counts[match.group(1)] += 1
    return counts


def read_level(path, module):
    path = Path(path)
    if not path.is_file():
        raise RuntimeError(f"missing {path}")
    if path.suffix == ".odb":
        return masters_from_odb(path.resolve())
    if path.suffix in (".v", ".sv"):
        return masters_from_netlist(path, module)
    raise RuntimeError(f"{path}: give a .odb database or a .v netlist")


def tally(counts):
    """Standard cells and SLVT cells; fill, taps, decaps and macros are left out."""
    cells = slvt = 0
    for master, count in counts.items():
        if not STANDARD_CELL.search(master) or PHYSICAL_ONLY.match(master):
            continue
        cells += count
        if is_slvt(master):
            slvt += count
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells, per level and for the whole design.")
    parser.add_argument("--slice", default=str(SLICE_RESULTS / "6_final.odb"), help="slice .odb or netlist")
    parser.add_argument("--top", default=str(TOP_RESULTS / "6_final.odb"), help="top .odb or netlist")
    args = parser.parse_args()

    failures = 0
    try:
        slice_counts = read_level(args.slice, "eor_slice")
        top_counts = read_level(args.top, "eor_top")
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL  inputs: {error}")
        print("SLVT SHARE FAIL: inputs unreadable")
        return 1

    copies = top_counts.get(SLICE_MODULE, 0)
    slice_cells, slice_slvt = tally(slice_counts)
    top_cells, top_slvt = tally(top_counts)
    levels = [("eor_slice", slice_cells, slice_slvt), ("eor_top", top_cells, top_slvt),
              (f"design ({copies} slices and the top)", copies * slice_cells + top_cells, copies * slice_slvt + top_slvt)]
    if copies != SLICE_COPIES:
        print(f"FAIL  inputs: the top holds {copies} instances of {SLICE_MODULE}, expected {SLICE_COPIES}")
        failures += 1
    for name, cells, slvt in levels:
        if cells == 0:
            print(f"FAIL  slvt/{name}: no standard cells found")
            failures += 1
            continue
        share = 100.0 * slvt / cells
        passed = share <= SLVT_LIMIT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  slvt/{name}: {slvt} of {cells} standard cells are SLVT, "
              f"{share:.1f}%, limit {SLVT_LIMIT:.0f}%")
    print(f"{'SLVT SHARE FAIL' if failures else 'SLVT SHARE PASS'}: {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
