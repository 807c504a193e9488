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

FAULTS = ("marker", "twiddle", "update", "gray")

failures = []


def check(name, passed, detail=""):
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
        _, back = model.demapper(words, bitload)
        whole = len(symbols) * model.symbol_bits(bitload)
        check("mapper and demapper of %s" % name,
              back == bits[:whole] and left == len(bits) - whole and len(words) == 4 * len(symbols),
              "%d symbols, %d bits left" % (len(symbols), left))
        high = [word >> 60 for word in words]
        check("bits 63:60 of %s words are 0" % name, not any(high))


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
        words, _, _ = model.mapper(beats, bitload)
        fifo = [words[n:n + 4] for n in range(0, len(words), 4)]
        samples, _ = model.transmit_lane(fifo, 64 + len(fifo) + 3, 10)
        stored = model.receive_lane(samples, bitload, 10)[0]

        clipped = []
        for index, symbol in enumerate(fifo):
            model.saturations.clear()
            model.transmit_symbol(symbol, 1, 10)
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
        passed = len(stored) == len(words) and all(index in clipped for index in wrong)
        detail = "%d of %d symbols stored" % (len(stored) // 4, len(fifo))
        for index, slots in sorted(wrong.items())[:3]:
            detail += ", symbol %d wrong in slots %s%s" % (index, " ".join(map(str, slots)),
                                                          " (clipped)" if index in clipped else "")
        if len(wrong) > 3:
            detail += " and %d more" % (len(wrong) - 3)
        check("%s words looped back without noise" % name, passed, detail)


LINKS = [
    {"channel": "through", "noise": 1.0},
    {"channel": "echo", "noise": 1.0},
    {"channel": "inverted", "noise": 1.0},
    {"channel": "quadrature", "noise": 0.5, "tx_train": 255},
    {"channel": "echo", "noise": 1.0, "bitload": gen_cases.bitload_of(gen_cases.MIXED_CODES)},
    {"channel": "through", "noise": 0.5, "width": 9, "bitload": 0xAAAAAA},
    {"channel": "echo", "noise": 0.5, "width": 11},
    {"channel": "inverted", "noise": 0.5, "width": 12},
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
    return lambda: None


def check_links(symbols, fault=None):
    undo = plant(fault)
    try:
        for settings in LINKS:
            result = link_errors(settings, symbols, fault)
            label = "link %s, width %d, bit loading 0x%06x, noise %.1f" % (
                settings["channel"], settings.get("width", 10), settings.get("bitload", 0xFFFFFF), settings["noise"])
            check(label, result["bit_errors"] == 0 and result["stored_symbols"] == result["data_symbols"],
                  "%d of %d bits wrong, %d of %d symbols stored, EVM %.1f dB"
                  % (result["bit_errors"], result["bits"], result["stored_symbols"], result["data_symbols"],
                     result["evm_db"]))
    finally:
        undo()


def check_faults(symbols):
    for fault in FAULTS:
        undo = plant(fault)
        try:
            result = link_errors(LINKS[0], symbols, fault)
        finally:
            undo()
        check("planted fault %s is caught" % fault, result["bit_errors"] > 0,
              "%d bits wrong" % result["bit_errors"])


def main():
    parser = argparse.ArgumentParser(description="self-check of the reference model")
    parser.add_argument("--plant", choices=FAULTS, help="run the link checks with this fault in the model")
    parser.add_argument("--symbols", type=int, default=200, help="data symbols a link")
    args = parser.parse_args()

    if args.plant:
        check_links(args.symbols, args.plant)
    else:
        check_transforms()
        check_mapper()
        check_cases()
        check_timing()
        check_vectors()
        check_links(args.symbols)
        check_faults(60)

    if failures:
        print("%d checks failed" % len(failures))
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
