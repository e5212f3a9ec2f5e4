import dataclasses
import math
import random

import rpdcch_model as model

# RANDOM SOURCE

class Source:
    # Only random() is drawn from, because it is the one generator output that Python
    # keeps stable across releases. The cases must regenerate byte for byte.
    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self):
        return self.generator.random()

    def below(self, count):
        return min(count - 1, int(self.uniform() * count))

    def bits(self, count):
        return [self.below(2) for _ in range(count)]

    def choice(self, items):
        return items[self.below(len(items))]

    def shuffled(self, items):
        items = list(items)
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]
        return items

    def gauss(self):
        return sum(self.uniform() for _ in range(12)) - 6.0

    def complex_gauss(self, variance):
        scale = math.sqrt(variance / 2)
        return complex(scale * self.gauss(), scale * self.gauss())


# Sine and cosine by series, so the channels do not depend on the platform's libm.
def unit_phasor(turns):
    turns -= math.floor(turns)
    angle = 2 * math.pi * (turns - 1 if turns > 0.5 else turns)
    term = complex(1, 0)
    total = complex(1, 0)
    for n in range(1, 30):
        term *= complex(0, angle) / n
        total += term
    return total


# DCI CODING

def attach_crc(payload, rnti, port=0):
    parity = model.crc16(payload)
    mask = model.rnti_mask(rnti ^ model.ANTENNA_MASK[port])
    return payload + [p ^ x for p, x in zip(parity, mask)]


def convolutional_encode(bits):
    k = len(bits)
    streams = ([], [], [])
    for d in range(k):
        window = 0
        for j in range(7):
            window = window << 1 | bits[(d - j) % k]
        for stream, generator in zip(streams, model.GENERATORS):
            stream.append(bin(window & generator).count("1") & 1)
    return streams


def rate_match(streams, e):
    k = len(streams[0])
    dummies = 64 - k
    circular = []
    for stream in streams:
        for position in model.stream_positions(k):
            circular.append(stream[position - dummies])
    return [circular[i % (3 * k)] for i in range(e)]


def scramble(bits, c_init, n0):
    sequence = model.gold(c_init, n0, len(bits))
    return [b ^ c for b, c in zip(bits, sequence)]


def qpsk(b0, b1):
    return complex(1 - 2 * b0, 1 - 2 * b1) * math.sqrt(0.5)


# CHANNEL

@dataclasses.dataclass
class Channel:
    gains: list      # gains[r][p] per subcarrier of the region

    def h(self, r, p, subcarrier):
        return self.gains[r][p][subcarrier]


def make_channel(source, subcarriers, taps=1, max_delay=0):
    delays = [0] + [1 + source.below(max(1, max_delay)) for _ in range(taps - 1)]
    profile = [1.0]
    for _ in range(taps - 1):
        profile.append(profile[-1] * 0.6)
    norm = sum(profile)
    gains = []
    for r in (0, 1):
        row = []
        for p in (0, 1):
            coefficients = [source.complex_gauss(weight / norm) for weight in profile]
            response = []
            for k in range(subcarriers):
                value = complex(0, 0)
                for coefficient, delay in zip(coefficients, delays):
                    value += coefficient * unit_phasor(-k * delay / 2048)
                response.append(value)
            row.append(response)
        gains.append(row)
    return Channel(gains)


# SLOT BUILDER

@dataclasses.dataclass
class Placement:
    candidate: tuple  # (start, level)
    k: int
    rnti: int
    payload: list = None
    power: float = 1.0   # amplitude of the DCI's symbols against the filler
    port: int = 0        # transmit antenna port, 1 for the antenna-selection mask


class SlotBuilder:
    def __init__(self, cfg, slot_number, source, channel):
        self.cfg = cfg
        self.slot_number = slot_number
        self.source = source
        self.channel = channel
        self.width = model.SUBCARRIERS * cfg.prb_count
        self.layers = 1 if cfg.dmrs else 2
        amplitude = math.sqrt(1 / self.layers)
        self.grid = [[[qpsk(*source.bits(2)) * amplitude for _ in range(self.width)]
                      for _ in range(model.SYMBOLS)] for _ in range(self.layers)]
        self.used = set()

    def place(self, placement):
        cfg = self.cfg
        slot_odd = self.slot_number & 1
        start, level = placement.candidate
        res = model.candidate_res(cfg, slot_odd, start, level)
        overlap = self.used.intersection(res)
        if overlap:
            raise ValueError(f"candidate {placement.candidate} overlaps an earlier DCI")
        self.used.update(res)

        if placement.payload is None:
            placement.payload = self.source.bits(placement.k - 16)
        block = attach_crc(placement.payload, placement.rnti, placement.port)
        coded = rate_match(convolutional_encode(block), 2 * len(res))
        c_init = model.c_init_of(cfg, self.slot_number)
        bits = scramble(coded, c_init, model.scrambling_offset(cfg, slot_odd, start))

        for j, (a, b) in enumerate(zip(res[0::2], res[1::2])):
            x0 = qpsk(bits[4 * j], bits[4 * j + 1]) * placement.power
            x1 = qpsk(bits[4 * j + 2], bits[4 * j + 3]) * placement.power
            if cfg.dmrs:
                self._set(0, a, x0)
                self._set(0, b, x1)
            else:
                scale = math.sqrt(0.5)
                self._set(0, a, x0 * scale)
                self._set(0, b, x1 * scale)
                self._set(1, a, -x1.conjugate() * scale)
                self._set(1, b, x0.conjugate() * scale)
        return placement

    def _set(self, layer, re, value):
        prb, symbol, subcarrier = re
        self.grid[layer][symbol][prb * model.SUBCARRIERS + subcarrier] = value

    def received(self, noise_variance):
        result = []
        for symbol in range(model.SYMBOLS):
            row = []
            for subcarrier in range(self.width):
                antennas = []
                for r in (0, 1):
                    value = complex(0, 0)
                    for layer in range(self.layers):
                        value += self.channel.h(r, layer, subcarrier) * self.grid[layer][symbol][subcarrier]
                    antennas.append(value + self.source.complex_gauss(noise_variance))
                row.append(antennas)
            result.append(row)
        return result


# QUANTISATION

def quantise(value, scale):
    return max(-32768, min(32767, math.floor(value * scale + 0.5)))


def pack_fields(fields):
    word = 0
    for i, field in enumerate(fields):
        word |= (field & 0xFFFF) << (16 * i)
    return word


def tone_words(received, prb_count, scale):
    words = []
    for symbol in range(model.SYMBOLS):
        for prb in range(prb_count):
            for w in range(6):
                fields = []
                for subcarrier in (2 * w, 2 * w + 1):
                    for value in received[symbol][prb * model.SUBCARRIERS + subcarrier]:
                        fields.append(quantise(value.real, scale))
                        fields.append(quantise(value.imag, scale))
                words.append((w == 0 and prb == 0, pack_fields(fields)))
    return words


def est_beats(channel, prb_count, scale, source, error_variance=0.0):
    beats = []
    for subcarrier in range(model.SUBCARRIERS * prb_count):
        fields = []
        for r in (0, 1):
            for p in (0, 1):
                value = channel.h(r, p, subcarrier)
                if error_variance:
                    value += source.complex_gauss(error_variance)
                fields.append(quantise(value.real, scale))
                fields.append(quantise(value.imag, scale))
        beats.append((subcarrier == 0, pack_fields(fields)))
    return beats


def flat_channel(gain, subcarriers):
    return Channel([[[gain] * subcarriers for _ in (0, 1)] for _ in (0, 1)])


def build_slot(cfg, slot_number, source, placements, noise_variance, tone_scale, est_scale,
               taps=1, max_delay=0, error_variance=0.0, flat=None):
    width = model.SUBCARRIERS * cfg.prb_count
    if flat is None:
        channel = make_channel(source, width, taps, max_delay)
    else:
        channel = flat_channel(flat, width)
    builder = SlotBuilder(cfg, slot_number, source, channel)
    for placement in placements:
        builder.place(placement)

    tones = tone_words(builder.received(noise_variance), cfg.prb_count, tone_scale)
    beats = est_beats(channel, cfg.prb_count, est_scale, source, error_variance)
    return tones, beats


# CLIPPED SLOT
# Every tone field is at a rail and every estimate field at -32768, as from an FFT driven
# into clipping. In CRS mode both REs of a DCI's pair j carry bit 4j of the candidate as the
# rail of all their fields (-32768 for 0). The pair's Re z0 is then 2^21 for a 0 and about
# -2^21 for a 1, and its other three LLRs are 0.
def clipped_slot(cfg, slot_number, source, placements):
    width = model.SUBCARRIERS * cfg.prb_count
    rails = [[source.below(2) for _ in range(width)] for _ in range(model.SYMBOLS)]
    slot_odd = slot_number & 1
    for placement in placements:
        start, level = placement.candidate
        res = model.candidate_res(cfg, slot_odd, start, level)
        if placement.payload is None:
            placement.payload = source.bits(placement.k - 16)
        block = attach_crc(placement.payload, placement.rnti, placement.port)
        coded = rate_match(convolutional_encode(block), 2 * len(res))
        bits = scramble(coded, model.c_init_of(cfg, slot_number), model.scrambling_offset(cfg, slot_odd, start))
        for j, pair in enumerate(zip(res[0::2], res[1::2])):
            for prb, symbol, subcarrier in pair:
                rails[symbol][prb * model.SUBCARRIERS + subcarrier] = bits[4 * j]

    tones = []
    for symbol in range(model.SYMBOLS):
        for prb in range(cfg.prb_count):
            for w in range(6):
                fields = []
                for subcarrier in (2 * w, 2 * w + 1):
                    rail = rails[symbol][prb * model.SUBCARRIERS + subcarrier]
                    fields.extend([32767 if rail else -32768] * 4)
                tones.append((w == 0 and prb == 0, pack_fields(fields)))
    beats = [(subcarrier == 0, pack_fields([-32768] * 8)) for subcarrier in range(width)]
    return tones, beats
