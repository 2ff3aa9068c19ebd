#!/usr/bin/env python3
import argparse
import os
import pathlib
import statistics
import subprocess
import sys

ENDPOINTS = 200       # worst setup endpoints at the slow corner
SLACK_WINDOW = 25.0   # ps
NET_LENGTH = 20.0     # um, routed
CAP_WINDOW = 0.10     # of the extracted wire capacitance
CAP_SHARE = 95.0      # percent of those nets
SESSION_LIMIT = 3600  # s

SCRIPT = pathlib.Path(__file__).resolve().parent / "correlation.tcl"


class InputError(Exception):
    pass


def session(stage, arguments, output, log):
    environment = dict(os.environ, STAGE=stage, OUTPUT=str(output), SDC=arguments.sdc,
                       LIBERTY=" ".join(arguments.liberty))
    if stage == "grt":
        environment.update(DB=arguments.grt_db, RC_FILES=" ".join(arguments.rc))
    else:
        environment.update(DB=arguments.routed_db, SPEF=arguments.spef)
    output.unlink(missing_ok=True)
    handle = open(log, "w")
    command = ["openroad", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    return subprocess.Popen(command, env=environment, stdout=handle, stderr=subprocess.STDOUT), handle


def read_table(path):
    endpoints, nets, instances = {}, {}, set()
    scale = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "units" and len(fields) == 2:
                    scale = float(fields[1]) / 1e-12
                elif fields[0] == "endpoint" and len(fields) == 3:
                    endpoints[fields[1]] = float(fields[2]) * scale
                elif fields[0] == "net" and len(fields) == 3:
                    nets[fields[1]] = float(fields[2])
                elif fields[0] == "instance" and len(fields) == 2:
                    instances.add(fields[1])
                else:
                    raise ValueError
            except (ValueError, TypeError):
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not endpoints or not nets:
        raise InputError(f"{path}: no endpoints or no nets")
    return endpoints, nets, instances


def read_lengths(path):
    lengths = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        metals = [index for index, name in enumerate(header) if name.startswith("M")]
        if header[:2] != ["net", "type"] or not metals:
            raise InputError(f"{path}: header is not 'net type LAYER...'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                lengths[fields[0].replace("\\", "")] = sum(float(fields[index]) for index in metals)
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grt-db", required=True)
    parser.add_argument("--routed-db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lengths", required=True, help="net_layers.tsv of the routed database")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--rc", required=True, nargs="+", help="Tcl files with set_layer_rc, sourced in order")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.grt_db, arguments.routed_db, arguments.spef, arguments.lengths, arguments.sdc,
                 *arguments.liberty, *arguments.rc]:
        if not os.path.isfile(path):
            print(f"correlation: FAIL missing input {path}")
            return 1

    # TWO SESSIONS
    # The global-route and routed databases are timed in separate sessions,
    # each at the slow corner only.
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    runs = {stage: session(stage, arguments, out / f"{stage}.tsv", out / f"{stage}.log") for stage in ("grt", "routed")}
    failed = False
    for stage, (process, handle) in runs.items():
        try:
            status = process.wait(timeout=SESSION_LIMIT)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "time-out"
        handle.close()
        if status != 0:
            print(f"correlation: FAIL {stage} session ended with {status}, see {out / stage}.log")
            failed = True
    if failed:
        return 1
    try:
        grt_slack, grt_cap, grt_cells = read_table(out / "grt.tsv")
        routed_slack, routed_cap, routed_cells = read_table(out / "routed.tsv")
        lengths = read_lengths(arguments.lengths)
    except (InputError, OSError) as error:
        print(f"correlation: FAIL {error}")
        return 1
    print(f"correlation: instances {len(grt_cells)} at global route, {len(routed_cells)} routed, "
          f"{len(routed_cells - grt_cells)} only routed, {len(grt_cells - routed_cells)} only at global route")

    # WORST SETUP ENDPOINTS
    worst = sorted(routed_slack, key=routed_slack.get)[:ENDPOINTS]
    matched = [pin for pin in worst if pin in grt_slack]
    unmatched = len(worst) - len(matched)
    differences = {pin: grt_slack[pin] - routed_slack[pin] for pin in matched}
    inside = sum(abs(value) <= SLACK_WINDOW for value in differences.values())
    print(f"correlation: {len(worst)} worst setup endpoints, extracted slack {routed_slack[worst[0]]:.1f} to "
          f"{routed_slack[worst[-1]]:.1f} ps, {unmatched} not found at global route")
    endpoint_pass = bool(matched) and inside == len(worst)
    if matched:
        largest = max(differences, key=lambda pin: abs(differences[pin]))
        print(f"correlation: endpoint slack within {SLACK_WINDOW:g} ps: {inside} of {len(worst)}, "
              f"mean difference {statistics.mean(differences.values()):+.1f} ps (global route minus extracted), "
              f"largest {differences[largest]:+.1f} ps at {largest}")
    for pin in sorted(differences, key=lambda pin: -abs(differences[pin]))[:5]:
        if abs(differences[pin]) > SLACK_WINDOW:
            print(f"  {pin}: global route {grt_slack[pin]:.1f} ps, extracted {routed_slack[pin]:.1f} ps")

    # NET CAPACITANCE
    long_nets = [net for net in routed_cap if lengths.get(net.replace("\\", ""), 0.0) > NET_LENGTH]
    pairs = [(grt_cap[net], routed_cap[net]) for net in long_nets if net in grt_cap and routed_cap[net] > 0]
    close = sum(abs(grt - routed) <= CAP_WINDOW * routed for grt, routed in pairs)
    share = 100.0 * close / len(pairs) if pairs else 0.0
    print(f"correlation: {len(long_nets)} nets over {NET_LENGTH:g} um, {len(long_nets) - len(pairs)} not found "
          f"at global route")
    if pairs:
        ratios = sorted(grt / routed for grt, routed in pairs)
        print(f"correlation: net capacitance within {100 * CAP_WINDOW:g}%: {close} of {len(pairs)} ({share:.1f}%), "
              f"global route over extracted median {statistics.median(ratios):.3f}, "
              f"5th to 95th percentile {ratios[len(ratios) // 20]:.3f} to {ratios[-1 - len(ratios) // 20]:.3f}")
    cap_pass = bool(pairs) and share >= CAP_SHARE

    # RESULT
    if not endpoint_pass:
        print(f"correlation: FAIL endpoint slack: {inside} of {len(worst)} within {SLACK_WINDOW:g} ps")
    if not cap_pass:
        print(f"correlation: FAIL net capacitance: {share:.1f}% within {100 * CAP_WINDOW:g}%, "
              f"at least {CAP_SHARE:g}% needed")
    if endpoint_pass and cap_pass:
        print("correlation: PASS")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
