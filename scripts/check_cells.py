#!/usr/bin/env python3
import fnmatch
import os
import pathlib
import re
import subprocess
import sys
import tempfile
from collections import Counter

CELLS = pathlib.Path(__file__).resolve().parent.parent / "flow" / "cells"


def patterns(name):
    lines = (CELLS / name).read_text().splitlines()
    return [line.split() for line in lines if line.strip()]


def matches(cell, rows):
    return any(fnmatch.fnmatchcase(cell, row[0]) for row in rows)


def netlist_cells(path):
    text = path.read_text()
    masters = {}
    for module in re.finditer(r"^\s*module\s+(\S+)", text, re.M):
        masters[module.group(1)] = True
    found = Counter()
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M | re.S):
        master = match.group(1)
        if master not in ("module", "assign", "wire", "input", "output", "inout", "reg") and master not in masters:
            found[master] += 1
    return found


def database_cells(path):
    script = "read_db {}\nforeach inst [[ord::get_db_block] getInsts] {{ puts \"CELL [[$inst getMaster] getName]\" }}\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script.format(path))
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(handle.name)
    if result.returncode != 0:
        sys.exit(f"check_cells: openroad failed on {path}\n{result.stderr}")
    return Counter(line.split()[1] for line in result.stdout.splitlines() if line.startswith("CELL "))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_cells.py NETLIST.v|DATABASE.odb")
    path = pathlib.Path(sys.argv[1])
    if not path.is_file():
        sys.exit(f"check_cells: {path} not found")
    found = database_cells(path) if path.suffix == ".odb" else netlist_cells(path)
    if not found:
        sys.exit(f"check_cells: no cells in {path}")

    dont_use = patterns("dont_use.txt")
    placed_by_flow = sum((patterns(name) for name in
                          ("clock_tree.txt", "hold_buffer.txt", "tie.txt", "tap.txt", "scan.txt")), [])
    macros = patterns("macros.txt")
    fill = patterns("fill.txt")
    classes = patterns("vt.txt")

    errors = []
    per_class = Counter()
    filler = 0
    for cell, count in sorted(found.items()):
        if matches(cell, macros):
            continue
        # Fill cells are left out of the Vt shares, which count logic only.
        if matches(cell, fill):
            filler += count
            continue
        vt = next((row[0] for row in classes if fnmatch.fnmatchcase(cell, row[1])), None)
        if vt is None:
            errors.append(f"{cell} ({count}) is in no Vt class")
            continue
        per_class[vt] += count
        if matches(cell, dont_use) and not matches(cell, placed_by_flow):
            errors.append(f"{cell} ({count}) is on the dont-use list")

    total = sum(per_class.values())
    print(f"check_cells: {path}: {total} standard cells, {filler} fill cells, "
          f"{sum(found.values()) - total - filler} macros")
    for row in classes:
        share = 100.0 * per_class[row[0]] / total if total else 0.0
        limit = f" (at most {row[2]}%)" if len(row) > 2 else ""
        print(f"  {row[0]:5s} {per_class[row[0]]:7d} {share:6.1f}%{limit}")
        if len(row) > 2 and share > float(row[2]):
            errors.append(f"{row[0]} share {share:.1f}% is over {row[2]}%")
    for error in errors:
        print(f"  FAIL {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
