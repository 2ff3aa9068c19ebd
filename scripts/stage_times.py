"""Wall-clock time and peak memory of each flow stage, from the ORFS logs of a run."""
import re
import sys
from pathlib import Path

STAGES = [
    ("synthesis", ["1_1_yosys_canonicalize", "1_2_yosys", "1_synth"]),
    ("floorplan", ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn"]),
    ("placement", ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp"]),
    ("clock tree", ["4_1_cts"]),
    ("global route", ["5_1_grt"]),
    ("detailed route", ["5_2_route", "5_3_fillcell"]),
    ("ECO", ["5_4_eco_extract", "5_4_eco_choose", "5_4_eco"]),
    ("final", ["6_1_fill", "6_1_merge", "6_report"]),
]

ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\. "
                     r"CPU time: user ([\d.]+) sys ([\d.]+) .*Peak memory: (\d+)KB\.")


def read_log(path):
    for line in path.read_text(errors="replace").splitlines():
        match = ELAPSED.match(line)
        if match:
            hours, minutes, seconds, user, system, peak = match.groups()
            if hours is None:
                wall = int(minutes) * 60 + float(seconds)
            else:
                wall = int(hours) * 3600 + int(minutes) * 60 + float(seconds)
            return wall, float(user) + float(system), int(peak) / 1024
    raise SystemExit(f"stage_times: FAIL no elapsed-time line in {path}")


def threads(path):
    found = re.findall(r"Using (\d+) thread\(s\)", path.read_text(errors="replace"))
    return max(int(count) for count in found) if found else None


def clock(seconds):
    seconds = round(seconds)
    hours, rest = divmod(seconds, 3600)
    minutes, seconds = divmod(rest, 60)
    if hours:
        return f"{hours} h {minutes:02d} min"
    return f"{minutes} min {seconds:02d} s"


def main():
    if sys.argv[1:] == ["--steps"]:
        print(" ".join(step for _, steps in STAGES for step in steps))
        return
    if len(sys.argv) != 2:
        raise SystemExit("usage: stage_times.py LOG_DIR | --steps")
    log_dir = Path(sys.argv[1])
    total = 0.0
    thread_counts = set()
    print(f"{'Stage':16s}{'Time':>16s}{'CPU/wall':>10s}{'Peak memory':>14s}")
    for stage, steps in STAGES:
        wall = cpu = peak = 0.0
        for step in steps:
            path = log_dir / f"{step}.log"
            if not path.is_file():
                raise SystemExit(f"stage_times: FAIL {path} is missing")
            step_wall, step_cpu, step_peak = read_log(path)
            wall += step_wall
            cpu += step_cpu
            peak = max(peak, step_peak)
            count = threads(path)
            if count:
                thread_counts.add(count)
        total += wall
        print(f"{stage:16s}{clock(wall):>16s}{cpu / wall:>10.1f}{peak:>11,.0f} MB")
    print(f"{'total':16s}{clock(total):>16s}")
    print(f"threads: {', '.join(str(count) for count in sorted(thread_counts)) or 'not in the logs'}")


if __name__ == "__main__":
    main()
