import argparse
import filecmp
import os
import random
import sys
import tempfile

import numpy

import dmt_model as model
import gen_cases
import loopback

FAULTS = ("marker", "twiddle", "update", "gray", "restart", "padding", "window", "overflow", "mark", "errors",
          "untrained")

failures = []
planted = []


def check(name, passed, detail=""):
    # under a planted fault a failure is the expected result
    if planted:
        print("     with %s, %s %s%s" % (planted[0], "passes" if passed else "fails", name, ": " + detail if detail else ""))
    else:
        print("%-4s %s%s" % ("ok" if passed else "FAIL", name, ": " + detail if detail else ""))
    if not passed:
        failures.append(name)


def as_complex(values):
    return numpy.array([re + 1j * im for re, im in values])


def random_points(generator, count, amplitude):
    return [(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude)) for _ in range(count)]


def check_transforms():
    generator = random.Random(7)
    for width, tolerance in ((24, 8.0), (12, 8.0), (10, 8.0), (9, 8.0)):
        amplitude = 1 << (width - 4)
        worst = {"spreader": 0.0, "despread": 0.0, "ifft16": 0.0, "fft16": 0.0, "transmit": 0.0, "receive": 0.0}
        for _ in range(200):
            slots = random_points(generator, 12, amplitude)
            tones = model.spreader(slots, width)
            exact = numpy.concatenate([numpy.fft.fft(as_complex(slots[:4]), norm="ortho"),
                                       numpy.fft.fft(as_complex(slots[4:]), norm="ortho")])
            worst["spreader"] = max(worst["spreader"], numpy.max(numpy.abs(as_complex(tones) - exact)))
            back = model.despread(tones, width)
            exact = numpy.concatenate([numpy.fft.ifft(as_complex(tones[:4]), norm="ortho"),
                                       numpy.fft.ifft(as_complex(tones[4:]), norm="ortho")])
            worst["despread"] = max(worst["despread"], numpy.max(numpy.abs(as_complex(back) - exact)))

            inputs = random_points(generator, 16, amplitude)
            outputs = model.ifft16(inputs, width)
            exact = numpy.fft.ifft(as_complex(inputs)) * 16 / 8
            worst["ifft16"] = max(worst["ifft16"], numpy.max(numpy.abs(as_complex(outputs) - exact)))
            small = random_points(generator, 16, amplitude // 4)
            outputs = model.fft16(small, width)
            exact = numpy.fft.fft(as_complex(small)) / 2
            worst["fft16"] = max(worst["fft16"], numpy.max(numpy.abs(as_complex(outputs) - exact)))

            bin14 = random_points(generator, 1, amplitude)[0]
            spectrum = numpy.zeros(17, complex)
            spectrum[2:14] = as_complex(tones)
            spectrum[14] = bin14[0] + 1j * bin14[1]
            signal = model.ifft16(model.herm_map(tones, bin14, width), width)
            samples = numpy.array([part for value in signal for part in value], float)
            worst["transmit"] = max(worst["transmit"], numpy.max(numpy.abs(samples - 2 * numpy.fft.irfft(spectrum, 32))))
            bins = model.herm_unmap(model.fft16(signal, width), width)
            exact = numpy.fft.rfft(samples)[2:15] / 2
            worst["receive"] = max(worst["receive"], numpy.max(numpy.abs(as_complex(bins[2:15]) - exact)))

        # r = 181 is 1/sqrt(2) to 1.3e-4, so the spreading error grows with the amplitude
        spread_tolerance = tolerance + 1e-3 * amplitude
        for unit, error in worst.items():
            limit = spread_tolerance if unit in ("spreader", "despread") else tolerance
            check("%s at width %d against numpy.fft" % (unit, width), error <= limit,
                  "largest error %.2f steps, limit %.2f" % (error, limit))
    saturated = {unit: count for unit, count in model.saturations.items() if unit}
    check("no saturation in the transform checks", not saturated, str(saturated) if saturated else "")
    model.saturations.clear()


def check_mapper():
    for name, stream in gen_cases.CASES:
        bitload, beats = stream()
        words, symbols, left = model.mapper(beats, bitload)
        bits = model.beats_to_bits(beats)
        whole = len(symbols) * model.symbol_bits(bitload)
        sent = [model.symbol_points(bits[model.symbol_bits(bitload) * n:], model.slot_bits(bitload))
                for n in range(len(symbols))]
        check("mapper of %s without a pause" % name,
              symbols == sent and left == len(bits) - whole and len(words) == 4 * len(symbols),
              "%d symbols, %d bits left" % (len(symbols), left))

        words, symbols, codes, left = model.map_transfers([(beats, None)], bitload)
        back, _ = model.demapper(words, bitload)
        check("mapper and demapper of %s with a pause" % name, back == beats and left == 0,
              "%d symbols, %d padded, %d of %d beats back" % (len(codes), codes.count(model.PADDED), len(back),
                                                             len(beats)))
        marked = all(word >> 62 == 0 and model.word_code(word) == codes[index // 4]
                     for index, word in enumerate(words))
        check("bits 63:62 of %s words are 0 and bits 61:60 hold the code" % name, marked)

    # frame starts every 32 symbols of a long stream
    generator = random.Random(5)
    beats = [generator.getrandbits(64) for _ in range(117)]
    _, _, codes, left = model.map_transfers([(beats, 0)], 0xFFFFFF)
    starts = [index for index, code in enumerate(codes) if code == model.FRAME_START]
    check("frame starts of a 104-symbol stream", starts == [0, 32, 64, 96] and left == 0
          and codes.count(model.DATA) == 100, "at symbols %s" % " ".join(map(str, starts)))

    # the idle rule at 70 bits a symbol, after 11 and 12 beats of a frame
    bitload = gen_cases.bitload_of([3] * 11 + [2])
    results = []
    for count, pause, padded, left_after in ((11, 64, 1, 0), (12, 63, 0, 68), (12, 64, 1, 64), (12, 127, 1, 64),
                                             (12, 128, 2, 0)):
        _, _, codes, left = model.map_transfers([(beats[:count], pause)], bitload)
        results.append(codes.count(model.PADDED) == padded and left == left_after
                       and codes[:10] == [model.FRAME_START] + [model.DATA] * 9)
        if padded:
            _, _, codes, _ = model.map_transfers([(beats[:count], pause), (beats[count:count + 9], 0)], bitload)
            results.append(codes[10 + padded] == model.FRAME_START)
    check("padded symbols at 70 bits a symbol after 11 and 12 beats", all(results))


def check_cases():
    folder = os.path.join(gen_cases.ROOT, "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        saved = sys.argv
        sys.argv = ["gen_cases.py", "--out", scratch]
        gen_cases.main()
        sys.argv = saved
        names = sorted(os.listdir(scratch))
        # the folder also holds bad inputs of other checks, which are not vectors
        vectors = sorted(name for name in os.listdir(folder) if name.endswith(".hex")) if os.path.isdir(folder) else []
        present = vectors == names
        same = present and all(filecmp.cmp(os.path.join(scratch, name), os.path.join(folder, name), shallow=False)
                               for name in names)
        check("tests/cases matches model/gen_cases.py", same, "%d files" % len(names))

        sys.argv = ["gen_cases.py", "--out", scratch, "--mark"]
        gen_cases.main()
        sys.argv = saved
        marks = sorted(os.listdir(os.path.join(scratch, "mark")))
        kept = sorted(os.listdir(os.path.join(folder, "mark"))) if os.path.isdir(os.path.join(folder, "mark")) else []
        same = marks == kept and all(filecmp.cmp(os.path.join(scratch, "mark", name), os.path.join(folder, "mark", name),
                                                 shallow=False) for name in marks)
    check("tests/cases/mark matches model/gen_cases.py --mark", same, "%d files" % len(marks))


def check_timing():
    samples, _ = model.transmit_lane([], 12, 10)
    for name, settings in sorted(loopback.CHANNELS.items()):
        wrong = []
        for delay in range(model.SYMBOL_SAMPLES):
            received = model.channel(samples, settings["taps"], settings["shift"], 0.0, 1, delay)
            offset = model.rx_timing(received)[0]
            if offset != delay:
                wrong.append("%d at delay %d" % (offset, delay))
        check("rx_timing on %s without noise finds every delay" % name, not wrong, ", ".join(wrong[:4]))
    offset, metrics = model.rx_timing([17] * model.acquisition_length())
    check("rx_timing takes the lowest offset on a tie", offset == 0 and not any(metrics), "offset %d" % offset)
    model.saturations.clear()


def check_vectors():
    for name, stream in gen_cases.CASES:
        bitload, beats = stream()
        words, _, _, _ = model.map_transfers([(beats, None)], bitload)
        fifo = [words[n:n + 4] for n in range(0, len(words), 4)]
        samples, _ = model.transmit_lane(fifo, 64 + len(fifo) + 3, 10)
        stored = model.receive_lane(samples, bitload, 10)[0]

        # after 64 training symbols the marker phase is 0 again
        clipped = []
        phase = 0
        for index, symbol in enumerate(fifo):
            model.saturations.clear()
            _, phase = model.transmit_symbol(symbol, phase, 10)
            if model.saturations["tx_prefix"]:
                clipped.append(index)
        model.saturations.clear()

        wrong = {}
        for index, symbol in enumerate(fifo):
            sent = model.unpack_words(symbol)
            got = model.unpack_words(stored[4 * index:4 * index + 4])
            slots = [slot for slot in range(model.SLOTS) if slot >= len(got) or got[slot] != sent[slot]]
            if slots:
                wrong[index] = slots
        codes = [(word >> 60) & 3 for word in words] == [(word >> 60) & 3 for word in stored]
        # bit 63 on the first symbol stored after training, and on none after it
        marks = [word >> 62 for word in stored] == [2] * 4 + [0] * (len(stored) - 4)
        passed = len(stored) == len(words) and codes and marks and not clipped and not wrong
        detail = "%d of %d symbols stored" % (len(stored) // 4, len(fifo))
        if not codes:
            detail += ", codes differ"
        if not marks:
            detail += ", bits 63:62 wrong"
        for index, slots in sorted(wrong.items())[:3]:
            detail += ", symbol %d wrong in slots %s%s" % (index, " ".join(map(str, slots)),
                                                          " (clipped)" if index in clipped else "")
        if len(wrong) > 3:
            detail += " and %d more" % (len(wrong) - 3)
        check("%s words looped back without noise" % name, passed, detail)


LINKS = [
    {"channel": "through", "noise": 0.5},
    {"channel": "echo", "noise": 0.5},
    {"channel": "inverted", "noise": 0.5},
    {"channel": "quadrature", "noise": 0.25, "tx_train": 255, "rx_train": 200},
    {"channel": "echo", "noise": 0.5, "bitload": gen_cases.bitload_of(gen_cases.MIXED_CODES)},
    {"channel": "through", "noise": 0.25, "width": 9, "bitload": 0xAAAAAA},
    {"channel": "echo", "noise": 0.25, "width": 11},
    {"channel": "inverted", "noise": 0.25, "width": 12},
]


def link_errors(settings, symbols, fault=None):
    options = dict(settings)
    options["data_symbols"] = symbols
    if fault == "marker":
        options["invert_marker"] = True
    result = loopback.run_link(**options)
    return result


def plant(fault):
    if fault == "twiddle":
        original = model.herm_unmap

        def herm_unmap(values, width):
            bins = [None] * 17
            unit = 1 << (width - 1)
            for k in range(2, 15):
                mirror = model.conj(values[16 - k])
                p = model.cadd(values[k], mirror)
                d = model.csub(values[k], mirror)
                dt = model.cmul(d, model.twiddle(k, 32, 1, width))
                bins[k] = model.csat((model.rnd(p[0] * unit + dt[1], width), model.rnd(p[1] * unit - dt[0], width)),
                                     width)
            return bins
        model.herm_unmap = herm_unmap
        return lambda: setattr(model, "herm_unmap", original)
    if fault == "update":
        original = model.equalizer_write

        def equalizer_write(coefficients, updates, width):
            return original(coefficients, [(-re, -im) for re, im in updates], width)
        model.equalizer_write = equalizer_write
        return lambda: setattr(model, "equalizer_write", original)
    if fault == "gray":
        original = model.part_code
        model.part_code = lambda value, bits: (value // model.STEPS[bits] + (1 << (bits // 2)) - 1) // 2
        return lambda: setattr(model, "part_code", original)
    if fault in ("window", "errors"):
        # a loss window of 64 symbols, or frame_lost at the second frame error
        name, value = ("LOSS_WINDOW", 64) if fault == "window" else ("LOSS_ERRORS", 2)
        original = getattr(model, name)
        setattr(model, name, value)
        return lambda: setattr(model, name, original)
    if fault == "overflow":
        original = model.FrameDemapper.read
        model.FrameDemapper.read = lambda self, words, lost=False: original(
            self, [word & ~model.LOST_BIT for word in words], False)
        return lambda: setattr(model.FrameDemapper, "read", original)
    if fault == "untrained":
        # a padded symbol after a frame start is checked for its padding bits only
        original = model.FrameDemapper.pack
        model.FrameDemapper.pack = lambda self, words, code, after_start=False: original(self, words, code)
        return lambda: setattr(model.FrameDemapper, "pack", original)
    if fault == "mark":
        # the mark goes out of frame without a halt
        original = model.FrameDemapper.halt

        def halt(self, index, kind):
            if kind == "far restart":
                self.state = model.OUT_OF_FRAME
                self.missing = 0
                self.open_bits = []
                return
            original(self, index, kind)
        model.FrameDemapper.halt = halt
        return lambda: setattr(model.FrameDemapper, "halt", original)
    if fault in ("restart", "padding"):
        # the demapper reads frame starts, or padded symbols, as data
        original = model.demapper
        code = model.FRAME_START if fault == "restart" else model.PADDED

        def demapper(words, bitload):
            return original([word & ~(3 << 60) if model.word_code(word) == code else word for word in words], bitload)
        model.demapper = demapper
        return lambda: setattr(model, "demapper", original)
    return lambda: None


def check_links(symbols, fault=None):
    undo = plant(fault)
    try:
        for settings in LINKS:
            result = link_errors(settings, symbols, fault)
            label = "link %s, width %d, bit loading 0x%06x, noise %.2f" % (
                settings["channel"], settings.get("width", 10), settings.get("bitload", 0xFFFFFF), settings["noise"])
            check(label, result["bit_errors"] == 0 and result["stored_symbols"] == result["data_symbols"],
                  "%d of %d bits wrong, %d of %d symbols stored, EVM %.1f dB"
                  % (result["bit_errors"], result["bits"], result["stored_symbols"], result["data_symbols"],
                     result["evm_db"]))
    finally:
        undo()


# framing over a looped lane, 64-QAM on the plain channel at noise 0.5
FRAMING_CHANNEL = loopback.CHANNELS["through"]
FRAMING_NOISE = 0.5
FRAMING_FRAMES = 5
ROTATIONS = (("+j", lambda v: model.cj(v, 1)), ("-1", lambda v: model.cj(v, 2)), ("-j", lambda v: model.cj(v, 3)),
             ("0", lambda v: (0, 0)))
TRANSFER_PAUSES = (64, 63, 128, 127, 0, 200, None)


def framing_samples(transfers, bitload):
    words, _, codes, _ = model.map_transfers(transfers, bitload)
    fifo = [words[n:n + 4] for n in range(0, len(words), 4)]
    samples, _ = model.transmit_lane(fifo, 64 + len(fifo) + model.held_symbols(codes) + 3, 10)
    received = model.channel(samples, FRAMING_CHANNEL["taps"], FRAMING_CHANNEL["shift"], FRAMING_NOISE, 1001,
                             FRAMING_CHANNEL["delay"])
    return words, codes, received


def fifo_words(words):
    return [words[n:n + 4] for n in range(0, len(words), 4)]


def intact_from(sent, got):
    # first beat of the longest run at the end that arrives as sent
    same = 0
    while same < min(len(sent), len(got)) and sent[-1 - same] == got[-1 - same]:
        same += 1
    return len(sent) - same


def frame_reach(codes, marks, fault, intact):
    # the frame start after the fault from which every beat is as sent
    later = [index for index in range(fault + 1, len(codes)) if codes[index] == model.FRAME_START]
    for number, index in enumerate(later):
        if marks[index] >= intact:
            return number + 1
    return None


def framing_damage(beats, codes, marks, fault, got):
    intact = intact_from(beats, got)
    head = got[:marks[fault]] == beats[:marks[fault]]
    reach = frame_reach(codes, marks, fault, intact)
    return head and reach is not None and reach <= 2, reach, len(beats) - len(got)


def reach_text(reaches):
    names = sorted(set("none" if reach is None else str(reach) for reach in reaches))
    return "beats as sent from frame start %s after it" % " or ".join(names)


def framing_link():
    bitload = 0xFFFFFF
    generator = random.Random(11)
    beats = [generator.getrandbits(64) for _ in range(FRAMING_FRAMES * model.FRAME_SYMBOLS * 72 // 64)]
    words, codes, received = framing_samples([(beats, None)], bitload)
    stored = model.receive_lane(received, bitload, 10)[0]
    marks = model.demapper(words, bitload)[1]
    clean = stored == model.clean_store(fifo_words(words)) and model.demapper(stored, bitload)[0] == beats
    check("framing link without a fault", clean, "%d symbols, %d frames" % (len(codes), FRAMING_FRAMES))
    return bitload, beats, words, codes, received, stored, marks, clean


def check_lost(link):
    bitload, beats, _, codes, _, stored, marks, clean = link
    reaches = []
    passed = clean
    for lost in range(3 * model.FRAME_SYMBOLS):
        got = model.demapper(stored[:4 * lost] + stored[4 * lost + 4:], bitload)[0]
        bounded, reach, _ = framing_damage(beats, codes, marks, lost, got)
        passed = passed and bounded
        reaches.append(reach)
    check("a lost symbol leaves the beats as sent from the second frame start after it", passed,
          "at each of the %d positions of frames 0 to 2, %s" % (len(reaches), reach_text(reaches)))


def check_bin14(link):
    bitload, beats, _, codes, received, _, marks, clean = link
    boundary = 2 * model.FRAME_SYMBOLS
    reaches = []
    beyond = []
    passed = clean
    for position in range(boundary - 3, boundary + 4):
        start = FRAMING_CHANNEL["delay"] + model.SYMBOL_SAMPLES * (64 + position)
        for label, rotate in ROTATIONS:
            got = model.demapper(model.receive_lane(received, bitload, 10, bin14_faults={start: rotate})[0],
                                 bitload)[0]
            bounded, reach, _ = framing_damage(beats, codes, marks, position, got)
            passed = passed and bounded
            reaches.append(reach)
            if not bounded:
                beyond.append("%+d %s" % (position - boundary, label))
    detail = "%d faults at symbols -3 to +3 of frame start 2 (rotated by +j, -1, -j, or 0), %s" % (
        len(reaches), reach_text(reaches))
    if beyond:
        detail += ", beyond the bound: " + ", ".join(beyond)
    check("one bad bin-14 value near a frame start leaves the beats as sent from the second frame start after it",
          passed, detail)


def check_transfers():
    generator = random.Random(12)
    for bitload in (gen_cases.bitload_of([3] * 11 + [2]), 0xFFFFFF):
        wrong = []
        padded = 0
        for count in range(1, 13):
            transfers = [([generator.getrandbits(64) for _ in range(count)], pause) for pause in TRANSFER_PAUSES]
            sent = [beat for part, _ in transfers for beat in part]
            _, codes, received = framing_samples(transfers, bitload)
            padded += codes.count(model.PADDED)
            got = model.demapper(model.receive_lane(received, bitload, 10)[0], bitload)[0]
            if got != sent:
                wrong.append("%d beats (%d of %d back)" % (count, len(got), len(sent)))
        check("transfers of 1 to 12 beats with pauses at %d bits a symbol deliver every beat once"
              % model.symbol_bits(bitload), not wrong,
              "pauses %s, %d padded symbols%s" % (" ".join("end" if pause is None else str(pause)
                                                         for pause in TRANSFER_PAUSES), padded,
                                                 ", wrong at " + ", ".join(wrong[:4]) if wrong else ""))


def check_framing(fault=None, parts=("lost", "bin14", "transfers")):
    undo = plant(fault)
    try:
        if "lost" in parts or "bin14" in parts:
            link = framing_link()
        if "lost" in parts:
            check_lost(link)
        if "bin14" in parts:
            check_bin14(link)
        if "transfers" in parts:
            check_transfers()
    finally:
        undo()


# frame check rules on code sequences: F frame start, D data, P padded, T training

def code_words(text, points=None, bitload=0xFFFFFF):
    # every bit 0, B a padded symbol whose bits are all 1, and Q a padded
    # symbol after a training symbol (bit 63)
    letters = {"D": model.DATA, "F": model.FRAME_START, "T": model.TRAINING, "P": model.PADDED, "B": model.PADDED,
               "Q": model.PADDED}
    widths = model.slot_bits(bitload)
    zero = model.symbol_points([0] * sum(widths), widths)
    ones = model.symbol_points([1] * sum(widths), widths)
    words = []
    for index, letter in enumerate(text.replace(" ", "")):
        symbol = model.pack_words(points[index] if points else ones if letter == "B" else zero, letters[letter])
        words.extend(word | model.TRAINED_BIT if letter == "Q" else word for word in symbol)
    return words


def cadence(length, errors):
    # frames of 32 from symbol 0, with an early frame start at each error
    codes = []
    last = 0
    for index in range(length):
        if index == 0 or index in errors or index == last + model.FRAME_SYMBOLS:
            codes.append("F")
            last = index
        else:
            codes.append("D")
    return "".join(codes)


def frame_events(result, kinds=("frame error", "overflow", "frame lost", "far restart")):
    return [(index, kind) for index, kind, _ in result.events if kind in kinds]


FRAME_RULES = [
    # name, codes, symbols stored after a loss, drains, events, final state
    ("frames of 32 symbols", "F" + "D" * 31 + "F" + "D" * 31 + "F", (), (), [], model.IN_FRAME),
    ("frame start taken in search", "D" * 32 + "F", (), (), [], model.IN_FRAME),
    ("33 symbols without a frame start in search", "D" * 33, (), (), [(32, "frame error")],
     model.OUT_OF_FRAME),
    ("early frame start opens a new frame", "F" + "D" * 9 + "F" + "D" * 31 + "F", (), (), [(10, "frame error")],
     model.IN_FRAME),
    ("data where a frame start is due", "F" + "D" * 32, (), (), [(32, "frame error")], model.OUT_OF_FRAME),
    ("training code counts as data", "F" + "D" * 31 + "T", (), (), [(32, "frame error")], model.OUT_OF_FRAME),
    ("padded where a frame start is due, then a frame start", "F" + "D" * 31 + "PF" + "D" * 31 + "F", (), (), [],
     model.IN_FRAME),
    ("frame start early after a padded symbol", "F" + "D" * 4 + "PF" + "D" * 31 + "F", (), (), [], model.IN_FRAME),
    ("data after a padded symbol", "F" + "D" * 4 + "PD", (), (), [(6, "frame error")], model.OUT_OF_FRAME),
    ("33 symbols without a frame start out of frame", "F" + "D" * 32 + "D" * 33 + "F", (), (),
     [(32, "frame error"), (65, "frame error")], model.IN_FRAME),
    ("two padded symbols in a row", "F" + "D" * 4 + "PPF" + "D" * 31 + "F", (), (), [], model.IN_FRAME),
    ("restart mark in frame", "F" + "D" * 4 + "PDDPDF" + "D" * 3, (), (), [(6, "frame error"), (9, "far restart")],
     model.HALTED),
    ("restart mark out of frame", "F" + "D" * 32 + "PDDPDF", (), (), [(32, "frame error"), (37, "far restart")],
     model.HALTED),
    ("restart mark in search", "PDDPDF" + "D" * 31 + "F", (), (), [], model.IN_FRAME),
    ("padded symbol after a mark in search opens a frame", "PDDPDPF" + "D" * 31 + "F", (), (), [], model.IN_FRAME),
    ("padded symbol in search without a mark", "DDDP" + "D" * 29, (), (), [(32, "frame error")],
     model.OUT_OF_FRAME),
    ("a mark in search restarts the count of symbols without a frame start", "PDDPD" + "D" * 33, (), (),
     [(37, "frame error")], model.OUT_OF_FRAME),
    ("mark with a symbol stored after a loss", "F" + "D" * 4 + "PDDPDF" + "D" * 31 + "F", (6,), (),
     [(6, "overflow")], model.IN_FRAME),
    ("mark whose first symbol follows a loss", "F" + "D" * 4 + "PDDPDF" + "D" * 3, (5,), (),
     [(6, "overflow"), (9, "far restart")], model.HALTED),
    ("frame start after a padded symbol with bad padding", "F" + "D" * 4 + "BF" + "D" * 31 + "F", (), (),
     [(6, "frame error")], model.IN_FRAME),
    ("padded symbol after one with bad padding", "F" + "D" * 4 + "BPF" + "D" * 31 + "F", (), (),
     [(6, "frame error")], model.IN_FRAME),
    ("frame starts after padded symbols with bad padding", "F" + "BF" * 5, (), (),
     [(2, "frame error"), (4, "frame error"), (6, "frame error"), (6, "frame lost")], model.HALTED),
    ("frame starts in a row open frames", "FFF" + "D" * 31 + "F", (), (), [], model.IN_FRAME),
    ("padded symbol after a frame start and training", "F" + "D" * 31 + "FQF" + "D" * 31 + "F", (), (), [],
     model.IN_FRAME),
    ("padded symbol right after a frame start without training", "F" + "D" * 31 + "FPF" + "D" * 31 + "F", (), (),
     [(34, "frame error")], model.IN_FRAME),
    ("frame starts and padded symbols in turn, as stale training decides", "FP" * 4, (), (),
     [(2, "frame error"), (4, "frame error"), (6, "frame error"), (6, "frame lost")], model.HALTED),
    ("third frame error at the end of the window", cadence(150, (40, 100, 136)), (), (),
     [(40, "frame error"), (100, "frame error"), (136, "frame error"), (136, "frame lost")], model.HALTED),
    ("third frame error after the window", cadence(150, (40, 100, 137)), (), (),
     [(40, "frame error"), (100, "frame error"), (137, "frame error")], model.IN_FRAME),
    ("frame errors every 33 symbols out of frame", "D" * 120, (), (),
     [(32, "frame error"), (65, "frame error"), (98, "frame error"), (98, "frame lost")], model.HALTED),
    ("an overflow is kept out of the loss rule", cadence(150, (40, 100, 136)), (90,), (),
     [(40, "frame error"), (100, "overflow"), (136, "frame error")], model.IN_FRAME),
    ("a loss is forgotten at the next frame start", cadence(150, (40, 100, 136)), (30,), (),
     [(40, "frame error"), (100, "frame error"), (136, "frame error"), (136, "frame lost")], model.HALTED),
    ("a loss is kept until its frame error", cadence(150, (40, 100, 136)), (34,), (),
     [(40, "overflow"), (100, "frame error"), (136, "frame error")], model.IN_FRAME),
    ("each loss makes its own overflow", "F" + "D" * 9 + "F" + "D" * 3 + "F" + "D" * 31 + "F", (10, 14), (),
     [(10, "overflow"), (14, "overflow")], model.IN_FRAME),
    ("drain releases a halt and closes the window", "F" + "D" * 4 + "PDDPD" + "D" * 3 + "F" + "D" * 32 + "F" + "D" * 9
     + "F", (), (13,), [(6, "frame error"), (9, "far restart"), (45, "frame error"), (56, "frame error")],
     model.IN_FRAME),
    ("drain forgets a loss", "F" + "D" * 5 + "D" * 33, (2,), (3,), [(35, "frame error")], model.OUT_OF_FRAME),
    ("a halt takes no frame start", "F" + "D" * 32 + "D" * 33 + "D" * 33 + "F" + "D" * 9, (), (),
     [(32, "frame error"), (65, "frame error"), (98, "frame error"), (98, "frame lost")], model.HALTED),
]


def check_frame_rules():
    wrong = []
    for name, codes, full, drains, events, state in FRAME_RULES:
        result = model.frame_demapper(code_words(codes), 0xFFFFFF, full, drains)
        if frame_events(result) != events or result.state != state:
            wrong.append("%s (%s, %s)" % (name, frame_events(result), result.state))
    check("frame check rules on code sequences", not wrong, "%d sequences%s" % (
        len(FRAME_RULES), ", wrong: " + "; ".join(wrong) if wrong else ""))

    # at 64 bits a symbol a padded symbol completes a whole beat and has no padding bit
    bitload = gen_cases.bitload_of([3] * 8 + [2] * 4)
    result = model.frame_demapper(code_words("F" + "D" * 31 + "FQF", bitload=bitload), bitload)
    check("a padded symbol without a padding bit at 64 bits a symbol", frame_events(result) == [(34, "frame error")],
          "%s" % frame_events(result))

    # status bits and counts
    result = model.frame_demapper(code_words(cadence(150, (40, 100, 136))), 0xFFFFFF, (90,))
    flags = (result.frame_errors, result.overflows, result.rx_overflow, result.frame_lost, result.far_restart)
    result.clear()
    cleared = (result.frame_errors, result.overflows, result.rx_overflow, result.state)
    check("status bits and counts, and their clear", flags == (2, 1, True, False, False)
          and cleared == (0, 0, False, model.IN_FRAME), "%s, then %s" % (flags, cleared))

    # an overflow every 33 symbols with a loss before each symbol, until the count stops
    symbols = model.MISSING_START * (model.COUNT_LIMIT + 3)
    check_words = model.pack_words([(0, 0)] * model.SLOTS, model.DATA)
    demapper = model.FrameDemapper(0xFFFFFF)
    for _ in range(symbols):
        demapper.read(check_words, True)
    check("overflow count stops at 0xFFFF", demapper.overflows == model.COUNT_LIMIT and demapper.frame_errors == 0
          and demapper.state == model.OUT_OF_FRAME, "%d overflows in %d symbols" % (demapper.overflows, symbols))


def check_frame_beats():
    generator = random.Random(13)
    ones = (1 << model.BEAT_BITS) - 1
    for bitload in (gen_cases.bitload_of([3] * 11 + [2]), 0xFFFFFF, gen_cases.bitload_of(gen_cases.MIXED_CODES)):
        bits = model.symbol_bits(bitload)
        beats = [generator.getrandbits(64) for _ in range(3 * bits // 2 + 5)]
        mark_points = model.symbol_points([1] * bits, model.slot_bits(bitload))
        # a first transfer of one beat is flushed before it fills a symbol above 64 bits
        for transfers in ([(beats, 200), (beats[:7], None)], [(beats[:1], 200), (beats[1:9], None)]):
            words, _, codes, _ = model.map_transfers(transfers, bitload, True)
            stored = model.clean_store(model.tx_schedule(fifo_words(words), 2 * len(codes), 0))
            sent = [beat for part, _ in transfers for beat in part]
            first = model.PADDED if len(transfers[0][0]) * model.BEAT_BITS < bits else model.FRAME_START
            marked = tuple(codes[:5]) == model.RESTART_MARK and codes[5] == first and all(
                model.unpack_words(words[4 * n:4 * n + 4]) == mark_points for n in range(5))
            result = model.frame_demapper(stored, bitload)

            # a release 1.0 demapper delivers beats of one bits, and a padded
            # symbol after the mark completes the beat of one bits left open
            older = model.demapper(words, bitload)[0]
            extra = 5 if bits >= model.BEAT_BITS else 1
            expected = [ones] * extra + sent
            if first == model.PADDED:
                left = bits - model.BEAT_BITS
                expected[extra] = ((sent[0] << left) | ((1 << left) - 1)) & ones
            check("restart mark and %d transfers of %d beats at %d bits a symbol" % (len(transfers), len(sent), bits),
                  marked and result.beats == sent and not result.events and older == expected,
                  "%d symbols, first %s, %d padded, %d of %d beats, a release 1.0 demapper adds %d beats of one "
                  "bits%s" % (len(codes), "padded" if first == model.PADDED else "frame start",
                              codes.count(model.PADDED), len(result.beats), len(sent), extra,
                              " and its first beat starts with %d one bits" % left if first == model.PADDED else ""))

    # beats only in frame; in frame every exit but a drain falls on a beat boundary
    generator = random.Random(14)
    points = [[(16 * (2 * generator.randint(0, 7) - 7), 16 * (2 * generator.randint(0, 7) - 7))
               for _ in range(model.SLOTS)] for _ in range(80)]
    codes = "F" + "D" * 31 + "D" * 6 + "F" + "D" * 9 + "D" * 3 + "F" + "D" * 9 + "PDDPD" + "F" + "D" * 5
    words = code_words(codes, points)
    result = model.frame_demapper(words, 0xFFFFFF, drains=(48,))
    older = [beat for first, last in ((0, 32), (38, 48), (51, 62))
             for beat in model.demapper(words[4 * first:4 * last], 0xFFFFFF)[0]]
    check("beats only in frame, the open beat dropped at a drain",
          result.beats == older and result.state == model.HALTED,
          "%d beats delivered, %s" % (len(result.beats), frame_events(result)))


def check_faults(symbols):
    for fault in FAULTS[:4]:
        undo = plant(fault)
        try:
            result = link_errors(LINKS[0], symbols, fault)
        finally:
            undo()
        check("planted fault %s is caught" % fault, result["bit_errors"] > 0,
              "%d bits wrong" % result["bit_errors"])
    for fault, part in (("restart", "lost"), ("padding", "transfers"), ("window", "rules"), ("overflow", "rules"),
                        ("mark", "rules"), ("untrained", "rules")):
        before = len(failures)
        planted.append(fault)
        try:
            if part == "rules":
                undo = plant(fault)
                try:
                    check_frame_rules()
                finally:
                    undo()
            else:
                check_framing(fault, (part,))
        finally:
            planted.clear()
        caught = len(failures) - before
        del failures[before:]
        check("planted fault %s is caught" % fault, caught > 0, "framing checks failed: %d" % caught)


def main():
    parser = argparse.ArgumentParser(description="self-check of the reference model")
    parser.add_argument("--plant", choices=FAULTS, help="run the link checks with this fault in the model")
    parser.add_argument("--symbols", type=int, default=200, help="data symbols a link")
    args = parser.parse_args()

    if args.plant:
        check_links(args.symbols, args.plant)
        check_framing(args.plant)
        undo = plant(args.plant)
        try:
            check_frame_rules()
            check_frame_beats()
        finally:
            undo()
    else:
        check_transforms()
        check_mapper()
        check_cases()
        check_timing()
        check_vectors()
        check_links(args.symbols)
        check_framing()
        check_frame_rules()
        check_frame_beats()
        check_faults(60)

    if failures:
        print("%d check%s failed" % (len(failures), "" if len(failures) == 1 else "s"))
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
