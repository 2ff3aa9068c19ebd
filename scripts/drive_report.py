#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import pathlib
import re
import statistics
import sys

MASTER = re.compile(r"^(?P<base>.*)x(?P<size>p\d+|\d+p\d+|\d+)(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<vt>SL|L|R)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STRENGTHS = ("x1 or weaker", "x2", "larger", "other")
LENGTH_BINS = ((0.0, 20.0, "under 20 um"), (20.0, 50.0, "20 to 50 um"), (50.0, 100.0, "50 to 100 um"),
               (100.0, float("inf"), "over 100 um"))


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Failure(f"{where}: '{text}' is not a number")
    if value != value or abs(value) > 1e9:
        raise Failure(f"{where}: '{text}' is out of range")
    return value


# CELL MASTERS
def drive(master):
    """Size label, size in x1 units, Vt, or Nones for ports, macros and cells without a size."""
    match = MASTER.match(master)
    if not match:
        return None, None, None
    size = match["size"]
    if size.startswith("p"):
        value = float("0." + size[1:])
    else:
        value = float(size.replace("p", "."))
    return "x" + size, value, VT_NAMES[match["vt"]]


def strength(master):
    _, value, _ = drive(master)
    if value is None:
        return "other"
    if value <= 1.0:
        return "x1 or weaker"
    if value <= 2.0:
        return "x2"
    return "larger"


def cell_kind(master, kind):
    if kind == "CORE_SPACER" or master.startswith(("FILLER", "DECAP")):
        return "fill"
    if kind == "CORE_WELLTAP" or master.startswith("TAPCELL"):
        return "tap"
    if kind in ("CORE_TIEHIGH", "CORE_TIELOW") or master.startswith(("TIEHI", "TIELO")):
        return "tie"
    if kind == "BLOCK" or master.startswith("fakeram"):
        return "sram"
    return "cell"


# TABLES
def read_tsv(path, columns):
    try:
        with open(path, newline="") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise Failure(f"{path} is empty")
    header = lines[0].split("\t")
    if header != list(columns):
        raise Failure(f"{path}:1: header is {header}, expected {list(columns)}")
    # The sessions close each table with its row count, so that a table cut
    # short at a line end is not taken for a whole one.
    last = lines[-1].split("\t")
    if len(last) != 2 or last[0] != "end" or last[1] != str(len(lines) - 2):
        for count, line in enumerate(lines[1:], 2):
            if len(line.split("\t")) != len(columns):
                raise Failure(f"{path}:{count}: cannot parse '{line}', expected {len(columns)} fields")
        raise Failure(f"{path}: the closing line 'end' with the row count is missing or wrong, the table is "
                      "cut short")
    rows = []
    for count, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Failure(f"{path}:{count}: cannot parse '{line}', expected {len(columns)} fields")
        rows.append(dict(zip(columns, fields), line=count))
    return rows


def read_nets(path):
    nets = {}
    for row in read_tsv(path, ("net", "driver", "master", "fanout", "length_um")):
        where = f"{path}:{row['line']}"
        row["fanout"] = int(number(row["fanout"], where))
        row["length_um"] = number(row["length_um"], where)
        nets[plain(row["net"])] = row
    if not nets:
        raise Failure(f"{path} lists no signal nets")
    return nets


def read_slack(path):
    slack = {}
    for row in read_tsv(path, ("pin", "slack_ps")):
        value = row["slack_ps"]
        if value in ("absent", "no pin", "unconstrained"):
            slack[plain(row["pin"])] = value
        else:
            slack[plain(row["pin"])] = number(value, f"{path}:{row['line']}")
    return slack


def rst_table(header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_tsv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def ps(value, digits=1, sign=False):
    if value is None:
        return "-"
    if isinstance(value, str):
        return value
    return f"{value:+.{digits}f}" if sign else f"{value:.{digits}f}"


# PATHS
def load_checks(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path}:{error.lineno}: not JSON ({error.msg})")
    return report


def owner(point):
    name = point.get("instance") or ""
    if name:
        return plain(name)
    pin = plain(point["pin"])
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def path_points(check, where):
    for key in ("endpoint", "startpoint", "source_path", "slack", "data_arrival_time"):
        if key not in check:
            raise Failure(f"{where}: a path has no '{key}'")
    points = list(check["source_path"])
    clock = check.get("source_clock_path") or []
    # A launch clock pin later than its output is ideal, or its latency is
    # ignored by a maximum delay, and the data path counts from the edge at 0:
    # both clocks here rise at 0.
    if clock and points and clock[-1]["pin"] != points[0]["pin"]:
        launch = dict(clock[-1])
        if launch["arrival"] > points[0]["arrival"]:
            launch["arrival"] = 0.0
        points.insert(0, launch)
    if len(points) < 2:
        raise Failure(f"{where}: path to {check['endpoint']} has {len(points)} points")
    for point in points:
        if "pin" not in point or "arrival" not in point:
            raise Failure(f"{where}: a point of the path to {check['endpoint']} has no pin or arrival")
    return points


def path_record(check, where):
    """Endpoint slack, data arrival and the stages of one path, in ps."""
    points = path_points(check, where)
    stages = collections.OrderedDict()
    for index in range(len(points) - 1):
        here, following = points[index], points[index + 1]
        if owner(here) is not None and owner(here) == owner(following):
            continue
        start = index
        if index > 0 and owner(here) is not None and owner(points[index - 1]) == owner(here):
            start = index - 1
        stages[plain(here["pin"])] = {
            "delay": (following["arrival"] - points[start]["arrival"]) * 1e12,
            "load": here["capacitance"] * 1e15 if "capacitance" in here else None,
            "net": plain(here.get("net", "")),
            "master": "port" if owner(here) is None else here.get("cell", ""),
            "instance": owner(here) or plain(here["pin"]),
        }
    return {
        "endpoint": plain(check["endpoint"]),
        "start": points[0]["pin"],
        "pins": [point["pin"] for point in points],
        "slack": check["slack"] * 1e12,
        "data": (points[-1]["arrival"] - points[0]["arrival"]) * 1e12,
        "stages": stages,
    }


def routed_paths(path, count):
    report = load_checks(path)
    if not isinstance(report, dict) or "checks" not in report:
        raise Failure(f"{path}: no 'checks' list")
    paths = {}
    for check in report["checks"]:
        record = path_record(check, path)
        if record["endpoint"] not in paths or record["slack"] < paths[record["endpoint"]]["slack"]:
            paths[record["endpoint"]] = record
    worst = sorted(paths.values(), key=lambda record: record["slack"])[:count]
    if len(worst) < count:
        raise Failure(f"{path}: {len(worst)} paths, expected {count}")
    return worst


def grt_paths(path, throughs):
    reports = load_checks(path)
    if not isinstance(reports, list) or len(reports) != len(throughs):
        raise Failure(f"{path}: expected a list of {len(throughs)} reports, one a line of the path list")
    paths = {}
    for endpoint, report in zip(throughs, reports):
        checks = report.get("checks", []) if isinstance(report, dict) else []
        paths[endpoint] = path_record(checks[0], path) if checks else None
    return paths


def read_throughs(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    endpoints = []
    for count, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) < 2 or not all(fields):
            raise Failure(f"{path}:{count}: cannot parse '{line}'")
        endpoints.append(plain(fields[0]))
    return endpoints


# LOGS
# Every repair step is found by lines that its log must hold. A missing
# line fails the report, since a figure of zero and a step that did not run
# would otherwise read the same.
DESIGN_TABLE = re.compile(r"^Iteration \|\s+Area\s+\| Resized \| Buffers \| Nets repaired \| Remaining")
DESIGN_FINAL = re.compile(r"^\s*final \|\s*\S+ \|\s*(\d+) \|\s*(\d+) \|\s*(\d+) \|\s*\d+\s*$")
TIMING_TABLE = re.compile(r"^\s*Iter\s+\| Removed \| Resized \| Inserted \| Cloned \|\s+Pin")
TIMING_FINAL = re.compile(r"^\s*final \|\s*(\d+) \|\s*(\d+) \|\s*(\d+) \|\s*(\d+) \|\s*(\d+) \|\s*(\S+) \|\s*(\S+) \|")
NO_SETUP = re.compile(r"RSZ-0098\] No setup violations found")
HOLD_TABLE = re.compile(r"^Iteration \| Resized \| Buffers \| Cloned Gates \|")
HOLD_FINAL = re.compile(r"^\s*final \|\s*(\d+) \|\s*(\d+) \|\s*(\d+) \|\s*\S+ \|\s*(\S+) \|")
NO_HOLD = re.compile(r"No hold violations found")


class Log:
    def __init__(self, folder, name):
        self.path = folder / name
        try:
            self.lines = self.path.read_text(errors="replace").splitlines()
        except OSError as error:
            raise Failure(f"cannot read {self.path}: {error.strerror}")

    def find(self, pattern, start=0, end=None, what=None):
        """Index and match of the first line at or after start that matches."""
        end = len(self.lines) if end is None else end
        for index in range(start, end):
            match = re.search(pattern, self.lines[index])
            if match:
                return index, match
        raise Failure(f"{self.path}: no line '{what or pattern}' after line {start + 1}")

    def find_all(self, pattern, start=0, end=None):
        end = len(self.lines) if end is None else end
        found = []
        for index in range(start, end):
            match = re.search(pattern, self.lines[index])
            if match:
                found.append((index, match))
        return found

    def design_repair(self, start, end=None):
        """Resized, buffers and nets of the repair_design table after start."""
        index, _ = self.find(DESIGN_TABLE, start, end, "repair_design table")
        index, match = self.find(DESIGN_FINAL, index, end, "final row of the repair_design table")
        return index, tuple(int(value) for value in match.groups())

    def timing_repair(self, start, end=None):
        """Removed, resized, inserted, cloned, pin swaps and WNS of the repair_timing table after start, or
        None where the log says that there was nothing to repair."""
        table = self.find_all(TIMING_TABLE, start, end)
        clean = self.find_all(NO_SETUP, start, end)
        if clean and (not table or clean[0][0] < table[0][0]):
            return clean[0][0], None
        if not table:
            raise Failure(f"{self.path}: no repair_timing table and no 'No setup violations' line after line "
                          f"{start + 1}")
        index, match = self.find(TIMING_FINAL, table[0][0], end, "final row of the repair_timing table")
        return index, tuple(int(value) for value in match.groups()[:5]) + (match[7],)

    def hold_repair(self, start, end=None):
        """Resized, buffers, cloned and the closing WNS of the hold repair after start, or None where the log
        says that there was nothing to repair."""
        table = self.find_all(HOLD_TABLE, start, end)
        clean = self.find_all(NO_HOLD, start, end)
        if clean and (not table or clean[0][0] < table[0][0]):
            return clean[0][0], None
        if not table:
            raise Failure(f"{self.path}: no line of a hold repair (its table or 'No hold violations found') "
                          f"after line {start + 1}")
        index, match = self.find(HOLD_FINAL, table[0][0], end, "final row of the hold repair table")
        return index, tuple(int(value) for value in match.groups()[:3]) + (match[4],)


def hold_figures(figures):
    if figures is None:
        return "nothing to repair"
    resized, buffers, cloned, wns = figures
    return f"{buffers} hold buffers, {resized} resized, {cloned} cloned, hold WNS {wns} ps"


def design_figures(figures):
    resized, buffers, nets = figures
    return f"{buffers} buffers in {nets} nets, {resized} resized"


def timing_figures(figures):
    if figures is None:
        return "nothing to repair"
    removed, resized, inserted, cloned, swaps, wns = figures
    return (f"{inserted} buffers, {resized} resized, {cloned} cloned, {removed} buffers removed, "
            f"{swaps} pin swaps, WNS {wns} ps")


def placement_steps(folder):
    rows = []
    log = Log(folder, "3_3_place_gp.log")
    _, removed = log.find(r"RSZ-0026\] Removed (\d+) buffers", what="Removed <n> buffers")
    _, inputs = log.find(r"RSZ-0027\] Inserted (\d+) \S+ input buffers", what="Inserted <n> input buffers")
    _, outputs = log.find(r"RSZ-0028\] Inserted (\d+) \S+ output buffers", what="Inserted <n> output buffers")
    rows.append(["placement", "buffers from synthesis removed, port buffers", log.path.name,
                 f"{removed[1]} removed, {inputs[1]} input and {outputs[1]} output buffers"])
    passes = log.find_all(r"GPL-0100\] Timing-driven iteration")
    if not passes:
        raise Failure(f"{log.path}: no line 'Timing-driven iteration', the placement is timing driven")
    buffers = resized = created = deleted = 0
    for number, (index, _) in enumerate(passes):
        end = passes[number + 1][0] if number + 1 < len(passes) else None
        _, figures = log.design_repair(index, end)
        resized += figures[0]
        buffers += figures[1]
        _, cells = log.find(r"GPL-0109\] Timing-driven: repair_design, gcells created: (\d+), deleted: (\d+)",
                            index, end, "gcells created: <n>, deleted: <n>")
        created += int(cells[1])
        deleted += int(cells[2])
    rows.append(["placement", "timing-driven global placement, repair_design", log.path.name,
                 f"{len(passes)} passes, {buffers} buffers, {resized} resized; after rebuffering "
                 f"{created} cells created, {deleted} removed ({created - deleted:+d})"])

    log = Log(folder, "3_4_place_resized.log")
    start, _ = log.find(r"^repair_design\b", what="repair_design")
    _, figures = log.design_repair(start)
    rows.append(["placement", "repair_design", log.path.name, design_figures(figures)])
    start, _ = log.find(r"^source .*/post_resize\.tcl", what="source post_resize.tcl")
    _, figures = log.timing_repair(start)
    rows.append(["placement", "repair_timing, setup", log.path.name, timing_figures(figures)])
    return rows


def tree_steps(folder):
    rows = []
    log = Log(folder, "4_1_cts.log")
    _, clones = log.find(r"^cts_gates: (\d+) clock gate clones", what="cts_gates: <n> clock gate clones")
    rows.append(["clock tree", "clock gate clones", log.path.name, f"{clones[1]} clones"])
    start, _ = log.find(r"^clock_tree_synthesis ", what="clock_tree_synthesis")
    end, _ = log.find(r"^Took \d+ seconds: clock_tree_synthesis", start, what="Took <n> seconds: clock_tree_synthesis")
    built = log.find_all(r"CTS-0018\]\s+Created (\d+) clock buffers", start, end)
    if not built:
        raise Failure(f"{log.path}: no line 'Created <n> clock buffers' in clock_tree_synthesis")
    wires = log.find_all(r"RSZ-0048\] Inserted (\d+) buffers in (\d+) nets", start, end)
    delays = log.find_all(r"CTS-0037\] Total number of delay buffers: (\d+)", start, end)
    loads = log.find_all(r"CTS-0207\]\s+Dummy loads inserted (\d+)", start, end)
    tree = sum(int(match[1]) for _, match in built)
    wire_buffers = sum(int(match[1]) for _, match in wires)
    delay_buffers = sum(int(match[1]) for _, match in delays)
    dummies = sum(int(match[1]) for _, match in loads)
    rows.append(["clock tree", "tree buffers and dummy loads", log.path.name,
                 f"{tree + wire_buffers + delay_buffers + dummies}: {tree} built on {len(built)} nets, "
                 f"{wire_buffers} on long clock wires, {delay_buffers} for latency, {dummies} dummy loads"])

    start, _ = log.find(r"^source .*/cts_repair\.tcl", what="source cts_repair.tcl")
    cloned = log.find_all(r"^cts_clone: (\d+) leaf drivers cloned", start)
    if not cloned:
        raise Failure(f"{log.path}: no line 'cts_clone: <n> leaf drivers cloned'")
    _, trim = log.find(r"^cts_skew: (\d+) trim buffers", start, what="cts_skew: <n> trim buffers")
    rows.append(["clock tree", "leaf driver clones and trim", log.path.name,
                 f"{sum(int(match[1]) for _, match in cloned)} clones in {len(cloned)} passes, {trim[1]} trim buffers"])

    index, scan = log.find(r"^cts_repair: (\d+) buffers in the scan_en tree removed", start,
                           what="cts_repair: <n> buffers in the scan_en tree removed")
    index, figures = log.design_repair(index)
    rows.append(["clock tree", "repair_design", log.path.name,
                 f"{design_figures(figures)}, after {scan[1]} scan_en tree buffers removed"])
    index, figures = log.timing_repair(index)
    rows.append(["clock tree", "repair_timing, setup", log.path.name, timing_figures(figures)])

    # Two hold passes: delay cells to zero slack, then BUFx2 to the margin.
    for label in ("first", "second"):
        index, figures = log.hold_repair(index + 1)
        rows.append(["clock tree", f"repair_timing, hold, {label} pass", log.path.name, hold_figures(figures)])
    return rows


def eco_steps(folder, path):
    rows = []
    report = Log(path.parent, path.name)
    _, before = report.find(r"^before: setup WNS (\S+) ps", what="before: setup WNS <n> ps")
    _, total = report.find(r"^(\d+) cells to swap in Vt", what="<n> cells to swap in Vt")
    slew = report.find_all(r"^slew at \S+: driver ")
    hold = report.find_all(r"^hold at \S+ \(\S+ ps\): ")
    swapped = report.find_all(r"^swapped ")
    unchanged = report.find_all(r"^no change\b")
    after = report.find_all(r"^after, extracted again: setup WNS (\S+) ps")
    if len(swapped) != int(total[1]) or (not unchanged and not after):
        raise Failure(f"{report.path}: {total[1]} cells to swap, {len(swapped)} 'swapped' lines and no closing "
                      "'after, extracted again' or 'no change' line")
    log = Log(folder, "5_4_eco_choose.log")
    _, setup = log.timing_repair(0)
    rows.append(["ECO", "repair_timing, setup, Vt swaps only", log.path.name, timing_figures(setup)])
    closing = f"WNS {float(before[1]):+.1f} ps before, " + (
        "no change" if unchanged else f"{float(after[0][1][1]):+.1f} ps extracted again")
    rows.append(["ECO", "swaps applied", report.path.name,
                 f"{total[1]} cells: {len(slew)} for slew, {len(hold)} for hold, "
                 f"{int(total[1]) - len(slew) - len(hold)} for setup; {closing}"])
    return rows


def grt_steps(folder):
    rows = []
    log = Log(folder, "5_1_grt.log")
    start, _ = log.find(r"^repair_design\b", what="repair_design")
    _, figures = log.design_repair(start)
    rows.append(["global route", "repair_design", log.path.name, design_figures(figures)])

    # One repair_timing repairs setup and then hold.
    start, _ = log.find(r"^repair_timing\b", start, what="repair_timing")
    end, _ = log.find(r"^Took \d+ seconds: repair_timing", start, what="Took <n> seconds: repair_timing")
    index, figures = log.timing_repair(start, end)
    rows.append(["global route", "repair_timing, setup", log.path.name, timing_figures(figures)])
    _, figures = log.hold_repair(index + 1, end)
    rows.append(["global route", "repair_timing, hold", log.path.name, hold_figures(figures)])
    return rows


def log_figures(folder, eco_report):
    return placement_steps(folder) + tree_steps(folder) + grt_steps(folder) + eco_steps(folder, eco_report)


# COMMANDS
def command_throughs(arguments):
    paths = routed_paths(arguments.paths, arguments.count)
    lines = []
    drivers = []
    for record in paths:
        lines.append("\t".join([record["pins"][-1], record["pins"][0]] + record["pins"][1:-1]) + "\n")
        for pin in record["stages"]:
            if pin not in drivers:
                drivers.append(pin)
    # Lists that are already there unchanged keep their time, so that an
    # edit of this script does not time the paths again.
    outputs = {arguments.throughs: "".join(lines), arguments.drivers: "".join(f"{pin}\n" for pin in drivers)}
    for name, text in outputs.items():
        path = pathlib.Path(name)
        if not path.is_file() or path.read_text() != text:
            path.write_text(text)
    print(f"drive_report: {len(paths)} paths and {len(drivers)} driver pins written to {arguments.throughs}, "
          f"{arguments.drivers}")
    return 0


def block_counts(nets):
    counts = {label: collections.Counter() for _, _, label in LENGTH_BINS}
    for row in nets.values():
        for low, high, label in LENGTH_BINS:
            if low <= row["length_um"] < high:
                counts[label][strength(row["master"])] += 1
    return counts


def block_rows(counts):
    rows = []
    for _, _, label in LENGTH_BINS:
        values = [counts[label][name] for name in STRENGTHS]
        rows.append([label] + values + [sum(values)])
    long_values = [sum(counts[label][name] for _, _, label in LENGTH_BINS[1:]) for name in STRENGTHS]
    rows.append(["20 um and over"] + long_values + [sum(long_values)])
    return rows


def command_block(arguments):
    counts = block_counts(read_nets(arguments.nets))
    rows = block_rows(counts)
    write_tsv(arguments.out, ["length"] + list(STRENGTHS) + ["all"], rows)
    print("\n".join(rst_table(["Length"] + list(STRENGTHS) + ["All"], rows)))
    return 0


# STAGES AND ENDPOINTS
def compare_paths(routed, estimated):
    """Per endpoint figures and per driver stage pairs of the two timings."""
    endpoints = []
    stages = []
    for record in routed:
        other = estimated.get(record["endpoint"])
        if other is None:
            endpoints.append({"record": record, "other": None})
            continue
        same = [plain(pin) for pin in record["pins"]] == [plain(pin) for pin in other["pins"]]
        weak = 0.0
        for pin, stage in record["stages"].items():
            if pin not in other["stages"]:
                continue
            pair = {"pin": pin, "endpoint": record["endpoint"], "routed": stage, "grt": other["stages"][pin],
                    "growth": stage["delay"] - other["stages"][pin]["delay"]}
            stages.append(pair)
            if strength(stage["master"]) == "x1 or weaker":
                weak += pair["growth"]
        endpoints.append({"record": record, "other": other, "same": same, "weak": weak,
                          "growth": record["data"] - other["data"]})
    return endpoints, stages


def driver_rows(stages, threshold, nets, slack_place, slack_grt):
    through = collections.defaultdict(set)
    largest = {}
    for pair in stages:
        through[pair["pin"]].add(pair["endpoint"])
        if pair["pin"] not in largest or abs(pair["growth"]) > abs(largest[pair["pin"]]["growth"]):
            largest[pair["pin"]] = pair
    rows = []
    for pin, pair in largest.items():
        if abs(pair["growth"]) <= threshold:
            continue
        stage = pair["routed"]
        size, _, vt = drive(stage["master"])
        net = nets.get(stage["net"]) if stage["net"] else None
        if stage["master"] == "port":
            net = next((row for row in nets.values() if plain(row["driver"]) == pin), None)
        rows.append({
            "pin": pin, "instance": stage["instance"], "master": stage["master"], "size": size or "-",
            "vt": vt or "-", "length": net["length_um"] if net else None, "fanout": net["fanout"] if net else None,
            "load_grt": pair["grt"]["load"], "load_routed": stage["load"], "delay_grt": pair["grt"]["delay"],
            "delay_routed": stage["delay"], "growth": pair["growth"], "paths": len(through[pin]),
            "slack_place": slack_value(slack_place, pin), "slack_grt": slack_value(slack_grt, pin),
            "strength": strength(stage["master"]),
        })
    rows.sort(key=lambda row: -row["growth"])
    return rows


def slack_value(table, pin):
    if pin not in table:
        raise Failure(f"driver pin {pin} has no slack in the slack table")
    value = table[pin]
    if value == "absent":
        return "added after placement"
    return value


def growth_by_strength(stages):
    totals = collections.OrderedDict((name, [0, 0.0, 0]) for name in STRENGTHS)
    for pair in stages:
        entry = totals[strength(pair["routed"]["master"])]
        entry[0] += 1
        entry[1] += pair["growth"]
        entry[2] += pair["growth"] > 5.0
    return totals


# CELLS BY STAGE
# Each row takes the first of its databases that is there. Only the ECO's
# database may be missing, on a build that has not run the ECO.
CELL_STAGES = (
    ("floorplan", (("floorplan", "2_floorplan.odb"), ("floorplan_1", "2_1_floorplan.odb"))),
    ("global placement", (("place_gp", "3_3_place_gp.odb"),)),
    ("placement repair", (("place_resized", "3_4_place_resized.odb"),)),
    ("detailed placement", (("place_dp", "3_5_place_dp.odb"), ("place", "3_place.odb"))),
    ("clock tree", (("cts", "4_cts.odb"),)),
    ("global route", (("grt", "5_1_grt.odb"),)),
    ("detailed route and fill", (("fillcell", "5_3_fillcell.odb"),)),
    ("after the ECO", (("route", "5_route.odb"),)),
)
OPTIONAL_STAGES = ("route",)
CELL_HEADER = ["Stage", "Database", "Cells", "Added", "Buffers", "Inverters", "x1 or weaker", "SRAMs",
               "Fill, tap, tie"]


def cell_counts(path):
    stages = collections.OrderedDict()
    for row in read_tsv(path, ("stage", "master", "type", "count")):
        entry = stages.setdefault(row["stage"], collections.Counter())
        if row["type"] == "absent":
            entry["absent"] = 1
            continue
        count = int(number(row["count"], f"{path}:{row['line']}"))
        kind = cell_kind(row["master"], row["type"])
        entry[kind] += count
        if kind == "cell":
            if row["master"].startswith(("BUF", "HB")):
                entry["buffers"] += count
            if row["master"].startswith(("INV", "CKINV")):
                entry["inverters"] += count
            entry[strength(row["master"])] += count
    rows = []
    previous = None
    for label, databases in CELL_STAGES:
        found = [(key, name) for key, name in databases if key in stages and not stages[key]["absent"]]
        if not found:
            if all(key in OPTIONAL_STAGES for key, _ in databases):
                rows.append([label, databases[0][1], "absent", "-", "-", "-", "-", "-", "-"])
                continue
            raise Failure(f"{path}: no count of {' or '.join(name for _, name in databases)}")
        key, name = found[0]
        entry = stages[key]
        if entry["cell"] == 0:
            raise Failure(f"{path}: {name} has no standard cells")
        added = "-" if previous is None else f"{entry['cell'] - previous:+d}"
        rows.append([label, name, entry["cell"], added, entry["buffers"], entry["inverters"],
                     entry["x1 or weaker"], entry["sram"], entry["fill"] + entry["tap"] + entry["tie"]])
        previous = entry["cell"]
    return rows


# REPORT
def stats(values):
    if not values:
        return "-"
    return f"mean {statistics.fmean(values):+.1f}, min {min(values):+.1f}, max {max(values):+.1f}"


def command_report(arguments):
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    routed = routed_paths(arguments.routed_paths, arguments.count)
    estimated = grt_paths(arguments.grt_paths, read_throughs(arguments.throughs))
    nets_routed = read_nets(arguments.nets_routed)
    nets_grt = read_nets(arguments.nets_grt)
    slack_place = read_slack(arguments.slack_place)
    slack_grt = read_slack(arguments.slack_grt)
    cells = cell_counts(arguments.cells)
    repairs = log_figures(pathlib.Path(arguments.logs), pathlib.Path(arguments.eco))

    endpoints, stages = compare_paths(routed, estimated)
    missing = [entry["record"]["endpoint"] for entry in endpoints if entry["other"] is None]
    if missing:
        raise Failure(f"{len(missing)} of {len(endpoints)} paths have no path at global route through the same pins, "
                      f"first {missing[0]}")
    drivers = driver_rows(stages, arguments.threshold, nets_routed, slack_place, slack_grt)
    by_strength = growth_by_strength(stages)

    # ENDPOINT TABLE
    endpoint_header = ["endpoint", "startpoint", "slack_grt_ps", "slack_routed_ps", "slack_change_ps",
                       "data_grt_ps", "data_routed_ps", "data_growth_ps", "growth_x1_or_weaker_ps", "same_pins"]
    endpoint_rows = []
    for entry in endpoints:
        record, other = entry["record"], entry["other"]
        endpoint_rows.append([record["endpoint"], plain(record["start"]), ps(other["slack"]), ps(record["slack"]),
                              ps(record["slack"] - other["slack"], 1, True), ps(other["data"]), ps(record["data"]),
                              ps(entry["growth"], 1, True), ps(entry["weak"], 1, True),
                              "yes" if entry["same"] else "no"])
    write_tsv(out / "endpoints.tsv", endpoint_header, endpoint_rows)

    # DRIVER TABLE
    driver_header = ["driver", "master", "size", "vt", "routed_um", "fanout", "load_grt_ff", "load_routed_ff",
                     "delay_grt_ps", "delay_routed_ps", "growth_ps", "paths", "slack_place_ps", "slack_grt_ps"]
    driver_table = []
    for row in drivers:
        driver_table.append([row["pin"], row["master"], row["size"], row["vt"], ps(row["length"]),
                             "-" if row["fanout"] is None else row["fanout"], ps(row["load_grt"], 2),
                             ps(row["load_routed"], 2), ps(row["delay_grt"]), ps(row["delay_routed"]),
                             ps(row["growth"], 1, True), row["paths"], ps(row["slack_place"]), ps(row["slack_grt"])])
    write_tsv(out / "stages.tsv", driver_header, driver_table)

    # BLOCK AND CELL TABLES
    block_header = ["Length", "x1 or weaker", "x2", "Larger", "Other", "All"]
    routed_block = block_rows(block_counts(nets_routed))
    grt_block = block_rows(block_counts(nets_grt))
    write_tsv(out / "nets_routed.tsv", ["length"] + list(STRENGTHS) + ["all"], routed_block)
    write_tsv(out / "nets_grt.tsv", ["length"] + list(STRENGTHS) + ["all"], grt_block)
    write_tsv(out / "cells.tsv", [name.lower() for name in CELL_HEADER], cells)
    write_tsv(out / "repairs.tsv", ["stage", "step", "log", "figures"], repairs)

    # SUMMARY
    slack_change = [entry["record"]["slack"] - entry["other"]["slack"] for entry in endpoints]
    growth = [entry["growth"] for entry in endpoints]
    weak = [entry["weak"] for entry in endpoints]
    weak_share = f"{100.0 * sum(weak) / sum(growth):.0f}%" if sum(growth) > 0 else "none"
    worst = endpoints[0]
    weak_drivers = [row for row in drivers if row["strength"] == "x1 or weaker"]
    added = [row for row in drivers if row["slack_place"] == "added after placement"]
    same = sum(1 for entry in endpoints if entry["same"])
    long_routed = [sum(row[index] for row in routed_block[2:4]) for index in (1, 5)]
    long_grt = [sum(row[index] for row in grt_block[2:4]) for index in (1, 5)]
    record_lines = [
        f"drive_report: {len(endpoints)} worst endpoints at SS, extracted before the ECO from "
        f"{worst['record']['slack']:+.1f} ps at {worst['record']['endpoint']} ({worst['other']['slack']:+.1f} ps "
        f"at global route, data path {worst['growth']:+.1f} ps, {worst['weak']:+.1f} ps of it in x1 or weaker stages)",
        f"drive_report: global route to extracted, slack {stats(slack_change)} ps, data path {stats(growth)} ps, "
        f"share of the growth in stages driven by x1 or weaker cells {weak_share}",
        f"drive_report: {len(drivers)} drivers with a stage over {arguments.threshold:g} ps apart, "
        f"{len(weak_drivers)} of them x1 or weaker, {len(added)} added after placement",
        f"drive_report: signal nets over 50 um driven by x1 or weaker cells: {long_routed[0]} of {long_routed[1]} "
        f"routed, {long_grt[0]} of {long_grt[1]} at global route",
    ]
    record_lines.append("drive_report: standard cells " + ", ".join(
        f"{row[0]} {row[2]}" + (f" ({row[3]})" if row[3] != "-" else "") for row in cells if row[2] != "absent"))
    if drivers:
        top = drivers[0]
        record_lines.append(
            f"drive_report: largest growth {top['growth']:+.1f} ps at {top['instance']} {top['master']}, "
            f"{ps(top['load_grt'])} to {ps(top['load_routed'])} fF, {ps(top['delay_grt'])} to "
            f"{ps(top['delay_routed'])} ps, {ps(top['length'])} um routed")

    lines = ["Drive strength and wire growth", "=" * 30, "",
             f"Written by ``make drive-report`` from {arguments.results}. Extracted timing is 5_3_fillcell.odb "
             "with 5_4_eco_routed.spef at SS, before the ECO. Global route is 5_1_grt.odb with the per-layer "
             "estimate, and placement is 3_place.odb with the placement estimate and ideal clocks.", "",
             "Run record", "----------", "", "::", ""]
    lines += ["    " + line for line in record_lines]
    lines += ["", "Endpoints", "---------", "",
              f"The worst path to each of the {len(endpoints)} worst extracted endpoints was timed again at global "
              f"route through the same pins ({same} of {len(endpoints)} paths came back with the same pins). The "
              "data path runs from the launch clock pin or input port to the endpoint. Figures are in ps, and a "
              "change or growth is extracted less global route.", ""]
    lines += rst_table(["Figure", "Over the endpoints, ps"], [
        ["Slack at global route", stats([entry["other"]["slack"] for entry in endpoints])],
        ["Slack extracted", stats([entry["record"]["slack"] for entry in endpoints])],
        ["Slack change", stats(slack_change)],
        ["Data path growth", stats(growth)],
        ["Growth in x1 or weaker stages", stats(weak)],
        ["Share of the growth in x1 or weaker stages", weak_share],
    ])
    lines += ["", f"The {min(arguments.listed, len(endpoints))} worst endpoints (all of them in endpoints.tsv):", ""]
    lines += rst_table(["Endpoint", "Slack, grt", "Slack, extracted", "Data growth", "In x1 or weaker"],
                       [[f"``{row[0]}``", row[2], row[3], row[7], row[8]]
                        for row in endpoint_rows[:arguments.listed]])
    lines += ["", "Growth by the drive of the stage's cell, over every stage of the paths (a stage that several "
              "paths share counts once for each):", ""]
    lines += rst_table(["Driver", "Stages", "Growth, ps", f"Over {arguments.threshold:g} ps"],
                       [[name, count, f"{total:+.1f}", over] for name, (count, total, over) in by_strength.items()])
    lines += ["", "Stages that moved", "-----------------", "",
              f"Each driver whose stage (its cell and the wire to the next cell's input) differs by more than "
              f"{arguments.threshold:g} ps between global route and extraction on one of the paths, with the delays "
              "of the path on which it moved most and the count of the paths through it. Loads are in fF, delays "
              "and slack in ps, and the slack is the worst through the driver pin at placement and at global "
              f"route. The first {min(arguments.listed_drivers, len(drivers))} of {len(drivers)} drivers are listed, "
              "all of them in stages.tsv. Cells are named without ``_ASAP7_75t``, so the last letters give the Vt "
              "(R, L, SL), and 'added' marks a driver that placement did not have.", ""]
    lines += rst_table(["Driver", "Cell", "Routed um", "Fanout", "Load grt", "Load ext", "Delay grt", "Delay ext",
                        "Growth", "Paths", "Slack place", "Slack grt"],
                       [[f"``{row['pin']}``", row["master"].replace("_ASAP7_75t", ""), ps(row["length"]),
                         "-" if row["fanout"] is None else row["fanout"], ps(row["load_grt"]),
                         ps(row["load_routed"]), ps(row["delay_grt"]), ps(row["delay_routed"]),
                         ps(row["growth"], 1, True), row["paths"],
                         "added" if row["slack_place"] == "added after placement" else ps(row["slack_place"]),
                         ps(row["slack_grt"])] for row in drivers[:arguments.listed_drivers]])
    lines += ["", "Signal nets by length and driver", "--------------------------------", "",
              "Nets of type signal (no clock, power or ground) over the whole block, by the length of their routed "
              "wire and the drive of their driver. x1 or weaker is xp33, xp5, xp67 and x1, x2 is x1p5 and x2, and "
              "other is input ports, SRAMs and undriven nets.", ""]
    lines += rst_table(block_header, routed_block)
    lines += ["", "The same at global route, with the length of each net's global-route guides in 5_1_grt.odb:", ""]
    lines += rst_table(block_header, grt_block)
    lines += ["", "Cells by stage", "--------------", "",
              "Instances in each stage database. Cells are the standard cells without fill, decap, tap and tie "
              "cells, which are counted apart. Buffers include the HB delay cells.", ""]
    lines += rst_table(CELL_HEADER, cells)
    lines += ["", "Repairs", "-------", "", "What each repair step reports in its log.", ""]
    lines += rst_table(["Stage", "Step", "Log", "Figures"], repairs)
    lines.append("")
    (out / "report.rst").write_text("\n".join(lines))
    print("\n".join(record_lines))
    print(f"drive_report: wrote {out / 'report.rst'} and its tables")
    return 0


def command_logs(arguments):
    repairs = log_figures(pathlib.Path(arguments.logs), pathlib.Path(arguments.eco))
    print("\n".join(rst_table(["Stage", "Step", "Log", "Figures"], repairs)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    throughs = commands.add_parser("throughs")
    throughs.add_argument("--paths", required=True)
    throughs.add_argument("--count", type=int, required=True)
    throughs.add_argument("--throughs", required=True)
    throughs.add_argument("--drivers", required=True)
    block = commands.add_parser("block")
    block.add_argument("--nets", required=True)
    block.add_argument("--out", required=True)
    logs = commands.add_parser("logs")
    logs.add_argument("--logs", required=True)
    logs.add_argument("--eco", required=True)
    report = commands.add_parser("report")
    for name in ("routed-paths", "grt-paths", "throughs", "nets-routed", "nets-grt", "slack-place", "slack-grt",
                 "cells", "logs", "eco", "out", "results"):
        report.add_argument("--" + name, required=True)
    report.add_argument("--count", type=int, required=True)
    report.add_argument("--threshold", type=float, default=5.0)
    report.add_argument("--listed", type=int, default=10)
    report.add_argument("--listed-drivers", type=int, default=40)
    arguments = parser.parse_args()
    handlers = {"throughs": command_throughs, "block": command_block, "logs": command_logs,
                "report": command_report}
    try:
        return handlers[arguments.command](arguments)
    except Failure as failure:
        print(f"drive_report: FAIL {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
