"""Bit-exact reference model of the rxdm receiver at its ports and registers."""

CARRIERS = 2048
MAPS = 8
MAP_WORDS = 256
SLOTS = 16
BEAT_VALUES = 24
SOFT_LIMIT = 31
SUM_LIMIT = 127
Z_LIMIT = 131071
POWER_LIMIT = 262143
ROBUST_LENGTH_LIMIT = 2048
LAST_PAIR_RESET = 1023

STATUS = 0x0000
LAST_PAIR = 0x0001
SLOT_BASE = 0x0010
NOISE_BASE = 0x0020
TONE_MAP_BASE = 0x1000
ESTIMATE_BASE = 0x2000

ERR_ORDER = 1 << 0
ERR_NOFRAME = 1 << 1
ERR_CODE = 1 << 2
ERR_MISS = 1 << 3
FRAME_OPEN = 1 << 8

PREAMBLE = 0
PAYLOAD = 1
LAST_PAYLOAD = 2
OTHER = 3

BITS_PER_AXIS = {1: 1, 2: 1, 3: 2, 4: 3, 5: 4, 6: 5, 7: 6}
COPIES = {0: 0, 1: 2, 2: 4, 3: 5}


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def scrambler(count):
    state = 0x3FF
    bits = []
    for _ in range(count):
        bit = ((state >> 9) ^ (state >> 2)) & 1
        state = ((state << 1) | bit) & 0x3FF
        bits.append(bit)
    return bits


def references(carriers=CARRIERS):
    bits = scrambler(2 * carriers)
    return [(1 - 2 * bits[2 * k], 1 - 2 * bits[2 * k + 1]) for k in range(carriers)]


REFERENCE = references()


def correlate(sample, reference):
    y_i, y_q = sample
    s_i, s_q = reference
    return (s_i * y_i + s_q * y_q, s_i * y_q - s_q * y_i)


def smooth(correlations, carrier):
    last = len(correlations) - 1
    left = correlations[max(carrier - 1, 0)]
    middle = correlations[carrier]
    right = correlations[min(carrier + 1, last)]
    return (left[0] + 2 * middle[0] + right[0], left[1] + 2 * middle[1] + right[1])


def estimate_symbol(samples):
    correlations = [correlate(y, REFERENCE[k]) for k, y in enumerate(samples)]
    return [smooth(correlations, k) for k in range(len(samples))]


def axis_metrics(z, power, bits):
    metrics = [z]
    for k in range(1, bits):
        metrics.append((power >> k) - abs(metrics[-1]))
    return metrics


def equalize(sample, estimate, mantissa, shift):
    y_i, y_q = sample
    h_i, h_q = estimate
    z_i = y_i * h_i + y_q * h_q
    z_q = y_q * h_i - y_i * h_q
    power = h_i * h_i + h_q * h_q
    z_i = clamp((z_i * mantissa) >> shift, -Z_LIMIT, Z_LIMIT)
    z_q = clamp((z_q * mantissa) >> shift, -Z_LIMIT, Z_LIMIT)
    power = clamp((power * mantissa) >> shift, 0, POWER_LIMIT)
    return z_i, z_q, power


def demap(z_i, z_q, power, code, robust=False):
    if code == 0 or code >= 8:
        return []
    bits = 1 if robust else BITS_PER_AXIS[code]
    in_phase = axis_metrics(z_i, power, bits)
    if code == 1 and not robust:
        values = in_phase[:1]
    else:
        quadrature = axis_metrics(z_q, power, bits)
        values = [v for pair in zip(in_phase, quadrature) for v in pair]
    return [clamp(v, -SOFT_LIMIT, SOFT_LIMIT) for v in values]


def soft_bits(sample, estimate, code, mantissa, shift, robust=False):
    if code == 0 or code >= 8:
        return []
    return demap(*equalize(sample, estimate, mantissa, shift), code, robust)


def combine(bits, length, copies):
    if length > len(bits):
        raise ValueError("robust length leaves copy 0 of some bits missing")
    sums = []
    for k in range(length):
        total = sum(bits[c * length + k] for c in range(copies) if c * length + k < len(bits))
        sums.append(clamp(clamp(total, -SUM_LIMIT, SUM_LIMIT), -SOFT_LIMIT, SOFT_LIMIT))
    return sums


def pack(stream):
    if not stream:
        return [(1, 0, 0)]
    beats = []
    for start in range(0, len(stream), BEAT_VALUES):
        chunk = stream[start:start + BEAT_VALUES]
        data = 0
        for i, value in enumerate(chunk):
            data |= (value & 0x3F) << (6 * i)
        beats.append((int(start + BEAT_VALUES >= len(stream)), len(chunk), data))
    return beats


def split_pair(data):
    return [(signed(data >> (24 * c), 12), signed(data >> (24 * c + 12), 12)) for c in range(2)]


def join_pair(samples):
    data = 0
    for c, (y_i, y_q) in enumerate(samples):
        data |= ((y_i & 0xFFF) | (y_q & 0xFFF) << 12) << (24 * c)
    return data


class Frame:
    def __init__(self, tone_map, mantissa, shift, length, copies):
        self.tone_map = tone_map
        self.mantissa = mantissa
        self.shift = shift
        self.length = length
        self.copies = copies
        self.stream = []
        self.symbol_bits = []


class Rxdm:
    def __init__(self):
        self.tone_maps = [[None] * MAP_WORDS for _ in range(MAPS)]
        self.estimates = [None] * CARRIERS
        self.beats = []
        self.reset()

    def reset(self):
        self.status = 0
        self.last_pair = LAST_PAIR_RESET
        self.slots = [0] * SLOTS
        self.noise = [0] * MAPS
        self.expected = 0
        self.correlations = []
        self.frame = None

    # register port

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == STATUS:
            self.status &= ~(data & 0xF)
        elif address == LAST_PAIR:
            self.last_pair = data & 0x3FF
        elif SLOT_BASE <= address < SLOT_BASE + SLOTS:
            self.slots[address - SLOT_BASE] = data & 0x8007FFFF
        elif NOISE_BASE <= address < NOISE_BASE + MAPS:
            length = min((data >> 16) & 0xFFF, ROBUST_LENGTH_LIMIT)
            self.noise[address - NOISE_BASE] = (data & 0x1FFF) | length << 16
        elif TONE_MAP_BASE <= address < TONE_MAP_BASE + MAPS * MAP_WORDS:
            offset = address - TONE_MAP_BASE
            self.tone_maps[offset // MAP_WORDS][offset % MAP_WORDS] = data
        elif ESTIMATE_BASE <= address < ESTIMATE_BASE + CARRIERS:
            self.estimates[address - ESTIMATE_BASE] = (signed(data, 16), signed(data >> 16, 16))

    def read(self, address):
        if address == STATUS:
            return self.status | (FRAME_OPEN if self.frame else 0)
        if address == LAST_PAIR:
            return self.last_pair
        if SLOT_BASE <= address < SLOT_BASE + SLOTS:
            return self.slots[address - SLOT_BASE]
        if NOISE_BASE <= address < NOISE_BASE + MAPS:
            return self.noise[address - NOISE_BASE]
        if TONE_MAP_BASE <= address < TONE_MAP_BASE + MAPS * MAP_WORDS:
            offset = address - TONE_MAP_BASE
            word = self.tone_maps[offset // MAP_WORDS][offset % MAP_WORDS]
            if word is None:
                raise ValueError(f"tone-map word {address:#06x} read before it was written")
            return word
        if ESTIMATE_BASE <= address < ESTIMATE_BASE + CARRIERS:
            estimate = self.estimates[address - ESTIMATE_BASE]
            if estimate is None:
                raise ValueError(f"estimate {address:#06x} read before it was written")
            return (estimate[0] & 0xFFFF) | (estimate[1] & 0xFFFF) << 16
        return 0

    # frame control

    def lookup(self, link, map_index):
        for slot in self.slots:
            if slot >> 31 and slot & 0xFFF == link and (slot >> 12) & 0xF == map_index:
                return (slot >> 16) & 0x7
        return None

    def frame_control(self, link, map_index, robust):
        if self.frame is not None:
            raise RuntimeError("FC word offered while a frame is open would never be accepted")
        tone_map = self.lookup(link, map_index)
        if tone_map is None:
            self.status |= ERR_MISS
            self.frame = Frame(None, 0, 0, 0, 0)
            return
        noise = self.noise[tone_map]
        self.frame = Frame(tone_map, noise & 0xFF, (noise >> 8) & 0x1F, noise >> 16, COPIES[robust & 3])

    def code(self, tone_map, carrier):
        word = self.tone_maps[tone_map][carrier // 8]
        if word is None:
            raise ValueError(f"map {tone_map} word {carrier // 8} used before it was written")
        return (word >> (4 * (carrier % 8))) & 0xF

    # FFT input

    def fft(self, symbol, pair, data):
        if symbol == OTHER:
            return
        if symbol != PREAMBLE and self.frame is None:
            self.status |= ERR_NOFRAME
            return
        if pair != self.expected:
            self.status |= ERR_ORDER
            return
        self.expected = 0 if pair == self.last_pair else pair + 1
        samples = split_pair(data)
        if symbol == PREAMBLE:
            self.train(pair, samples)
        else:
            self.demodulate(symbol, pair, samples)

    def train(self, pair, samples):
        if pair == 0:
            self.correlations = []
        for c, sample in enumerate(samples):
            self.correlations.append(correlate(sample, REFERENCE[2 * pair + c]))
        if pair > 0:
            self.store_pair(pair - 1)
        if pair == self.last_pair:
            self.store_pair(pair)

    def store_pair(self, pair):
        for carrier in (2 * pair, 2 * pair + 1):
            self.estimates[carrier] = smooth(self.correlations, carrier)

    def demodulate(self, symbol, pair, samples):
        frame = self.frame
        robust = frame.copies > 0
        if frame.tone_map is not None:
            for c, sample in enumerate(samples):
                carrier = 2 * pair + c
                code = self.code(frame.tone_map, carrier)
                if code >= 8:
                    self.status |= ERR_CODE
                    continue
                if code == 0:
                    continue
                estimate = self.estimates[carrier]
                if estimate is None:
                    raise ValueError(f"carrier {carrier} demodulated without an estimate")
                values = soft_bits(sample, estimate, code, frame.mantissa, frame.shift, robust)
                (frame.symbol_bits if robust else frame.stream).extend(values)
        if pair != self.last_pair:
            return
        if robust:
            frame.stream.extend(combine(frame.symbol_bits, frame.length, frame.copies))
            frame.symbol_bits = []
        if symbol == LAST_PAYLOAD:
            self.beats.extend(pack(frame.stream))
            self.frame = None
