import math
from collections import Counter

WIDTH = 10
SLOTS = 12
SYMBOL_SAMPLES = 36
PREFIX = 4
TRAINING_LEVEL = 90
ROOT_HALF = 181
ACQUIRE_PERIODS = 8
# lane cycles by which lane control holds the receiver before it acquires
RESET_SETTLE = 36
SWITCH_SETTLE = 54
STEPS = {2: 64, 4: 32, 6: 16}
MU_SHIFT_LEAST = 4
DATA_STEP_SHIFT = 2

# symbol codes, carried in bits 61:60 of every FIFO word
DATA = 0
FRAME_START = 1
TRAINING = 2
PADDED = 3
FRAME_SYMBOLS = 32
IDLE_CYCLES = 64
BEAT_BITS = 64
RESTART_MARK = (PADDED, DATA, DATA, PADDED, DATA)
# bit 62 of an RX word: the lane dropped a symbol at its full FIFO since it
# stored the one before; bit 63: the symbol decided before it was training
LOST_BIT = 1 << 62
TRAINED_BIT = 1 << 63

TRAINING_POINTS = [
    (90, 0), (90, 0), (90, 0), (-90, 0),
    (90, 0), (90, 0), (90, 0), (0, 90), (-90, 0), (90, 0), (-90, 0), (0, 90),
]

# saturation events by unit, cleared by the caller
saturations = Counter()


# arithmetic of the notation section

def rnd(value, shift):
    if shift < 0:
        raise ValueError("rnd with a negative shift")
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits, unit=None):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        saturations[unit] += 1
        return high
    if value < low:
        saturations[unit] += 1
        return low
    return value


def scale(value, width):
    if width >= 10:
        return value << (width - 10)
    return value >> 1


def unscale(value, width):
    if width >= 10:
        return value >> (width - 10)
    return value << 1


def round_half_up(value):
    return math.floor(value + 0.5)


# complex values as (re, im) pairs of integers

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cj(a, power):
    # multiply by j**power, exact
    power %= 4
    if power == 0:
        return a
    if power == 1:
        return (-a[1], a[0])
    if power == 2:
        return (-a[0], -a[1])
    return (a[1], -a[0])


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def csat(a, bits, unit=None):
    return (sat(a[0], bits, unit), sat(a[1], bits, unit))


def cscale(a, factor):
    return (a[0] * factor, a[1] * factor)


def twiddle(index, size, sign, width):
    # e**(sign j 2 pi index / size) with parts in W+1 bits
    angle = 2.0 * math.pi * index / size
    unit = 1 << (width - 1)
    return (round_half_up(math.cos(angle) * unit), round_half_up(sign * math.sin(angle) * unit))


# host side

def gray_to_binary(code):
    value = code
    shift = code >> 1
    while shift:
        value ^= shift
        shift >>= 1
    return value


def binary_to_gray(value):
    return value ^ (value >> 1)


def slot_bits(bitload):
    return [2 * ((bitload >> (2 * slot)) & 3) for slot in range(SLOTS)]


def symbol_bits(bitload):
    return sum(slot_bits(bitload))


def slot_levels(bits):
    half = bits // 2
    count = 1 << half
    return [(2 * level - (count - 1)) * STEPS[bits] for level in range(count)]


def beats_to_bits(beats):
    bits = []
    for beat in beats:
        bits.extend((beat >> position) & 1 for position in range(64))
    return bits


def bits_to_beats(bits):
    beats = []
    for start in range(0, len(bits) - 63, 64):
        beats.append(sum(bit << position for position, bit in enumerate(bits[start:start + 64])))
    return beats


def pack_words(points, code=DATA):
    words = []
    for word in range(4):
        value = code << 60
        for place in range(3):
            re, im = points[3 * word + place]
            value |= (re & 0x3FF) << (20 * place)
            value |= (im & 0x3FF) << (20 * place + 10)
        words.append(value)
    return words


def word_code(word):
    return (word >> 60) & 3


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack_words(words):
    points = []
    for word in words:
        for place in range(3):
            points.append((signed(word >> (20 * place), 10), signed(word >> (20 * place + 10), 10)))
    return points


def part_value(code, bits):
    half = bits // 2
    level = gray_to_binary(code)
    return (2 * level - ((1 << half) - 1)) * STEPS[bits]


def part_code(value, bits):
    half = bits // 2
    level = (value // STEPS[bits] + (1 << half) - 1) // 2
    return binary_to_gray(level)


def symbol_points(field, widths):
    points = []
    position = 0
    for bits in widths:
        if bits == 0:
            points.append((0, 0))
            continue
        half = bits // 2
        code_i = sum(bit << place for place, bit in enumerate(field[position:position + half]))
        code_q = sum(bit << place for place, bit in enumerate(field[position + half:position + bits]))
        position += bits
        points.append((part_value(code_i, bits), part_value(code_q, bits)))
    return points


def map_transfers(transfers, bitload, restart_mark=False):
    # transfers are (beats, pause), the pause in idle cycles of the mapper
    # after the transfer's last beat, None for a pause without end; release
    # 1.0 sends no restart mark
    widths = slot_bits(bitload)
    total = sum(widths)
    if total == 0:
        raise ValueError("bit loading with every slot off")
    held = []
    words = []
    symbols = []
    codes = []
    frame_due = True
    since_start = 0

    def emit(field, code):
        points = symbol_points(field, widths)
        symbols.append(points)
        codes.append(code)
        words.extend(pack_words(points, code))

    def send(field, padded):
        nonlocal frame_due, since_start
        if padded:
            code = PADDED
            frame_due = True
        elif frame_due or since_start == FRAME_SYMBOLS:
            code = FRAME_START
            frame_due = False
            since_start = 0
        else:
            code = DATA
        since_start += 1
        emit(field, code)

    # restart mark of one bits that take no host bits; the mapper then
    # stays in the state after a padded symbol
    if restart_mark:
        for code in RESTART_MARK:
            emit([1] * total, code)

    for beats, pause in transfers:
        for beat in beats:
            held.extend((beat >> position) & 1 for position in range(BEAT_BITS))
            while len(held) >= total:
                send(held[:total], False)
                held = held[total:]

        # each padded symbol needs its own run of idle cycles
        flushes = None if pause is None else pause // IDLE_CYCLES
        while held and (flushes is None or flushes > 0):
            rest = len(held) if len(held) <= BEAT_BITS else len(held) - BEAT_BITS
            send(held[:rest] + [0] * (total - rest), True)
            held = held[rest:]
            if flushes is not None:
                flushes -= 1
    return words, symbols, codes, len(held)


def mapper(beats, bitload, pause=0, restart_mark=False):
    words, symbols, codes, left = map_transfers([(beats, pause)], bitload, restart_mark)
    return words, symbols, left


def symbol_field(words, widths):
    # host bits of one stored symbol, slot 0 first
    points = unpack_words(words)
    bits = []
    for slot, width in enumerate(widths):
        if width == 0:
            continue
        half = width // 2
        for part in points[slot]:
            value = part_code(part, width)
            bits.extend((value >> place) & 1 for place in range(half))
    return bits


def demapper(words, bitload):
    # release 1.0, without the frame check; starts[n] is the count of beats
    # delivered before symbol n
    widths = slot_bits(bitload)
    beats = []
    starts = []
    open_bits = []
    for first in range(0, len(words) - 3, 4):
        starts.append(len(beats))
        code = word_code(words[first])
        bits = symbol_field(words[first:first + 4], widths)
        if code == FRAME_START:
            open_bits = []
        if code == PADDED:
            bits = bits[:BEAT_BITS - len(open_bits)]
        open_bits.extend(bits)
        while len(open_bits) >= BEAT_BITS:
            beats.append(sum(bit << place for place, bit in enumerate(open_bits[:BEAT_BITS])))
            open_bits = open_bits[BEAT_BITS:]
        if code == PADDED:
            open_bits = []
    return beats, starts


# frame check of release 1.1

SEARCH = "search"
IN_FRAME = "in frame"
OUT_OF_FRAME = "out of frame"
HALTED = "halted"
MISSING_START = 33
LOSS_WINDOW = 96
LOSS_ERRORS = 3
COUNT_LIMIT = 0xFFFF


class FrameDemapper:
    # events are (symbol, kind, cause), symbols counted from reset

    def __init__(self, bitload):
        self.widths = slot_bits(bitload)
        self.bits = sum(self.widths)
        self.beats = []
        self.starts = []
        self.states = []
        self.events = []
        self.symbols = 0
        self.frame_errors = 0
        self.overflows = 0
        self.frame_lost = False
        self.far_restart = False
        self.rx_overflow = False
        self.state = SEARCH
        self.position = 0
        self.missing = 0
        self.after_padded = False
        self.after_start = False
        self.padding_fault = False
        self.recent = []
        self.marked = False
        self.loss = False
        self.window_end = None
        self.window_errors = 0
        self.open_bits = []

    def read(self, words, lost=False):
        # lost: the lane dropped a symbol before this one (bit 62 of its words)
        index = self.symbols
        self.symbols += 1
        self.starts.append(len(self.beats))
        if self.state != HALTED:
            self.check(index, words, lost or bool(words[0] & LOST_BIT))
        self.states.append(self.state)

    def check(self, index, words, lost):
        # a loss is held until the next frame start, frame error or mark
        if lost:
            self.loss = True
        code = word_code(words[0])
        if code == TRAINING:
            code = DATA
        after_padded = self.after_padded
        after_start = self.after_start
        padding_fault = self.padding_fault
        self.after_padded = code == PADDED
        self.after_start = code == FRAME_START
        self.padding_fault = False

        # a mark takes no symbol stored after a loss but its first
        self.recent = ([None] * len(self.recent) if lost else self.recent) + [code]
        self.recent = self.recent[-len(RESTART_MARK):]
        mark = tuple(self.recent) == RESTART_MARK
        opens = self.marked and code in (FRAME_START, PADDED)
        self.marked = False
        restart = False

        if self.state == IN_FRAME:
            self.position += 1
            if code == FRAME_START:
                # an early or misplaced frame start still opens a new frame
                early = self.position < FRAME_SYMBOLS and not after_padded and not after_start
                self.open_bits = []
                self.position = 0
                restart = True
                if early or padding_fault:
                    self.frame_error(index, "bad padding" if padding_fault else "early frame start")
            elif after_padded and (padding_fault or code == DATA):
                self.open_bits = []
                self.state = OUT_OF_FRAME
                self.missing = 0
                restart = True
                self.frame_error(index, "bad padding" if padding_fault else "data after a padded symbol")
            elif code == DATA and self.position >= FRAME_SYMBOLS:
                self.open_bits = []
                self.state = OUT_OF_FRAME
                self.missing = 0
                restart = True
                self.frame_error(index, "data where a frame start is due")
        elif code == FRAME_START or opens:
            self.state = IN_FRAME
            self.position = 0
            self.open_bits = []
            restart = True
        elif mark:
            # a mark restarts the count, even on its 33rd symbol
            self.missing = 0
            restart = True
        else:
            self.missing += 1
            if self.missing == MISSING_START:
                self.missing = 0
                self.state = OUT_OF_FRAME
                restart = True
                self.frame_error(index, "no frame start in %d symbols" % MISSING_START)

        if mark and self.state == SEARCH:
            self.marked = True
        elif mark and self.state != HALTED:
            self.halt(index, "far restart")
        if restart or mark:
            self.loss = False

        if self.state == IN_FRAME:
            self.pack(words, code, after_start)

    def pack(self, words, code, after_start=False):
        bits = symbol_field(words, self.widths)
        if code == PADDED:
            # the rest of the open beat, then at least one padding bit, all 0,
            # and right after a frame start a training symbol decided before it
            rest = BEAT_BITS - len(self.open_bits)
            self.padding_fault = rest >= len(bits) or any(bits[rest:])
            if after_start and not words[0] & TRAINED_BIT:
                self.padding_fault = True
            bits = bits[:rest]
        self.open_bits.extend(bits)
        while len(self.open_bits) >= BEAT_BITS:
            self.beats.append(sum(bit << place for place, bit in enumerate(self.open_bits[:BEAT_BITS])))
            self.open_bits = self.open_bits[BEAT_BITS:]
        if code == PADDED:
            self.open_bits = []

    def frame_error(self, index, cause):
        if self.loss:
            self.overflows = min(self.overflows + 1, COUNT_LIMIT)
            self.rx_overflow = True
            self.events.append((index, "overflow", cause))
            return
        self.frame_errors = min(self.frame_errors + 1, COUNT_LIMIT)
        self.events.append((index, "frame error", cause))
        if self.window_end is None or index > self.window_end:
            self.window_end = index + LOSS_WINDOW
            self.window_errors = 0
        self.window_errors += 1
        if self.window_errors >= LOSS_ERRORS:
            self.frame_lost = True
            self.halt(index, "frame lost")

    def halt(self, index, kind):
        if kind == "far restart":
            self.far_restart = True
        self.state = HALTED
        self.open_bits = []
        self.events.append((index, kind, ""))

    def drain(self):
        # end of the drain after a receive restart, between two reads
        self.state = SEARCH
        self.position = 0
        self.missing = 0
        self.after_padded = False
        self.after_start = False
        self.padding_fault = False
        self.recent = []
        self.marked = False
        self.loss = False
        self.window_end = None
        self.window_errors = 0
        self.open_bits = []
        self.events.append((self.symbols, "drain", ""))

    def clear(self):
        # LANE_CMD bit 2
        self.frame_errors = 0
        self.overflows = 0
        self.frame_lost = False
        self.far_restart = False
        self.rx_overflow = False


def frame_demapper(words, bitload, lost=(), drains=()):
    # lost and drains hold symbol numbers; a symbol in lost follows a drop,
    # and a drain ends just before its symbol
    check = FrameDemapper(bitload)
    for index, first in enumerate(range(0, len(words) - 3, 4)):
        if index in drains:
            check.drain()
        check.read(words[first:first + 4], index in lost)
    return check


# transmit

def tx_fetch(words, phase, width):
    # no words means a training symbol; phase is that of the symbol before
    if words is None:
        points = TRAINING_POINTS
        code = TRAINING
    else:
        points = unpack_words(words)
        code = word_code(words[0])
    phase = (phase + code) % 4
    slots = [(scale(re, width), scale(im, width)) for re, im in points]
    bin14 = cj((scale(TRAINING_LEVEL, width), 0), phase)
    return slots, phase, bin14


def dft4(values, sign):
    # sum_n v_n (sign j)**(n k), full precision
    return [
        (sum(cj(values[n], sign * n * k)[0] for n in range(4)),
         sum(cj(values[n], sign * n * k)[1] for n in range(4)))
        for k in range(4)
    ]


def dft8(values, sign, width, unit):
    # sign -1 forward (spreader), +1 inverse (despread)
    a = [cadd(values[n], values[n + 4]) for n in range(4)]
    b = [csub(values[n], values[n + 4]) for n in range(4)]
    t = [
        b[0],
        crnd(cmul(b[1], (ROOT_HALF, sign * ROOT_HALF)), 8),
        cj(b[2], sign),
        crnd(cmul(b[3], (-ROOT_HALF, sign * ROOT_HALF)), 8),
    ]
    even = dft4(a, sign)
    odd = dft4(t, sign)
    out = []
    for k in range(4):
        out.append(csat(crnd(cscale(even[k], ROOT_HALF), 9), width, unit))
        out.append(csat(crnd(cscale(odd[k], ROOT_HALF), 9), width, unit))
    return out


def spreader(slots, width, unit="spreader"):
    low = [csat(crnd(value, 1), width, unit) for value in dft4(slots[:4], -1)]
    high = dft8(slots[4:], -1, width, unit)
    return low + high


def herm_map(tones, bin14, width):
    bins = [(0, 0)] * 17
    bins[2:14] = tones
    bins[14] = bin14
    unit = 1 << (width - 1)
    out = []
    for k in range(16):
        mirror = conj(bins[16 - k])
        p = cadd(bins[k], mirror)
        d = csub(bins[k], mirror)
        dt = cmul(d, twiddle(k, 32, 1, width))
        re = rnd(p[0] * unit - dt[1], width)
        im = rnd(p[1] * unit + dt[0], width)
        out.append(csat((re, im), width, "herm_map"))
    return out


def radix22(values, sign, shifts, width, unit):
    # input index k = 8 k1 + 4 k2 + k3, output m = m1 + 2 m2 + 4 (c + 2 d)
    stage1 = {}
    for k2 in range(2):
        for k3 in range(4):
            u = values[4 * k2 + k3]
            w = values[8 + 4 * k2 + k3]
            stage1[0, k2, k3] = csat(crnd(cadd(u, w), shifts[0]), width, unit)
            stage1[1, k2, k3] = csat(crnd(csub(u, w), shifts[0]), width, unit)

    stage2 = {}
    for m1 in range(2):
        for k3 in range(4):
            u = stage1[m1, 0, k3]
            w = cj(stage1[m1, 1, k3], sign * m1)
            stage2[m1, 0, k3] = csat(crnd(cadd(u, w), shifts[1]), width, unit)
            stage2[m1, 1, k3] = csat(crnd(csub(u, w), shifts[1]), width, unit)

    rotated = {}
    for m1 in range(2):
        for m2 in range(2):
            for k3 in range(4):
                factor = twiddle(k3 * (m1 + 2 * m2), 16, sign, width)
                product = crnd(cmul(stage2[m1, m2, k3], factor), width - 1)
                rotated[m1, m2, k3] = csat(product, width, unit)

    out = [None] * 16
    for m1 in range(2):
        for m2 in range(2):
            stage3 = {}
            for low in range(2):
                u = rotated[m1, m2, low]
                w = rotated[m1, m2, 2 + low]
                stage3[0, low] = csat(crnd(cadd(u, w), shifts[2]), width, unit)
                stage3[1, low] = csat(crnd(csub(u, w), shifts[2]), width, unit)
            for c in range(2):
                u = stage3[c, 0]
                w = cj(stage3[c, 1], sign * c)
                first = csat(crnd(cadd(u, w), shifts[3]), width, unit)
                second = csat(crnd(csub(u, w), shifts[3]), width, unit)
                out[m1 + 2 * m2 + 4 * c] = first
                out[m1 + 2 * m2 + 4 * (c + 2)] = second
    return out


def ifft16(values, width):
    return radix22(values, 1, (1, 1, 1, 0), width, "ifft16")


def tx_prefix(values, width):
    samples = []
    for re, im in values:
        samples.append(re)
        samples.append(im)
    ordered = samples[32 - PREFIX:] + samples
    return [sat(sample >> (width - 9), 8, "tx_prefix") for sample in ordered]


def dac_words(samples):
    return [(samples[2 * n] & 0xFF) | ((samples[2 * n + 1] & 0xFF) << 8) for n in range(len(samples) // 2)]


def transmit_symbol(words, phase, width):
    slots, phase, bin14 = tx_fetch(words, phase, width)
    tones = spreader(slots, width)
    inputs = herm_map(tones, bin14, width)
    outputs = ifft16(inputs, width)
    return tx_prefix(outputs, width), phase


def tx_schedule(fifo, symbols, tx_train=64, training_at=(), hold=True):
    # the FIFO symbol sent in each symbol period, None for training; with
    # hold a padded symbol right after a frame start waits a period behind a
    # training symbol, which a lane of release 1.0 does not do
    pending = list(fifo)
    sent = []
    last = TRAINING
    for index in range(symbols):
        words = None
        if index >= tx_train and index not in training_at and pending:
            if not (hold and last == FRAME_START and word_code(pending[0][0]) == PADDED):
                words = pending.pop(0)
        last = TRAINING if words is None else word_code(words[0])
        sent.append(words)
    return sent


def held_symbols(codes):
    # padded symbols right after a frame start, each sent a period late
    return sum(1 for index in range(1, len(codes)) if codes[index - 1] == FRAME_START and codes[index] == PADDED)


def transmit_lane(fifo, symbols, width=WIDTH, tx_train=64, training_at=(), hold=True):
    phase = 0
    stream = []
    kinds = []
    for words in tx_schedule(fifo, symbols, tx_train, training_at, hold):
        samples, phase = transmit_symbol(words, phase, width)
        stream.extend(samples)
        kinds.append("training" if words is None else "data")
    return stream, kinds


def clean_store(periods):
    # words that a trained receiver stores of these symbol periods on a
    # clean link, bit 63 included
    stored = []
    after_training = True
    for words in periods:
        if words is None:
            after_training = True
            continue
        stored.extend(word | (TRAINED_BIT if after_training else 0) for word in words)
        after_training = False
    return stored


# channel for end-to-end runs

def channel(samples, taps=(1,), shift=0, noise=0.0, seed=1, delay=0):
    # taps over 2**shift, noise rms in ADC steps
    import numpy
    source = [0] * delay + list(samples)
    generator = numpy.random.default_rng(seed)
    disturbance = generator.standard_normal(len(source)) * noise
    out = []
    for n in range(len(source)):
        total = 0
        for lag, tap in enumerate(taps):
            if n - lag >= 0:
                total += tap * source[n - lag]
        value = total / (1 << shift) + disturbance[n]
        out.append(sat(round_half_up(value), 8, "channel"))
    return out


# receive

def settled_start(settle):
    # lane cycle of the receiver's first pair, counted from the edge after
    # which the reset has fallen or the synchronized acknowledge matches
    return settle + 2


def acquisition_length():
    return SYMBOL_SAMPLES * (ACQUIRE_PERIODS - 1) + (SYMBOL_SAMPLES - 1) + PREFIX + 32


def rx_timing(samples):
    metrics = []
    for offset in range(SYMBOL_SAMPLES):
        total = 0
        for period in range(ACQUIRE_PERIODS):
            first = SYMBOL_SAMPLES * period + offset
            for i in range(PREFIX):
                total += (samples[first + i] - samples[first + i + 32]) ** 2
        metrics.append(total)
    # index() returns the lowest offset on a tie
    return metrics.index(min(metrics)), metrics


def first_symbol(offset):
    # first symbol that starts after the last sample of acquisition
    end = acquisition_length()
    period = -(-(end - offset) // SYMBOL_SAMPLES)
    return offset + SYMBOL_SAMPLES * period


def rx_strip(samples, start, width):
    body = samples[start + PREFIX:start + SYMBOL_SAMPLES]
    return [(body[2 * m] << (width - 9), body[2 * m + 1] << (width - 9)) for m in range(16)]


def fft16(values, width):
    return radix22(values, -1, (1, 0, 0, 0), width, "fft16")


def herm_unmap(values, width):
    # list indexed by bin
    unit = 1 << (width - 1)
    bins = [None] * 17
    for k in range(2, 15):
        mirror = conj(values[16 - k])
        p = cadd(values[k], mirror)
        d = csub(values[k], mirror)
        dt = cmul(d, twiddle(k, 32, -1, width))
        re = rnd(p[0] * unit + dt[1], width)
        im = rnd(p[1] * unit - dt[0], width)
        bins[k] = csat((re, im), width, "herm_unmap")
    return bins


def equalizer(coefficients, tones, width):
    out = []
    for c, y in zip(coefficients, tones):
        product = crnd(cmul(c, y), width + 2)
        out.append(csat(product, width, "equalizer"))
    return out


def update_shift(mu_shift, width, data):
    # mu_shift below its least value acts as that value
    shift = max(mu_shift, MU_SHIFT_LEAST) + width - 10
    return shift + DATA_STEP_SHIFT if data else shift


def equalizer_update(errors, tones, mu_shift, width, data=False):
    shift = update_shift(mu_shift, width, data)
    return [crnd(cmul(e, conj(y)), shift) for e, y in zip(errors, tones)]


def equalizer_write(coefficients, updates, width):
    return [csat(csub(c, u), width + 6, "coefficient") for c, u in zip(coefficients, updates)]


def despread(products, width):
    low = [csat(crnd(value, 1), width, "despread") for value in dft4(products[:4], 1)]
    high = dft8(products[4:], 1, width, "despread")
    return low + high


def slice_part(value, bits, width):
    levels = [scale(level, width) for level in slot_levels(bits)]
    index = 0
    for lower, upper in zip(levels, levels[1:]):
        # a part on a threshold takes the upper level
        if 2 * value >= lower + upper:
            index += 1
    return levels[index]


def marker_code(bin14, previous):
    # d = Y14[n] conj(Y14[n-1]); a and b split the plane at 45 degrees
    re_d = bin14[0] * previous[0] + bin14[1] * previous[1]
    im_d = bin14[1] * previous[0] - bin14[0] * previous[1]
    a = re_d + im_d
    b = re_d - im_d
    if a >= 0:
        return DATA if b >= 0 else FRAME_START
    return PADDED if b >= 0 else TRAINING


def slicer(slots, bin14, previous, bitload, width, invert_marker=False):
    code = marker_code(bin14, previous)
    if invert_marker:
        code ^= 2
    if code == TRAINING:
        return [(scale(re, width), scale(im, width)) for re, im in TRAINING_POINTS], code
    decisions = []
    for value, bits in zip(slots, slot_bits(bitload)):
        if bits == 0:
            decisions.append((0, 0))
        else:
            decisions.append((slice_part(value[0], bits, width), slice_part(value[1], bits, width)))
    return decisions, code


def respread(decisions, width):
    return spreader(decisions, width, "respread")


def rx_store(decisions, code, width, after_training=False):
    words = pack_words([(unscale(re, width), unscale(im, width)) for re, im in decisions], code)
    return [word | TRAINED_BIT for word in words] if after_training else words


def receive_lane(samples, bitload=0xFFFFFF, width=WIDTH, rx_train=32, mu_shift=4, invert_marker=False,
                 bin14_faults=None):
    # bin14_faults maps the first sample of a symbol to a function of its bin 14
    offset, metrics = rx_timing(samples)
    start = first_symbol(offset)
    coefficients = [(1 << (width + 2), 0)] * SLOTS
    pending = None
    previous = (0, 0)
    count = 0
    stored = []
    records = []
    # held at 1 until the receiver is trained
    after_training = True
    while start + SYMBOL_SAMPLES <= len(samples):
        inputs = rx_strip(samples, start, width)
        outputs = fft16(inputs, width)
        bins = herm_unmap(outputs, width)
        bin14 = bins[14]
        if bin14_faults and start in bin14_faults:
            bin14 = bin14_faults[start](bin14)
        tones = bins[2:14]
        read = coefficients
        products = equalizer(read, tones, width)
        slots = despread(products, width)
        trained = count >= rx_train
        decisions, code = slicer(slots, bin14, previous, bitload, width, invert_marker)
        training = code == TRAINING
        references = respread(decisions, width)
        errors = [csub(v, r) for v, r in zip(products, references)]
        # training decisions adapt until the receiver is trained, data decisions after
        update = equalizer_update(errors, tones, mu_shift, width, trained) if training != trained else None

        # update of the symbol before lands after this read
        if pending is not None:
            coefficients = equalizer_write(coefficients, pending, width)
        pending = update

        if training:
            count += 1
        elif trained:
            stored.extend(rx_store(decisions, code, width, after_training))
        after_training = training or not trained
        records.append({
            "start": start, "bins": bins, "bin14": bin14, "products": products, "slots": slots,
            "decisions": decisions, "code": code, "training": training, "trained": trained,
            "coefficients": read, "errors": errors,
        })
        previous = bin14
        start += SYMBOL_SAMPLES
    return stored, records, offset, metrics
