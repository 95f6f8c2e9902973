# Jute-RSG reference model

import math
from collections import namedtuple

LENGTHS = sorted(6 * 2**a * 3**b * 5**c
                 for a in range(9) for b in range(6) for c in range(4)
                 if 6 * 2**a * 3**b * 5**c <= 1620)

HEADER_REQUEST = 1
HEADER_TWIDDLE = 2

ERROR_TYPE = 1
ERROR_LENGTH = 2
ERROR_TRUNCATED = 3
ERROR_OVERSIZED = 4
ERROR_GROUP = 5
ERROR_REJECTED = 6

BPSK_LEVEL = 23170
GROUPS = 30
TABLE_OFFSET = {6: 0, 12: 6, 18: 18, 24: 36}

Beat = namedtuple("Beat", "tdata tkeep tlast tuser")
Pilot = namedtuple("Pilot", "tag length bins beats")


# Integer helpers

def rhe(value, n):
    if n == 0:
        return value
    floor = value >> n
    remainder = value - (floor << n)
    half = 1 << (n - 1)
    if remainder > half or (remainder == half and floor & 1):
        return floor + 1
    return floor


def sat16(value):
    return max(-32768, min(32767, value))


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def signed16(field):
    return wrap16(field & 0xFFFF)


# Lengths and stage plan

def factor(length):
    exponents = []
    for prime in (2, 3, 5):
        count = 0
        while length % prime == 0:
            length //= prime
            count += 1
        exponents.append(count)
    if length != 1:
        raise ValueError("length has a prime factor above 5")
    return exponents


def stage_plan(length):
    if length not in LENGTHS:
        raise ValueError("unsupported length %d" % length)
    n2, n3, n5 = factor(length)
    fours = n2 // 2
    two = n2 % 2
    if two and fours:
        return (2,) + (3,) * n3 + (5,) * n5 + (4,) * fours
    if two:
        return (3,) * n3 + (5,) * n5 + (2,)
    return (3,) * n3 + (5,) * n5 + (4,) * fours


def strides(length):
    result = []
    span = length
    for radix in stage_plan(length):
        span //= radix
        result.append(span)
    return result


def digits(length, position):
    return [(position // stride) % radix
            for radix, stride in zip(stage_plan(length), strides(length))]


def bin_position(length, k):
    position = 0
    for radix, stride in zip(stage_plan(length), strides(length)):
        position += (k % radix) * stride
        k //= radix
    return position


# Word map

def word_location(length, position):
    plan = stage_plan(length)
    digit = digits(length, position)
    last = len(plan) - 1
    half = digit[last] % 2
    word_digits = digit[:last] + [digit[last] // 2]
    word_radices = list(plan[:last]) + [plan[last] // 2]
    bank = sum(word_digits) % 4

    first3 = plan.index(3)
    if length != 1620:
        row = 0
        for index, (value, radix) in enumerate(zip(word_digits, word_radices)):
            if index != first3:
                row = row * radix + value
        return bank, row, half

    # Pack the radix-3 and radix-5 digit pair into four rows per bank
    first5 = plan.index(5)
    rest = 0
    for index, (value, radix) in enumerate(zip(word_digits, word_radices)):
        if index not in (first3, first5):
            rest = rest * radix + value
    a = word_digits[first3]
    b = word_digits[first5]
    rank = sum(1 for bb in range(5) for aa in range(3)
               if (aa + bb) % 4 == (a + b) % 4 and (bb, aa) < (b, a))
    return bank, 4 * rest + rank, half


# Sequence source

def gold_bits(c_init, count, offset=1600):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(offset + count):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + offset] ^ x2[n + offset] for n in range(count)]


def x1_state(offset=1600):
    x1 = [1] + [0] * 30
    for n in range(offset):
        x1.append(x1[n + 3] ^ x1[n])
    return sum(bit << i for i, bit in enumerate(x1[offset:offset + 31]))


def x2_jump_matrix(offset=1600):
    # Row i is the mask of c_init bits whose sum is x2(offset + i)
    columns = []
    for j in range(31):
        x2 = [int(i == j) for i in range(31)]
        for n in range(offset):
            x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
        columns.append(x2[offset:offset + 31])
    return [sum(columns[j][i] << j for j in range(31)) for i in range(31)]


def table_bits(group, length):
    base = group * 1800 + TABLE_OFFSET[length]
    return [(((base + n + 1) * 2654435761) & 0xFFFFFFFF) >> 31 for n in range(length)]


def bpsk(bits):
    samples = []
    for n, bit in enumerate(bits):
        level = -BPSK_LEVEL if bit else BPSK_LEVEL
        samples.append((level, level) if n % 2 == 0 else (-level, level))
    return samples


def sequence(length, c_init=0, group=0):
    if length <= 24:
        return bpsk(table_bits(group, length))
    return bpsk(gold_bits(c_init & 0x7FFFFFFF, length))


# Twiddle sets

def twiddle_grid(length):
    return length if length % 4 == 0 else 2 * length


# Round in double precision. The sine at pi/6 evaluates to 16383.4999..., so
# that entry is 16383 and not the 16384 of an exact tie rounded up.
def twiddle_entries(length):
    grid = twiddle_grid(length)
    entries = []
    for i in range(grid // 8 + 1):
        angle = 2 * math.pi * i / grid
        entries.append((round(32767 * math.cos(angle)), round(32767 * math.sin(angle))))
    return entries


def pack_entry(entry):
    cos, sin = entry
    return (cos & 0xFFFF) | ((sin & 0xFFFF) << 16)


def unpack_entry(field):
    return signed16(field), signed16(field >> 16)


def twiddle_set(length, entries=None):
    if entries is None:
        entries = twiddle_entries(length)
    words = []
    for w in range(0, len(entries), 2):
        low = pack_entry(entries[w])
        high = pack_entry(entries[w + 1]) if w + 1 < len(entries) else 0
        words.append(low | (high << 32))
    return words


def entries_from_words(length, words):
    count = twiddle_grid(length) // 8 + 1
    entries = []
    for word in words:
        entries.append(unpack_entry(word))
        entries.append(unpack_entry(word >> 32))
    return entries[:count]


def unfold(entries, grid, g):
    quarter = grid // 4
    quadrant = g // quarter
    offset = g - quadrant * quarter
    if 2 * offset <= quarter:
        c, s = entries[offset]
    else:
        s, c = entries[quarter - offset]
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return wrap16(-s), c
    if quadrant == 2:
        return wrap16(-c), wrap16(-s)
    return s, wrap16(-c)


# DFT

BUTTERFLY_COS = {
    2: (32768, -32768),
    3: (32768, -16384, -16384),
    4: (32768, 0, -32768, 0),
    5: (32768, 10126, -26510, -26510, 10126),
}
BUTTERFLY_SIN = {
    2: (0, 0),
    3: (0, 28378, -28378),
    4: (0, 32768, 0, -32768),
    5: (0, 31164, 19261, -19261, -31164),
}


def butterfly(legs):
    radix = len(legs)
    cos = BUTTERFLY_COS[radix]
    sin = BUTTERFLY_SIN[radix]
    outputs = []
    for k in range(radix):
        real = 0
        imag = 0
        for j, (x, y) in enumerate(legs):
            m = (j * k) % radix
            real += x * cos[m] + y * sin[m]
            imag += y * cos[m] - x * sin[m]
        outputs.append((rhe(real, 15), rhe(imag, 15)))
    return outputs


def twiddle(value, entries, length, exponent):
    if exponent == 0:
        return value
    grid = twiddle_grid(length)
    cos, sin = unfold(entries, grid, exponent * grid // length)
    wr, wi = cos, wrap16(-sin)
    x, y = value
    return rhe(x * wr - y * wi, 15), rhe(x * wi + y * wr, 15)


def unpack_shifts(shifts, stages):
    if isinstance(shifts, int):
        return [(shifts >> (2 * s)) & 3 for s in range(stages)]
    return list(shifts)[:stages]


def dft(samples, shifts, entries=None, trace=None):
    length = len(samples)
    plan = stage_plan(length)
    shift = unpack_shifts(shifts, len(plan))
    if entries is None:
        entries = twiddle_entries(length)
    buffer = list(samples)
    span = length

    # Run each decimation-in-frequency stage in place
    for s, radix in enumerate(plan):
        stride = span // radix
        output = [None] * length
        saturated = 0
        for h in range(length // span):
            for q in range(stride):
                base = h * span + q
                legs = [buffer[base + j * stride] for j in range(radix)]
                for k, value in enumerate(butterfly(legs)):
                    exponent = (k * q * (length // span)) % length
                    product = twiddle(value, entries, length, exponent)
                    rounded = [rhe(part, shift[s]) for part in product]
                    stored = tuple(sat16(part) for part in rounded)
                    saturated += stored != tuple(rounded)
                    output[base + k * stride] = stored
        buffer = output
        span = stride
        if trace is not None:
            trace.append({"stage": s, "radix": radix, "shift": shift[s],
                          "saturated": saturated, "buffer": list(buffer)})

    return [buffer[bin_position(length, k)] for k in range(length)]


# Shaper and output

def shape(bins, c0, c1, entries=None):
    length = len(bins)
    if entries is None:
        entries = twiddle_entries(length)
    grid = twiddle_grid(length)
    shaped = []
    for k, (x, y) in enumerate(bins):
        cos = unfold(entries, grid, k * grid // length)[0]
        gain = sat16(c0 + rhe(c1 * cos, 15))
        shaped.append((sat16(rhe(x * gain, 14)), sat16(rhe(y * gain, 14))))
    return shaped


def pack_beats(bins, tag):
    beats = []
    count = (len(bins) + 3) // 4
    for m in range(count):
        group = bins[4 * m:4 * m + 4]
        data = 0
        for i, (x, y) in enumerate(group):
            data |= ((x & 0xFFFF) | ((y & 0xFFFF) << 16)) << (32 * i)
        keep = 0xFFFF if len(group) == 4 else 0x00FF
        beats.append(Beat(data, keep, int(m == count - 1), tag))
    return beats


# Default stage shifts
# The running shift after stage s follows ceil(log2(r_0 ... r_s) / 2 + 2.5),
# the rms growth of a random pilot plus 2.5 bits for its peaks, and each stage
# shifts by the increase (at most 3). Over 30 random pilots of every length this
# leaves at least 0.8 bit below saturation and a final peak above 2^11.

HEADROOM = 2.5


def default_shifts(length):
    shifts = []
    total = 0
    product = 1
    for radix in stage_plan(length):
        product *= radix
        target = math.ceil(math.log2(product) / 2 + HEADROOM)
        shifts.append(min(3, target - total))
        total += shifts[-1]
    return shifts


def pack_shifts(shifts):
    field = 0
    for s, value in enumerate(shifts):
        field |= (value & 3) << (2 * s)
    return field


def pilot(length, c_init=0, group=0, shifts=None, c0=16384, c1=0, tag=0, entries=None):
    if shifts is None:
        shifts = default_shifts(length)
    if entries is None:
        entries = twiddle_entries(length)
    bins = shape(dft(sequence(length, c_init, group), shifts, entries), c0, c1, entries)
    return Pilot(tag, length, bins, pack_beats(bins, tag))


# Packet builders

def request_packet(length, tag=0, c_init=0, group=0, shifts=None, c0=16384, c1=0):
    if shifts is None:
        shifts = default_shifts(length) if length in LENGTHS else []
    field = shifts if isinstance(shifts, int) else pack_shifts(shifts)
    return [
        (HEADER_REQUEST << 28) | ((tag & 0xFF) << 20) | (length & 0x7FF),
        c_init & 0x7FFFFFFF,
        (field & 0xFFFF) | ((group & 0x1F) << 16),
        (c0 & 0xFFFF) | ((c1 & 0xFFFF) << 16),
    ]


def twiddle_packet(length, words=None):
    if words is None:
        words = twiddle_set(length)
    packet = [(HEADER_TWIDDLE << 28) | (length & 0x7FF)]
    for word in words:
        packet += [word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF]
    return packet


def twiddle_packet_length(length):
    entries = twiddle_grid(length) // 8 + 1
    return 1 + 2 * ((entries + 1) // 2)


def beats(packets):
    stream = []
    for packet in packets:
        stream += [(word, int(i == len(packet) - 1)) for i, word in enumerate(packet)]
    return stream


# Packet-level block model

class Store:
    def __init__(self):
        self.length = None
        self.valid = False
        self.entries = []


class JuteRsg:
    def __init__(self):
        self.pilots = []
        self.errors = []
        self.reset()

    def reset(self):
        self.stores = [Store(), Store()]
        self.recent = None

    @property
    def set_valid(self):
        return [int(store.valid) for store in self.stores]

    def run(self, packets):
        for packet in packets:
            if packet == "reset":
                self.reset()
            else:
                self.packet(packet)
        return self.pilots, self.errors

    def packet(self, words):
        kind = (words[0] >> 28) & 0xF
        if kind == HEADER_REQUEST:
            self.request(words)
        elif kind == HEADER_TWIDDLE:
            self.load(words)
        else:
            self.errors.append(ERROR_TYPE)

    def request(self, words):
        length = words[0] & 0x7FF
        if length not in LENGTHS:
            self.errors.append(ERROR_LENGTH)
            return

        # Report the first word in error, the lowest code within one word
        group = (words[2] >> 16) & 0x1F if len(words) > 2 else 0
        if len(words) < 4:
            self.errors.append(ERROR_TRUNCATED)
            return
        if length <= 24 and group >= GROUPS:
            self.errors.append(ERROR_GROUP)
            return
        if len(words) > 4:
            self.errors.append(ERROR_OVERSIZED)
            return

        # Bind to the most recently completed set
        if self.recent is None or self.stores[self.recent].length != length:
            self.errors.append(ERROR_REJECTED)
            return
        entries = list(self.stores[self.recent].entries)
        tag = (words[0] >> 20) & 0xFF
        c0 = signed16(words[3])
        c1 = signed16(words[3] >> 16)
        self.pilots.append(pilot(length, words[1] & 0x7FFFFFFF, group,
                                 words[2] & 0xFFFF, c0, c1, tag, entries))

    def load(self, words):
        length = words[0] & 0x7FF
        if length not in LENGTHS:
            self.errors.append(ERROR_LENGTH)
            return

        # Write the store that does not hold the most recent set
        target = 0 if self.recent is None else 1 - self.recent
        store = self.stores[target]
        expected = twiddle_packet_length(length)
        table = words[1:expected]
        if table:
            store.valid = False
            store.length = length
            pairs = [table[i] | (table[i + 1] << 32) for i in range(0, len(table) - 1, 2)]
            store.entries = entries_from_words(length, pairs)
        if len(words) < expected:
            self.errors.append(ERROR_TRUNCATED)
        elif len(words) > expected:
            self.errors.append(ERROR_OVERSIZED)
        else:
            store.valid = True
            self.recent = target


def run(packets):
    return JuteRsg().run(packets)
