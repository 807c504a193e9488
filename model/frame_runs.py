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
TX_TRAIN = 64

# run A: a looped lane on the plain channel at noise 1.0, five frames after
# the restart mark, faults on the last 3 symbols of frame 1, every symbol of
# frame 2 and the first 3 of frame 3
A_FRAMES = 5
A_FRAME = 2
A_NOISE = 1.0

# run B: the far end resets just after the frame start of its third frame,
# sends zero for 8 symbol periods and comes back at a phase of 0 to 35
# samples; each channel runs at the noise and training of its link check
# and without noise, where the zero samples decide as data codes
B_LINKS = (
    ("through", 1.0, 64, 32),
    ("echo", 1.0, 64, 32),
    ("inverted", 1.0, 64, 32),
    ("quadrature", 0.5, 255, 128),
)
B_OLD_FRAMES = 3
B_NEW_FRAMES = 5
B_RESET_PERIODS = 8
# detection within tx_train + 129 stored symbols of the first on stale timing
B_BOUND = 129


def stream(beats, bitload, mark, tx_train, width=10):
    words, _, codes, _ = model.map_transfers([(beats, None)], bitload, mark)
    fifo = [words[n:n + 4] for n in range(0, len(words), 4)]
    samples, _ = model.transmit_lane(fifo, tx_train + len(fifo) + 3, width, tx_train)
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


def run_a_load(task):
    bits, bitload, part, parts = task
    generator = random.Random(21)
    beats = [generator.getrandbits(64) for _ in range(A_FRAMES * model.FRAME_SYMBOLS * bits // 64)]
    words, codes, samples = stream(beats, bitload, True, TX_TRAIN)
    received = model.channel(samples, (1,), 0, A_NOISE, 1001, 0)
    stored, records, _, _ = model.receive_lane(received, bitload, 10)
    clean = model.frame_demapper(stored, bitload)
    marks = clean.starts
    data = stored_records(records)
    starts = [index for index, code in enumerate(codes) if code == model.FRAME_START]
    first = starts[A_FRAME] - 3
    last = starts[A_FRAME + 1] + 3
    cases = []
    setup = stored == words and clean.beats == beats and not clean.events
    for symbol in range(first + part, last, parts):
        position = symbol - starts[A_FRAME]
        lost = stored[:4 * symbol] + stored[4 * symbol + 4:]
        for full, label in (((), "lost"), ((symbol,), "lost, FIFO seen full")):
            result = model.frame_demapper(lost, bitload, full)
            cases.append(dict(judge(result, beats, codes, marks, symbol), fault=label, symbol=symbol,
                              position=position))

        clean_pair, found = bin14_faults(records, data[symbol])
        for pair, value in sorted(found.items()):
            if model.TRAINING in pair:
                # a symbol decided as training is not stored and does not adapt
                faulty = model.receive_lane(received, bitload, 10,
                                            bin14_faults={records[data[symbol]]["start"]: lambda _, v=value: v})[0]
            else:
                faulty = with_codes(stored, {symbol: pair[0], symbol + 1: pair[1]})
            result = model.frame_demapper(faulty, bitload)
            label = "bin 14 %d%+dj, codes %d %d to %d %d" % (value + clean_pair + pair)
            cases.append(dict(judge(result, beats, codes, marks, symbol), fault=label, symbol=symbol,
                              position=position, pair=pair, clean=clean_pair))
    return {"bits": bits, "setup": setup, "cases": cases, "first": first - starts[A_FRAME],
            "last": last - 1 - starts[A_FRAME]}


def position_text(position):
    if position < 0:
        return "frame 1, symbol %d" % (model.FRAME_SYMBOLS + position)
    if position >= model.FRAME_SYMBOLS:
        return "frame 3, symbol %d" % (position - model.FRAME_SYMBOLS)
    return "frame 2, symbol %d" % position


def merge_a(results):
    merged = []
    for bits, _ in LOADS:
        parts = [result for result in results if result["bits"] == bits]
        cases = sorted((case for result in parts for case in result["cases"]), key=lambda case: case["symbol"])
        merged.append(dict(parts[0], setup=all(result["setup"] for result in parts), cases=cases))
    return merged


def report_a(results):
    print("run A: one fault near frame start %d of a looped lane, plain channel, noise %.1f, %d frames after "
          "the restart mark" % (A_FRAME, A_NOISE, A_FRAMES))
    print("%-5s %-22s %6s %6s %9s %9s %10s %12s %7s" % ("bits", "fault", "cases", "failed", "max errors",
                                                       "overflows", "frame lost", "far restart", "reach"))
    misses = []
    for result in results:
        if not result["setup"]:
            misses.append("%d bits: the link without a fault is not clean" % result["bits"])
        for kind in ("lost", "lost, FIFO seen full", "bin 14"):
            cases = [case for case in result["cases"] if case["fault"].startswith(kind)
                     and (kind != "lost" or case["fault"] == "lost")]
            reaches = sorted(set("none" if case["reach"] is None else str(case["reach"]) for case in cases))
            print("%-5d %-22s %6d %6d %9d %9d %10d %12d %7s" % (
                result["bits"], kind, len(cases), sum(not case["passed"] for case in cases),
                max(case["errors"] for case in cases), max(case["overflows"] for case in cases),
                sum(case["lost"] for case in cases), sum(case["far"] for case in cases), "/".join(reaches)))
        for case in result["cases"]:
            if not case["passed"]:
                misses.append("%d bits, %s, %s: %d frame errors, %s%s%s, beats as sent from frame start %s after it"
                              % (result["bits"], position_text(case["position"]), case["fault"], case["errors"],
                                 "frame_lost, " if case["lost"] else "", "far_restart, " if case["far"] else "",
                                 "events " + " ".join("%d:%s" % (index, kind) for index, kind, _ in case["events"]),
                                 case["reach"]))
    print("positions %d to %d from frame start %d" % (results[0]["first"], results[0]["last"], A_FRAME))
    return misses


def run_transfers():
    # the mapper's words go straight to the frame check, as the lane stores
    # them on a clean link (the self-check's transfer checks)
    results = []
    for bits, bitload in LOADS + ((36, gen_cases.bitload_of(gen_cases.MIXED_CODES)),):
        generator = random.Random(12)
        for count in range(1, 13):
            transfers = [([generator.getrandbits(64) for _ in range(count)], pause)
                         for pause in check_model.TRANSFER_PAUSES]
            sent = [beat for part, _ in transfers for beat in part]
            words, _, codes, _ = model.map_transfers(transfers, bitload, True)
            result = model.frame_demapper(words, bitload)
            results.append({"bits": bits, "count": count, "codes": codes, "result": result,
                            "passed": result.beats == sent and not result.events, "sent": len(sent)})
    return results


def report_transfers(results):
    print()
    print("transfers: seven transfers of n beats for n from 1 to 12 with pauses %s, after the restart mark"
          % " ".join("end" if pause is None else str(pause) for pause in check_model.TRANSFER_PAUSES))
    print("%-5s %8s %7s %16s %7s" % ("bits", "streams", "padded", "padded after one", "failed"))
    misses = []
    for bits in sorted({result["bits"] for result in results}):
        cases = [result for result in results if result["bits"] == bits]
        pairs = sum(sum(1 for index in range(1, len(case["codes"])) if case["codes"][index] == model.PADDED
                        and case["codes"][index - 1] == model.PADDED) for case in cases)
        print("%-5d %8d %7d %16d %7d" % (bits, len(cases), sum(case["codes"].count(model.PADDED) - 2 for case in cases),
                                         pairs, sum(not case["passed"] for case in cases)))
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
    name, noise, tx_train, rx_train, phase, mark = task
    settings = loopback.CHANNELS[name]
    bitload = 0xFFFFFF
    bits = model.symbol_bits(bitload)
    old_beats = loopback.random_beats(B_OLD_FRAMES * model.FRAME_SYMBOLS * bits // 64, 31)
    new_beats = loopback.random_beats(B_NEW_FRAMES * model.FRAME_SYMBOLS * bits // 64, 32)
    old_words, old_codes, old_samples = stream(old_beats, bitload, mark, tx_train)
    _, _, new_samples = stream(new_beats, bitload, mark, tx_train)

    # cut after the frame start of old frame 2, mid-symbol for a phase above 0
    cut_symbol = [index for index, code in enumerate(old_codes) if code == model.FRAME_START][2] + 1
    cut = model.SYMBOL_SAMPLES * (tx_train + cut_symbol) + phase
    resume = cut + model.SYMBOL_SAMPLES * B_RESET_PERIODS
    far = old_samples[:cut] + [0] * (resume - cut) + new_samples
    received = model.channel(far, settings["taps"], settings["shift"], noise, 1001, settings["delay"])
    stored, records, _, _ = model.receive_lane(received, bitload, 10, rx_train)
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
    return {"channel": name, "noise": noise, "phase": phase, "mark": mark, "setup": setup, "status": status,
            "bound": tx_train + B_BOUND,
            "symbols": None if detected is None else detected - stale + 1, "damage": damage, "after": after,
            "stored": len(kept) - stale, "errors": demapper.frame_errors,
            "delivered": len(demapper.beats) - demapper.starts[stale]}


def b_rows():
    return [(mark, name, noise) for mark in (True, False) for name, link_noise, _, _ in B_LINKS
            for noise in (link_noise, 0.0)]


def report_b(results):
    print()
    print("run B: far end reset alone just after frame start 2 of its old stream, %d symbol periods of zero "
          "samples, then its training, the restart mark (release 1.1) and %d frames, %d phases"
          % (B_RESET_PERIODS, B_NEW_FRAMES, len({case["phase"] for case in results})))
    print("%-11s %-5s %-4s %10s %11s %5s %13s %6s %12s %12s %11s" % (
        "channel", "noise", "far", "frame lost", "far restart", "none", "symbols (max)", "bound", "damage (max)",
        "undetected", "after (max)"))
    misses = []
    for mark, name, noise in b_rows():
        cases = [case for case in results if case["channel"] == name and case["mark"] == mark
                 and case["noise"] == noise]
        found = [case for case in cases if case["symbols"] is not None]
        missed = [case for case in cases if case["symbols"] is None]
        print("%-11s %-5.1f %-4s %10d %11d %5d %13s %6d %12s %12s %11d" % (
            name, noise, "1.1" if mark else "1.0", sum(case["status"] == "frame lost" for case in cases),
            sum(case["status"] == "far restart" for case in cases), len(missed),
            max(case["symbols"] for case in found) if found else "-", cases[0]["bound"],
            max(case["damage"] for case in found) if found else "-",
            "%d beats" % max(case["damage"] for case in missed) if missed else "-",
            max(case["after"] for case in cases)))
        for case in cases:
            label = "%s, noise %.1f, far end %s, phase %d" % (name, noise, "1.1" if mark else "1.0", case["phase"])
            if not case["setup"]:
                misses.append("%s: the old stream is not delivered as sent" % label)
            if case["after"]:
                misses.append("%s: %d beats after detection" % (label, case["after"]))
            if case["symbols"] is not None and case["symbols"] > case["bound"]:
                misses.append("%s: %s after %d stored symbols, bound %d" % (label, case["status"], case["symbols"],
                                                                           case["bound"]))
            if mark and case["symbols"] is None:
                misses.append("%s: not detected in %d stored symbols, %d wrong beats" % (label, case["stored"],
                                                                                         case["damage"]))
    print()
    print("per phase: L frame_lost or R far_restart with the stored symbols from the first on stale timing, "
          "or - for none, then the beats delivered wrong before detection")
    for mark, name, noise in b_rows():
        cases = sorted((case for case in results if case["channel"] == name and case["mark"] == mark
                        and case["noise"] == noise), key=lambda case: case["phase"])
        line = " ".join("%d:%s%s/%d" % (case["phase"], {"frame lost": "L", "far restart": "R", "none": "-"}[
            case["status"]], "" if case["symbols"] is None else case["symbols"], case["damage"]) for case in cases)
        print("%-10s %3.1f %-3s %s" % (name, noise, "1.1" if mark else "1.0", line))
    return misses


# each plant must give a miss with this text: frame_lost at the second frame
# error (run A), or no far_restart at the mark (run B)
PLANTS = {"errors": "frame_lost", "mark": "not detected"}


def main():
    parser = argparse.ArgumentParser(description="frame check runs A and B of the reference model")
    parser.add_argument("--run", choices=("A", "B", "transfers"), action="append", help="run only these")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="run with this fault in the frame check, which "
                        "must then show the misses that it causes")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--phases", type=int, default=model.SYMBOL_SAMPLES, help="phases 0 to N-1 in run B")
    args = parser.parse_args()
    runs = args.run or ["A", "B", "transfers"]
    # forked workers would print the parent's buffered lines again
    sys.stdout.reconfigure(line_buffering=True)
    undo = check_model.plant(args.plant) if args.plant else (lambda: None)
    began = time.time()
    misses = []
    # workers are forked after the plant, so they share it
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        if "A" in runs:
            parts = max(1, args.jobs // len(LOADS))
            tasks = [(bits, bitload, part, parts) for bits, bitload in LOADS for part in range(parts)]
            misses += report_a(merge_a(pool.map(run_a_load, tasks)))
            print("run A took %.0f s" % (time.time() - began))
        if "B" in runs:
            middle = time.time()
            tasks = [(name, noise, tx_train, rx_train, phase, mark) for mark in (True, False)
                     for name, link_noise, tx_train, rx_train in B_LINKS for noise in (link_noise, 0.0)
                     for phase in range(args.phases)]
            misses += report_b(pool.map(run_b_case, tasks, chunksize=1))
            print("run B took %.0f s" % (time.time() - middle))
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
