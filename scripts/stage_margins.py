#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

# Stage WNS sources, all in ps. ORFS writes its metrics in the timer's unit,
# which is the ps of the ASAP7 Liberty. The clock tree's metric in
# 4_1_cts.json is taken before the post-CTS repair hook, so the hook's own
# summary is read for that stage instead.
STAGES = {
    "placement": ("logs", "3_5_place_dp.json", "detailedplace__timing__setup__ws"),
    "clock_tree": ("reports", "4_cts_summary.rpt", "setup_wns_ss_ps"),
    "global_route": ("logs", "5_1_grt.json", "globalroute__timing__setup__ws"),
}
SIGNOFF_KEYS = ("setup_slack_func_SS_ns", "setup_slack_ns")

# Lines of the ECO report, each with the setup WNS at SS in ps. The before
# line is timed on the extraction of the routed database, ahead of any change.
ECO_BEFORE = re.compile(r"^before: setup WNS (\S+) ps")
ECO_AFTER = re.compile(r"^after, extracted again: setup WNS (\S+) ps")
ECO_NO_CHANGE = re.compile(r"^no change\b")


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Failure(f"{where} is not a number: {text!r}")
    if value != value or abs(value) > 1e5:
        raise Failure(f"{where} is out of range: {text!r}")
    return value


def read_margins(path):
    margins = {}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in STAGES:
            raise Failure(f"{path}:{count}: expected a stage of {', '.join(STAGES)} and a margin in ps")
        if fields[0] in margins:
            raise Failure(f"{path}:{count}: {fields[0]} is given twice")
        margins[fields[0]] = number(fields[1], f"{path}:{count}")
    missing = [stage for stage in STAGES if stage not in margins]
    if missing:
        raise Failure(f"{path}: no margin for {', '.join(missing)}")
    return margins


def stage_wns(folders, stage):
    kind, name, key = STAGES[stage]
    path = folders[kind] / name
    if not path.is_file():
        raise Failure(f"{stage}: {path} is missing")
    if name.endswith(".json"):
        metrics = json.loads(path.read_text())
        if key not in metrics:
            raise Failure(f"{stage}: {path} has no {key}")
        return number(metrics[key], f"{path} {key}"), f"{name} {key}"
    found = re.findall(rf"^{key}\s+(\S+)\s*$", path.read_text(), re.M)
    if len(found) != 1:
        raise Failure(f"{stage}: {path} has {len(found)} lines {key}")
    return number(found[0], f"{path} {key}"), f"{name} {key}"


def eco_wns(path):
    if not path.is_file():
        raise Failure(f"ECO report {path} is missing")
    lines = path.read_text().splitlines()
    before = [match[1] for match in map(ECO_BEFORE.match, lines) if match]
    after = [match[1] for match in map(ECO_AFTER.match, lines) if match]
    unchanged = [line for line in lines if ECO_NO_CHANGE.match(line)]
    if len(before) != 1:
        raise Failure(f"{path} has {len(before)} lines 'before: setup WNS <number> ps', expected 1")
    wns = number(before[0], f"{path} before")
    if after and unchanged:
        raise Failure(f"{path} has both an 'after, extracted again' and a 'no change' line")
    if unchanged:
        return wns, 0.0
    if len(after) != 1:
        raise Failure(f"{path} has {len(after)} lines 'after, extracted again: setup WNS <number> ps' "
                      "and no 'no change' line")
    return wns, number(after[0], f"{path} after") - wns


# Sign-off's WNS is after the ECO, so it is printed and not compared.
def signoff_wns(path):
    if not path.is_file():
        raise Failure(f"sign-off report {path} is missing")
    figures = json.loads(path.read_text()).get("figures", {})
    for key in SIGNOFF_KEYS:
        if key in figures:
            return 1000.0 * number(figures[key], f"{path} {key}"), f"{path.name} {key}"
    raise Failure(f"{path} has none of {', '.join(SIGNOFF_KEYS)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margins", type=pathlib.Path, default="flow/margins.txt")
    parser.add_argument("--logs", type=pathlib.Path, default="build/flow/logs/asap7/sounder/base")
    parser.add_argument("--reports", type=pathlib.Path, default="build/flow/reports/asap7/sounder/base")
    parser.add_argument("--eco", type=pathlib.Path, required=True, help="5_4_eco.rpt")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="sign-off report.json")
    arguments = parser.parse_args()

    failures = 0
    try:
        margins = read_margins(arguments.margins)
        extracted, gain = eco_wns(arguments.eco)
        final, source = signoff_wns(arguments.signoff)
    except (Failure, OSError, ValueError) as failure:
        print(f"stage_margins: FAIL {failure}")
        return 1
    print(f"stage_margins: extracted WNS before the ECO {extracted:.1f} ps, ECO gain {gain:+.1f} ps "
          f"({arguments.eco.name})")
    print(f"stage_margins: sign-off WNS after the ECO {final:.1f} ps ({source}), not compared")
    print("stage_margins: stage          WNS ps  margin ps  WNS - margin")
    folders = {"logs": arguments.logs, "reports": arguments.reports}
    for stage in STAGES:
        try:
            wns, source = stage_wns(folders, stage)
        except Failure as failure:
            print(f"stage_margins: FAIL {failure}")
            failures += 1
            continue
        bound = wns - margins[stage]
        print(f"stage_margins: {stage:<13} {wns:7.1f} {margins[stage]:10.1f} {bound:13.1f}   ({source})")
        if bound > extracted:
            print(f"stage_margins: FAIL {stage} WNS {wns:.1f} ps less its margin {margins[stage]:.1f} ps "
                  f"exceeds the extracted WNS before the ECO {extracted:.1f} ps by {bound - extracted:.1f} ps")
            failures += 1
    if failures:
        print(f"stage_margins: {failures} failures")
        return 1
    print("stage_margins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
