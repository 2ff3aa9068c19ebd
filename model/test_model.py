#!/usr/bin/env python3
import argparse
import sys

import numpy

from sounder_model import (P_MATRIX, STATUS_NO_GROUPS, STATUS_OK, STATUS_OVERRUN, Packet, log_sixteenths,
                           station_sums, unpack_record)
from stimulus import Gaussian, Link, Stimulus, build_configuration, pack_tone, synthesize, unit_ranges

THRESHOLDS = (10, 18, 22, 30, 36, 40, 44, 52, 56, 62, 66, 72, 76)

failures = []


def check(name, got, expected):
    if got == expected:
        print(f"ok    {name}")
    else:
        print(f"FAIL  {name}: got {got}, expected {expected}")
        failures.append(name)


def test_log(broken):
    # values worked by hand from the leading one and the M table
    expected = {1: 0, 2: 16, 3: 25, 4: 32, 5: 37, 17: 65, 60: 95, 1000: 159, 1023: 159, 1024: 160,
                38400000: 403, 1 << 40: 640}
    if broken:
        expected[3] = 24
    for value, result in expected.items():
        check(f"L({value})", log_sixteenths(value), result)


def test_p_matrix():
    for symbols in (1, 2, 4):
        streams = symbols if symbols < 4 else 4
        for row in range(streams):
            for other in range(streams):
                dot = sum(P_MATRIX[row][column] * P_MATRIX[other][column] for column in range(symbols))
                if symbols == 1 or row == other:
                    check(f"P rows {row}.{other} over {symbols} symbols", dot, symbols)
                else:
                    check(f"P rows {row}.{other} over {symbols} symbols", dot, 0)


def flat_sounding(nudge):
    """One station on the 242-tone RU at tones 12 to 253 (60 whole groups), h = 100 on
    every chain, no noise; a second station without RU."""
    configuration = build_configuration(1, [(100, 1), (100, 1)], [(0, unit_ranges(242, 0))], THRESHOLDS)
    symbols = synthesize(configuration, {0: Link.flat(100 + 0j, streams=1)}, Gaussian(1))
    if nudge:
        symbols[0][12] = pack_tone([(102, 0), (100, 0), (100, 0), (100, 0)])
    stimulus = Stimulus(Gaussian(2))
    stimulus.packet(Packet.from_configuration(configuration).words())
    stimulus.symbols(symbols)
    stimulus.barrier()
    return stimulus.model


def test_flat_channel():
    model = flat_sounding(False)
    sounding = model.soundings[0]
    check("flat: whole groups", sounding.sums[0].groups, 60)
    check("flat: noise total", sounding.sums[0].noise, 0)
    check("flat: stream power", sounding.sums[0].power[0], 60 * 4 * 400 ** 2)
    first = unpack_record(model.records[0])
    check("flat: status", first["status"], STATUS_OK)
    check("flat: SNR", first["snr"], 255)
    check("flat: MCS", first["mcs"], 13)

    # rssi_l = L(38,400,000) - L(60) - 96 = 403 - 95 - 96 = 212, rssi = 212 x 385 >> 10 = 79
    check("flat: correction", first["correction"], 100 - 79)
    check("flat: first and last", (first["first"], first["last"]), (1, 0))

    # one tone 2 LSB off: A = 2, snr_l = 403 + 95 - 2 x 16 + 6 = 472, SNR = 177
    nudged = unpack_record(flat_sounding(True).records[0])
    check("nudged: SNR", nudged["snr"], 177)


def test_station_without_unit():
    second = unpack_record(flat_sounding(False).records[1])
    check("no RU: status", second["status"], STATUS_NO_GROUPS)
    check("no RU: MCS, SNR, correction", (second["mcs"], second["snr"], second["correction"]), (0, 0, 0))
    check("no RU: last", (second["first"], second["last"]), (0, 1))


def test_malformed_and_overrun():
    configuration = build_configuration(1, [(100, 1)], [(0, unit_ranges(106, 0, 0))], THRESHOLDS)
    links = {0: Link.flat(200 + 0j, sigma=5.0, streams=1)}
    stimulus = Stimulus(Gaussian(3))
    stimulus.packet(Packet.from_configuration(configuration, check_flip=1).words())
    stimulus.barrier()
    check("bad check word: record", stimulus.model.records, [0xC8000000])

    # a packet right after the last tone is dropped and flags the next sounding
    stimulus.sounding(configuration, links)
    stimulus.packet(Packet.from_configuration(configuration).words())
    stimulus.barrier()
    stimulus.sounding(configuration, links)
    stimulus.barrier()
    fields = [unpack_record(record) for record in stimulus.model.records]
    check("busy packet: statuses", [field["status"] for field in fields], [2, STATUS_OK, STATUS_OVERRUN])
    check("busy packet: numbers", [field["number"] for field in fields], [0, 1, 2])


def test_sums_against_numpy():
    """The sums of a noisy four-symbol sounding, recomputed with whole-array arithmetic."""
    random_source = Gaussian(4)
    allocation = [(0, unit_ranges(242, 0)), (1, unit_ranges(106, 1, 0)), (2, unit_ranges(26, 1, 4))]
    configuration = build_configuration(4, [(100, 4), (100, 2), (100, 1)], allocation, THRESHOLDS)
    links = {station: Link.multipath(random_source, 300, sigma=30.0) for station in range(3)}
    symbols = synthesize(configuration, links, random_source)
    sums, _ = station_sums(configuration, symbols)

    words = numpy.array([[[word >> (24 * chain + 12 * part) & 0xFFF for part in range(2) for chain in range(4)]
                          for word in symbol] for symbol in symbols], dtype=numpy.int64)
    tones = numpy.where(words >= 2048, words - 4096, words).reshape(4, 512, 4, 8)
    group_sum = tones.sum(axis=2)
    alternating = tones[:, :, 0] - tones[:, :, 1] + tones[:, :, 2] - tones[:, :, 3]
    estimate = numpy.einsum("qs,sgl->qgl", numpy.array(P_MATRIX), group_sum)
    owner = numpy.array([-1 if station is None else station for station in configuration.station_of_tone()])
    owner = owner.reshape(512, 4)
    whole = (owner == owner[:, :1]).all(axis=1) & (owner[:, 0] >= 0)
    for station in range(3):
        groups = whole & (owner[:, 0] == station)
        check(f"numpy: station {station} groups", sums[station].groups, int(groups.sum()))
        check(f"numpy: station {station} noise", sums[station].noise, int(numpy.abs(alternating[:, groups]).sum()))
        power = [int((estimate[stream][groups] ** 2).sum()) for stream in range(4)]
        check(f"numpy: station {station} powers", sums[station].power, power)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="expect a wrong L(3), to show that the test can fail")
    arguments = parser.parse_args()
    test_log(arguments.broken)
    test_p_matrix()
    test_flat_channel()
    test_station_without_unit()
    test_malformed_and_overrun()
    test_sums_against_numpy()
    if failures:
        print(f"MODEL TEST FAIL: {len(failures)} checks")
        return 1
    print("MODEL TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
