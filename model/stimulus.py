import cmath
import math
import random

from sounder_model import (CHAINS, OPCODE_BARRIER, OPCODE_END, OPCODE_IDLE, OPCODE_MARK, OPCODE_WORD,
                           P_MATRIX, STREAMS, SYMBOL_TONES, Configuration, Packet, ResourceUnit, Sounder, Station)

# RU POSITIONS
# Tone n is subcarrier n - 1,024. Each 80 MHz half holds four 242-tone blocks,
# laid out as in the 802.11ax 80 MHz RU tables and shifted by -512 or +512.
BLOCK_STARTS = (12, 254, 529, 771, 1036, 1278, 1553, 1795)
UNIT_OFFSETS = {
    26: (1, 27, 55, 81, 108, 135, 161, 189, 215),
    52: (1, 55, 135, 189),
    106: (1, 135),
    242: (0,),
}


def unit_ranges(size, index, position=0):
    """Tone ranges of one RU: a block index for 26 to 242, a block pair for 484, a half for 996."""
    if size in UNIT_OFFSETS:
        first = BLOCK_STARTS[index] + UNIT_OFFSETS[size][position]
        return [(first, first + size - 1)]
    if size == 484:
        first = BLOCK_STARTS[2 * index]
        return [(first, first + 483)]
    if size == 996:
        first = BLOCK_STARTS[4 * index]
        return [(first, first + 497), (first + 503, first + 1000)]
    raise ValueError(f"no RU of {size} tones")


def build_configuration(symbols, stations, allocation, thresholds):
    """allocation: (station, [(first, last), ...]) pairs, in any order."""
    units = []
    for station, ranges in allocation:
        for first, last in ranges:
            units.append(ResourceUnit(first, last, station))
    units.sort(key=lambda unit: unit.first)
    return Configuration(symbols, [Station(target, streams) for target, streams in stations], units,
                         list(thresholds))


# NOISE
class Gaussian:
    """Box-Muller on random.random(), whose sequence Python keeps stable across versions."""

    def __init__(self, seed):
        self.source = random.Random(seed)

    def uniform(self):
        return self.source.random()

    def integer(self, low, high):
        return low + int(self.source.random() * (high - low + 1))

    def choice(self, items):
        return items[self.integer(0, len(items) - 1)]

    def shuffle(self, items):
        for index in range(len(items) - 1, 0, -1):
            other = self.integer(0, index)
            items[index], items[other] = items[other], items[index]

    def pair(self, sigma):
        radius = sigma * math.sqrt(-2.0 * math.log(1.0 - self.source.random()))
        angle = 2.0 * math.pi * self.source.random()
        return radius * math.cos(angle), radius * math.sin(angle)

    def complex(self, magnitude):
        angle = 2.0 * math.pi * self.source.random()
        return cmath.rect(magnitude, angle)


# CHANNELS
class Link:
    """Channel of one station: taps[chain][stream] is a list of (gain, delay in samples)."""

    def __init__(self, taps, sigma=0.0):
        self.taps = taps
        self.sigma = sigma

    @classmethod
    def flat(cls, gain, sigma=0.0, streams=STREAMS):
        return cls([[[(gain, 0.0)] for _ in range(streams)] for _ in range(CHAINS)], sigma)

    @classmethod
    def constant(cls, random_source, magnitude, sigma=0.0, streams=STREAMS):
        return cls([[[(random_source.complex(magnitude), 0.0)] for _ in range(streams)] for _ in range(CHAINS)],
                   sigma)

    @classmethod
    def multipath(cls, random_source, magnitude, sigma=0.0, streams=STREAMS, paths=3, spread=12.0):
        taps = []
        for _ in range(CHAINS):
            chain = []
            for _ in range(streams):
                path_list = []
                for path in range(paths):
                    delay = 0.0 if path == 0 else random_source.uniform() * spread
                    path_list.append((random_source.complex(magnitude * 0.6 ** path), delay))
                chain.append(path_list)
            taps.append(chain)
        return cls(taps, sigma)

    def response(self, chain, stream, tone):
        value = 0j
        for gain, delay in self.taps[chain][stream]:
            value += gain * cmath.exp(-2j * math.pi * tone * delay / SYMBOL_TONES)
        return value

    def tone(self, symbol, tone, chain, streams):
        value = 0j
        for stream in range(streams):
            value += P_MATRIX[stream][symbol] * self.response(chain, stream, tone)
        return value


def saturate(value):
    return max(-2048, min(2047, int(math.floor(value + 0.5))))


def pack_tone(lanes):
    data = 0
    for chain, (in_phase, quadrature) in enumerate(lanes):
        data |= ((quadrature & 0xFFF) << 12 | (in_phase & 0xFFF)) << (24 * chain)
    return data


def synthesize(configuration, links, random_source):
    """Tone words of every symbol. links maps a station to its Link or to a
    custom source with the same tone() method; stations without one stay silent."""
    owner = configuration.station_of_tone()
    symbols = []
    for symbol in range(configuration.symbols):
        words = []
        for tone in range(SYMBOL_TONES):
            station = owner[tone]
            link = links.get(station) if station is not None else None
            if link is None:
                words.append(0)
                continue
            streams = configuration.stations[station].streams
            lanes = []
            for chain in range(CHAINS):
                value = link.tone(symbol, tone, chain, streams)
                noise = random_source.pair(link.sigma) if link.sigma > 0 else (0.0, 0.0)
                if isinstance(value, tuple):
                    lanes.append(value)
                else:
                    lanes.append((saturate(value.real + noise[0]), saturate(value.imag + noise[1])))
            words.append(pack_tone(lanes))
        symbols.append(words)
    return symbols


# TONE BUS STREAM
class Stimulus:
    """Builds the entry list and runs the model beside it, so that barrier counts are known."""

    def __init__(self, random_source):
        self.random_source = random_source
        self.entries = []
        self.model = Sounder()

    def add(self, opcode, value):
        self.entries.append((opcode, value))
        if opcode == OPCODE_WORD:
            self.model.word(*value)
        elif opcode == OPCODE_IDLE:
            self.model.idle(value)
        elif opcode == OPCODE_BARRIER:
            self.model.barrier(value)
        elif opcode == OPCODE_MARK:
            self.model.mark(value)

    def word(self, first, config, data):
        self.add(OPCODE_WORD, (1, first, config, data))

    def gap(self, garbage=False):
        data = 0
        first = config = 0
        if garbage:
            data = self.random_source.integer(0, (1 << 48) - 1) << 48 | self.random_source.integer(0, (1 << 48) - 1)
            first = self.random_source.integer(0, 1)
            config = self.random_source.integer(0, 1)
        self.add(OPCODE_WORD, (0, first, config, data))

    def idle(self, cycles):
        self.add(OPCODE_IDLE, cycles)

    def barrier(self):
        self.add(OPCODE_BARRIER, len(self.model.records))

    def mark(self, code):
        self.add(OPCODE_MARK, code)

    def end(self):
        self.model.finish()
        self.add(OPCODE_END, 0)

    def config_word(self, first, word, fill_lanes=True):
        lanes = 0
        if fill_lanes:
            lanes = self.random_source.integer(0, (1 << 24) - 1) | self.random_source.integer(0, (1 << 24) - 1) << 72
        self.word(first, 1, word << 24 | lanes)

    def packet(self, words, gaps=(), garbage_gaps=False):
        """gaps: word positions that are preceded by one cycle with tone_valid low."""
        for position, word in enumerate(words):
            if position in gaps:
                self.gap(garbage_gaps)
            self.config_word(int(position == 0), word)

    def tones(self, symbol_words, start=0, stop=SYMBOL_TONES, first_word=True, gaps=()):
        """gaps: tone numbers that are preceded by one cycle with tone_valid low and garbage on the bus."""
        for tone in range(start, stop):
            if tone in gaps:
                self.gap(True)
            self.word(int(tone == 0 and first_word), 0, symbol_words[tone])

    def symbols(self, symbols, symbol_marks=False, latency_mark=False, gaps=()):
        for index, words in enumerate(symbols):
            if symbol_marks:
                self.mark(2)
            self.tones(words, 0, SYMBOL_TONES - 1, gaps=gaps)
            if latency_mark and index == len(symbols) - 1:
                self.mark(1)
            self.tones(words, SYMBOL_TONES - 1, SYMBOL_TONES, gaps=gaps)

    def sounding(self, configuration, links, marks=False, filler=True, packet_gaps=(), tone_gaps=()):
        packet = Packet.from_configuration(configuration)
        if filler:
            packet.filler = [self.random_source.integer(0, (1 << 48) - 1) for _ in range(len(packet.words()))]
        self.packet(packet.words(), gaps=packet_gaps, garbage_gaps=True)
        self.symbols(synthesize(configuration, links, self.random_source), marks, marks, gaps=tone_gaps)
