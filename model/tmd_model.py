"""Bit-exact reference model of Tomintoul-MD."""

from dataclasses import dataclass, field

Z_MIN = -8192
Z_MAX = 8191
LLR_LIMIT = 31
BUNDLE_SUBCARRIERS = 48
RB_SUBCARRIERS = 12
MAX_BUNDLES = 69
BEATS_PER_BUNDLE = 5
SLOT_NUMBERS = 16
ORDER_OF_CODE = (2, 4, 6, 8)
LEVEL_LIMIT = {2: 1, 4: 3, 6: 7, 8: 15}


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_shift(value, shift):
    # Python's >> floors, which matches an arithmetic shift in hardware.
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return max(low, min(high, value))


def sat14(value):
    return clamp(value, Z_MIN, Z_MAX)


# Filter, slicer and cancellation

def filter_row(row, vector):
    """One filter output from four complex 12-bit coefficients and four 14-bit words."""
    real = 0
    imag = 0
    for (wr, wi), (vr, vi) in zip(row, vector):
        real += wr * vr - wi * vi
        imag += wr * vi + wi * vr
    return (sat14(round_shift(real, 10)), sat14(round_shift(imag, 10)))


def slice_dim(z, order):
    limit = LEVEL_LIMIT[order]
    return clamp(2 * (z >> 9) + 1, -limit, limit)


def slicer(z, order):
    return (slice_dim(z[0], order), slice_dim(z[1], order))


def residual(y, h0, h1, d0, d1):
    """Residual of one antenna after removing both strong layers."""
    yr, yi = y
    h0r, h0i = h0
    h1r, h1i = h1
    d0r, d0i = d0
    d1r, d1i = d1
    real = 4 * yr - (h0r * d0r - h0i * d0i) - (h1r * d1r - h1i * d1i)
    imag = 4 * yi - (h0r * d0i + h0i * d0r) - (h1r * d1i + h1i * d1r)
    return (sat14(round_shift(real, 2)), sat14(round_shift(imag, 2)))


# Demapper

def dim_level(bits):
    """Level of one dimension, in odd integers, for its bits c0, c1, ... (NR Gray mapping)."""
    count = len(bits)
    inner = 1
    for index in range(count - 1, 0, -1):
        inner = (1 << (count - index)) - (1 - 2 * bits[index]) * inner
    return (1 - 2 * bits[0]) * inner


def dim_levels(order):
    """Every (bits, level) pair of one dimension for a modulation order."""
    count = order // 2
    pairs = []
    for code in range(1 << count):
        bits = tuple((code >> (count - 1 - index)) & 1 for index in range(count))
        pairs.append((bits, dim_level(bits)))
    return pairs


LEVELS = {order: dim_levels(order) for order in ORDER_OF_CODE}


def raw_llrs_dim(x, order):
    """Max-log LLRs of the bits of one dimension, before gain, as exact integers."""
    pairs = LEVELS[order]
    result = []
    for index in range(order // 2):
        distance = [None, None]
        for bits, level in pairs:
            square = (x - 256 * level) ** 2
            bit = bits[index]
            if distance[bit] is None or square < distance[bit]:
                distance[bit] = square
        difference = distance[1] - distance[0]
        assert difference % 1024 == 0
        result.append(difference // 1024)
    return result


def scale_llr(raw, gain, exponent):
    return clamp(round_shift(raw * gain, 16 + exponent), -LLR_LIMIT, LLR_LIMIT)


def demap(z, order, gain, exponent):
    """Scaled LLRs of one layer in TS 38.211 bit order (even bits on I, odd on Q)."""
    real = raw_llrs_dim(z[0], order)
    imag = raw_llrs_dim(z[1], order)
    llrs = []
    for bit in range(order):
        raw = real[bit // 2] if bit % 2 == 0 else imag[bit // 2]
        llrs.append(scale_llr(raw, gain, exponent))
    return llrs


def pack_llrs(layer_llrs):
    word = 0
    for layer, llrs in enumerate(layer_llrs):
        for bit, value in enumerate(llrs):
            word |= (value & 0x3F) << (48 * layer + 6 * bit)
    return word


def unpack_llrs(word, orders):
    return [[signed(word >> (48 * layer + 6 * bit), 6) for bit in range(orders[layer])]
            for layer in range(4)]


# Header

@dataclass
class Header:
    mask: int
    mods: tuple
    bundles: int
    rlast: int
    nsym: int
    exps: tuple

    @property
    def orders(self):
        return tuple(ORDER_OF_CODE[code] for code in self.mods)

    @property
    def subcarriers(self):
        return BUNDLE_SUBCARRIERS * (self.bundles - 1) + RB_SUBCARRIERS * self.rlast

    @property
    def beats(self):
        return self.nsym * self.subcarriers

    @property
    def strong(self):
        return tuple(layer for layer in range(4) if (self.mask >> layer) & 1)

    @property
    def weak(self):
        return tuple(layer for layer in range(4) if not (self.mask >> layer) & 1)

    def fault(self):
        """Reason the header alone is malformed, or None."""
        if bin(self.mask).count("1") != 2:
            return "mask"
        if not 1 <= self.bundles <= MAX_BUNDLES:
            return "bundles"
        if not 1 <= self.rlast <= 4:
            return "rlast"
        if not 1 <= self.nsym <= 14:
            return "nsym"
        return None


def decode_header(data):
    return Header(
        mask=data & 0xF,
        mods=tuple((data >> (4 + 2 * layer)) & 3 for layer in range(4)),
        bundles=(data >> 12) & 0x7F,
        rlast=(data >> 19) & 0x7,
        nsym=(data >> 22) & 0xF,
        exps=tuple((data >> (26 + 4 * layer)) & 0xF for layer in range(4)),
    )


def encode_header(header, reserved=0):
    data = header.mask & 0xF
    for layer in range(4):
        data |= (header.mods[layer] & 3) << (4 + 2 * layer)
        data |= (header.exps[layer] & 0xF) << (26 + 4 * layer)
    data |= (header.bundles & 0x7F) << 12
    data |= (header.rlast & 0x7) << 19
    data |= (header.nsym & 0xF) << 22
    data |= (reserved & ((1 << 54) - 1)) << 42
    return data


# Samples

def decode_samples(data):
    return [(signed(data >> (24 * antenna), 12), signed(data >> (24 * antenna + 12), 12))
            for antenna in range(4)]


def encode_samples(samples):
    data = 0
    for antenna, (real, imag) in enumerate(samples):
        data |= ((real & 0xFFF) | ((imag & 0xFFF) << 12)) << (24 * antenna)
    return data


# Coefficient word

@dataclass
class Bundle:
    w1: list
    h: list
    w2: list
    gains: list


def _coefficient(vector, index):
    bits = vector >> (24 * index)
    return (signed(bits, 12), signed(bits >> 12, 12))


def decode_bundle(beats):
    """Bundle from its five 128-bit beats, SRAM 0 first."""
    w1 = [[None] * 4 for _ in range(2)]
    w2 = [[None] * 4 for _ in range(2)]
    h = [[None] * 2 for _ in range(4)]
    for lane in range(4):
        vector = beats[lane] | (((beats[4] >> (16 * lane)) & 0xFFFF) << 128)
        w1[0][lane] = _coefficient(vector, 0)
        w1[1][lane] = _coefficient(vector, 1)
        h[lane][0] = _coefficient(vector, 2)
        h[lane][1] = _coefficient(vector, 3)
        w2[0][lane] = _coefficient(vector, 4)
        w2[1][lane] = _coefficient(vector, 5)
    gains = [(beats[4] >> (64 + 16 * layer)) & 0xFFFF for layer in range(4)]
    return Bundle(w1, h, w2, gains)


def encode_bundle(bundle):
    def pack(coefficient):
        real, imag = coefficient
        return (real & 0xFFF) | ((imag & 0xFFF) << 12)

    beats = []
    top = 0
    for lane in range(4):
        columns = (bundle.w1[0][lane], bundle.w1[1][lane], bundle.h[lane][0],
                   bundle.h[lane][1], bundle.w2[0][lane], bundle.w2[1][lane])
        vector = 0
        for index, coefficient in enumerate(columns):
            vector |= pack(coefficient) << (24 * index)
        beats.append(vector & ((1 << 128) - 1))
        top |= (vector >> 128) << (16 * lane)
    for layer in range(4):
        top |= (bundle.gains[layer] & 0xFFFF) << (64 + 16 * layer)
    beats.append(top)
    return beats


# One subcarrier

@dataclass
class Detection:
    z: list
    decisions: list
    residual: list
    llrs: list
    word: int


def detect(header, bundle, samples):
    """Detect one subcarrier of a good slot from its samples (four complex 12-bit pairs)."""
    orders = header.orders
    s0, s1 = header.strong
    w0, w1 = header.weak
    z = [None] * 4

    z[s0] = filter_row(bundle.w1[0], samples)
    z[s1] = filter_row(bundle.w1[1], samples)

    d0 = slicer(z[s0], orders[s0])
    d1 = slicer(z[s1], orders[s1])
    r = [residual(samples[antenna], bundle.h[antenna][0], bundle.h[antenna][1], d0, d1)
         for antenna in range(4)]

    z[w0] = filter_row(bundle.w2[0], r)
    z[w1] = filter_row(bundle.w2[1], r)

    llrs = [demap(z[layer], orders[layer], bundle.gains[layer], header.exps[layer])
            for layer in range(4)]
    decisions = [None] * 4
    decisions[s0] = d0
    decisions[s1] = d1
    return Detection(z, decisions, r, llrs, pack_llrs(llrs))


# Streams

@dataclass
class Table:
    beats: int
    bundles: list

    @property
    def whole_bundles(self):
        return self.beats // BEATS_PER_BUNDLE

    @property
    def good(self):
        return self.beats % BEATS_PER_BUNDLE == 0 and self.whole_bundles <= MAX_BUNDLES

    def holds(self, bundles):
        """Whether a good table serves a header of K bundles. The slot reads bundles 0 to K-1 only."""
        return bundles <= self.whole_bundles


def split_tables(coef_beats):
    """Complete tables of a coefficient stream, in order. Beats after the last coef_last are no table."""
    tables = []
    words = []
    count = 0
    for last, data in coef_beats:
        if count < MAX_BUNDLES * BEATS_PER_BUNDLE:
            words.append(data)
        count += 1
        if last:
            bundles = [decode_bundle(words[5 * k:5 * k + 5]) for k in range(len(words) // 5)]
            tables.append(Table(count, bundles))
            words = []
            count = 0
    return tables


@dataclass
class Slot:
    header_index: int
    number: int
    first_llr: int
    llr_beats: int
    header: Header
    fault: str = None
    detections: list = field(default_factory=list)

    @property
    def short(self):
        return self.fault is None and self.llr_beats < self.header.beats


@dataclass
class Result:
    llr: list
    numbers: list
    slots: list


def simulate(coef_beats, smp_beats, keep_detections=False):
    """Expected LLR beats, their slot numbers and the slot list for a coefficient stream and a sample stream.

    Every header takes the next table and the next slot number. A good slot takes
    its N_sym N_sc beats, or fewer when a header comes first.
    """
    tables = split_tables(coef_beats)
    llr = []
    numbers = []
    slots = []
    index = 0
    while index < len(smp_beats):
        is_header, data = smp_beats[index]
        if not is_header:
            index += 1
            continue

        if len(slots) >= len(tables):
            raise ValueError(f"header at sample beat {index} has no complete table")
        table = tables[len(slots)]
        number = len(slots) % SLOT_NUMBERS
        header = decode_header(data)
        fault = header.fault()
        if fault is None and not table.good:
            fault = "table"
        if fault is None and not table.holds(header.bundles):
            fault = "count"
        slot = Slot(index, number, len(llr), 0, header, fault)
        slots.append(slot)
        index += 1
        if fault is not None:
            continue

        subcarriers = header.subcarriers
        for beat in range(header.beats):
            if index >= len(smp_beats) or smp_beats[index][0]:
                break
            bundle = table.bundles[(beat % subcarriers) // BUNDLE_SUBCARRIERS]
            detection = detect(header, bundle, decode_samples(smp_beats[index][1]))
            llr.append(detection.word)
            numbers.append(number)
            if keep_detections:
                slot.detections.append(detection)
            slot.llr_beats += 1
            index += 1
    return Result(llr, numbers, slots)


def run_streams(coef_beats, smp_beats):
    """Expected LLR beats (192-bit integers) for a coefficient stream and a sample stream."""
    return simulate(coef_beats, smp_beats).llr
