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
SIGNOFF_KEYS = ("setup_slack_func_slow_ns", "setup_slack_ns")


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


# A sign-off report.json gives the slack in ns, our own STA log in ps.
def extracted_wns(path):
    if not path.is_file():
        raise Failure(f"extracted timing {path} is missing")
    if path.suffix == ".json":
        figures = json.loads(path.read_text()).get("figures", {})
        for key in SIGNOFF_KEYS:
            if key in figures:
                return 1000.0 * number(figures[key], f"{path} {key}"), f"{path} {key}"
        raise Failure(f"{path} has none of {', '.join(SIGNOFF_KEYS)}")
    text = path.read_text()
    if not re.search(r"^clock_skew: .*corner slow .*SPEF", text, re.M):
        raise Failure(f"{path} is not a slow-corner run on extracted parasitics")
    found = re.findall(r"^clock_skew: slow worst setup slack (\S+) ps", text, re.M)
    if len(found) != 1:
        raise Failure(f"{path} has {len(found)} slow-corner setup slack lines")
    return number(found[0], str(path)), str(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margins", type=pathlib.Path, default="flow/margins.txt")
    parser.add_argument("--logs", type=pathlib.Path, default="build/flow/logs/asap7/sounder/base")
    parser.add_argument("--reports", type=pathlib.Path, default="build/flow/reports/asap7/sounder/base")
    parser.add_argument("--extracted", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    failures = 0
    try:
        margins = read_margins(arguments.margins)
        extracted, source = extracted_wns(arguments.extracted)
    except Failure as failure:
        print(f"stage_margins: FAIL {failure}")
        return 1
    print(f"stage_margins: extracted WNS {extracted:.1f} ps from {source}")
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
                  f"exceeds the extracted WNS {extracted:.1f} ps by {bound - extracted:.1f} ps")
            failures += 1
    if failures:
        print(f"stage_margins: {failures} failures")
        return 1
    print("stage_margins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
