import argparse
import math
import random

import dmt_model as model

CHANNELS = {
    "through": {"taps": (1,), "shift": 0, "delay": 0},
    "echo": {"taps": (7, 1), "shift": 3, "delay": 2},
    "quadrature": {"taps": (1, 0, -1), "shift": 1, "delay": 1},
    "inverted": {"taps": (-1,), "shift": 0, "delay": 3},
}

CONVERGED_DB = -25.0
AVERAGE = 8


def random_beats(count, seed):
    generator = random.Random(seed)
    return [generator.getrandbits(64) for _ in range(count)]


def beats_for(symbols, bitload):
    return -(-symbols * model.symbol_bits(bitload) // 64)


def decibels(ratio):
    if ratio <= 0:
        return float("-inf")
    return 10.0 * math.log10(ratio)


def run_link(width=10, bitload=0xFFFFFF, channel="through", noise=1.0, seed=1, data_symbols=1000,
             tx_train=64, rx_train=32, mu_shift=4, invert_marker=False):
    settings = CHANNELS[channel] if isinstance(channel, str) else channel
    beats = random_beats(beats_for(data_symbols, bitload), seed)
    # the pause after the last beat pads the last symbol
    words, _, _ = model.mapper(beats, bitload, None)
    fifo = [words[n:n + 4] for n in range(0, len(words), 4)]

    model.saturations.clear()
    tail = 3
    samples, kinds = model.transmit_lane(fifo, tx_train + len(fifo) + tail, width, tx_train)
    # training symbols never clip, so every clipped sample is a data sample
    clipped = model.saturations["tx_prefix"]

    received = model.channel(samples, settings["taps"], settings["shift"], noise, seed + 1000, settings["delay"])
    adc_clipped = model.saturations["channel"]
    stored, records, offset, _ = model.receive_lane(received, bitload, width, rx_train, mu_shift, invert_marker)

    sent_bits = model.beats_to_bits(beats)
    got_bits = model.beats_to_bits(model.demapper(stored, bitload)[0])
    errors = sum(a != b for a, b in zip(sent_bits, got_bits))
    errors += abs(len(sent_bits) - len(got_bits))

    # evm at the slicer against the decisions
    reference = sum(level * level for bits in model.slot_bits(bitload) if bits
                    for level in model.slot_levels(bits)) * 2.0
    reference /= sum(1 << (bits // 2) for bits in model.slot_bits(bitload) if bits)
    reference *= 4.0 ** (width - 10)
    symbol_evm = []
    symbol_power = []
    error_power = 0.0
    decision_power = 0.0
    for record in records:
        power = 0.0
        for value, decision, bits in zip(record["slots"], record["decisions"], model.slot_bits(bitload)):
            if bits:
                power += (value[0] - decision[0]) ** 2 + (value[1] - decision[1]) ** 2
        loaded = sum(1 for bits in model.slot_bits(bitload) if bits)
        symbol_power.append(power / loaded / reference)
        symbol_evm.append(decibels(symbol_power[-1]))
        if record["trained"] and not record["training"]:
            error_power += power
            decision_power += sum(d[0] ** 2 + d[1] ** 2 for d in record["decisions"])

    # converged where every later window of 8 symbols stays below the limit
    converged = None
    for index in range(len(symbol_power) - AVERAGE, -1, -1):
        if decibels(sum(symbol_power[index:index + AVERAGE]) / AVERAGE) > CONVERGED_DB:
            break
        converged = index

    data = sum(1 for kind in kinds if kind == "data")
    return {
        "channel": channel, "width": width, "noise": noise, "offset": offset,
        "data_symbols": data, "stored_symbols": len(stored) // 4,
        "clip_rate": clipped / (model.SYMBOL_SAMPLES * data), "clipped": clipped,
        "adc_clipped": adc_clipped,
        "evm_db": decibels(error_power / decision_power) if decision_power else float("nan"),
        "converged": converged, "bits": len(sent_bits), "bit_errors": errors,
        "saturations": dict(model.saturations), "symbol_evm": symbol_evm,
    }


def noise_limit(channel, args, start, step=0.25):
    noise = start
    while noise < 20.0:
        result = run_link(args.width, args.bitload, channel, noise, args.seed, args.symbols,
                          tx_train=args.tx_train, rx_train=args.rx_train, mu_shift=args.mu_shift)
        if result["bit_errors"]:
            return noise, result
        noise += step
    return None, None


def acquisition(channel, args):
    settings = CHANNELS[channel]
    samples, _ = model.transmit_lane([], 12, args.width, args.tx_train)
    found = {}
    for seed in range(args.acquire):
        received = model.channel(samples, settings["taps"], settings["shift"], args.noise, seed, settings["delay"])
        offset = model.rx_timing(received)[0] - settings["delay"]
        found[offset] = found.get(offset, 0) + 1
    return " ".join("%d:%d" % item for item in sorted(found.items()))


def main():
    parser = argparse.ArgumentParser(description="end-to-end runs of the lane model")
    parser.add_argument("--width", type=int, default=10, choices=range(9, 13))
    parser.add_argument("--bitload", type=lambda text: int(text, 0), default=0xFFFFFF)
    parser.add_argument("--noise", type=float, default=1.0, help="ADC noise, rms in ADC steps")
    parser.add_argument("--symbols", type=int, default=1000, help="data symbols a run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mu-shift", type=int, default=4)
    parser.add_argument("--tx-train", type=int, default=64)
    parser.add_argument("--rx-train", type=int, default=32)
    parser.add_argument("--acquire", type=int, metavar="SEEDS", help="only count the offsets found over SEEDS seeds")
    parser.add_argument("--channel", action="append", choices=sorted(CHANNELS))
    parser.add_argument("--limit", action="store_true", help="also search the noise that first gives errors")
    parser.add_argument("--trace", action="store_true", help="print the EVM of every symbol after lock")
    args = parser.parse_args()

    names = args.channel or list(CHANNELS)
    print("width %d, bit loading 0x%06X, noise %.2f, %d data symbols, seed %d, tx_train %d, rx_train %d, mu_shift %d"
          % (args.width, args.bitload, args.noise, args.symbols, args.seed, args.tx_train, args.rx_train,
             args.mu_shift))
    if args.acquire:
        print("offsets found less the channel delay, with their counts")
    else:
        print("%-11s %6s %10s %9s %9s %9s %11s %s" % ("channel", "offset", "clip rate", "EVM dB",
                                                       "converge", "stored", "bit errors", "saturations"))
    for name in names:
        if args.acquire:
            print("%-11s %s" % (name, acquisition(name, args)))
            continue
        result = run_link(args.width, args.bitload, name, args.noise, args.seed, args.symbols,
                          tx_train=args.tx_train, rx_train=args.rx_train, mu_shift=args.mu_shift)
        converged = "-" if result["converged"] is None else str(result["converged"])
        print("%-11s %6d %10.2e %9.1f %9s %9d %5d/%-6d %s" % (
            name, result["offset"], result["clip_rate"], result["evm_db"], converged,
            result["stored_symbols"], result["bit_errors"], result["bits"], result["saturations"] or "-"))
        if args.trace:
            print(" ".join("%.1f" % value for value in result["symbol_evm"][:80]))
        if args.limit:
            noise, failed = noise_limit(name, args, args.noise)
            if noise is None:
                print("%-11s no bit error up to noise 20" % "")
            else:
                print("%-11s first bit errors at noise %.2f: %d, EVM %.1f dB, margin %.1f dB"
                      % ("", noise, failed["bit_errors"], failed["evm_db"], 20 * math.log10(noise / args.noise)))


if __name__ == "__main__":
    main()
