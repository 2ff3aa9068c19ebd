#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

CAP_SCALE = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_SCALE = {"OHM": 1e-3, "KOHM": 1.0}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FIT_SHARE = 0.01    # smallest share of the routed length that a layer needs for its own fit
FIT_LENGTH = 100.0  # um, likewise
LONG_NET = 20.0     # um, nets that the residual figures count


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_layers(path):
    nets = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["net", "type"] or len(header) < 3:
            raise InputError(f"{path}: header is not 'net type LAYER...'")
        columns = header[2:]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            if fields[1] not in ("SIGNAL", "CLOCK"):
                raise InputError(f"{path}:{number}: net type '{fields[1]}'")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a length or via count is not a number")
            if any(value < 0 for value in values):
                raise InputError(f"{path}:{number}: negative length or via count")
            nets[plain(fields[0])] = (fields[1], dict(zip(columns, values)))
    if not nets:
        raise InputError(f"{path}: no nets")
    return columns, nets


def read_estimate(path):
    nets = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[0] != "net" or len(header) < 2:
            raise InputError(f"{path}: header is not 'net LAYER...'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                nets[plain(fields[0])] = dict(zip(header[1:], (float(field) for field in fields[1:])))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


def read_spef(path):
    cap_scale = res_scale = None
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            try:
                key = words[0]
                if key == "*C_UNIT":
                    cap_scale = float(words[1]) * CAP_SCALE[words[2].upper()]
                elif key == "*R_UNIT":
                    res_scale = float(words[1]) * RES_SCALE[words[2].upper()]
                elif key == "*D_NET":
                    name = names.get(words[1], words[1])
                    current = nets.setdefault(plain(name), [float(words[2]), 0.0])
                    section = key
                elif key == "*END":
                    current = section = None
                elif re.fullmatch(r"\*[A-Z_]+", key):
                    section = key
                elif section == "*NAME_MAP":
                    if not re.fullmatch(r"\*\d+", key) or len(words) != 2:
                        raise ValueError
                    names[key] = words[1]
                elif section == "*CONN":
                    if key not in ("*I", "*P", "*N") or len(words) < 3:
                        raise ValueError
                elif section == "*CAP":
                    if len(words) not in (3, 4):
                        raise ValueError
                    float(words[-1])
                elif section == "*RES":
                    if len(words) != 4:
                        raise ValueError
                    current[1] += float(words[3])
                elif section != "*PORTS":
                    raise ValueError
            except (ValueError, IndexError, KeyError, TypeError):
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if cap_scale is None or res_scale is None:
        raise InputError(f"{path}: no *C_UNIT or *R_UNIT line")
    if not nets:
        raise InputError(f"{path}: no *D_NET")
    return {name: (cap * cap_scale, res * res_scale) for name, (cap, res) in nets.items()}


def read_kit(path):
    layers = {}
    wires = {}
    pattern = re.compile(r"set_(layer|wire)_rc\s+(.*)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if not match:
                continue
            words = match.group(2).split()
            options = {}
            flags = []
            index = 0
            while index < len(words):
                if words[index] in ("-clock", "-signal"):
                    flags.append(words[index][1:])
                    index += 1
                else:
                    options[words[index][1:]] = words[index + 1]
                    index += 2
            if match.group(1) == "layer":
                name = options.get("layer", options.get("via"))
                entry = layers.setdefault(name, {})
                for quantity in ("resistance", "capacitance"):
                    if quantity in options:
                        entry[quantity] = float(options[quantity])
            else:
                for flag in flags:
                    wires[flag] = options
    return layers, wires


# LEAST SQUARES
# Layers with too little wire keep the kit's value, which is taken off the
# target first. A coefficient that comes out negative is treated the same way.
def fit(matrix, target, names, kit, enough, weight=None):
    scale = numpy.ones(len(target)) if weight is None else numpy.sqrt(weight)
    fixed = {name for name, ok in zip(names, enough) if not ok}
    while True:
        free = [index for index, name in enumerate(names) if name not in fixed]
        rest = target.copy()
        for index, name in enumerate(names):
            if name in fixed:
                rest -= matrix[:, index] * kit.get(name, 0.0)
        values = dict((name, kit.get(name, 0.0)) for name in fixed)
        if free:
            solution, _, _, _ = numpy.linalg.lstsq(matrix[:, free] * scale[:, None], rest * scale, rcond=None)
            negative = [names[index] for index, value in zip(free, solution) if value <= 0]
            if negative:
                fixed.update(negative)
                continue
            values.update((names[index], value) for index, value in zip(free, solution))
        model = matrix @ numpy.array([values[name] for name in names])
        return values, model, fixed


def residuals(label, target, model, length, unit):
    error = target - model
    rms = numpy.sqrt(numpy.mean(error ** 2))
    long_nets = length > LONG_NET
    relative = numpy.abs(error[long_nets]) / numpy.maximum(target[long_nets], 1e-12)
    if long_nets.any():
        share = 100.0 * numpy.mean(relative <= 0.10)
        print(f"  {label}: rms residual {rms:.4g} {unit} over {len(target)} nets; "
              f"nets over {LONG_NET:g} um: {long_nets.sum()}, median error {100 * numpy.median(relative):.1f}%, "
              f"95th percentile {100 * numpy.percentile(relative, 95):.1f}%, within 10%: {share:.1f}%")
    else:
        print(f"  {label}: rms residual {rms:.4g} {unit} over {len(target)} nets; no net over {LONG_NET:g} um")


def average(length, target):
    return float(length @ target / (length @ length))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layers", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--estimate", help="per-layer length of each net as the global-route estimate counts it")
    arguments = parser.parse_args()

    try:
        columns, routed = read_layers(arguments.layers)
        extracted = read_spef(arguments.spef)
        kit_layers, kit_wires = read_kit(arguments.kit)
        estimate = read_estimate(arguments.estimate) if arguments.estimate else None
    except (InputError, OSError) as error:
        print(f"fit_rc: FAIL {error}")
        return 1

    # NETS IN BOTH
    names = [name for name in routed if name in extracted]
    missing = len(routed) - len(names)
    print(f"fit_rc: {len(names)} routed nets matched in the SPEF, {missing} not found")
    if missing > 0.01 * len(routed) or not names:
        print(f"fit_rc: FAIL {missing} of {len(routed)} routed nets have no *D_NET")
        return 1
    metals = [layer for layer in SIGNAL_LAYERS if layer in columns]
    cuts = [column for column in columns if re.fullmatch(r"V\d+", column)]
    if not metals:
        print("fit_rc: FAIL no signal layer among the columns")
        return 1
    lengths = numpy.array([[routed[name][1][layer] for layer in metals] for name in names])
    vias = numpy.array([[routed[name][1][cut] for cut in cuts] for name in names])
    capacitance = numpy.array([extracted[name][0] for name in names])
    resistance = numpy.array([extracted[name][1] for name in names])
    clock = numpy.array([routed[name][0] == "CLOCK" for name in names])
    total = lengths.sum(axis=1)

    # PER-LAYER CAPACITANCE AND RESISTANCE
    layer_total = lengths.sum(axis=0)
    enough = [value >= max(FIT_LENGTH, FIT_SHARE * layer_total.sum()) for value in layer_total]
    via_total = vias.sum(axis=0)
    via_enough = [value >= 100 for value in via_total]
    kit_cap = {layer: kit_layers.get(layer, {}).get("capacitance", 0.0) for layer in metals}
    kit_res = {name: kit_layers.get(name, {}).get("resistance", 0.0) for name in metals + cuts}
    cap_values, cap_model, cap_kept = fit(lengths, capacitance, metals, kit_cap, enough)
    res_values, res_model, res_kept = fit(numpy.hstack([lengths, vias]), resistance, metals + cuts, kit_res,
                                          enough + via_enough)

    # CAPACITANCE AGAINST THE GLOBAL-ROUTE ESTIMATE
    # The global route takes other layers and lengths than the router, so
    # this fit is made on the lengths that the estimate itself counts. Only
    # signal nets over LONG_NET enter it. On shorter nets most of the
    # estimate's M2 is the stub from each pin to its gcell centre, and fitted
    # on them M2 came out low enough to make long M2 nets read 14% light.
    # Clock nets are left out because the tree's spaced rule is not in the
    # estimate.
    if estimate is not None:
        matched = numpy.array([name in estimate for name in names])
        print(f"fit_rc: {matched.sum()} nets matched in the global-route estimate, {(~matched).sum()} not found")
        if (~matched).sum() > 0.05 * len(names):
            print(f"fit_rc: FAIL {(~matched).sum()} of {len(names)} nets have no global-route estimate")
            return 1
        estimated = numpy.array([[estimate[name].get(layer, 0.0) for layer in metals]
                                 for name, found in zip(names, matched) if found])
        estimated_total = estimated.sum(axis=0)
        chosen = (total[matched] > LONG_NET) & ~clock[matched]
        chosen_total = estimated[chosen].sum(axis=0)
        estimated_enough = [value >= max(FIT_LENGTH, FIT_SHARE * chosen_total.sum()) for value in chosen_total]
        grt_values, _, grt_kept = fit(estimated[chosen], capacitance[matched][chosen], metals, kit_cap,
                                      estimated_enough)
        grt_model = estimated @ numpy.array([grt_values[layer] for layer in metals])
        print(f"fit_rc: capacitance on global-route length fitted on {chosen.sum()} signal nets over {LONG_NET:g} um")

    # RESISTANCE AGAINST THE GLOBAL-ROUTE ESTIMATE
    # The router lays 2.3 times the estimate's V2 vias and 3.3 times its V3,
    # while the estimate counts 1.8 V1 per pin. Resistance is therefore
    # fitted on the estimate's own lengths and vias, on the same nets as its
    # capacitance.
    if estimate is not None:
        absent = [cut for cut, count in zip(cuts, via_total) if count and cut not in estimate[names[0]]]
        if absent:
            print(f"fit_rc: FAIL the global-route estimate has no via count for {' '.join(absent)}")
            return 1
        estimated_vias = numpy.array([[estimate[name].get(cut, 0.0) for cut in cuts]
                                      for name, found in zip(names, matched) if found])
        estimated_via_total = estimated_vias.sum(axis=0)
        estimated_via_enough = [value >= 100 for value in estimated_vias[chosen].sum(axis=0)]
        counts = numpy.hstack([estimated, estimated_vias])
        grt_res_values, _, grt_res_kept = fit(counts[chosen], resistance[matched][chosen], metals + cuts, kit_res,
                                              estimated_enough + estimated_via_enough)
        grt_res_model = counts @ numpy.array([grt_res_values[name] for name in metals + cuts])

    # WIRE AVERAGES
    signal_cap = average(total[~clock], capacitance[~clock])
    signal_res = average(total[~clock], resistance[~clock])
    clock_cap = average(total[clock], capacitance[clock]) if total[clock].sum() > FIT_LENGTH else None
    clock_res = average(total[clock], resistance[clock]) if clock_cap is not None else None

    # REPORT
    print(f"fit_rc: routed length {total.sum():.0f} um, clock {total[clock].sum():.0f} um")
    heading = f"  {'layer':6} {'routed um':>10} {'C fF/um':>10}"
    if estimate is not None:
        heading += f" {'grt um':>10} {'C at grt':>10}"
    heading += f" {'kit C':>10} {'R kohm/um':>10}"
    if estimate is not None:
        heading += f" {'R at grt':>10}"
    print(heading + f" {'kit R':>10}")
    for index, layer in enumerate(metals):
        row = f"  {layer:6} {layer_total[index]:10.1f} {cap_values[layer]:10.4g}{'*' if layer in cap_kept else ' '}"
        if estimate is not None:
            row += f"{estimated_total[index]:10.1f} {grt_values[layer]:10.4g}{'*' if layer in grt_kept else ' '}"
        row += f"{kit_cap[layer]:10.4g} {res_values[layer]:10.4g}{'*' if layer in res_kept else ' '}"
        if estimate is not None:
            row += f"{grt_res_values[layer]:10.4g}{'*' if layer in grt_res_kept else ' '}"
        print(row + f"{kit_res[layer]:10.4g}")
    for index, cut in enumerate(cuts):
        if via_total[index]:
            row = f"  {cut:6} {int(via_total[index]):>10} vias"
            if estimate is not None:
                row += f"{int(estimated_via_total[index]):>11} vias{'':28}"
            else:
                row += f"{'':17}"
            row += f"{res_values[cut]:10.4g}{'*' if cut in res_kept else ' '}"
            if estimate is not None:
                row += f"{grt_res_values[cut]:10.4g}{'*' if cut in grt_res_kept else ' '}"
            print(row + f"{kit_res[cut]:10.4g}")
    print("  (* the kit's value, kept for too little wire or a negative fit)")
    for kind, cap, res in (("signal", signal_cap, signal_res), ("clock", clock_cap, clock_res)):
        if cap is not None:
            kit = kit_wires.get(kind, {})
            print(f"  {kind} average: {cap:.4g} fF/um, {res:.4g} kohm/um "
                  f"(kit {kit.get('capacitance', '-')} fF/um, {kit.get('resistance', '-')} kohm/um)")
    residuals("capacitance on routed length", capacitance, cap_model, total, "fF")
    if estimate is not None:
        residuals("capacitance on global-route length", capacitance[matched], grt_model, total[matched], "fF")
    residuals("resistance on routed length", resistance, res_model, total, "kohm")
    if estimate is not None:
        residuals("resistance on global-route length", resistance[matched], grt_res_model, total[matched], "kohm")
    residuals("signal average capacitance", capacitance[~clock], signal_cap * total[~clock], total[~clock], "fF")

    # WRITE
    written = grt_values if estimate is not None else cap_values
    written_res, written_kept = (grt_res_values, grt_res_kept) if estimate is not None else (res_values, res_kept)
    lines = [f"# Generated by scripts/fit_rc.py ({arguments.command}) from an OpenRCX extraction, do not edit.",
             "# Units are those of the Liberty: kohm and fF per um."]
    if estimate is not None:
        lines.append(f"# Fitted on the global-route lengths and vias of signal nets over {LONG_NET:g} um.")
    for layer in metals:
        lines.append(f"set_layer_rc -layer {layer} -resistance {written_res[layer]:.5E} "
                     f"-capacitance {max(written[layer], 1e-10):.5E}")
    for index, cut in enumerate(cuts):
        if via_total[index] and cut not in written_kept:
            lines.append(f"set_layer_rc -via {cut} -resistance {written_res[cut]:.5E}")
    lines.append(f"set_wire_rc -signal -resistance {signal_res:.5E} -capacitance {signal_cap:.5E}")
    if clock_cap is not None:
        lines.append(f"set_wire_rc -clock -resistance {clock_res:.5E} -capacitance {clock_cap:.5E}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"fit_rc: wrote {arguments.output}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
