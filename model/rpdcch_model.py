import dataclasses

# REGISTER MAP

ID_VALUE = 0x52504443

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_COMMIT = 0x008
ADDR_REGION = 0x00C
ADDR_SIZES = 0x010
ADDR_SCALE = 0x014
ADDR_NOISE = 0x018
ADDR_RNTI = (0x020, 0x024, 0x028, 0x02C)
ADDR_CAND_COUNT = 0x030
ADDR_CAND = (0x040, 0x080)
ADDR_STATUS = 0x100
ADDR_SLOTS = 0x104
ADDR_DCIS = 0x108

WRITE_MASK = {
    ADDR_CTRL: 0x0000000F,
    ADDR_REGION: 0x000731FF,
    ADDR_SIZES: 0x00007F7F,
    ADDR_SCALE: 0x00000F77,
    ADDR_NOISE: 0x001FFFFF,
    ADDR_CAND_COUNT: 0x00001F1F,
}
for _address in ADDR_RNTI:
    WRITE_MASK[_address] = 0x0003FFFF
for _base in ADDR_CAND:
    for _index in range(16):
        WRITE_MASK[_base + 4 * _index] = 0x0000033F

READ_ONLY = (ADDR_ID, ADDR_SLOTS, ADDR_DCIS)

MAX_CANDIDATES = 16

# AIR INTERFACE

SYMBOLS = 7
SUBCARRIERS = 12
CRS_SYMBOLS = (0, 4)
DMRS_SYMBOLS = (5, 6)
DMRS_SUBCARRIERS = (1, 6, 11)
GOLD_OFFSET = 1600

PERMUTATION = (1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
               0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30)

GENERATORS = (0o133, 0o171, 0o165)

CRC_POLY = 0x1021

# Antenna-selection masks of ports 0 and 1, x_AS,k at bit 15 - k as in an RNTI
ANTENNA_MASK = (0x0000, 0x0001)

RECIP = tuple((65536 + (32 + m)) // (2 * (32 + m)) for m in range(32))


# WORKING SET

@dataclasses.dataclass(frozen=True)
class Config:
    enable: bool = False
    dmrs: bool = False
    reg: tuple = (False, False)
    cell_id: int = 0
    start_symbol: int = 0
    prb_count: int = 1
    sizes: tuple = (0, 0)
    tone_shift: int = 0
    est_shift: int = 0
    llr_gain: int = 0
    noise: int = 0
    rntis: tuple = ((0, False), (0, False), (0, False), (0, False))
    antenna_selection: tuple = (False, False, False, False)
    counts: tuple = (0, 0)
    entries: tuple = (((0, 1),) * MAX_CANDIDATES, ((0, 1),) * MAX_CANDIDATES)

    def candidates(self, parity):
        return self.entries[parity][:min(self.counts[parity], MAX_CANDIDATES)]


def config_from_registers(values):
    ctrl = values.get(ADDR_CTRL, 0)
    region = values.get(ADDR_REGION, 0)
    sizes = values.get(ADDR_SIZES, 0)
    scale = values.get(ADDR_SCALE, 0)
    counts = values.get(ADDR_CAND_COUNT, 0)

    rntis = []
    selection = []
    for address in ADDR_RNTI:
        word = values.get(address, 0)
        rntis.append((word & 0xFFFF, bool(word >> 16 & 1)))
        selection.append(bool(word >> 17 & 1))

    entries = []
    for base in ADDR_CAND:
        table = []
        for index in range(MAX_CANDIDATES):
            word = values.get(base + 4 * index, 0)
            table.append((word & 0x3F, 1 << (word >> 8 & 3)))
        entries.append(tuple(table))

    return Config(
        enable=bool(ctrl & 1),
        dmrs=bool(ctrl >> 1 & 1),
        reg=(bool(ctrl >> 2 & 1), bool(ctrl >> 3 & 1)),
        cell_id=region & 0x1FF,
        start_symbol=region >> 12 & 3,
        prb_count=(region >> 16 & 7) + 1,
        sizes=(sizes & 0x7F, sizes >> 8 & 0x7F),
        tone_shift=scale & 7,
        est_shift=scale >> 4 & 7,
        llr_gain=scale >> 8 & 0xF,
        noise=values.get(ADDR_NOISE, 0) & 0x1FFFFF,
        rntis=tuple(rntis),
        antenna_selection=tuple(selection),
        counts=(counts & 0x1F, counts >> 8 & 0x1F),
        entries=tuple(entries),
    )


def refusal_reasons(cfg):
    reasons = []
    for size in cfg.sizes:
        if not 33 <= size <= 64:
            reasons.append(f"K = {size} outside 33 to 64")
    if cfg.start_symbol == 0:
        reasons.append("START_SYMBOL 0")
    if cfg.dmrs and any(cfg.reg):
        reasons.append("REG candidates with CTRL.DMRS")

    for parity in (0, 1):
        count = cfg.counts[parity]
        if count > MAX_CANDIDATES:
            reasons.append(f"COUNT{parity} = {count}")
        limit = n_cce(cfg, parity) if cfg.reg[parity] else cfg.prb_count
        for index, (start, level) in enumerate(cfg.candidates(parity)):
            if start + level > limit:
                reasons.append(f"CAND{parity}_{index} start {start} level {level} beyond {limit}")
    return reasons


def config_from_writes(writes, slot_number=0):
    registers = Registers()
    for address, data in writes:
        registers.write(address, data)
    registers.slot_valid(slot_number)
    return registers.working, registers.commit_refused


class Registers:
    def __init__(self):
        self.values = {address: 0 for address in WRITE_MASK}
        self.commit_pending = False
        self.commit_refused = False
        self.slot_lost = False
        self.slots_sent = 0
        self.dcis_sent = 0
        self.working = Config()

    def write(self, address, data):
        address &= 0xFFC
        if address == ADDR_COMMIT:
            if data & 1:
                self.commit_pending = True
            return True
        if address == ADDR_STATUS:
            if data >> 1 & 1:
                self.commit_refused = False
            if data >> 3 & 1:
                self.slot_lost = False
            return True
        if address in READ_ONLY:
            return True
        if address not in WRITE_MASK:
            return False
        self.values[address] = data & WRITE_MASK[address]
        return True

    def read(self, address):
        address &= 0xFFC
        if address == ADDR_ID:
            return ID_VALUE, True
        if address == ADDR_COMMIT:
            return 0, True
        if address == ADDR_STATUS:
            word = int(self.commit_pending) | int(self.commit_refused) << 1 | int(self.slot_lost) << 3
            return word, True
        if address == ADDR_SLOTS:
            return self.slots_sent & 0xFFFF, True
        if address == ADDR_DCIS:
            return self.dcis_sent & 0xFFFF, True
        if address in WRITE_MASK:
            return self.values[address], True
        return 0, False

    def slot_valid(self, slot_number, search_active=False):
        if not self.commit_pending or slot_number % 2 or search_active:
            return
        self.commit_pending = False
        candidate = config_from_registers(self.values)
        if refusal_reasons(candidate):
            self.commit_refused = True
        else:
            self.working = candidate

    def count_records(self, records):
        for record in records:
            if record >> 63:
                self.slots_sent += 1
            else:
                self.dcis_sent += 1


# RESOURCE ELEMENTS

def region_symbols(cfg, slot_odd):
    return range(0 if slot_odd else cfg.start_symbol, SYMBOLS)


def is_crs(cfg, symbol, subcarrier):
    return symbol in CRS_SYMBOLS and subcarrier % 3 == cfg.cell_id % 3


def is_data(cfg, symbol, subcarrier):
    if is_crs(cfg, symbol, subcarrier):
        return False
    if cfg.dmrs and symbol in DMRS_SYMBOLS and subcarrier in DMRS_SUBCARRIERS:
        return False
    return True


def vrb_res(cfg, slot_odd, start, level):
    res = []
    for symbol in region_symbols(cfg, slot_odd):
        for prb in range(start, start + level):
            for subcarrier in range(SUBCARRIERS):
                if is_data(cfg, symbol, subcarrier):
                    res.append((prb, symbol, subcarrier))
    return res


def reg_table(cfg, slot_odd):
    regs = []
    for symbol in region_symbols(cfg, slot_odd):
        for prb in range(cfg.prb_count):
            if symbol in CRS_SYMBOLS:
                for r in range(2):
                    regs.append(tuple((prb, symbol, k) for k in range(6 * r, 6 * r + 6)
                                      if not is_crs(cfg, symbol, k)))
            else:
                for r in range(3):
                    regs.append(tuple((prb, symbol, k) for k in range(4 * r, 4 * r + 4)))
    return regs


def n_reg(cfg, slot_odd):
    if slot_odd:
        return 19 * cfg.prb_count
    return cfg.prb_count * (3 * (6 - cfg.start_symbol) + 2)


def n_cce(cfg, slot_odd):
    return n_reg(cfg, slot_odd) // 9


def subblock_interleave(count):
    rows = -(-count // 32)
    dummies = 32 * rows - count
    order = []
    for k in range(32 * rows):
        position = PERMUTATION[k // rows] + 32 * (k % rows)
        if position >= dummies:
            order.append(position - dummies)
    return order


def reg_order(cfg, slot_odd):
    count = n_reg(cfg, slot_odd)
    interleaved = subblock_interleave(count)
    return [interleaved[(i + cfg.cell_id) % count] for i in range(count)]


def reg_res(cfg, slot_odd, start, level):
    table = reg_table(cfg, slot_odd)
    order = reg_order(cfg, slot_odd)
    res = []
    for i in range(9 * start, 9 * (start + level)):
        res.extend(table[order[i]])
    return res


def candidate_res(cfg, slot_odd, start, level):
    slot_odd = int(slot_odd) & 1
    if cfg.reg[slot_odd]:
        return reg_res(cfg, slot_odd, start, level)
    return vrb_res(cfg, slot_odd, start, level)


def tone_location(prb, symbol, slot_odd, subcarrier):
    address = (prb // 4) * 84 + (symbol + 7 * (int(slot_odd) & 1)) * 6 + subcarrier // 2
    return prb % 4, address


def est_address(prb, subcarrier):
    return 6 * prb + subcarrier // 2


def scrambling_offset(cfg, slot_odd, start):
    return 72 * start if cfg.reg[int(slot_odd) & 1] else 0


# STREAM FORMATS

def signed(value, bits=16):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def tone_word_res(word):
    fields = [signed(word >> (16 * i)) for i in range(8)]
    even = ((fields[0], fields[1]), (fields[2], fields[3]))
    odd = ((fields[4], fields[5]), (fields[6], fields[7]))
    return even, odd


def est_beat_channels(beat):
    fields = [signed(beat >> (16 * i)) for i in range(8)]
    return (((fields[0], fields[1]), (fields[2], fields[3])),
            ((fields[4], fields[5]), (fields[6], fields[7])))


def slot_grid(cfg, tone_words, est_beats):
    words_per_symbol = 6 * cfg.prb_count
    if len(tone_words) < SYMBOLS * words_per_symbol:
        raise ValueError(f"{len(tone_words)} tone words, slot needs {SYMBOLS * words_per_symbol}")
    if len(est_beats) < SUBCARRIERS * cfg.prb_count:
        raise ValueError(f"{len(est_beats)} estimate beats, slot needs {SUBCARRIERS * cfg.prb_count}")

    tones = []
    for symbol in range(SYMBOLS):
        row = []
        for index in range(words_per_symbol):
            row.extend(tone_word_res(tone_words[symbol * words_per_symbol + index]))
        tones.append(row)
    estimates = [est_beat_channels(beat) for beat in est_beats[:SUBCARRIERS * cfg.prb_count]]
    return tones, estimates


# COMBINER

def round_operand(value, shift):
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    return max(-512, min(511, value))


def _round_pair(pair, shift):
    return (round_operand(pair[0], shift), round_operand(pair[1], shift))


def _mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def _conj(a):
    return (a[0], -a[1])


def _add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def _sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def _power(a):
    return a[0] * a[0] + a[1] * a[1]


def pair_products(cfg, tone_a, tone_b, est_a, est_b):
    ya = [_round_pair(tone_a[r], cfg.tone_shift) for r in (0, 1)]
    yb = [_round_pair(tone_b[r], cfg.tone_shift) for r in (0, 1)]
    ha = [[_round_pair(est_a[r][p], cfg.est_shift) for p in (0, 1)] for r in (0, 1)]
    hb = [[_round_pair(est_b[r][p], cfg.est_shift) for p in (0, 1)] for r in (0, 1)]

    z0 = (0, 0)
    z1 = (0, 0)
    total = 0
    for r in (0, 1):
        if cfg.dmrs:
            z0 = _add(z0, _mul(_conj(ha[r][0]), ya[r]))
            z1 = _add(z1, _mul(_conj(hb[r][0]), yb[r]))
            total += _power(ha[r][0]) + _power(hb[r][0])
        else:
            z0 = _add(z0, _add(_mul(_conj(ha[r][0]), ya[r]), _mul(hb[r][1], _conj(yb[r]))))
            z1 = _add(z1, _sub(_mul(_conj(hb[r][0]), yb[r]), _mul(ha[r][1], _conj(ya[r]))))
            total += _power(ha[r][0]) + _power(ha[r][1]) + _power(hb[r][0]) + _power(hb[r][1])
    return z0, z1, total >> 1


def gain(denominator):
    if denominator == 0:
        denominator = 1
    exponent = denominator.bit_length() - 1
    mantissa = ((denominator << 5) >> exponent) - 32
    return RECIP[mantissa], exponent


def scale_llr(value, exponent, llr_gain):
    shift = max(0, exponent + 10 - llr_gain)
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    return max(-31, min(31, value))


def combine_pair(cfg, tone_a, tone_b, est_a, est_b):
    z0, z1, power = pair_products(cfg, tone_a, tone_b, est_a, est_b)
    g, exponent = gain(power + cfg.noise)
    return [scale_llr(v * g, exponent, cfg.llr_gain) for v in (z0[0], z0[1], z1[0], z1[1])]


def gold(c_init, n0, count):
    total = GOLD_OFFSET + n0 + count
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = c_init >> i & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(n0, n0 + count)]


def c_init_of(cfg, slot_number):
    return (slot_number // 2) * 512 + cfg.cell_id


def combine_candidate(cfg, slot_number, tones, estimates, start, level):
    slot_odd = slot_number & 1
    res = candidate_res(cfg, slot_odd, start, level)
    llrs = []
    for a, b in zip(res[0::2], res[1::2]):
        tone_a = tones[a[1]][a[0] * SUBCARRIERS + a[2]]
        tone_b = tones[b[1]][b[0] * SUBCARRIERS + b[2]]
        est_a = estimates[a[0] * SUBCARRIERS + a[2]]
        est_b = estimates[b[0] * SUBCARRIERS + b[2]]
        llrs.extend(combine_pair(cfg, tone_a, tone_b, est_a, est_b))

    sequence = gold(c_init_of(cfg, slot_number), scrambling_offset(cfg, slot_odd, start), len(llrs))
    return [-v if c else v for v, c in zip(llrs, sequence)]


# RATE DEMATCHER

def stream_positions(k):
    dummies = 64 - k
    positions = []
    for index in range(64):
        position = PERMUTATION[index // 2] + 32 * (index % 2)
        if position >= dummies:
            positions.append(position)
    return positions


def dematch(llrs, k):
    positions = stream_positions(k)
    array = [[[0, 0, 0], [0, 0, 0]] for _ in range(32)]
    for e, value in enumerate(llrs):
        j = e % (3 * k)
        stream = j // k
        position = positions[j % k]
        cell = array[position % 32][position // 32]
        cell[stream] = max(-63, min(63, cell[stream] + value))

    words = []
    for column in array:
        word = 0
        for row in (0, 1):
            for stream in (0, 1, 2):
                word |= (column[row][stream] & 0x7F) << (7 * (3 * row + stream))
        words.append(word)
    return words


def buffer_value(word, row, stream):
    return signed(word >> (7 * (3 * row + stream)), 7)


# VITERBI DECODER

def _parity(value):
    return bin(value).count("1") & 1


def branch_outputs(state, branch):
    window = state << 1 | branch
    return tuple(_parity(window & g) for g in GENERATORS)


_OUTPUT_PATTERN = [[sum(bit << j for j, bit in enumerate(branch_outputs(state, b))) for b in (0, 1)]
                   for state in range(64)]


def step_order(k):
    return [(t + k - 32) % k for t in range(k)]


def step_soft_values(words, k):
    values = []
    for t in range(k):
        if t < 32:
            word, row = words[t], 1
        else:
            word, row = words[t + 32 - k], 0
        values.append(tuple(buffer_value(word, row, stream) for stream in (0, 1, 2)))
    return values


def branch_metrics(soft):
    metrics = []
    for pattern in range(8):
        total = 0
        for j, s in enumerate(soft):
            if (pattern >> j & 1) != (s < 0):
                total += abs(s)
        metrics.append(total)
    return metrics


def acs_step(metrics, soft):
    bm = branch_metrics(soft)
    survivors = [0] * 64
    decisions = [0] * 64
    for state in range(64):
        base = 2 * (state % 32)
        pattern = _OUTPUT_PATTERN[state]
        candidate0 = (metrics[base] + bm[pattern[0]]) & 0xFFF
        candidate1 = (metrics[base + 1] + bm[pattern[1]]) & 0xFFF
        if (candidate1 - candidate0) & 0x800:
            survivors[state] = candidate1
            decisions[state] = 1
        else:
            survivors[state] = candidate0
    return survivors, decisions


def best_state(metrics):
    best = 0
    for state in range(1, 64):
        if (metrics[state] - metrics[best]) & 0x800:
            best = state
    return best


def viterbi_trace(words, k):
    soft = step_soft_values(words, k)
    metrics = [0] * 64
    for t in range(k):
        metrics, _ = acs_step(metrics, soft[t])
    pass1 = metrics

    survivors = []
    for t in range(k):
        metrics, decisions = acs_step(metrics, soft[t])
        survivors.append(decisions)

    state = best_state(metrics)
    start_state = state
    bits = [0] * k
    order = step_order(k)
    for t in range(k - 1, -1, -1):
        bits[order[t]] = state >> 5
        state = 2 * (state % 32) + survivors[t][state]
    return {"pass1": pass1, "metrics": metrics, "survivors": survivors,
            "best": start_state, "bits": bits}


def survivor_word(decisions):
    return sum(bit << state for state, bit in enumerate(decisions))


def viterbi(words, k):
    return viterbi_trace(words, k)["bits"]


# CRC AND RECORDS

def crc16(bits):
    register = 0
    for bit in bits:
        feedback = (register >> 15 & 1) ^ bit
        register = register << 1 & 0xFFFF
        if feedback:
            register ^= CRC_POLY
    return [register >> (15 - i) & 1 for i in range(16)]


def rnti_mask(rnti):
    return [rnti >> (15 - i) & 1 for i in range(16)]


def mask_eligible(slot_number, size):
    return slot_number % 2 == 1 and size == 0


def matching_rnti(bits, k, cfg, eligible=False):
    payload_length = k - 16
    parity = crc16(bits[:payload_length])
    received = bits[payload_length:k]
    for index, (rnti, enabled) in enumerate(cfg.rntis):
        if not enabled:
            continue
        ports = (0, 1) if eligible and cfg.antenna_selection[index] else (0,)
        for port in ports:
            if all(r == p ^ x for r, p, x in zip(received, parity, rnti_mask(rnti ^ ANTENNA_MASK[port]))):
                return index, port
    return None


def dci_record(payload, slot_number, candidate, size, rnti_index, port=0):
    record = 0
    for bit in payload:
        record = record << 1 | bit
    record |= (slot_number & 0x1F) << 48
    record |= (candidate & 0xF) << 53
    record |= (size & 1) << 57
    record |= (rnti_index & 3) << 58
    record |= (port & 1) << 60
    return record


def closing_record(slot_number, count, overrun=False):
    return 1 << 63 | int(overrun) << 62 | (slot_number & 0x1F) << 48 | (count & 0x3F)


def crc_record(bits, k, cfg, tag):
    slot_number, candidate, size = tag
    match = matching_rnti(bits, k, cfg, mask_eligible(slot_number, size))
    if match is None:
        return None
    index, port = match
    return dci_record(bits[:k - 16], slot_number, candidate, size, index, port)


def parse_record(record):
    if record >> 63:
        return {"kind": "closing", "slot": record >> 48 & 0x1F, "count": record & 0x3F,
                "overrun": bool(record >> 62 & 1)}
    return {"kind": "dci", "slot": record >> 48 & 0x1F, "candidate": record >> 53 & 0xF,
            "size": record >> 57 & 1, "rnti": record >> 58 & 3, "port": record >> 60 & 1,
            "payload": record & (1 << 48) - 1}


# SLOT SEARCH

def candidate_llrs(cfg, slot_number, tone_words, est_beats, start, level):
    tones, estimates = slot_grid(cfg, tone_words, est_beats)
    return combine_candidate(cfg, slot_number, tones, estimates, start, level)


def decode_slot(cfg, slot_number, tone_words, est_beats):
    if not cfg.enable:
        return []
    reasons = refusal_reasons(cfg)
    if reasons:
        raise ValueError("working set not valid: " + "; ".join(reasons))

    tones, estimates = slot_grid(cfg, tone_words, est_beats)
    records = []
    for index, (start, level) in enumerate(cfg.candidates(slot_number & 1)):
        llrs = combine_candidate(cfg, slot_number, tones, estimates, start, level)
        for size in (0, 1):
            k = cfg.sizes[size]
            bits = viterbi(dematch(llrs, k), k)
            record = crc_record(bits, k, cfg, (slot_number, index, size))
            if record is not None:
                records.append(record)

    records.append(closing_record(slot_number, len(records)))
    return records


def decode_case(writes, slots):
    registers = Registers()
    for address, data in writes:
        registers.write(address, data)

    records = []
    for slot_number, tone_words, est_beats in slots:
        registers.slot_valid(slot_number)
        slot_records = decode_slot(registers.working, slot_number, tone_words, est_beats)
        registers.count_records(slot_records)
        records.extend(slot_records)
    return records, registers
