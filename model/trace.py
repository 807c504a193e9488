import argparse

import dmt_model as model
import gen_cases


def show(name, values):
    if values and isinstance(values[0], tuple):
        text = " ".join("%d%+dj" % value for value in values)
    else:
        text = " ".join("%d" % value for value in values)
    print("%-13s %s" % (name, text))


def main():
    parser = argparse.ArgumentParser(description="print every unit's output for one symbol")
    parser.add_argument("--case", choices=[name for name, _ in gen_cases.CASES] + ["training"], default="qam64")
    parser.add_argument("--symbol", type=int, default=0, help="data symbol of the case")
    parser.add_argument("--phase", type=int, choices=range(4), default=1, help="marker phase of the symbol")
    parser.add_argument("--width", type=int, default=10, choices=range(9, 13))
    args = parser.parse_args()
    width = args.width

    streams = dict(gen_cases.CASES)
    bitload = 0xFFFFFF
    words = None
    if args.case != "training":
        bitload, beats = streams[args.case]()
        all_words, _, _, _ = model.map_transfers([(beats, None)], bitload)
        words = all_words[4 * args.symbol:4 * args.symbol + 4]
        print("%-13s %s" % ("words", " ".join("%016x" % word for word in words)))

    # transmit
    code = model.TRAINING if words is None else model.word_code(words[0])
    before = (args.phase - code) % 4
    slots, phase, bin14 = model.tx_fetch(words, before, width)
    show("tx_fetch", slots + [bin14])
    tones = model.spreader(slots, width)
    show("spreader", tones)
    inputs = model.herm_map(tones, bin14, width)
    show("herm_map", inputs)
    outputs = model.ifft16(inputs, width)
    show("ifft16", outputs)
    samples = model.tx_prefix(outputs, width)
    show("tx_prefix", samples)
    print("%-13s %s" % ("dac_data", " ".join("%04x" % word for word in model.dac_words(samples))))

    # receive the same samples, trained, coefficients at reset
    values = model.rx_strip(samples, 0, width)
    show("rx_strip", values)
    spectrum = model.fft16(values, width)
    show("fft16", spectrum)
    bins = model.herm_unmap(spectrum, width)
    show("herm_unmap", [bins[14]] + bins[2:14])
    coefficients = [(1 << (width + 2), 0)] * model.SLOTS
    products = model.equalizer(coefficients, bins[2:14], width)
    show("equalizer", products)
    despread = model.despread(products, width)
    show("despread", despread)
    previous = model.cj((model.scale(model.TRAINING_LEVEL, width), 0), before)
    decisions, code = model.slicer(despread, bins[14], previous, bitload, width)
    show("slicer", decisions)
    print("%-13s %d (%s)" % ("code", code, ("data", "frame start", "training", "padded")[code]))
    references = model.respread(decisions, width)
    show("respread", references)
    errors = [model.csub(v, r) for v, r in zip(products, references)]
    show("error", errors)
    # trained, so a data decision updates with the data shift
    show("update", model.equalizer_update(errors, bins[2:14], 4, width, code != model.TRAINING))
    if code != model.TRAINING:
        words = model.rx_store(decisions, code, width)
        print("%-13s %s" % ("rx_store", " ".join("%016x" % word for word in words)))


if __name__ == "__main__":
    main()
