#!/usr/bin/env python3
import sys
from dataclasses import dataclass, field

# CONSTANTS
STATIONS = 14
SYMBOL_TONES = 2048
GROUPS = 512
CHAINS = 4
STREAMS = 4
PACKET_CODE = 0x5A
WORD_MASK = (1 << 48) - 1

P_MATRIX = (
    (1, -1, 1, 1),
    (1, 1, -1, 1),
    (1, 1, 1, -1),
    (-1, 1, 1, 1),
)
SYMBOLS_OF_CODE = {0: 1, 1: 2, 2: 4}
CODE_OF_SYMBOLS = {1: 0, 2: 1, 4: 2}
MANTISSA = (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15)

STATUS_OK = 0
STATUS_NO_GROUPS = 1
STATUS_MALFORMED = 2
STATUS_OVERRUN = 3
STATUS_NAMES = ("ok", "no groups", "malformed", "overrun")

ESTIMATE_MAX = 32756
ESTIMATE_MIN = -32764

# A packet that lands on the tone bus later than this after a sounding's last
# tone may meet the sounder busy or idle, depending on the record port.
SURELY_BUSY_CYCLES = 100


class ModelError(Exception):
    pass


# LOG DOMAIN
def log_sixteenths(x):
    if x < 1:
        raise ModelError(f"L({x}) is undefined")
    exponent = x.bit_length() - 1
    fraction = ((x << 4) >> exponent) & 15
    return 16 * exponent + MANTISSA[fraction]


def half_db(value_l):
    return (value_l * 385) >> 10


def clamp(value, low, high):
    return max(low, min(high, value))


# CONFIGURATION
@dataclass
class Station:
    target: int
    streams: int


@dataclass
class ResourceUnit:
    first: int
    last: int
    station: int


@dataclass
class Configuration:
    symbols: int
    stations: list
    units: list
    thresholds: list                         # thr[m] of MCS m = 1 to 13

    def station_of_tone(self):
        owner = [None] * SYMBOL_TONES
        for unit in self.units:
            for tone in range(unit.first, unit.last + 1):
                owner[tone] = unit.station
        return owner


@dataclass
class Packet:
    """Raw packet fields, so that malformed packets can be written too."""
    code: int = PACKET_CODE
    symbols_code: int = 0
    station_count: int = 0
    unit_count: int = 0
    stations: list = field(default_factory=list)        # (target, streams)
    units: list = field(default_factory=list)           # (first, last, station)
    thresholds: list = field(default_factory=lambda: [0] * 13)
    filler: list = None                                 # ignored bits per word
    check_flip: int = 0

    @classmethod
    def from_configuration(cls, configuration, **changes):
        packet = cls(
            symbols_code=CODE_OF_SYMBOLS[configuration.symbols],
            station_count=len(configuration.stations),
            unit_count=len(configuration.units),
            stations=[(s.target, s.streams) for s in configuration.stations],
            units=[(u.first, u.last, u.station) for u in configuration.units],
            thresholds=list(configuration.thresholds),
        )
        for name, value in changes.items():
            setattr(packet, name, value)
        return packet

    def words(self):
        body = [(self.code & 0xFF) << 40
                | (self.symbols_code & 3) << 38
                | (self.station_count & 31) << 33
                | (self.unit_count & 63) << 27]
        for target, streams in self.stations:
            body.append((target & 0xFF) << 40 | (streams & 7) << 37)
        for first, last, station in self.units:
            body.append((first & 0x7FF) << 37 | (last & 0x7FF) << 26 | (station & 31) << 21)
        for index in range(3):
            word = 0
            for slot in range(6):
                mcs = 6 * index + slot + 1
                if mcs <= 13:
                    word |= (self.thresholds[mcs - 1] & 0xFF) << (8 * slot)
            body.append(word)

        # ignored fields, filled with whatever the caller gave
        ignored = [(1 << 27) - 1] + [(1 << 37) - 1] * len(self.stations) \
            + [(1 << 21) - 1] * len(self.units) + [0, 0, WORD_MASK ^ 0xFF]
        if self.filler is not None:
            body = [word | (fill & mask) for word, fill, mask in zip(body, self.filler, ignored)]

        check = 0
        for word in body:
            check ^= word
        return body + [check ^ self.check_flip]


def decode_packet(words, stations=STATIONS):
    """Returns (configuration, None) or (None, list of reasons)."""
    header = words[0]
    code = header >> 40 & 0xFF
    symbols_code = header >> 38 & 3
    station_count = header >> 33 & 31
    unit_count = header >> 27 & 63
    reasons = []

    if code != PACKET_CODE:
        reasons.append("packet code")
    if symbols_code == 3:
        reasons.append("N_LTF code 3")
    if station_count == 0 or station_count > stations:
        reasons.append("station count")
    if unit_count == 0 or unit_count > 2 * stations:
        reasons.append("RU count")
    symbols = SYMBOLS_OF_CODE.get(symbols_code, 0)

    station_list = []
    for word in words[1:1 + station_count]:
        station = Station(target=word >> 40 & 0xFF, streams=word >> 37 & 7)
        if station.streams == 0 or station.streams > symbols:
            reasons.append("stream count")
        station_list.append(station)

    units = []
    previous_last = None
    for word in words[1 + station_count:1 + station_count + unit_count]:
        unit = ResourceUnit(first=word >> 37 & 0x7FF, last=word >> 26 & 0x7FF, station=word >> 21 & 31)
        if unit.last - unit.first < 25:
            reasons.append("RU size")
        if unit.station >= station_count:
            reasons.append("RU station")
        if previous_last is not None and unit.first <= previous_last:
            reasons.append("RU order")
        previous_last = unit.last
        units.append(unit)

    threshold_words = words[1 + station_count + unit_count:4 + station_count + unit_count]
    thresholds = []
    for mcs in range(1, 14):
        thresholds.append(threshold_words[(mcs - 1) // 6] >> (8 * ((mcs - 1) % 6)) & 0xFF)

    check = 0
    for word in words[:-1]:
        check ^= word
    if check != words[-1]:
        reasons.append("check word")

    if reasons:
        return None, reasons
    return Configuration(symbols, station_list, units, thresholds), None


# MEASUREMENT
@dataclass
class StationSums:
    groups: int = 0
    noise: int = 0
    power: list = field(default_factory=lambda: [0] * STREAMS)


def lane_values(data, chain):
    lane = data >> (24 * chain) & 0xFFFFFF
    in_phase = lane & 0xFFF
    quadrature = lane >> 12 & 0xFFF
    return in_phase - ((in_phase & 0x800) << 1), quadrature - ((quadrature & 0x800) << 1)


def station_sums(configuration, symbols):
    """symbols: N_LTF lists of 2,048 tone words (96-bit tone_data values)."""
    owner = configuration.station_of_tone()
    sums = [StationSums() for _ in configuration.stations]
    extremes = [0, 0]

    # tones split once into (I, Q) per chain
    split = [[[lane_values(word, chain) for chain in range(CHAINS)] for word in symbol] for symbol in symbols]

    for group in range(GROUPS):
        tones = range(4 * group, 4 * group + 4)
        station = owner[4 * group]
        if station is None or any(owner[tone] != station for tone in tones):
            continue
        context = sums[station]
        context.groups += 1

        for chain in range(CHAINS):
            estimate = [[0, 0] for _ in range(STREAMS)]
            for symbol_index, symbol in enumerate(split):
                t0, t1, t2, t3 = (symbol[tone][chain] for tone in tones)
                for part in range(2):
                    group_sum = t0[part] + t1[part] + t2[part] + t3[part]
                    alternating = t0[part] - t1[part] + t2[part] - t3[part]
                    context.noise += abs(alternating)
                    for stream in range(STREAMS):
                        estimate[stream][part] += P_MATRIX[stream][symbol_index] * group_sum

            for stream in range(STREAMS):
                for part in range(2):
                    value = estimate[stream][part]
                    if not ESTIMATE_MIN <= value <= ESTIMATE_MAX:
                        raise ModelError(f"estimate {value} outside 16 bits")
                    extremes[0] = max(extremes[0], value)
                    extremes[1] = min(extremes[1], value)
                context.power[stream] += estimate[stream][0] ** 2 + estimate[stream][1] ** 2
    return sums, extremes


@dataclass
class Result:
    station: int
    status: int
    mcs: int = 0
    snr: int = 0
    correction: int = 0
    snr_l: int = None
    rssi_l: int = None


def station_result(index, sums, station, symbols, thresholds, overrun):
    status = STATUS_OVERRUN if overrun else STATUS_OK
    if sums.groups == 0:
        return Result(index, status if overrun else STATUS_NO_GROUPS)
    signal = sum(sums.power[:station.streams])
    noise = sums.noise
    result = Result(index, status)

    # snr
    # S = 0 is tested ahead of A = 0. No case has both, because the outcome for
    # both zero is not fixed by the interface.
    if signal == 0:
        result.snr = 0
    elif noise == 0:
        result.snr = 255
    else:
        result.snr_l = (log_sixteenths(signal) + log_sixteenths(sums.groups) - 2 * log_sixteenths(noise)
                        - log_sixteenths(station.streams) + 6)
        result.snr = clamp(half_db(result.snr_l), 0, 255)

    # correction
    if signal == 0:
        result.correction = 255
    else:
        result.rssi_l = (log_sixteenths(signal) - log_sixteenths(station.streams) - log_sixteenths(sums.groups)
                         - 2 * log_sixteenths(symbols) - 96)
        result.correction = clamp(station.target - half_db(result.rssi_l), -256, 255)

    # mcs
    for mcs in range(13, 0, -1):
        if result.snr >= thresholds[mcs - 1]:
            result.mcs = mcs
            break
    return result


def pack_record(result, number, first, last):
    return (last << 31 | first << 30 | (number & 3) << 28 | result.status << 26 | result.station << 21
            | result.mcs << 17 | result.snr << 9 | (result.correction & 0x1FF))


def unpack_record(record):
    correction = record & 0x1FF
    return {
        "last": record >> 31 & 1,
        "first": record >> 30 & 1,
        "number": record >> 28 & 3,
        "status": record >> 26 & 3,
        "station": record >> 21 & 31,
        "mcs": record >> 17 & 15,
        "snr": record >> 9 & 0xFF,
        "correction": correction - ((correction & 0x100) << 1),
    }


def sounding_results(configuration, symbols, overrun):
    sums, extremes = station_sums(configuration, symbols)
    results = [station_result(index, sums[index], station, configuration.symbols, configuration.thresholds, overrun)
               for index, station in enumerate(configuration.stations)]
    return results, sums, extremes


# TONE BUS STATE MACHINE
@dataclass
class Sounding:
    """What the model saw of one sounding or malformed packet, for reports."""
    number: int
    malformed: bool
    reasons: list = None
    configuration: Configuration = None
    overrun: bool = False
    results: list = None
    sums: list = None
    extremes: list = None
    records: list = None


class Sounder:
    def __init__(self, stations=STATIONS):
        self.stations = stations
        self.records = []
        self.soundings = []
        self.number = 0
        self.overrun = False
        self.state = "idle"
        self.quiet = True
        self.cycle = 0
        self.last_tone_cycle = None
        self.packet = []
        self.packet_length = None
        self.configuration = None
        self.symbols = []
        self.tone_count = 0
        self.pending_mark = None
        self.marked_symbols = []
        self.latency_marks = 0
        self.symbol_marks = 0
        self.events = []

    def note(self, text):
        self.events.append((self.cycle, text))

    def set_overrun(self, reason):
        text = f"overrun: {reason}"
        if not self.overrun or self.events[-1][1] != text:
            self.note(text)
        self.overrun = True

    # records
    def emit(self, sounding, results):
        sounding.records = []
        for position, result in enumerate(results):
            record = pack_record(result, self.number, int(position == 0), int(position == len(results) - 1))
            sounding.records.append(record)
        self.records.extend(sounding.records)
        self.soundings.append(sounding)
        self.number = (self.number + 1) & 3

    def reject(self, reasons):
        self.note(f"malformed: {', '.join(reasons)}")
        sounding = Sounding(self.number, True, reasons=reasons)
        self.emit(sounding, [Result(0, STATUS_MALFORMED)])
        self.state = "reject"

    def accept(self):
        configuration, reasons = decode_packet(self.packet, self.stations)
        if configuration is None:
            self.reject(reasons)
            return
        self.configuration = configuration
        self.state = "armed"
        self.note("armed")

    def complete(self):
        overrun = self.overrun
        self.overrun = False
        results, sums, extremes = sounding_results(self.configuration, self.symbols, overrun)
        sounding = Sounding(self.number, False, configuration=self.configuration, overrun=overrun,
                            results=results, sums=sums, extremes=extremes)
        self.emit(sounding, results)
        self.note("sounding complete, overrun taken" if overrun else "sounding complete")
        self.marked_symbols = []
        self.state = "busy"
        self.last_tone_cycle = self.cycle

    def abandon(self, reason):
        self.note(f"abandoned: {reason}")
        if self.marked_symbols:
            raise ModelError("a marked symbol belongs to an abandoned sounding")
        self.set_overrun("abandoned sounding")

    def start_packet(self, word):
        # The length comes from the header even when its fields are malformed,
        # and the verdict waits for the check word.
        self.packet = [word]
        self.packet_length = (word >> 33 & 31) + (word >> 27 & 63) + 5
        self.state = "parse"

    # one clk cycle on the tone bus
    def word(self, valid, first, config, data):
        self.cycle += 1
        mark = self.pending_mark
        self.pending_mark = None
        if not valid:
            if mark is not None:
                raise ModelError(f"mark {mark} on a cycle without a word")
            return
        kind = ("T", "F", "C", "P")[config << 1 | first]
        payload = data >> 24 & WORD_MASK
        taken_first = False

        if self.state == "busy" and self.cycle - self.last_tone_cycle > SURELY_BUSY_CYCLES:
            self.state = "busy or idle"

        if kind == "C":
            if self.state == "parse":
                self.packet.append(payload)
                if len(self.packet) == self.packet_length:
                    self.accept()

        elif self.state == "idle":
            if kind == "P":
                self.start_packet(payload)
            elif not self.quiet:
                self.set_overrun("tone while idle")

        elif self.state == "parse":
            self.reject([f"cut short by {kind}"])
            if kind == "P":
                self.set_overrun("packet dropped after a cut")

        elif self.state == "armed":
            if kind == "P":
                self.abandon("packet while armed")
                self.start_packet(payload)
            elif kind == "F":
                self.state = "receive"
                self.symbols = [[data]]
                self.tone_count = 1
                taken_first = True

        elif self.state == "receive":
            complete_symbol = self.tone_count == SYMBOL_TONES
            if kind == "P":
                self.abandon("packet while receiving")
                self.start_packet(payload)
            elif kind == "F" and complete_symbol:
                self.symbols.append([data])
                self.tone_count = 1
                taken_first = True
            elif kind == "F":
                self.abandon("symbol cut short")
                self.state = "idle"
                self.quiet = True
            elif not complete_symbol:
                self.symbols[-1].append(data)
                self.tone_count += 1
                if self.tone_count == SYMBOL_TONES:
                    self.symbol_end()
                    if len(self.symbols) == self.configuration.symbols:
                        self.complete()
                        if mark == 1:
                            self.latency_marks += 1
                            mark = None

        elif self.state == "busy":
            self.set_overrun(f"{kind} word while busy")

        elif self.state == "busy or idle":
            if kind == "P":
                raise ModelError(f"P word at cycle {self.cycle} may meet busy or idle")
            self.set_overrun(f"{kind} word while busy or idle")

        elif self.state == "reject":
            if kind == "P":
                raise ModelError(f"P word at cycle {self.cycle} may meet reject or idle")

        previous = self.marked_symbols[-1] if self.marked_symbols else None
        if taken_first and previous is not None and previous["end"] is not None and not previous["followed"]:
            if self.cycle != previous["end"] + 1:
                raise ModelError(f"F word at cycle {self.cycle} does not follow its marked symbol")
            previous["followed"] = True
        if mark == 2:
            if not taken_first:
                raise ModelError(f"mark 2 at cycle {self.cycle} is not on a symbol's F word")
            self.symbol_marks += 1
            self.marked_symbols.append({"start": self.cycle, "end": None, "followed": False})
        elif mark is not None:
            raise ModelError(f"mark {mark} at cycle {self.cycle} does not fit its word")

    def symbol_end(self):
        marked = self.marked_symbols[-1] if self.marked_symbols else None
        if marked is not None and marked["end"] is None:
            if self.cycle - marked["start"] != SYMBOL_TONES - 1:
                raise ModelError(f"marked symbol at cycle {marked['start']} is not back to back")
            marked["end"] = self.cycle

    def idle(self, cycles):
        if self.pending_mark is not None:
            raise ModelError("mark before idle cycles")
        self.cycle += cycles

    def barrier(self, count):
        if count != len(self.records):
            raise ModelError(f"barrier for {count} records, but {len(self.records)} are expected")
        if self.state in ("parse", "armed", "receive"):
            raise ModelError(f"barrier in state {self.state}")
        if self.state in ("busy", "busy or idle"):
            self.state = "idle"
            self.quiet = False
        elif self.state == "reject":
            self.state = "idle"
            self.quiet = True
        self.cycle += 64

    def mark(self, code):
        if code not in (1, 2):
            raise ModelError(f"unknown mark {code}")
        self.pending_mark = code

    def finish(self):
        if self.pending_mark == 1:
            raise ModelError("latency mark without a completing tone")


# STIMULUS FILES
OPCODE_WORD = 0
OPCODE_IDLE = 1
OPCODE_BARRIER = 2
OPCODE_MARK = 3
OPCODE_END = 15


def run_entries(entries, stations=STATIONS):
    """entries: (opcode, value) pairs; for opcode 0 value is (valid, first, config, data)."""
    sounder = Sounder(stations)
    ended = False
    for opcode, value in entries:
        if ended:
            raise ModelError("entry after the end of stimulus")
        if opcode == OPCODE_WORD:
            sounder.word(*value)
        elif opcode == OPCODE_IDLE:
            sounder.idle(value)
        elif opcode == OPCODE_BARRIER:
            sounder.barrier(value)
        elif opcode == OPCODE_MARK:
            sounder.mark(value)
        elif opcode == OPCODE_END:
            ended = True
        else:
            raise ModelError(f"unknown opcode {opcode}")
    sounder.finish()
    return sounder


def read_stimulus(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            value = int(text, 16)
            opcode = value >> 100
            if opcode == OPCODE_WORD:
                entries.append((opcode, (value >> 98 & 1, value >> 97 & 1, value >> 96 & 1,
                                         value & ((1 << 96) - 1))))
            else:
                entries.append((opcode, value & 0xFFFFFFFF))
    return entries


def format_entry(opcode, value):
    if opcode == OPCODE_WORD:
        valid, first, config, data = value
        number = valid << 98 | first << 97 | config << 96 | data
    else:
        number = value
    return f"{opcode << 100 | number:026x}"


# COMMAND LINE
def main(arguments):
    events = "--events" in arguments
    paths = [argument for argument in arguments if argument != "--events"]
    if len(paths) != 1:
        print("usage: sounder_model.py [--events] CASE.stim", file=sys.stderr)
        return 2
    sounder = run_entries(read_stimulus(paths[0]))
    if events:
        for cycle, text in sounder.events:
            print(f"{cycle:8d}  {text}")
        return 0
    for record in sounder.records:
        print(f"{record:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
