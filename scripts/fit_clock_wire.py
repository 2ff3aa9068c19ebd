#!/usr/bin/env python3
"""Fit the tree stage's clock wire and slew target on a routed run.

Reads the routed slew of every clock pin at the typical corner (a pin table
of scripts/clock_slew.tcl) and the tree stage's estimate of the same pins for
each candidate wire (pin tables of scripts/cts_slew.tcl), and prints the
candidate whose estimate follows the routed slews best, with the highest
estimate below which every pin routed under the sign-off limit less the
run-to-run margin.
"""
import argparse
import math
import re
import sys


def read_routed(path):
    slews = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "pin" not in header or "slew_ps" not in header:
            raise ValueError(f"{path}: no pin and slew_ps columns")
        pin_column = header.index("pin")
        slew_column = header.index("slew_ps")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                slews[fields[pin_column]] = float(fields[slew_column])
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: unreadable line")
    return slews


def read_estimate(path):
    slews = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: unreadable line")
            slews[fields[1]] = float(fields[2])
    return slews


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="routed pin table at the typical corner")
    parser.add_argument("--estimate", nargs="+", required=True,
                        help="estimate pin tables named pins_RES_CAP.txt (kohm/um, fF/um)")
    parser.add_argument("--limit", type=float, default=60.0, help="sign-off clock-pin slew, ps")
    parser.add_argument("--margin", type=float, default=5.0, help="spread between runs, ps")
    parser.add_argument("--floor", type=float, default=30.0, help="routed slew from which pins are fitted, ps")
    arguments = parser.parse_args()

    try:
        routed = read_routed(arguments.routed)
        candidates = []
        for path in arguments.estimate:
            match = re.search(r"pins_([\d.]+)_([\d.]+)\.txt$", path)
            if not match:
                raise ValueError(f"{path}: name gives no wire values")
            candidates.append((float(match.group(1)), float(match.group(2)), read_estimate(path)))
    except (OSError, ValueError) as error:
        print(f"fit_clock_wire: FAIL {error}")
        return 1

    # PINS IN BOTH
    best = None
    for resistance, capacitance, estimate in candidates:
        names = [name for name in routed if name in estimate]
        if len(names) < 0.99 * len(routed):
            print(f"fit_clock_wire: FAIL {len(routed) - len(names)} routed pins have no estimate "
                  f"({resistance}, {capacitance})")
            return 1
        fitted = [name for name in names if routed[name] >= arguments.floor]
        if not fitted:
            print(f"fit_clock_wire: FAIL no routed pin at or over {arguments.floor} ps")
            return 1
        errors = [estimate[name] - routed[name] for name in fitted]
        rms = math.sqrt(sum(error * error for error in errors) / len(errors))
        under = max(routed[name] - estimate[name] for name in fitted)
        print(f"fit_clock_wire: {resistance:.3f} kohm/um {capacitance:.3f} fF/um: {len(fitted)} pins over "
              f"{arguments.floor:g} ps routed, mean error {sum(errors) / len(errors):+.1f} ps, rms {rms:.1f} ps, "
              f"worst under-estimate {under:.1f} ps")
        if best is None or rms < best[0]:
            best = (rms, resistance, capacitance, estimate, fitted, under)

    # TARGET
    # The highest estimate at which no pin estimated at or below it routed
    # over the limit less the margin.
    rms, resistance, capacitance, estimate, fitted, under = best
    ceiling = arguments.limit - arguments.margin
    pairs = sorted((estimate[name], routed[name]) for name in routed if name in estimate)
    target = 0.0
    highest = 0.0
    for estimated, actual in pairs:
        highest = max(highest, actual)
        if highest > ceiling:
            break
        target = estimated
    worst = sorted(fitted, key=lambda name: routed[name] - estimate[name], reverse=True)[:10]
    print(f"fit_clock_wire: best {resistance:.3f} kohm/um and {capacitance:.3f} fF/um (rms {rms:.1f} ps)")
    for name in worst:
        print(f"fit_clock_wire:   {name} routed {routed[name]:.1f} ps, estimate {estimate[name]:.1f} ps")
    print(f"fit_clock_wire: target {target:.1f} ps at the typical corner, the highest estimate below which "
          f"every pin routed at {ceiling:g} ps or less ({arguments.limit:g} less {arguments.margin:g})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
