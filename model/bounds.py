import argparse
import math
import multiprocessing
import random
import sys

import numpy

import dmt_model as model

PLANTS = ("scaling", "step")
OUTER = 112
HALF_DISTANCE = {2: 64, 4: 32, 6: 16}
# a bin 14 within 22.5 degrees of its phase keeps both of its codes
MARKER_LIMIT = model.TRAINING_LEVEL * math.sin(math.pi / 8)
RECURSION_LENGTH = 20
RECURSION_GROWTH = 2.0

# contents of 72-bit symbols (bits 71:64, then 63:0) whose peaks lie beyond
# the DAC's 8 bits without the halving of tx_prefix
CLIPPED_CONTENTS = ((0x4C, 0x4120648619FC46B3), (0x83, 0x940197FC3A9251E5), (0x00, 0x4606124F24AC0C49))

failures = []


def check(name, passed, detail=""):
    print("%-4s %s%s" % ("ok" if passed else "FAIL", name, ": " + detail if detail else ""))
    if not passed:
        failures.append(name)


class Affine:
    # An integer of the datapath as a linear form of the 24 slot parts, each
    # in [-limit, limit], and of one term in [-1, 1] for each rounding so far,
    # plus a constant. The value is also known to be r modulo g, which makes
    # some roundings exact.
    size = 24 + 1024
    terms = 24
    limit = 1
    reach = []

    def __init__(self, linear, constant=0.0, modulus=1, residue=0):
        self.linear = linear
        self.constant = constant
        self.modulus = modulus
        self.residue = residue % modulus

    @classmethod
    def start(cls, limit):
        cls.terms = 24
        cls.limit = limit
        cls.reach = []

    @classmethod
    def part(cls, index, modulus):
        linear = numpy.zeros(cls.size)
        linear[index] = 1.0
        return cls(linear, 0.0, modulus)

    def spread(self):
        return float(numpy.abs(self.linear[:24]).sum() * Affine.limit + numpy.abs(self.linear[24:]).sum())

    def rounding(self):
        return float(numpy.abs(self.linear[24:]).sum())

    def high(self):
        return self.constant + self.spread()

    def low(self):
        return self.constant - self.spread()

    def __add__(self, other):
        if isinstance(other, Affine):
            modulus = math.gcd(self.modulus, other.modulus)
            return Affine(self.linear + other.linear, self.constant + other.constant, modulus,
                          self.residue + other.residue)
        return Affine(self.linear, self.constant + other, self.modulus, self.residue + other)

    __radd__ = __add__

    def __neg__(self):
        return Affine(-self.linear, -self.constant, self.modulus, -self.residue)

    def __sub__(self, other):
        return self + (-other)

    def __rsub__(self, other):
        return (-self) + other

    def __mul__(self, factor):
        if isinstance(factor, Affine):
            raise TypeError("product of two data values")
        if factor == 0:
            return Affine(self.linear * 0.0, 0.0, 1 << 60, 0)
        modulus = self.modulus * abs(factor)
        return Affine(self.linear * factor, self.constant * factor, modulus, self.residue * factor)

    __rmul__ = __mul__

    def __rshift__(self, shift):
        # The floor over 2**shift is exact where 2**shift divides the
        # modulus. Otherwise the remainder takes the values that the residue
        # allows, which gives a new rounding term.
        if shift == 0:
            return self
        divisor = 1 << shift
        scale = 1.0 / divisor
        if self.modulus % divisor == 0:
            return Affine(self.linear * scale, (self.constant - self.residue % divisor) * scale,
                          self.modulus // divisor, self.residue // divisor)
        grain = self.modulus & -self.modulus
        least = self.residue % grain
        half = (divisor - grain) / (2.0 * divisor)
        linear = self.linear * scale
        linear[Affine.terms] = half
        Affine.terms += 1
        return Affine(linear, self.constant * scale - least * scale - half)

    def __lshift__(self, shift):
        return self * (1 << shift)

    def clipped(self, excess, sign):
        # saturation takes off up to the excess, as one more term
        linear = self.linear.copy()
        linear[Affine.terms] = excess / 2.0
        Affine.terms += 1
        return Affine(linear, self.constant + sign * excess / 2.0)


plain_sat = model.sat


def bounded_sat(value, bits, unit=None):
    # where a bound reaches past the range the excess is noted, and the
    # saturated value keeps a bound
    if not isinstance(value, Affine):
        return plain_sat(value, bits, unit)
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    above = value.high() - high
    below = low - value.low()
    if above > 0:
        Affine.reach.append((unit, high + above))
        value = value.clipped(above, -1)
    if below > 0:
        Affine.reach.append((unit, low - below))
        value = value.clipped(below, 1)
    return value


def slot_parts(width):
    # every level of every loading, and 0, is a multiple of 16
    Affine.start(model.scale(OUTER, width))
    parts = [Affine.part(index, model.scale(16, width)) for index in range(24)]
    return [(parts[2 * slot], parts[2 * slot + 1]) for slot in range(model.SLOTS)]


def transmit(slots, phase, width):
    bin14 = model.cj((model.scale(model.TRAINING_LEVEL, width), 0), phase)
    tones = model.spreader(slots, width)
    return model.tx_prefix(model.ifft16(model.herm_map(tones, bin14, width), width), width)


def receive(samples, width):
    # a clean channel, every coefficient at 1.0, where the product is exact
    bins = model.herm_unmap(model.fft16(model.rx_strip(samples, 0, width), width), width)
    return bins, model.despread(bins[2:14], width)


def magnitude_bound(value):
    # largest |re + j im| over the box, on a grid of directions with the
    # grid's own slack added
    re, im = value
    angles = numpy.linspace(0.0, 2.0 * math.pi, 3600, endpoint=False)
    cos = numpy.cos(angles)[:, None]
    sin = numpy.sin(angles)[:, None]
    linear = numpy.abs(cos * re.linear[:24] + sin * im.linear[:24]).sum(axis=1) * Affine.limit
    constant = numpy.abs(numpy.cos(angles) * re.constant + numpy.sin(angles) * im.constant)
    best = float(numpy.max(linear + constant)) / math.cos(math.pi / 3600)
    return best + math.hypot(re.rounding(), im.rounding())


def loop_bounds(width):
    # worst case over every host data and bit loading: each part anywhere in
    # [-112, 112], which holds every level of every loading
    found = {"high": -1e9, "low": 1e9, "linear": 0.0, "transmit": [], "receive": 0.0, "slot_error": 0.0,
             "inverse": 0.0, "marker_error": 0.0, "largest": 0.0}
    unit = 2.0 ** (width - 10)
    for phase in range(4):
        slots = slot_parts(width)
        samples = transmit(slots, phase, width)
        found["transmit"].extend(Affine.reach)
        # a sample that saturation may have cut is bounded by its value before it
        dac = [reached for unit, reached in Affine.reach if unit == "tx_prefix"]
        highs = [reached for reached in dac if reached > 0] or [sample.high() for sample in samples]
        lows = [reached for reached in dac if reached < 0] or [sample.low() for sample in samples]
        found["high"] = max([found["high"]] + highs)
        found["low"] = min([found["low"]] + lows)
        found["linear"] = max(found["linear"], max(abs(sample.constant) + sample.spread() - sample.rounding()
                                                   for sample in samples))
        Affine.reach = []
        bins, values = receive(samples, width)
        for _, reached in Affine.reach:
            limit = (1 << (width - 1)) - 1 if reached > 0 else -(1 << (width - 1))
            found["receive"] = max(found["receive"], abs(reached - limit) / unit)
        for value, sent in zip(values, slots):
            for part in range(2):
                error = value[part] - sent[part]
                found["slot_error"] = max(found["slot_error"], (abs(error.constant) + error.spread()) / unit)
                found["inverse"] = max(found["inverse"], (error.spread() - error.rounding()) / unit)
        for slot in range(model.SLOTS):
            found["largest"] = max(found["largest"], magnitude_bound(bins[2 + slot]) / unit)
        marker = bins[14]
        expected = model.cj((model.scale(model.TRAINING_LEVEL, width), 0), phase)
        error = math.hypot(abs(marker[0].constant - expected[0]) + marker[0].spread(),
                           abs(marker[1].constant - expected[1]) + marker[1].spread())
        found["marker_error"] = max(found["marker_error"], error / unit)
    return found


def search_errors(task):
    # largest slot and marker errors and saturations of random symbols on
    # the clean loop, bit-exact
    width, bits, count, seed = task
    generator = random.Random(seed)
    levels = [model.scale(level, width) for level in model.slot_levels(bits)]
    unit = 2.0 ** (width - 10)
    slot_error = 0.0
    marker_error = 0.0
    model.saturations.clear()
    for _ in range(count):
        slots = [(generator.choice(levels), generator.choice(levels)) for _ in range(model.SLOTS)]
        phase = generator.randrange(4)
        bins, values = receive(transmit(slots, phase, width), width)
        for value, sent in zip(values, slots):
            slot_error = max(slot_error, abs(value[0] - sent[0]) / unit, abs(value[1] - sent[1]) / unit)
        expected = model.cj((model.scale(model.TRAINING_LEVEL, width), 0), phase)
        marker_error = max(marker_error, math.hypot(bins[14][0] - expected[0], bins[14][1] - expected[1]) / unit)
    return slot_error, marker_error, sum(model.saturations.values())


def recursion_growth(step, length):
    # largest norm of any product of the coefficient error's recursion over
    # symbols that adapt with the step or do not adapt
    still = numpy.array([[1.0, 0.0], [1.0, 0.0]])
    moving = numpy.array([[1.0, -step], [1.0, 0.0]])
    products = numpy.array([numpy.eye(2)])
    for _ in range(length):
        products = numpy.concatenate([numpy.einsum("ij,njk->nik", still, products),
                                      numpy.einsum("ij,njk->nik", moving, products)])
        products = numpy.unique(numpy.round(products, 9), axis=0)
    return float(numpy.max(numpy.linalg.norm(products, ord=2, axis=(1, 2))))


def step_factor(magnitude, mu_shift, width, data):
    # the coefficient error of a tone of magnitude |Y| (10-bit units) moves by
    # this fraction of itself at each update
    shift = model.update_shift(mu_shift, width, data)
    return (magnitude * 2.0 ** (width - 10)) ** 2 / 2.0 ** (width + 2 + shift)


def content_beats(contents, count):
    bits = []
    while len(bits) < 64 * count:
        for high, low in contents:
            bits.extend((low >> place) & 1 for place in range(64))
            bits.extend((high >> place) & 1 for place in range(8))
    return model.bits_to_beats(bits[:64 * count])


def looped(transfers, bitload, mu_shift, delay=0, width=model.WIDTH):
    # one lane looped to itself from reset at the reset training counts
    words, _, codes, _ = model.map_transfers(transfers, bitload, True)
    fifo = [words[n:n + 4] for n in range(0, len(words), 4)]
    model.saturations.clear()
    samples, _ = model.transmit_lane(fifo, 64 + len(fifo) + model.held_symbols(codes) + 3, width, 64)
    clipped = model.saturations["tx_prefix"]
    received = model.channel(samples, (1,), 0, 0.0, 1, delay)
    stored = model.receive_lane(received, bitload, width, 32, mu_shift)[0]
    delivered = model.frame_demapper(stored, bitload).beats
    sent = [beat for beats, _ in transfers for beat in beats]
    wrong = sum(a != b for a, b in zip(delivered, sent)) + abs(len(delivered) - len(sent))
    return wrong, clipped


def plant(fault):
    if fault == "scaling":
        # the transmit scale of release 1.1 and its receive scale
        def tx_prefix(values, width):
            samples = [part for value in values for part in value]
            ordered = samples[32 - model.PREFIX:] + samples
            return [model.sat(model.unscale(sample, width), 8, "tx_prefix") for sample in ordered]

        def rx_strip(samples, start, width):
            body = samples[start + model.PREFIX:start + model.SYMBOL_SAMPLES]
            return [(model.scale(body[2 * m], width), model.scale(body[2 * m + 1], width)) for m in range(16)]
        model.tx_prefix = tx_prefix
        model.rx_strip = rx_strip
    if fault == "step":
        # data decisions adapt with the training step and mu_shift is taken as written
        model.update_shift = lambda mu_shift, width, data: mu_shift + width - 10


def note(text):
    print("     " + text)


def main():
    parser = argparse.ArgumentParser(description="worst-case bounds of the lane's numerics and looped runs")
    parser.add_argument("--plant", choices=PLANTS, help="run with this fault in the model, which must fail")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--symbols", type=int, default=20000, help="random symbols searched at each width")
    args = parser.parse_args()
    model.sat = bounded_sat
    if args.plant:
        plant(args.plant)

    # worst case of the transmit chain, and the bounds of the clean loop
    bounds = {}
    for width in range(9, 13):
        found = loop_bounds(width)
        bounds[width] = found
        bits = 4 if width == 9 else 6
        check("width %d: no saturation or DAC clip in the transmit chain for any host data" % width,
              not found["transmit"] and found["high"] <= 127 and found["low"] >= -128,
              "samples within %.2f to %.2f (%.2f without rounding)" % (found["low"], found["high"], found["linear"]))
        note("width %d bounds with every rounding at its worst: slot error %.2f (half distance %d at %d bits a "
             "slot, %.2f of it without rounding), bin 14 error %.2f (limit %.2f), receive values %.2f beyond "
             "saturation, |Y| %.2f" % (width, found["slot_error"], HALF_DISTANCE[bits], bits, found["inverse"],
                                       found["marker_error"], MARKER_LIMIT, found["receive"], found["largest"]))

    # training symbol at each marker phase, bit-exact
    clipped = 0
    for width in range(9, 13):
        for phase in range(4):
            model.saturations.clear()
            model.transmit_symbol(None, phase, width)
            clipped += model.saturations["tx_prefix"]
    model.saturations.clear()
    check("training symbols do not clip", clipped == 0, "%d clipped samples at widths 9 to 12" % clipped)

    # random symbols on the clean loop, 64-QAM, and 16-QAM at width 9
    tasks = [(width, 4 if width == 9 else 6, args.symbols // args.jobs, 100 * width + job)
             for width in range(9, 13) for job in range(args.jobs)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(search_errors, tasks)
    for width in range(9, 13):
        found = [result for task, result in zip(tasks, results) if task[0] == width]
        bits = 4 if width == 9 else 6
        slot_error = max(item[0] for item in found)
        marker_error = max(item[1] for item in found)
        saturated = sum(item[2] for item in found)
        check("width %d: %d random symbols decided right on the clean loop" % (width, args.symbols),
              slot_error < HALF_DISTANCE[bits] and marker_error < MARKER_LIMIT and not saturated,
              "slot error at most %.2f, bin 14 error at most %.2f, %d saturations" % (slot_error, marker_error,
                                                                                      saturated))

    # update stability at every mu_shift for the largest data tone and the
    # largest training tone
    worst_factor = 0.0
    unstable = []
    for width in range(9, 13):
        trained = 0.0
        for phase in range(4):
            bins, _ = receive(model.transmit_symbol(None, phase, width)[0], width)
            trained = max(trained, max(math.hypot(*value) for value in bins[2:14]) / 2.0 ** (width - 10))
        for mu_shift in range(16):
            data = step_factor(bounds[width]["largest"], mu_shift, width, True)
            training = step_factor(trained, mu_shift, width, False)
            worst_factor = max(worst_factor, data, training)
            if max(data, training) >= 1.0:
                unstable.append("%d at width %d (%.2f)" % (mu_shift, width, max(data, training)))
    check("update step below 1 for every tone and mu_shift", not unstable,
          "largest step %.3f%s" % (worst_factor, ", unstable at mu_shift " + ", ".join(unstable[:4])
                                   if unstable else ""))
    growth = recursion_growth(min(worst_factor, 1.5), RECURSION_LENGTH)
    check("coefficient error bounded over every sequence of steps up to %.3f" % worst_factor,
          growth <= RECURSION_GROWTH, "largest gain %.3f over %d symbols" % (growth, RECURSION_LENGTH))

    # symbols that clipped before, at every marker phase
    wrong = []
    for phase in range(4):
        for index, content in enumerate(CLIPPED_CONTENTS):
            words = model.map_transfers([(content_beats([content], 2), 0)], 0xFFFFFF)[0][:4]
            model.saturations.clear()
            samples, _ = model.transmit_symbol(words, (phase - model.word_code(words[0])) % 4, model.WIDTH)
            bins, values = receive(samples, model.WIDTH)
            decisions, _ = model.slicer(values, bins[14], bins[14], 0xFFFFFF, model.WIDTH)
            if model.saturations["tx_prefix"] or decisions != model.unpack_words(words):
                wrong.append("content %d at phase %d" % (index, phase))
    model.saturations.clear()
    check("the three peak contents are sent without a clip and decided right at every phase", not wrong,
          ", ".join(wrong[:4]))

    # looped lanes: the same contents through 0 to 4 samples of delay, zero
    # beats between random ones at every mu_shift, and padded symbols at 16-QAM
    beats = content_beats(CLIPPED_CONTENTS, 144)
    results = [looped([(beats, None)], 0xFFFFFF, 4, delay) for delay in range(5)]
    check("the three contents looped through 0 to 4 samples of delay",
          all(result == (0, 0) for result in results),
          "wrong beats of 144: %s, clipped samples %s" % (" ".join(str(result[0]) for result in results),
                                                         " ".join(str(result[1]) for result in results)))

    generator = random.Random(3)
    beats = [generator.getrandbits(64) for _ in range(45)] + [0] * 45 + [generator.getrandbits(64) for _ in range(45)]
    counts = [looped([(beats, None)], 0xFFFFFF, mu_shift)[0] for mu_shift in range(16)]
    check("45 random, 45 zero and 45 random beats at every mu_shift", not any(counts),
          "wrong beats at mu_shift 0 to 15: %s" % " ".join(map(str, counts)))

    singles = [([generator.getrandbits(64)], 150) for _ in range(120)]
    counts = [looped(singles, bitload, 4)[0] for bitload in (0xAAAAAA, 0xAAEEAB)]
    check("120 single beats, each with a padded symbol, at 0xAAAAAA and 0xAAEEAB", not any(counts),
          "wrong beats: %s" % " ".join(map(str, counts)))

    if failures:
        print("%d check%s failed" % (len(failures), "" if len(failures) == 1 else "s"))
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
