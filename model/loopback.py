import argparse
import bisect
import math
import random
from multiprocessing import Pool

import dmt_model as model

CHANNELS = {
    "through": {"taps": (1,), "shift": 0, "delay": 0},
    "echo": {"taps": (7, 1), "shift": 3, "delay": 2},
    "quadrature": {"taps": (1, 0, -1), "shift": 1, "delay": 1},
    "inverted": {"taps": (-1,), "shift": 0, "delay": 3},
}

CONVERGED_DB = -25.0
AVERAGE = 8

# lane cycles and clocks of the acquisition runs
SYMBOL_CYCLES = model.SYMBOL_SAMPLES // 2
PERIOD_NS = {"full": 0.8889, "reduced": 1.3333}
TX_LATENCY = 66
RESET_LEAD = 69
RELEASE_CYCLES = 22
LONGEST_DELAY = 100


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
    held = model.held_symbols([model.word_code(symbol[0]) for symbol in fifo])
    samples, kinds = model.transmit_lane(fifo, tx_train + len(fifo) + held + tail, width, tx_train)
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


def link_result(received, beats, bitload, width, rx_train, mu_shift, expected):
    stored, records, offset, _ = model.receive_lane(received, bitload, width, rx_train, mu_shift)
    sent_bits = model.beats_to_bits(beats)
    got_bits = model.beats_to_bits(model.demapper(stored, bitload)[0])
    errors = sum(a != b for a, b in zip(sent_bits, got_bits)) + abs(len(sent_bits) - len(got_bits))
    return {"offset": offset, "expected": expected % model.SYMBOL_SAMPLES, "bits": len(sent_bits), "bit_errors": errors,
            "trained": any(record["trained"] for record in records)}


def data_fifo(symbols, bitload, seed):
    beats = random_beats(beats_for(symbols, bitload), seed)
    words, _, _ = model.mapper(beats, bitload, None)
    return beats, [words[n:n + 4] for n in range(0, len(words), 4)]


def switch_link(delay, old, new, seed, channel="through", noise=0.0, settle=model.SWITCH_SETTLE, width=10,
                bitload=0xFFFFFF, tx_train=64, rx_train=32, mu_shift=4, data_symbols=24):
    # One rate switch of a lane looped to itself through delay samples. The
    # lane's clock leaves the old PLL a few ns after rate_sel changes, while
    # the converters stay on it until the PHY acknowledges, so the samples in
    # between are repeated or lost. The receiver starts settle + 2 cycles
    # after the edge at which the synchronized acknowledge matches.
    generator = random.Random(seed)
    settings = CHANNELS[channel]
    total = delay + settings["delay"]
    old_ns = PERIOD_NS[old]
    new_ns = PERIOD_NS[new]
    toggle = 12 * SYMBOL_CYCLES
    last_old = toggle + int(generator.uniform(4.0, 13.0) / old_ns)
    first_new_ns = last_old * old_ns + generator.uniform(1.0, 6.0)

    def lane_time(cycle):
        return cycle * old_ns if cycle <= last_old else first_new_ns + (cycle - last_old - 1) * new_ns

    # the converters move at a new PLL edge and the acknowledge comes with them
    ack_ns = toggle * old_ns + generator.uniform(2.0, 4.0) + generator.uniform(20.0, 300.0)
    moved = last_old + 1 + max(0, math.ceil((ack_ns - first_new_ns) / new_ns))
    moved_ns = lane_time(moved)
    matched = moved + 2
    start = matched + model.settled_start(settle)

    # the first tx_train symbol starts after the switch ends are training
    first_counted = -(-(matched + 1 + TX_LATENCY + 1) // SYMBOL_CYCLES)
    beats, fifo = data_fifo(data_symbols, bitload, seed)
    symbols = first_counted + tx_train + len(fifo) + 6
    samples, _ = model.transmit_lane(fifo, symbols, width, first_counted + tx_train)
    cycles = len(samples) // 2
    lane_times = [lane_time(cycle) for cycle in range(cycles)]

    converter_times = [n * old_ns for n in range(int(moved_ns / old_ns) + 1) if n * old_ns < moved_ns]
    converter_times += lane_times[moved:]
    converter = []
    for when in converter_times:
        cycle = bisect.bisect_right(lane_times, when + 0.2) - 1
        converter.extend(samples[2 * cycle:2 * cycle + 2])
    adc = model.channel(converter, settings["taps"], settings["shift"], noise, seed + 1000, total)

    received = []
    for cycle in range(start, cycles):
        falling = (lane_times[cycle - 1] + lane_times[cycle]) / 2.0
        index = bisect.bisect_right(converter_times, falling - 0.2) - 1
        received.extend(adc[2 * index:2 * index + 2])
    return link_result(received, beats, bitload, width, rx_train, mu_shift, total - 2 * (start - 1))


def reset_link(delay, seed, channel="through", noise=0.0, settle=model.RESET_SETTLE, old_symbols=0, low_cycles=32,
               stale_word=0, gate=True, width=10, bitload=0xFFFFFF, tx_train=64, rx_train=32, mu_shift=4,
               data_symbols=24):
    # A lane looped to itself from its reset. With old_symbols it was running
    # before and its reset input fell at a random cycle of them. Without the
    # reset gate a lane whose clock has not run holds stale_word until its
    # clock starts, 12 to 30 cycles before lane_rst_n rises.
    generator = random.Random(seed)
    settings = CHANNELS[channel]
    total = delay + settings["delay"]
    pairs = []
    if old_symbols:
        old_beats, old_fifo = data_fifo(old_symbols, bitload, seed + 500)
        old_samples, _ = model.transmit_lane(old_fifo, old_symbols, width, 0)
        fall = generator.randrange(SYMBOL_CYCLES, len(old_samples) // 2)
        pairs.extend(old_samples[:2 * fall])
    elif stale_word and not gate:
        running = generator.randrange(12, 31)
        pairs.extend([model.signed(stale_word & 0xFF, 8), model.signed(stale_word >> 8, 8)] * (low_cycles - running))
        pairs.extend([0, 0] * running)
    if gate or old_symbols:
        pairs.extend([0, 0] * (low_cycles - len(pairs) // 2 if not old_symbols else low_cycles))
    released = len(pairs) // 2 + RELEASE_CYCLES
    pairs.extend([0, 0] * (RELEASE_CYCLES + RESET_LEAD - 1))
    first_training = len(pairs) // 2
    start = released + model.settled_start(settle)

    beats, fifo = data_fifo(data_symbols, bitload, seed)
    samples, _ = model.transmit_lane(fifo, tx_train + len(fifo) + 6, width, tx_train)
    adc = model.channel(pairs + samples, settings["taps"], settings["shift"], noise, seed + 1000, total)
    received = adc[2 * (start - 1):]
    return link_result(received, beats, bitload, width, rx_train, mu_shift, total + 2 * first_training - 2 * (start - 1))


def acquisition_case(case):
    kind, delay, seed, options = case
    if kind == "switch":
        result = switch_link(delay, options["old"], options["new"], seed, **options["link"])
    else:
        result = reset_link(delay, seed, **options["link"])
    return case, result


def acquisition_cases(kind, delays, seeds, link):
    if kind == "switch":
        return [(kind, delay, seed, {"old": old, "new": new, "link": link}) for delay in delays for seed in seeds
                for old, new in (("full", "reduced"), ("reduced", "full"))]
    return [(kind, delay, seed, {"link": link}) for delay in delays for seed in seeds]


def delay_sweep(args):
    # every delay up to the longest, after a switch each way and after a reset
    link = {"channel": args.channel[0] if args.channel else "through", "noise": args.noise, "width": args.width,
            "bitload": args.bitload, "tx_train": args.tx_train, "rx_train": args.rx_train, "mu_shift": args.mu_shift,
            "data_symbols": 24}
    delays = range(0, args.longest + 1, args.delay_step)
    seeds = range(args.seed, args.seed + args.seeds)
    cases = []
    switch_link_options = dict(link)
    if args.settle is not None:
        switch_link_options["settle"] = args.settle
    reset_options = dict(link)
    if args.reset_settle is not None:
        reset_options["settle"] = args.reset_settle
    if args.stale:
        reset_options.update({"stale_word": args.stale, "gate": False, "low_cycles": 60})
    if "switch" in args.sweep:
        cases += acquisition_cases("switch", delays, seeds, switch_link_options)
    if "enable" in args.sweep:
        cases += acquisition_cases("enable", delays, seeds, reset_options)
    if "reset" in args.sweep:
        reset_options = dict(reset_options, old_symbols=8)
        cases += acquisition_cases("reset", delays, seeds, reset_options)
    with Pool(args.jobs) as pool:
        results = pool.map(acquisition_case, cases)
    failed = 0
    runs = {}
    for (kind, delay, seed, options), result in results:
        name = kind if kind != "switch" else "switch %s to %s" % (options["old"], options["new"])
        tally = runs.setdefault(name, [0, 0, 0, None])
        tally[0] += 1
        wrong = result["offset"] != result["expected"] or result["bit_errors"] or not result["trained"]
        if wrong:
            failed += 1
            tally[1] += 1
            if tally[3] is None:
                tally[3] = delay
            if args.verbose:
                print("%s, delay %d, seed %d: offset %d, expected %d, %d of %d bits wrong%s"
                      % (name, delay, seed, result["offset"], result["expected"], result["bit_errors"], result["bits"],
                         "" if result["trained"] else ", never trained"))
        tally[2] += result["bits"]
    print("%-26s %6s %7s %12s %s" % ("run", "links", "failed", "bits", "first failing delay"))
    for name, (count, wrong, bits, first) in runs.items():
        print("%-26s %6d %7d %12d %s" % (name, count, wrong, bits, "-" if first is None else first))
    return failed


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
    parser.add_argument("--sweep", action="append", choices=("switch", "enable", "reset"),
                        help="acquisition over channel delays after a rate switch, an enable or a lane reset")
    parser.add_argument("--longest", type=int, default=LONGEST_DELAY, help="longest delay of the sweep, in samples")
    parser.add_argument("--delay-step", type=int, default=1)
    parser.add_argument("--seeds", type=int, default=2, help="seeds at each delay of the sweep")
    parser.add_argument("--settle", type=int, help="lane cycles of the receiver's hold after the acknowledge matches")
    parser.add_argument("--reset-settle", type=int, help="lane cycles of the receiver's hold after a reset")
    parser.add_argument("--stale", type=lambda text: int(text, 0), default=0,
                        help="enable runs without the reset gate, the DAC holding this word until the clock runs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    if args.sweep:
        print("width %d, bit loading 0x%06X, noise %.2f, tx_train %d, rx_train %d, mu_shift %d, delays 0 to %d"
              % (args.width, args.bitload, args.noise, args.tx_train, args.rx_train, args.mu_shift, args.longest))
        raise SystemExit(1 if delay_sweep(args) else 0)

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
