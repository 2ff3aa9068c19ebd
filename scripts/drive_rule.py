"""Load and wire-length limits for each drive class, from the slow-corner Liberty and the per-layer RC."""
import argparse
import fnmatch
import gzip
import re
import statistics
import sys
from pathlib import Path

CELL = re.compile(r"^  cell \((\w+)\) \{", re.M)
PIN = re.compile(r"^    pin \((\w+)\) \{", re.M)
TABLE = re.compile(r"(cell_rise|cell_fall|rise_transition|fall_transition) \(\w+\) \{\s*"
                   r"index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \(([^;]+)\);")
DRIVE = re.compile(r"x(\d+)(?:p(\d+))?f?_ASAP7")
WIRE_CAP = re.compile(r"^set_wire_rc -signal -resistance \S+ -capacitance (\S+)", re.M)


def fail(message):
    raise SystemExit(f"drive_rule: FAIL {message}")


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",")]


def lookup(table, slew, load):
    slews, loads, values = table

    def along(axis, points, value):
        if value <= axis[0]:
            return points[0]
        for index in range(1, len(axis)):
            if value <= axis[index] or index == len(axis) - 1:
                share = (value - axis[index - 1]) / (axis[index] - axis[index - 1])
                return points[index - 1] + share * (points[index] - points[index - 1])

    rows = [along(loads, row, load) for row in values]
    return along(slews, rows, slew)


def output_tables(body):
    """Tables of every output pin of a cell, by kind."""
    found = {}
    starts = [match.start() for match in PIN.finditer(body)] + [len(body)]
    for begin, end in zip(starts, starts[1:]):
        pin = body[begin:end]
        if "direction : output" not in pin:
            continue
        for match in TABLE.finditer(pin):
            kind, index_1, index_2, values = match.groups()
            rows = [numbers(row) for row in re.findall(r"\"([^\"]+)\"", values)]
            found.setdefault(kind, []).append((numbers(index_1), numbers(index_2), rows))
    return found


def read_library(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    if not starts:
        fail(f"{path} holds no cell")
    bounds = [start for start, _ in starts[1:]] + [len(text)]
    return {name: text[start:end] for (start, name), end in zip(starts, bounds)}


def drive_class(name):
    match = DRIVE.search(name)
    if not match:
        return None
    strength = int(match.group(1)) + (float("0." + match.group(2)) if match.group(2) else 0)
    if strength <= 1:
        return "x1"
    if strength <= 2:
        return "x2"
    if strength <= 3:
        return "x3"
    return "x4 and larger"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", type=Path, required=True)
    parser.add_argument("--layer-rc", type=Path, required=True)
    parser.add_argument("--budget", type=float, required=True, help="stage error allowed, ps")
    parser.add_argument("--error", type=float, required=True, help="estimate error of the wire capacitance")
    parser.add_argument("--input-slew", type=float, default=40.0)
    parser.add_argument("--pin-load", type=float, required=True, help="fanout load beside the wire, fF")
    parser.add_argument("--dont-use", type=Path, required=True)
    parser.add_argument("--scan", type=Path, required=True, help="scan flops, placed by the flow")
    parser.add_argument("--rst", type=Path)
    args = parser.parse_args()

    match = WIRE_CAP.search(args.layer_rc.read_text())
    if not match:
        fail(f"{args.layer_rc} sets no signal wire capacitance")
    wire_cap = float(match.group(1))
    dont_use = args.dont_use.read_text().split()
    scan = args.scan.read_text().split()

    # SLOPES
    # Stage delay and output slew against load between 4 and 12 fF, and the
    # next stage's delay against its input slew between 40 and 120 ps.
    low, high = 4.0, 12.0
    cells = []
    slew_slopes = []
    for path in args.liberty:
        for name, body in read_library(path).items():
            drive = drive_class(name)
            allowed = any(fnmatch.fnmatchcase(name, pattern) for pattern in scan)
            if not allowed and any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use):
                continue
            tables = output_tables(body)
            if drive is None or "cell_rise" not in tables:
                continue
            delay = max((lookup(t, args.input_slew, high) - lookup(t, args.input_slew, low)) / (high - low)
                        for kind in ("cell_rise", "cell_fall") for t in tables[kind])
            slew = max((lookup(t, args.input_slew, high) - lookup(t, args.input_slew, low)) / (high - low)
                       for kind in ("rise_transition", "fall_transition") for t in tables[kind])
            cells.append((name, drive, delay, slew, tables))
            for kind in ("cell_rise", "cell_fall"):
                for t in tables[kind]:
                    slew_slopes.append((lookup(t, 120.0, 5.0) - lookup(t, 40.0, 5.0)) / 80.0)
    if not cells:
        fail("no cell with a drive size in the Liberty given")
    slew_slopes.sort()
    slope = slew_slopes[int(0.9 * (len(slew_slopes) - 1))]

    # LIMITS
    # An error of the estimate's wire capacitance moves the stage by the
    # driver's delay slope plus the next stage's share of the slew change.
    print(f"drive_rule: {len(cells)} cells, signal wire {wire_cap:.4f} fF/um, next-stage slew slope {slope:.3f} "
          f"(90th percentile), stage budget {args.budget:g} ps at {args.error:.0%} wire error")
    rows = []
    for drive in ("x1", "x2", "x3", "x4 and larger"):
        group = [cell for cell in cells if cell[1] == drive]
        if not group:
            continue
        delay = statistics.median(cell[2] for cell in group)
        slew = statistics.median(cell[3] for cell in group)
        stage = sorted(cell[2] + slope * cell[3] for cell in group)
        worst = stage[int(0.9 * (len(stage) - 1))]
        limit_cap = args.budget / (args.error * worst)
        limit_length = limit_cap / wire_cap
        load = limit_cap + args.pin_load
        slews = sorted(max(lookup(t, args.input_slew, load) for kind in ("rise_transition", "fall_transition")
                           for t in cell[4][kind]) for cell in group)
        rows.append((drive, len(group), delay, slew, worst, limit_cap, limit_length, slews[0], statistics.median(slews)))

    header = ("Drive", "Cells", "Delay slope", "Slew slope", "Stage slope, 90th percentile", "Wire limit", "Length limit",
              "Slew at limit, least", "Slew at limit, median")
    units = ("", "", "ps/fF", "ps/fF", "ps/fF", "fF", "um", "ps", "ps")
    table = [[f"{h}{', ' + u if u else ''}" for h, u in zip(header, units)]]
    for drive, count, delay, slew, worst, cap, length, least, median in rows:
        table.append([drive, f"{count}", f"{delay:.2f}", f"{slew:.2f}", f"{worst:.2f}", f"{cap:.1f}", f"{length:.0f}",
                      f"{least:.0f}", f"{median:.0f}"])
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.rst:
        args.rst.write_text(".. Generated by scripts/drive_rule.py (make drive-rule), do not edit.\n\n" + text)


if __name__ == "__main__":
    main()
