#!/usr/bin/env python3
import argparse
import json
import re
import sys

import numpy

from fit_rc import InputError, plain, read_estimate, read_layers, read_spef

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]
LONG_NET = 20.0   # um, routed, as in the correlation target
WINDOW = 0.10     # of the extracted wire capacitance
SLACK_WINDOW = 25.0  # ps, as in the correlation target
LISTED = 10       # endpoints listed with their largest step
DOMINANT = 0.6    # share of the routed length that names a net's main layer


def read_rc(paths):
    values = {}
    pattern = re.compile(r"set_layer_rc\s.*-layer\s+(\S+)")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line.strip())
                if match and "-capacitance" in line:
                    words = line.split()
                    values[match.group(1)] = float(words[words.index("-capacitance") + 1])
    missing = [layer for layer in SIGNAL_LAYERS if layer not in values]
    if missing:
        raise InputError(f"no set_layer_rc capacitance for {' '.join(missing)} in {' '.join(paths)}")
    return values


class Layout:
    def __init__(self, path):
        self.grid = {}
        self.pitch = {}
        self.nets = {}
        self.power = []
        self.wires = []
        self.guides = []
        usage = {}
        capacity = {}
        current = None
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").split("\t")
                try:
                    key = fields[0]
                    if key in ("w", "g", "s"):
                        if len(fields) != 6:
                            raise ValueError
                        box = (fields[1], *map(int, fields[2:6]))
                        if key == "s":
                            self.power.append(box)
                        elif current is None:
                            raise ValueError
                        else:
                            (self.wires if key == "w" else self.guides).append((current, *box))
                    elif key == "net" and len(fields) == 5:
                        current = plain(fields[1])
                        self.nets[current] = (fields[2], int(fields[3]), int(fields[4]))
                    elif key in ("usage", "capacity") and len(fields) > 3:
                        table = usage if key == "usage" else capacity
                        table.setdefault(fields[1], {})[int(fields[2])] = [float(value) for value in fields[3:]]
                    elif key in ("grid_x", "grid_y") and len(fields) > 1:
                        self.grid[key[-1]] = numpy.array([int(value) for value in fields[1:]])
                    elif key == "layer" and len(fields) == 4:
                        self.pitch[fields[1]] = int(fields[2])
                    elif key == "die" and len(fields) == 4:
                        self.die = (int(fields[1]), int(fields[2]))
                    else:
                        raise ValueError
                except (ValueError, IndexError):
                    raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
        if len(self.grid) != 2 or not self.nets or not self.wires or not self.guides:
            raise InputError(f"{path}: needs a gcell grid, nets, routed wires and guides")
        self.columns = numpy.append(self.grid["x"], self.die[0])
        self.rows = numpy.append(self.grid["y"], self.die[1])
        self.shape = (len(self.grid["x"]), len(self.grid["y"]))
        self.area = numpy.outer(numpy.diff(self.columns), numpy.diff(self.rows)).astype(float)

        # GCELL CONGESTION
        self.congestion = {}
        for layer in usage:
            rows = list(range(self.shape[1]))
            if sorted(usage[layer]) != rows or sorted(capacity.get(layer, {})) != rows:
                raise InputError(f"{path}: gcell usage or capacity rows of {layer} are incomplete")
            used = numpy.array([usage[layer][row] for row in rows]).T
            tracks = numpy.array([capacity[layer][row] for row in rows]).T
            if used.shape != self.shape or tracks.shape != self.shape:
                raise InputError(f"{path}: gcell usage of {layer} does not match the grid")
            self.congestion[layer] = numpy.divide(used, tracks, out=numpy.full(self.shape, numpy.nan),
                                                  where=tracks > 0)
        if not self.congestion:
            raise InputError(f"{path}: no gcell usage")

    # Cuts each segment or box into its pieces per gcell along its long side
    # and returns the owner, gcell column, gcell row and length of each piece.
    def pieces(self, boxes):
        boxes = numpy.asarray(boxes, dtype=float).reshape(-1, 4)
        x_low, x_high = numpy.minimum(boxes[:, 0], boxes[:, 2]), numpy.maximum(boxes[:, 0], boxes[:, 2])
        y_low, y_high = numpy.minimum(boxes[:, 1], boxes[:, 3]), numpy.maximum(boxes[:, 1], boxes[:, 3])
        horizontal = (x_high - x_low) >= (y_high - y_low)
        parts = []
        for along_low, along_high, across_low, across_high, edges, cross_edges, mask in (
                (x_low, x_high, y_low, y_high, self.columns, self.rows, horizontal),
                (y_low, y_high, x_low, x_high, self.rows, self.columns, ~horizontal)):
            index = numpy.flatnonzero(mask)
            first = numpy.clip(numpy.searchsorted(edges, along_low[index], side="right") - 1, 0, len(edges) - 2)
            last = numpy.clip(numpy.searchsorted(edges, along_high[index], side="left") - 1, 0, len(edges) - 2)
            last = numpy.maximum(last, first)
            middle = (across_low[index] + across_high[index]) / 2
            across = numpy.clip(numpy.searchsorted(cross_edges, middle, side="right") - 1, 0, len(cross_edges) - 2)
            count = last - first + 1
            owner = numpy.repeat(index, count)
            offset = numpy.arange(count.sum()) - numpy.repeat(numpy.cumsum(count) - count, count)
            cell = numpy.repeat(first, count) + offset
            length = numpy.maximum(numpy.minimum(edges[cell + 1], along_high[owner])
                                   - numpy.maximum(edges[cell], along_low[owner]), 0.0)
            across = numpy.repeat(across, count)
            parts.append((owner, cell, across, length) if mask is horizontal else (owner, across, cell, length))
        return tuple(numpy.concatenate(part) for part in zip(*parts))


# NEIGHBOUR DENSITY AND CONGESTION PER NET
# Density is the share of tracks taken in the gcells that a net's own wires
# cross, less the net itself, weighted by its length there. A signal wire
# takes one track, a power shape its width and half a pitch. Congestion is
# the global router's usage over capacity, averaged over the net's guides.
def net_environment(layout, layers):
    index = {name: number for number, name in enumerate(layout.nets)}
    density_sum = numpy.zeros(len(index))
    density_length = numpy.zeros(len(index))
    congestion_sum = numpy.zeros(len(index))
    congestion_cells = numpy.zeros(len(index))
    for layer in layers:
        pitch = float(layout.pitch[layer])
        used = numpy.zeros(layout.shape)

        wires = [wire for wire in layout.wires if wire[1] == layer]
        if wires:
            owner, column, row, length = layout.pieces([wire[2:] for wire in wires])
            owner = numpy.array([index[wire[0]] for wire in wires])[owner]
            numpy.add.at(used, (column, row), length * pitch)

        power = numpy.array([box[1:] for box in layout.power if box[0] == layer], dtype=float).reshape(-1, 4)
        if len(power):
            width = numpy.minimum(power[:, 2] - power[:, 0], power[:, 3] - power[:, 1])
            shape, power_column, power_row, power_length = layout.pieces(power)
            numpy.add.at(used, (power_column, power_row), power_length * (width[shape] + pitch / 2))

        if wires:
            share = used / layout.area
            neighbours = numpy.maximum(share[column, row] - length * pitch / layout.area[column, row], 0.0)
            numpy.add.at(density_sum, owner, neighbours * length)
            numpy.add.at(density_length, owner, length)

        guides = [guide for guide in layout.guides if guide[1] == layer]
        if guides and layer in layout.congestion:
            owner, column, row, _ = layout.pieces([guide[2:] for guide in guides])
            owner = numpy.array([index[guide[0]] for guide in guides])[owner]
            share = layout.congestion[layer][column, row]
            known = ~numpy.isnan(share)
            numpy.add.at(congestion_sum, owner[known], share[known])
            numpy.add.at(congestion_cells, owner[known], 1.0)
    density = numpy.divide(density_sum, density_length, out=numpy.zeros(len(index)), where=density_length > 0)
    congestion = numpy.divide(congestion_sum, congestion_cells, out=numpy.zeros(len(index)),
                              where=congestion_cells > 0)
    return index, density, congestion


def within(values):
    return 100.0 * numpy.mean(numpy.abs(values - 1.0) <= WINDOW) if len(values) else float("nan")


def table(title, labels, masks, length_ratio, unit_ratio, total_ratio, routed_length, estimate_length):
    print(f"\n{title}")
    print(f"  {'group':20} {'nets':>6} {'grt um':>9} {'routed um':>10} {'L grt/rt':>9} {'L in 10%':>9} "
          f"{'C/Cmodel':>9} {'C/L in 10%':>10} {'C in 10%':>9}")
    for label, mask in zip(labels, masks):
        if mask.any():
            print(f"  {label:20} {mask.sum():6d} {estimate_length[mask].sum():9.0f} "
                  f"{routed_length[mask].sum():10.0f} {numpy.median(length_ratio[mask]):9.3f} "
                  f"{within(length_ratio[mask]):8.1f}% {numpy.median(unit_ratio[mask]):9.3f} "
                  f"{within(unit_ratio[mask]):9.1f}% {within(total_ratio[mask]):8.1f}%")


def bins(values, edges, unit):
    labels, masks = [], []
    for low, high in zip(edges[:-1], edges[1:]):
        if low == -numpy.inf:
            labels.append(f"up to {high:g}{unit}")
        elif high == numpy.inf:
            labels.append(f"over {low:g}{unit}")
        else:
            labels.append(f"{low:g} to {high:g}{unit}")
        masks.append((values > low) & (values <= high))
    return labels, masks


def read_paths(path):
    try:
        with open(path) as handle:
            checks = json.load(handle)["checks"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{path}: not a JSON timing report ({error})")
    paths = {}
    for check in checks:
        try:
            launch = check["source_clock_path"][-1]["arrival"] if check["source_clock_path"] else 0.0
            capture = check["target_clock_path"][-1]["arrival"] if check["target_clock_path"] else 0.0
            paths[check["endpoint"]] = {
                "slack": check["slack"] * 1e12, "start": check["startpoint"], "launch": launch * 1e12,
                "capture": capture * 1e12, "crpr": check["crpr"] * 1e12, "setup": check["margin"] * 1e12,
                "data": (check["data_arrival_time"] - launch) * 1e12,
                "points": [(check["source_clock_path"][-1]["pin"] if check["source_clock_path"] else "launch",
                            "", launch * 1e12)]
                          + [(point["pin"], point.get("net", ""), point["arrival"] * 1e12)
                             for point in check["source_path"]]}
        except (KeyError, IndexError, TypeError) as error:
            raise InputError(f"{path}: path to {check.get('endpoint', '?')} lacks {error}")
    if not paths:
        raise InputError(f"{path}: no paths")
    return paths


# SPLIT OF THE ENDPOINT ERROR
# The slack error of each endpoint is the sum of a clock part (capture
# latency and reconvergence credit less launch latency), a data part (the
# launch flop and the data path) and the setup time. Where both sides time
# the same pins, the step of the path whose delay differs most is named.
def endpoint_split(estimate, extracted):
    endpoints = [name for name in extracted if name in estimate]
    if len(endpoints) < len(extracted):
        print(f"rc_split: FAIL {len(extracted) - len(endpoints)} endpoints have no path at global route")
        return False
    part = {key: numpy.array([estimate[name][key] - extracted[name][key] for name in endpoints])
            for key in ("slack", "launch", "capture", "crpr", "setup", "data")}
    clock = part["capture"] + part["crpr"] - part["launch"]
    data = -part["data"]
    setup = -part["setup"]
    same = numpy.array([estimate[name]["start"] == extracted[name]["start"] for name in endpoints])
    inside = numpy.abs(part["slack"]) <= SLACK_WINDOW
    print(f"\nENDPOINTS ({len(endpoints)} worst extracted, global route minus extracted, ps)")
    print(f"  within {SLACK_WINDOW:g} ps: {inside.sum()}; same startpoint: {same.sum()}; within with the clock "
          f"part taken out: {(numpy.abs(data + setup) <= SLACK_WINDOW).sum()}, with the data part taken out: "
          f"{(numpy.abs(clock + setup) <= SLACK_WINDOW).sum()}")
    print(f"  {'term':18} {'mean':>7} {'rms':>7} {'min':>7} {'max':>7}")
    for label, values in (("slack", part["slack"]), ("clock part", clock), ("data part", data),
                          ("setup part", setup), ("launch latency", part["launch"]),
                          ("capture latency", part["capture"])):
        print(f"  {label:18} {values.mean():+7.1f} {numpy.sqrt(numpy.mean(values ** 2)):7.1f} "
              f"{values.min():+7.1f} {values.max():+7.1f}")
    print(f"  {'endpoint':60} {'slack':>7} {'clock':>7} {'data':>7}  largest step")
    for position in numpy.argsort(-numpy.abs(part["slack"]))[:LISTED]:
        name = endpoints[position]
        estimated_points, extracted_points = estimate[name]["points"], extracted[name]["points"]
        if not same[position]:
            step = "startpoints differ"
        elif [point[0] for point in estimated_points] != [point[0] for point in extracted_points]:
            step = "paths differ"
        else:
            steps = [(estimated_points[index][2] - estimated_points[index - 1][2])
                     - (extracted_points[index][2] - extracted_points[index - 1][2])
                     for index in range(1, len(estimated_points))]
            largest = int(numpy.argmax(numpy.abs(steps))) + 1
            pin, net, _ = estimated_points[largest]
            step = f"{steps[largest - 1]:+.1f} ps into {pin}{' (net ' + net + ')' if net else ''}"
        print(f"  {name[-60:]:60} {part['slack'][position]:+7.1f} {clock[position]:+7.1f} "
              f"{data[position]:+7.1f}  {step}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="rc_split.tcl output of the routed database")
    parser.add_argument("--lengths", required=True, help="net_layers.tsv of the routed database")
    parser.add_argument("--estimate", required=True, help="grt_layers.tsv, lengths and vias as the estimate counts them")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--rc", required=True, nargs="+", help="Tcl files with set_layer_rc, read in order")
    parser.add_argument("--nets", help="per-net table to write")
    parser.add_argument("--paths", nargs=2, metavar=("GRT", "ROUTED"),
                        help="JSON worst paths of the same endpoints at global route and extracted")
    arguments = parser.parse_args()

    try:
        unit_cap = read_rc(arguments.rc)
        layout = Layout(arguments.layout)
        _, routed_nets = read_layers(arguments.lengths)
        estimate = read_estimate(arguments.estimate)
        extracted = read_spef(arguments.spef)
        paths = [read_paths(path) for path in arguments.paths] if arguments.paths else None
    except (InputError, OSError) as error:
        print(f"rc_split: FAIL {error}")
        return 1

    # NETS IN EVERY INPUT
    names = [name for name in routed_nets if name in estimate and name in extracted and name in layout.nets]
    lost = len(routed_nets) - len(names)
    print(f"rc_split: {len(names)} routed nets found in the estimate, the SPEF and the layout, {lost} missing")
    if lost > 0.01 * len(routed_nets) or not names:
        print(f"rc_split: FAIL {lost} of {len(routed_nets)} routed nets are missing from an input")
        return 1
    layers = [layer for layer in SIGNAL_LAYERS if layer in layout.pitch]
    cap = numpy.array([unit_cap[layer] for layer in layers])
    routed_length = numpy.array([[routed_nets[name][1].get(layer, 0.0) for layer in layers] for name in names])
    estimate_length = numpy.array([[estimate[name].get(layer, 0.0) for layer in layers] for name in names])
    capacitance = numpy.array([extracted[name][0] for name in names])
    routed_model = routed_length @ cap
    estimate_model = estimate_length @ cap

    index, density, congestion = net_environment(layout, layers)
    order = numpy.array([index[name] for name in names])
    density, congestion = density[order], congestion[order]
    clock = numpy.array([layout.nets[name][0] == "CLOCK" for name in names])
    fanout = numpy.array([layout.nets[name][1] - 1 for name in names])
    rule = numpy.array([layout.nets[name][2] == 1 for name in names])

    # SPLIT
    # The estimate over the extraction is the product of a length term (the
    # estimate's lengths against the routed ones, both weighted by the
    # per-layer values) and a unit term (the extraction against the
    # per-layer values on the routed lengths).
    total_length = routed_length.sum(axis=1)
    long_nets = (total_length > LONG_NET) & (capacitance > 0) & (routed_model > 0)
    length_ratio = estimate_model[long_nets] / routed_model[long_nets]
    unit_ratio = capacitance[long_nets] / routed_model[long_nets]
    total_ratio = estimate_model[long_nets] / capacitance[long_nets]
    rows = (length_ratio, unit_ratio, total_ratio, total_length[long_nets], estimate_length.sum(axis=1)[long_nets])
    print(f"rc_split: {long_nets.sum()} nets over {LONG_NET:g} um routed; estimate within {100 * WINDOW:g}% of "
          f"extracted: {within(total_ratio):.1f}%, length term alone {within(length_ratio):.1f}%, "
          f"unit term alone {within(unit_ratio):.1f}%")
    print("  L grt/rt: estimate over routed length, both weighted by the per-layer values")
    print("  C/Cmodel: extracted capacitance over the per-layer values on the routed length")
    print("  medians, and the share of nets within 10%")

    main_layer = numpy.argmax(routed_length[long_nets], axis=1)
    main_share = routed_length[long_nets].max(axis=1) / total_length[long_nets]
    labels = [f"mostly {layer}" for layer in layers] + ["mixed"]
    masks = [(main_layer == position) & (main_share >= DOMINANT) for position in range(len(layers))]
    masks.append(main_share < DOMINANT)
    table(f"BY LAYER (at least {100 * DOMINANT:g}% of the routed length)", labels, masks, *rows)
    table("BY ROUTED LENGTH", *bins(total_length[long_nets], [LONG_NET, 30, 50, 100, 200, numpy.inf], " um"), *rows)
    table("BY FANOUT", *bins(fanout[long_nets], [-numpy.inf, 1, 2, 4, 8, 16, numpy.inf], ""), *rows)
    table("BY NEIGHBOUR DENSITY (routed track share around the net's wires)",
          *bins(density[long_nets], [-numpy.inf, 0.1, 0.2, 0.3, 0.4, 0.5, 0.6, numpy.inf], ""), *rows)
    table("BY GCELL CONGESTION (global-route usage over capacity along the guides)",
          *bins(congestion[long_nets], [-numpy.inf, 0.5, 0.6, 0.7, 0.8, numpy.inf], ""), *rows)
    table("BY NET KIND", ["signal", "clock, default rule", "clock, spaced rule"],
          [~clock[long_nets], clock[long_nets] & ~rule[long_nets], rule[long_nets]], *rows)

    # LAYER AND VIA TOTALS
    short = total_length <= LONG_NET
    print(f"\nLAYER TOTALS (every routed net; short nets are {LONG_NET:g} um or less)")
    print(f"  {'layer':6} {'grt um':>10} {'routed um':>10} {'grt/rt':>7} {'short grt':>10} {'short rt':>10}")
    for position, layer in enumerate(layers):
        estimate_sum = estimate_length[:, position].sum()
        routed_sum = routed_length[:, position].sum()
        print(f"  {layer:6} {estimate_sum:10.0f} {routed_sum:10.0f} {estimate_sum / max(routed_sum, 1e-9):7.3f} "
              f"{estimate_length[short, position].sum():10.0f} {routed_length[short, position].sum():10.0f}")
    cuts = [cut for cut in CUT_LAYERS if cut in estimate[names[0]]]
    if cuts:
        print(f"  {'cut':6} {'grt vias':>10} {'routed':>10} {'grt/rt':>7}")
        for cut in cuts:
            estimate_sum = sum(estimate[name][cut] for name in names)
            routed_sum = sum(routed_nets[name][1].get(cut, 0.0) for name in names)
            print(f"  {cut:6} {estimate_sum:10.0f} {routed_sum:10.0f} {estimate_sum / max(routed_sum, 1e-9):7.3f}")

    if paths and not endpoint_split(*paths):
        return 1

    if arguments.nets:
        with open(arguments.nets, "w") as handle:
            handle.write("# Generated by scripts/rc_split.py (make rc-split), do not edit.\n")
            handle.write("net\tkind\tfanout\trouted_um\tgrt_um\textracted_ff\tmodel_ff\testimate_ff\t"
                         "density\tcongestion\n")
            for position, name in enumerate(names):
                kind = "clock_rule" if rule[position] else ("clock" if clock[position] else "signal")
                handle.write(f"{name}\t{kind}\t{fanout[position]}\t{total_length[position]:.3f}\t"
                             f"{estimate_length[position].sum():.3f}\t{capacitance[position]:.4f}\t"
                             f"{routed_model[position]:.4f}\t{estimate_model[position]:.4f}\t"
                             f"{density[position]:.3f}\t{congestion[position]:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
