import argparse
import math
import multiprocessing
import random
import sys
import time

import check_model
import dmt_model as model
import gen_cases
import loopback

LOADS = ((70, gen_cases.bitload_of([3] * 11 + [2])), (72, 0xFFFFFF))
BIT_LOADS = dict(LOADS + ((64, gen_cases.bitload_of([3] * 8 + [2] * 4)), (48, 0xAAAAAA), (66, 0xBFEFBF)))
TX_TRAIN = 64

# run A: a looped lane on the plain channel at noise 0.5, five frames after
# the restart mark, faults on the last 3 symbols of frame 1, every symbol of
# frame 2 and the first 3 of frame 3
A_FRAMES = 5
A_FRAME = 2
A_NOISE = 0.5
# and on transfers of 1 to 4 beats that each end in a padded symbol, with 0,
# 1 or 3 training symbols after each padded one, faults on 40 stored symbols
A_TRANSFER_BITS = (48, 66, 70, 72)
A_TRANSFER_BEATS = (1, 2, 3, 1, 4, 2)
A_TRANSFER_GAPS = (0, 1, 3)
A_TRANSFER_FIRST = 20
A_TRANSFER_SYMBOLS = 40

# run B: the far end resets just after the frame start of its third frame,
# sends zero for 8 symbol periods and comes back at a phase of 0 to 35
# samples; each channel runs at the noise and training of its link check
# and without noise, where the zero samples decide as data codes
B_LINKS = (
    ("through", 0.5, 64, 32),
    ("echo", 0.5, 64, 32),
    ("inverted", 0.5, 64, 32),
    ("quadrature", 0.25, 255, 200),
)
B_OLD_FRAMES = 3
B_NEW_FRAMES = 5
B_RESET_PERIODS = 8
# detection within tx_train + 129 stored symbols of the first on stale timing
B_BOUND = 129
# rows of a far end of release 1.1 at these bit loadings: data after the
# mark, or training only (an idle host), after 5 periods of zero samples
B_DATA_BITS = (72, 48)
B_IDLE_BITS = (72, 70, 64, 48)
# and at 66 bits a symbol, whose padded symbol after a frame start has only 4
# padding bits (one 16-QAM slot), at W = 12 and 10
B_IDLE_WIDE = ((66, 12), (66, 10))
B_IDLE_PERIODS = 5
B_IDLE_SYMBOLS = 200

# run C: back-pressure on one lane of eight, sharing m_axis round robin, on a
# clean link; the host takes a beat in a share of the cycles while the far
# end sends, then keeps up
C_SYMBOL_CYCLES = 16
C_FIFO_SYMBOLS = 16
C_SYNC_CYCLES = 3
C_LANES = 8
C_SEEDS = 8


def stream(beats, bitload, mark, tx_train, width=10, transfers=None, gaps=(0,), tail=3):
    words, _, codes, _ = model.map_transfers(transfers or [(beats, None)], bitload, mark)
    fifo = [words[n:n + 4] for n in range(0, len(words), 4)]
    # training symbols after each padded symbol of the host's transfers; a
    # lane of release 1.1 (with the mark) also sends one between a frame
    # start and a padded symbol
    training_at = set()
    sent = tx_train
    padded = 0
    for index, code in enumerate(codes):
        if mark and code == model.PADDED and index and codes[index - 1] == model.FRAME_START:
            sent += 1
        sent += 1
        if code == model.PADDED and index >= len(model.RESTART_MARK) * mark:
            training_at.update(range(sent, sent + gaps[padded % len(gaps)]))
            sent += gaps[padded % len(gaps)]
            padded += 1
    samples, kinds = model.transmit_lane(fifo, sent + tail, width, tx_train, training_at, hold=mark)
    if kinds[:sent].count("data") != len(codes):
        raise ValueError("the lane's symbol periods differ from the stream's")
    return words, codes, samples


def stored_records(records):
    return [index for index, record in enumerate(records) if record["trained"] and not record["training"]]


def with_codes(words, changes):
    changed = list(words)
    for symbol, code in changes.items():
        for word in range(4 * symbol, 4 * symbol + 4):
            changed[word] = (changed[word] & ~(3 << 60)) | (code << 60)
    return changed


def rotated(value, degrees):
    angle = math.radians(degrees)
    return (model.round_half_up(value[0] * math.cos(angle) - value[1] * math.sin(angle)),
            model.round_half_up(value[0] * math.sin(angle) + value[1] * math.cos(angle)))


def bin14_faults(records, index):
    # one value in place of bin 14 of a symbol, each distinct pair of codes
    # that it gives that symbol and the next, with a value that gives it
    before, own, after = (records[index + step]["bin14"] for step in (-1, 0, 1))
    clean = (model.marker_code(own, before), model.marker_code(after, own))
    found = {}
    for value in [(0, 0)] + [rotated(own, degrees) for degrees in range(360)]:
        pair = (model.marker_code(value, before), model.marker_code(after, value))
        if pair != clean and pair not in found:
            found[pair] = value
    return clean, found


def judge(result, beats, codes, marks, fault):
    intact = check_model.intact_from(beats, result.beats)
    reach = check_model.frame_reach(codes, marks, fault, intact)
    head = result.beats[:marks[fault]] == beats[:marks[fault]]
    passed = (not result.frame_lost and not result.far_restart and result.frame_errors <= 2 and head
              and reach is not None and reach <= 2)
    return {"passed": passed, "errors": result.frame_errors, "overflows": result.overflows,
            "lost": result.frame_lost, "far": result.far_restart, "reach": reach, "head": head,
            "events": [(index, kind, cause) for index, kind, cause in result.events]}


def a_stream(bits, bitload, kind):
    generator = random.Random(21)
    if kind == "frames":
        beats = [generator.getrandbits(64) for _ in range(A_FRAMES * model.FRAME_SYMBOLS * bits // 64)]
        return beats, stream(beats, bitload, True, TX_TRAIN)
    transfers = [([generator.getrandbits(64) for _ in range(A_TRANSFER_BEATS[n % len(A_TRANSFER_BEATS)])], 128)
                 for n in range(30)]
    beats = [beat for part, _ in transfers for beat in part]
    return beats, stream(None, bitload, True, TX_TRAIN, transfers=transfers, gaps=A_TRANSFER_GAPS)


def rerun(received, bitload, record, value):
    return model.receive_lane(received, bitload, 10, bin14_faults={record["start"]: lambda _, v=value: v})[0]


def run_a_load(task):
    bits, bitload, kind, part, parts = task
    beats, (words, codes, samples) = a_stream(bits, bitload, kind)
    received = model.channel(samples, (1,), 0, A_NOISE, 1001, 0)
    stored, records, _, _ = model.receive_lane(received, bitload, 10)
    clean = model.frame_demapper(stored, bitload)
    marks = clean.starts
    data = stored_records(records)
    starts = [index for index, code in enumerate(codes) if code == model.FRAME_START]
    if kind == "frames":
        first = starts[A_FRAME] - 3
        last = starts[A_FRAME + 1] + 3
        base = starts[A_FRAME]
    else:
        first = base = A_TRANSFER_FIRST
        last = first + A_TRANSFER_SYMBOLS
    cases = []
    setup = [word & ~model.TRAINED_BIT for word in stored] == words and clean.beats == beats and not clean.events
    for symbol in range(first + part, last, parts):
        position = symbol - base
        lost = stored[:4 * symbol] + stored[4 * symbol + 4:]
        for marked, label in ((False, "lost"), (True, "lost, marked")):
            result = model.frame_demapper(lost, bitload, (symbol,) if marked else ())
            cases.append(dict(judge(result, beats, codes, marks, symbol), fault=label, symbol=symbol,
                              position=position))

        # a noisy value on this symbol, and on each training symbol right after it
        index = data[symbol]
        following = [index]
        while records[following[-1] + 1]["training"] and following[-1] + 1 < len(records) - 1:
            following.append(following[-1] + 1)
        for record in following:
            clean_pair, found = bin14_faults(records, record)
            gap = record != index or records[record + 1]["training"]
            for pair, value in sorted(found.items()):
                if model.TRAINING in pair or gap:
                    # a symbol decided as training is not stored and does not adapt
                    faulty = rerun(received, bitload, records[record], value)
                else:
                    faulty = with_codes(stored, {symbol: pair[0], symbol + 1: pair[1]})
                result = model.frame_demapper(faulty, bitload)
                label = "bin 14 %d%+dj, codes %d %d to %d %d" % (value + clean_pair + pair)
                if record != index:
                    label += ", training %d after" % (record - index)
                cases.append(dict(judge(result, beats, codes, marks, symbol), fault=label, symbol=symbol,
                                  position=position, pair=pair, clean=clean_pair))
    return {"bits": bits, "kind": kind, "setup": setup, "cases": cases, "first": first - base,
            "last": last - 1 - base, "padded": codes.count(model.PADDED) - 2}


def position_text(position):
    if position < 0:
        return "frame 1, symbol %d" % (model.FRAME_SYMBOLS + position)
    if position >= model.FRAME_SYMBOLS:
        return "frame 3, symbol %d" % (position - model.FRAME_SYMBOLS)
    return "frame 2, symbol %d" % position


def a_streams():
    return [(bits, bitload, "frames") for bits, bitload in LOADS] + \
        [(bits, BIT_LOADS[bits], "transfers") for bits in A_TRANSFER_BITS]


def merge_a(results):
    merged = []
    for bits, _, kind in a_streams():
        parts = [result for result in results if result["bits"] == bits and result["kind"] == kind]
        cases = sorted((case for result in parts for case in result["cases"]), key=lambda case: case["symbol"])
        merged.append(dict(parts[0], setup=all(result["setup"] for result in parts), cases=cases))
    return merged


def report_a(results):
    print("run A: one fault on a looped lane, plain channel, noise %.1f, after the restart mark: near frame start %d "
          "of %d frames, and on transfers of %s beats with %s training symbols after each padded symbol"
          % (A_NOISE, A_FRAME, A_FRAMES, "/".join(map(str, sorted(set(A_TRANSFER_BEATS)))),
             "/".join(map(str, A_TRANSFER_GAPS))))
    print("%-5s %-9s %-22s %6s %6s %9s %9s %10s %12s %7s" % ("bits", "stream", "fault", "cases", "failed",
                                                            "max errors", "overflows", "frame lost",
                                                            "far restart", "reach"))
    misses = []
    for result in results:
        label = "%d bits, %s" % (result["bits"], result["kind"])
        if not result["setup"]:
            misses.append("%s: the link without a fault is not clean" % label)
        for kind in ("lost", "lost, marked", "bin 14"):
            cases = [case for case in result["cases"] if case["fault"].startswith(kind)
                     and (kind != "lost" or case["fault"] == "lost")]
            reaches = sorted(set("none" if case["reach"] is None else str(case["reach"]) for case in cases))
            print("%-5d %-9s %-22s %6d %6d %9d %9d %10d %12d %7s" % (
                result["bits"], result["kind"], kind, len(cases), sum(not case["passed"] for case in cases),
                max(case["errors"] for case in cases), max(case["overflows"] for case in cases),
                sum(case["lost"] for case in cases), sum(case["far"] for case in cases), "/".join(reaches)))
        for case in result["cases"]:
            if not case["passed"]:
                where = position_text(case["position"]) if result["kind"] == "frames" else \
                    "stored symbol %d" % case["symbol"]
                misses.append("%s, %s, %s: %d frame errors, %s%s%s, beats as sent from frame start %s after it"
                              % (label, where, case["fault"], case["errors"],
                                 "frame_lost, " if case["lost"] else "", "far_restart, " if case["far"] else "",
                                 "events " + " ".join("%d:%s" % (index, kind) for index, kind, _ in case["events"]),
                                 case["reach"]))
    print("frames: positions %d to %d from frame start %d; transfers: stored symbols %d to %d, %s padded symbols"
          % (results[0]["first"], results[0]["last"], A_FRAME, A_TRANSFER_FIRST,
             A_TRANSFER_FIRST + A_TRANSFER_SYMBOLS - 1,
             "/".join(str(result["padded"]) for result in results if result["kind"] == "transfers")))
    return misses


def run_transfers():
    # the mapper's words go to the frame check as a lane sends them back to
    # back and stores them on a clean link (the self-check's transfer checks)
    results = []
    for bits, bitload in LOADS + ((66, BIT_LOADS[66]), (36, gen_cases.bitload_of(gen_cases.MIXED_CODES))):
        generator = random.Random(12)
        for count in range(1, 13):
            transfers = [([generator.getrandbits(64) for _ in range(count)], pause)
                         for pause in check_model.TRANSFER_PAUSES]
            sent = [beat for part, _ in transfers for beat in part]
            words, _, codes, _ = model.map_transfers(transfers, bitload, True)
            fifo = [words[n:n + 4] for n in range(0, len(words), 4)]
            stored = model.clean_store(model.tx_schedule(fifo, 2 * len(fifo), 0))
            result = model.frame_demapper(stored, bitload)
            results.append({"bits": bits, "count": count, "codes": codes, "result": result,
                            "passed": result.beats == sent and not result.events, "sent": len(sent)})
    return results


def report_transfers(results):
    print()
    print("transfers: seven transfers of n beats for n from 1 to 12 with pauses %s, after the restart mark"
          % " ".join("end" if pause is None else str(pause) for pause in check_model.TRANSFER_PAUSES))
    print("%-5s %8s %7s %16s %18s %7s" % ("bits", "streams", "padded", "padded after one", "padded after start",
                                          "failed"))
    misses = []
    for bits in sorted({result["bits"] for result in results}):
        cases = [result for result in results if result["bits"] == bits]
        pairs = sum(sum(1 for index in range(1, len(case["codes"])) if case["codes"][index] == model.PADDED
                        and case["codes"][index - 1] == model.PADDED) for case in cases)
        held = sum(sum(1 for index in range(1, len(case["codes"])) if case["codes"][index] == model.PADDED
                       and case["codes"][index - 1] == model.FRAME_START) for case in cases)
        print("%-5d %8d %7d %16d %18d %7d" % (bits, len(cases), sum(case["codes"].count(model.PADDED) - 2
                                                                     for case in cases),
                                              pairs, held, sum(not case["passed"] for case in cases)))
        for case in cases:
            if not case["passed"]:
                result = case["result"]
                index = result.events[0][0] if result.events else len(case["codes"])
                misses.append("%d bits, transfers of %d beats: %s at symbol %d (codes %s), %d of %d beats"
                              % (bits, case["count"], " ".join(kind for _, kind, _ in result.events) or "no status",
                                 index, "".join("DFTP"[code] for code in case["codes"][max(0, index - 3):index + 1]),
                                 len(result.beats), case["sent"]))
    return misses


def run_b_case(task):
    name, noise, tx_train, rx_train, phase, mark, bits, idle, width = task
    settings = loopback.CHANNELS[name]
    bitload = BIT_LOADS[bits]
    old_beats = loopback.random_beats(B_OLD_FRAMES * model.FRAME_SYMBOLS * bits // 64, 31)
    new_beats = [] if idle else loopback.random_beats(B_NEW_FRAMES * model.FRAME_SYMBOLS * bits // 64, 32)
    old_words, old_codes, old_samples = stream(old_beats, bitload, mark, tx_train, width)
    _, _, new_samples = stream(new_beats, bitload, mark, tx_train, width, tail=B_IDLE_SYMBOLS if idle else 3)

    # cut after the frame start of old frame 2, mid-symbol for a phase above 0
    cut_symbol = [index for index, code in enumerate(old_codes) if code == model.FRAME_START][2] + 1
    cut = model.SYMBOL_SAMPLES * (tx_train + cut_symbol) + phase
    resume = cut + model.SYMBOL_SAMPLES * (B_IDLE_PERIODS if idle else B_RESET_PERIODS)
    far = old_samples[:cut] + [0] * (resume - cut) + new_samples
    received = model.channel(far, settings["taps"], settings["shift"], noise, 1001, settings["delay"])
    stored, records, _, _ = model.receive_lane(received, bitload, width, rx_train)
    kept = stored_records(records)
    stale = next(number for number, index in enumerate(kept)
                 if records[index]["start"] + model.SYMBOL_SAMPLES > cut + settings["delay"])

    demapper = model.FrameDemapper(bitload)
    detected = None
    for number in range(len(kept)):
        demapper.read(stored[4 * number:4 * number + 4])
        if detected is None and demapper.state == model.HALTED:
            detected = number
    setup = demapper.beats[:demapper.starts[stale]] == old_beats[:demapper.starts[stale]] and \
        demapper.starts[stale] >= (B_OLD_FRAMES - 1) * model.FRAME_SYMBOLS * bits // 64

    # beats after the stale start that are not the next sent ones
    expected = old_beats[demapper.starts[stale]:] + new_beats
    pointer = 0
    damage = 0
    for beat in demapper.beats[demapper.starts[stale]:]:
        if beat in expected[pointer:]:
            pointer = expected.index(beat, pointer) + 1
        else:
            damage += 1
    status = "none"
    for _, kind, _ in demapper.events:
        if kind in ("frame lost", "far restart"):
            status = kind
            break
    after = len(demapper.beats) - demapper.starts[detected] if detected is not None else 0
    return {"channel": name, "noise": noise, "phase": phase, "mark": mark, "bits": bits, "idle": idle,
            "width": width, "setup": setup, "status": status, "bound": tx_train + B_BOUND,
            "symbols": None if detected is None else detected - stale + 1, "damage": damage, "after": after,
            "stored": len(kept) - stale, "errors": demapper.frame_errors,
            "delivered": len(demapper.beats) - demapper.starts[stale]}


def b_rows():
    # far end release, its host idle after the mark, bits a symbol, W, channel, noise
    rows = [(True, False, bits, 10) for bits in B_DATA_BITS] + [(True, True, bits, 10) for bits in B_IDLE_BITS] + \
        [(True, True, bits, width) for bits, width in B_IDLE_WIDE] + [(False, False, 72, 10)]
    return [(mark, idle, bits, width, name, noise) for mark, idle, bits, width in rows
            for name, link_noise, _, _ in B_LINKS for noise in (link_noise, 0.0)]


def b_tasks(phases, idle_only=False, loads=None, widths=None):
    links = {name: (tx_train, rx_train) for name, _, tx_train, rx_train in B_LINKS}
    return [(name, noise) + links[name] + (phase, mark, bits, idle, width)
            for mark, idle, bits, width, name, noise in b_rows()
            if (idle or not idle_only) and (loads is None or bits in loads) and (widths is None or width in widths)
            for phase in range(phases)]


def b_label(mark, idle, bits, width):
    return "%s %s %d%s" % ("1.1" if mark else "1.0", "idle" if idle else "data", bits,
                           "" if width == 10 else " W%d" % width)


def report_b(results):
    print()
    print("run B: far end reset alone just after frame start 2 of its old stream, zero samples for %d symbol "
          "periods (%d before an idle host), then its training, the restart mark (release 1.1) and %d frames or "
          "%d training symbols, %d phases" % (B_RESET_PERIODS, B_IDLE_PERIODS, B_NEW_FRAMES, B_IDLE_SYMBOLS,
                                              len({case["phase"] for case in results})))
    print("%-17s %-11s %-5s %10s %11s %5s %13s %6s %12s %12s %11s" % (
        "far end", "channel", "noise", "frame lost", "far restart", "none", "symbols (max)", "bound",
        "damage (max)", "undetected", "after (max)"))
    misses = []
    for mark, idle, bits, width, name, noise in b_rows():
        cases = [case for case in results if case["channel"] == name and case["mark"] == mark
                 and case["noise"] == noise and case["bits"] == bits and case["idle"] == idle
                 and case["width"] == width]
        if not cases:
            continue
        found = [case for case in cases if case["symbols"] is not None]
        missed = [case for case in cases if case["symbols"] is None]
        print("%-17s %-11s %-5.1f %10d %11d %5d %13s %6d %12s %12s %11d" % (
            b_label(mark, idle, bits, width), name, noise, sum(case["status"] == "frame lost" for case in cases),
            sum(case["status"] == "far restart" for case in cases), len(missed),
            max(case["symbols"] for case in found) if found else "-", cases[0]["bound"],
            max(case["damage"] for case in found) if found else "-",
            "%d beats" % max(case["damage"] for case in missed) if missed else "-",
            max(case["after"] for case in cases)))
        for case in cases:
            label = "%s, noise %.3g, far end %s, phase %d" % (name, noise, b_label(mark, idle, bits, width),
                                                              case["phase"])
            if not case["setup"]:
                misses.append("%s: the old stream is not delivered as sent" % label)
            if case["after"]:
                misses.append("%s: %d beats after detection" % (label, case["after"]))
            if case["symbols"] is not None and case["symbols"] > case["bound"]:
                misses.append("%s: %s after %d stored symbols, bound %d" % (label, case["status"], case["symbols"],
                                                                           case["bound"]))
            # an idle far end whose training decides as training stores nothing to detect
            if mark and case["symbols"] is None and (not case["idle"] or case["stored"] > case["bound"]):
                misses.append("%s: not detected in %d stored symbols, %d wrong beats" % (label, case["stored"],
                                                                                         case["damage"]))
    print()
    print("per phase: L frame_lost or R far_restart with the stored symbols from the first on stale timing, "
          "or - for none with the stored symbols, then the beats delivered wrong before detection")
    for mark, idle, bits, width, name, noise in b_rows():
        cases = sorted((case for case in results if case["channel"] == name and case["mark"] == mark
                        and case["noise"] == noise and case["bits"] == bits and case["idle"] == idle
                        and case["width"] == width),
                       key=lambda case: case["phase"])
        if not cases:
            continue
        line = " ".join("%d:%s%s/%d" % (case["phase"], {"frame lost": "L", "far restart": "R", "none": "-"}[
            case["status"]], case["stored"] if case["symbols"] is None else case["symbols"], case["damage"])
            for case in cases)
        print("%-17s %-10s %-5.3g %s" % (b_label(mark, idle, bits, width), name, noise, line))
    return misses


def far_schedule(kind, bits, generator):
    # symbols of the far end in its symbol periods (None for training), and
    # the host's share of cycles in each period
    bitload = BIT_LOADS[bits]
    if kind == "A":
        rounds = [(400, 0.5, 2000)]
    else:
        rounds = [(generator.randint(30, 70), generator.uniform(0.1, 0.3), generator.randint(300, 900))
                  for _ in range(40)]
    transfers = [([generator.getrandbits(64) for _ in range(count)], 1000) for count, _, _ in rounds]
    words, _, codes, _ = model.map_transfers(transfers, bitload, True)
    symbols = [None] * 8
    shares = [1.0] * 8
    index = len(model.RESTART_MARK)
    symbols += [words[4 * n:4 * n + 4] for n in range(index)]
    shares += [1.0] * index
    for count, share, fast in rounds:
        # the transfer's symbols back to back, each padded symbol after 64 idle cycles
        while index < len(codes):
            if codes[index] == model.PADDED:
                symbols += [None] * (model.IDLE_CYCLES // C_SYMBOL_CYCLES)
                shares += [share] * (model.IDLE_CYCLES // C_SYMBOL_CYCLES)
            symbols.append(words[4 * index:4 * index + 4])
            shares.append(share)
            index += 1
            if codes[index - 1] == model.PADDED and (index == len(codes) or codes[index] != model.PADDED):
                break
        periods = -(-fast // C_SYMBOL_CYCLES)
        symbols += [None] * periods
        shares += [1.0] * periods
    return symbols, shares, [beat for part, _ in transfers for beat in part]


def c_demapper(words, bitload, lost, highs):
    return model.frame_demapper(words, bitload, lost)


def run_c_case(task):
    kind, bits, seed = task
    generator = random.Random(1000 * seed + bits + (0 if kind == "A" else 500))
    symbols, shares, beats = far_schedule(kind, bits, generator)
    need = model.symbol_bits(BIT_LOADS[bits]) // 4

    # RX FIFO of 16 symbols: the lane sees the read count and the demapper the
    # write count through their synchronizers, a few cycles late
    written = []
    read_times = []
    seen_read = 0
    seen_written = 0
    stored = []
    drops = 0
    loss = False
    held = 0
    beat_waiting = False
    words_taken = 0
    read_count = 0
    high = False
    highs = []
    after_training = True
    cycle = 0
    for period, (symbol, share) in enumerate(zip(symbols, shares)):
        for step in range(C_SYMBOL_CYCLES):
            while seen_read < len(read_times) and read_times[seen_read] <= cycle - C_SYNC_CYCLES:
                seen_read += 1
            while seen_written < len(written) and written[seen_written] <= cycle - C_SYNC_CYCLES:
                seen_written += 1
            if step == 0 and symbol is not None:
                if len(written) - seen_read >= C_FIFO_SYMBOLS:
                    drops += 1
                    loss = True
                else:
                    written.append(cycle)
                    stored.append((symbol, loss, after_training))
                    loss = False
            if step == 0:
                after_training = symbol is None
            high = high or seen_written - read_count >= 14
            if beat_waiting and generator.random() < share / C_LANES:
                beat_waiting = False
            emit = held >= 64 and not beat_waiting
            if emit:
                held -= 64
                beat_waiting = True
            if read_count < seen_written and (held < 64 or emit):
                held += need
                words_taken += 1
                if words_taken == 4:
                    words_taken = 0
                    read_count += 1
                    read_times.append(cycle)
                    highs.append(high)
                    high = False
            cycle += 1

    words = [word | (model.TRAINED_BIT if trained else 0) for symbol, _, trained in stored[:read_count]
             for word in symbol]
    lost = tuple(number for number, (_, marked, _) in enumerate(stored[:read_count]) if marked)
    demapper = c_demapper(words, BIT_LOADS[bits], lost, highs)
    delivered = set(beats)
    return {"kind": kind, "bits": bits, "seed": seed, "drops": drops, "stored": read_count,
            "high": sum(highs), "errors": demapper.frame_errors, "overflows": demapper.overflows,
            "lost": demapper.frame_lost, "far": demapper.far_restart,
            "wrong": sum(beat not in delivered for beat in demapper.beats), "beats": len(demapper.beats),
            "sent": len(beats), "highs": highs, "marks": lost,
            "events": [(index, kind) for index, kind, _ in demapper.events][:6]}


def c_tasks():
    return [("A", bits, seed) for bits in (70, 72) for seed in range(C_SEEDS)] + \
        [("B", 72, seed) for seed in range(C_SEEDS)]


def report_c(results):
    print()
    print("run C: back-pressure on a lane of eight on a clean link, after the restart mark: A, 400 beats with the "
          "host taking beats in half the cycles; B, 40 rounds of 30 to 70 beats with the host at 10 to 30%%, then "
          "300 to 900 cycles of a fast host; %d seeds each" % C_SEEDS)
    print("%-3s %-5s %5s %8s %8s %10s %10s %7s %10s %12s %12s" % ("run", "bits", "runs", "dropped", "stored",
                                                                 "errors", "overflows", "lost", "far", "wrong beats",
                                                                 "beats"))
    misses = []
    for kind, bits in (("A", 70), ("A", 72), ("B", 72)):
        cases = [case for case in results if case["kind"] == kind and case["bits"] == bits]
        print("%-3s %-5d %5d %8d %8d %10d %10d %7d %10d %12d %12s" % (
            kind, bits, len(cases), sum(case["drops"] for case in cases), sum(case["stored"] for case in cases),
            sum(case["errors"] for case in cases), sum(case["overflows"] for case in cases),
            sum(case["lost"] for case in cases), sum(case["far"] for case in cases),
            sum(case["wrong"] for case in cases), "%d of %d" % (sum(case["beats"] for case in cases),
                                                               sum(case["sent"] for case in cases))))
        for case in cases:
            label = "back-pressure %s, %d bits, seed %d" % (kind, bits, case["seed"])
            if case["drops"] == 0:
                misses.append("%s: no symbol dropped" % label)
            if case["errors"] or case["lost"] or case["far"]:
                misses.append("%s: %d frame errors counted%s%s, %d overflows, events %s" % (
                    label, case["errors"], ", frame_lost" if case["lost"] else "",
                    ", far_restart" if case["far"] else "", case["overflows"],
                    " ".join("%d:%s" % event for event in case["events"])))
    return misses


class FillRule(model.FrameDemapper):
    # the rule of release 1.1: the FIFO seen with 14 or more symbols makes
    # the next frame error an overflow and is forgotten there

    seen_full = False

    def check(self, index, words, full):
        self.seen_full = self.seen_full or full
        super().check(index, words, False)

    def frame_error(self, index, cause):
        self.loss = self.seen_full
        self.seen_full = False
        super().frame_error(index, cause)


def plant(fault):
    global c_demapper
    if fault == "hold":
        # the lane sends a padded symbol right after a frame start, as in release 1.0
        original = model.tx_schedule

        def tx_schedule(fifo, symbols, tx_train=64, training_at=(), hold=True):
            return original(fifo, symbols, tx_train, training_at, False)
        model.tx_schedule = tx_schedule
        return lambda: setattr(model, "tx_schedule", original)
    if fault == "padding":
        # no check of the padding
        original = model.FrameDemapper.pack

        def pack(self, words, code, after_start=False):
            original(self, words, code, after_start)
            self.padding_fault = False
        model.FrameDemapper.pack = pack
        return lambda: setattr(model.FrameDemapper, "pack", original)
    if fault == "fill":
        original = c_demapper

        def fill_demapper(words, bitload, lost, highs):
            check = FillRule(bitload)
            for index in range(len(words) // 4):
                check.read(words[4 * index:4 * index + 4], highs[index])
            return check
        c_demapper = fill_demapper

        def undo():
            global c_demapper
            c_demapper = original
        return undo
    return check_model.plant(fault)


# each plant must give a miss with this text: frame_lost at the second frame
# error (run A), no far_restart at the mark, no padding check or no check of
# the training before a padded symbol after a frame start (run B), the FIFO's
# fill in place of the lane's loss mark (run C), or a lane that sends a
# padded symbol right after a frame start (transfers)
PLANTS = {"errors": "frame_lost", "mark": "not detected", "padding": "not detected", "untrained": "not detected",
          "fill": "frame errors counted", "hold": "transfers of"}


def main():
    parser = argparse.ArgumentParser(description="frame check runs A, B and C of the reference model")
    parser.add_argument("--run", choices=("A", "B", "C", "transfers"), action="append", help="run only these")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="run with this fault in the frame check, which "
                        "must then show the misses that it causes")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--phases", type=int, default=model.SYMBOL_SAMPLES, help="phases 0 to N-1 in run B")
    parser.add_argument("--idle", action="store_true", help="only the rows of an idle far end in run B")
    parser.add_argument("--bits", type=int, action="append", help="only these bit loadings in run B")
    parser.add_argument("--width", type=int, action="append", help="only these W in run B")
    args = parser.parse_args()
    runs = args.run or ["A", "B", "C", "transfers"]
    # forked workers would print the parent's buffered lines again
    sys.stdout.reconfigure(line_buffering=True)
    undo = plant(args.plant) if args.plant else (lambda: None)
    began = time.time()
    misses = []
    # workers are forked after the plant, so they share it
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        if "A" in runs:
            parts = max(1, 2 * args.jobs)
            tasks = [(bits, bitload, kind, part, parts) for bits, bitload, kind in a_streams() for part in range(parts)]
            misses += report_a(merge_a(pool.map(run_a_load, tasks, chunksize=1)))
            print("run A took %.0f s" % (time.time() - began))
        if "B" in runs:
            middle = time.time()
            misses += report_b(pool.map(run_b_case, b_tasks(args.phases, args.idle, args.bits, args.width), chunksize=1))
            print("run B took %.0f s" % (time.time() - middle))
        if "C" in runs:
            middle = time.time()
            misses += report_c(pool.map(run_c_case, c_tasks(), chunksize=1))
            print("run C took %.0f s" % (time.time() - middle))
    if "transfers" in runs:
        misses += report_transfers(run_transfers())
    undo()
    print()
    for miss in misses:
        print("MISS " + miss)
    if args.plant:
        caught = any(PLANTS[args.plant] in miss for miss in misses)
        print("planted fault %s is %s" % (args.plant, "caught" if caught else "not caught"))
        sys.exit(0 if caught else 1)
    if misses:
        print("%d miss%s" % (len(misses), "" if len(misses) == 1 else "es"))
        sys.exit(1)
    print("runs %s passed" % ", ".join(runs))


if __name__ == "__main__":
    main()
