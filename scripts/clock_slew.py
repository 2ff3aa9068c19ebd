import argparse
import collections
import csv
import gzip
import sys

LOWER_LAYERS = ("M1", "M2", "M3")
UPPER_LAYERS = ("M4", "M5", "M6", "M7")
CUTS = ("V1", "V2", "V3", "V4", "V5", "V6", "V7")


def fail(message):
    print(f"clock_slew: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def session(argument):
    label, _, prefix = argument.partition("=")
    if label not in ("SS", "TT", "FF") or not prefix:
        fail(f"session '{argument}' is not CORNER=PREFIX with CORNER one of SS, TT, FF")
    return label, prefix


def read_table(path):
    try:
        with open(path, newline="") as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_session(prefix):
    try:
        with open(prefix + "_summary.txt") as text:
            summary = text.read().splitlines()
    except OSError as error:
        fail(f"cannot read {prefix}_summary.txt: {error.strerror}")
    nets = {}
    for row in read_table(prefix + "_nets.tsv"):
        row["net"] = plain(row["net"])
        row["driver"] = plain(row["driver"])
        nets[row["net"]] = row
    pins = read_table(prefix + "_pins.tsv")
    for row in pins:
        row["net"] = plain(row["net"])
    return nets, pins, summary


# SPEF
# Only the nets asked for are kept: total capacitance, the sum of their
# resistors, and the Elmore delay from the driver to every pin.
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def scale_of(fields, table):
    value, unit = float(fields[1]), fields[2].upper()
    if unit not in table:
        fail(f"SPEF unit {fields[0]} {fields[1]} {fields[2]} is not known")
    return value * table[unit]


def read_spef(path, wanted):
    names = {}
    nets = {}
    cap_scale = 1.0
    res_scale = 1.0
    section = None
    current = None
    try:
        spef = open_text(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    def node_name(token):
        head, colon, tail = token.rpartition(":")
        if not colon:
            head, tail = token, ""
        if head.startswith("*"):
            head = names.get(head[1:], head)
        return plain(head + ("/" + tail if colon else ""))

    with spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_scale = scale_of(fields, {"FF": 1.0, "PF": 1e3})
            elif key == "*R_UNIT":
                res_scale = scale_of(fields, {"OHM": 1.0, "KOHM": 1e3})
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                name = node_name(fields[1])
                current = None
                if name in wanted:
                    current = {"cap": float(fields[2]) * cap_scale, "res": 0.0, "node_caps": collections.Counter(),
                               "edges": [], "driver": None}
                    nets[name] = current
                section = None
            elif key == "*END":
                current = None
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif section == "names" and key[1:].isdigit() and len(fields) == 2:
                names[key[1:]] = plain(fields[1])
            elif section == "names":
                section = None
            elif current is None:
                continue
            elif section == "*CONN" and key in ("*I", "*P") and len(fields) >= 3:
                if fields[2] == "O":
                    current["driver"] = node_name(fields[1])
            elif section == "*CAP" and len(fields) in (3, 4):
                current["node_caps"][node_name(fields[1])] += float(fields[-1]) * cap_scale
            elif section == "*RES" and len(fields) == 4:
                value = float(fields[3]) * res_scale
                current["res"] += value
                current["edges"].append((node_name(fields[1]), node_name(fields[2]), value))
    missing = sorted(wanted - set(nets))
    if missing:
        fail(f"{len(missing)} leaf nets are not in {path}, for example {missing[0]}")
    return nets


def elmore(net, pin_caps):
    """Delay in ps from the driver to each node, over a spanning tree of the resistors."""
    neighbours = collections.defaultdict(list)
    for first, second, value in net["edges"]:
        neighbours[first].append((second, value))
        neighbours[second].append((first, value))
    root = net["driver"]
    if root not in neighbours:
        return {}
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, value in neighbours[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    below = {node: net["node_caps"][node] + pin_caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        below[parent[node][0]] += below[node]
    delay = {root: 0.0}
    for node in order[1:]:
        up, value = parent[node]
        delay[node] = delay[up] + value * below[node] * 1e-3
    return delay


# FIGURES
def number(row, key):
    return float(row[key]) if row and row.get(key) not in (None, "") else None


def length_on(row, layers):
    return sum(number(row, layer + "_um") or 0.0 for layer in layers)


def show(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", nargs="+", required=True, type=session)
    parser.add_argument("--tree", nargs="+", required=True, type=session)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--routed-db", required=True)
    parser.add_argument("--tree-db", required=True)
    parser.add_argument("--threshold", type=float, default=50.0)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    routed = dict((label, read_session(prefix)) for label, prefix in args.routed)
    tree = dict((label, read_session(prefix)) for label, prefix in args.tree)
    if "TT" not in routed:
        fail("no routed session at TT")
    routed_nets, routed_pins, _ = routed["TT"]
    pin_caps = {row["pin"]: float(row["cap_ff"]) for row in routed_pins}
    parasitics = read_spef(args.spef, set(routed_nets))
    delays = {name: elmore(net, pin_caps) for name, net in parasitics.items()}

    # Tree-stage net of a pin, for nets that repair renamed or split later.
    tree_net_of = {}
    for nets, pins, _ in tree.values():
        for row in pins:
            tree_net_of.setdefault(row["pin"], row["net"])

    def tree_row(label, name, pin):
        if label not in tree:
            return None
        nets = tree[label][0]
        return nets.get(name) or nets.get(tree_net_of.get(pin, ""))

    # LEAF NETS
    with open(args.csv, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["net", "sinks", "driver_master",
                         "tree_worst_slew_ss_ps", "tree_worst_slew_tt_ps", "tree_worst_slew_ff_ps",
                         "routed_worst_slew_tt_ps", "routed_worst_slew_ss_ps", "routed_worst_slew_ff_ps",
                         "routed_um", "routed_m1_m3_um", "routed_m4_m7_um", "routed_r_ohm", "routed_c_ff",
                         "routed_elmore_worst_ps", "tree_estimate_um", "tree_hpwl_um", "tree_wire_c_ff",
                         "tree_total_c_ff"])
        for name in sorted(routed_nets):
            row = routed_nets[name]
            trees = [tree_row(label, name, row["worst_pin"]) for label in ("SS", "TT", "FF")]
            others = [routed[label][0].get(name) if label in routed else None for label in ("SS", "FF")]
            reference = next((entry for entry in trees if entry), None)
            writer.writerow([name, row["sinks"], row["driver_master"],
                             *[show(number(entry, "worst_slew_ps"), 2) for entry in trees],
                             show(number(row, "worst_slew_ps"), 2),
                             *[show(number(entry, "worst_slew_ps"), 2) for entry in others],
                             show(number(row, "routed_um"), 2), show(length_on(row, LOWER_LAYERS), 2),
                             show(length_on(row, UPPER_LAYERS), 2), show(parasitics[name]["res"], 1),
                             show(parasitics[name]["cap"], 3),
                             show(delays[name].get(row["worst_pin"]), 2),
                             show(number(reference, "estimate_um"), 2), show(number(reference, "hpwl_um"), 2),
                             show(number(reference, "wire_cap_ff"), 3), show(number(reference, "total_cap_ff"), 3)])

    # PINS OVER THE THRESHOLD
    header = ["Pin", "TT slew", "Leaf net", "Driver (master)", "Sinks", "Net box (um)", "Sinks N/ch/ctr",
              "Routed um by layer", "Vias by cut", "R (ohm)", "C (fF)", "Elmore (ps)",
              "TT driver, far pin", "Tree driver, far pin SS", "Tree TT, FF far pin", "Tree est. um"]
    rows = []
    selected = sorted((row for row in routed_pins if float(row["slew_ps"]) > args.threshold),
                      key=lambda row: -float(row["slew_ps"]))
    for pin in selected:
        net = routed_nets[pin["net"]]
        trees = {label: tree_row(label, pin["net"], pin["pin"]) for label in ("SS", "TT", "FF")}
        layers = ", ".join(f"{layer} {number(net, layer + '_um'):.1f}"
                           for layer in LOWER_LAYERS + UPPER_LAYERS if number(net, layer + "_um"))
        vias = ", ".join(f"{cut} {net[cut + '_vias']}" for cut in CUTS if int(net.get(cut + "_vias") or 0))
        box = (f"{float(net['xmin_um']):.0f}-{float(net['xmax_um']):.0f} x "
               f"{float(net['ymin_um']):.0f}-{float(net['ymax_um']):.0f}")
        ss = trees["SS"]
        rows.append([
            pin["pin"], f"{float(pin['slew_ps']):.1f}", pin["net"],
            f"{net['driver'].rsplit('/', 1)[0]} ({net['driver_master']})", net["sinks"], box,
            f"{net['north']}/{net['channel']}/{net['centre']}", layers or "no wire", vias or "none",
            show(parasitics[pin["net"]]["res"], 0), show(parasitics[pin["net"]]["cap"], 1),
            show(delays[pin["net"]].get(pin["pin"]), 1),
            f"{float(net['driver_slew_ps']):.1f}, {float(net['worst_slew_ps']):.1f}",
            f"{show(number(ss, 'driver_slew_ps'))}, {show(number(ss, 'worst_slew_ps'))}" if ss else "not at the tree",
            f"{show(number(trees['TT'], 'worst_slew_ps'))}, {show(number(trees['FF'], 'worst_slew_ps'))}",
            show(number(ss or trees["TT"] or trees["FF"], "estimate_um"), 0)])

    lines = [
        f"Register and SRAM clock pins of clk and clk_mac over {args.threshold:g} ps at TT on {args.routed_db}, "
        f"with the parasitics of {args.spef}. The tree-stage figures are the placement estimate of "
        f"{args.tree_db}. Slews are in ps, the Elmore delay runs from the driver to the pin over the "
        "extracted resistors, and the sinks are counted in the north band, the bank channels and the centre "
        "column.",
        "",
        *rst_table(header, rows),
        "",
    ]
    lines += ["Sessions::", ""]
    for stage, sessions in (("routed", routed), ("tree stage", tree)):
        for label, (nets, pins, summary) in sorted(sessions.items()):
            lines += [f"  {line}" for line in summary]
            print("\n".join(line.replace("clock_slew: ", f"clock_slew: {stage} ", 1) for line in summary[:2]))
    with open(args.rst, "w") as output:
        output.write("\n".join(lines) + "\n")

    print(f"clock_slew: {len(rows)} pins over {args.threshold:g} ps at TT on {len({row[2] for row in rows})} "
          f"leaf nets, table in {args.rst}, {len(routed_nets)} leaf nets in {args.csv}")


if __name__ == "__main__":
    main()
