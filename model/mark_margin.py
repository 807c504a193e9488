import argparse
import itertools
import multiprocessing
import sys
import time

import dmt_model as model

DATA, FRAME_START, TRAINING, PADDED = model.DATA, model.FRAME_START, model.TRAINING, model.PADDED
LETTERS = "DFTP"
SHORTEST = 2
LONGEST = 5
ORDINARY_SYMBOLS = 11
GAP_SYMBOLS = 3

# one noisy bin-14 value turns its own code by k quarter turns and the next
# by -k, or by one more or less at a decision boundary
TURNS = sorted({(k, (d - k) % 4) for k in range(4) for d in (-1, 0, 1)})
FAULTS = ("ordinary", "lost symbol", "noisy value", "noisy value next to training")


def text(codes):
    return "".join(LETTERS[code] for code in codes)


def ordinary(length):
    # stored codes of the mapper from every state, position counted from the last frame start
    found = set()

    def extend(codes, position, after_padded):
        if len(codes) == length:
            found.add(tuple(codes))
            return
        extend(codes + [PADDED], position, True)
        if after_padded or position == model.FRAME_SYMBOLS:
            extend(codes + [FRAME_START], 1, False)
        else:
            extend(codes + [DATA], position + 1, False)

    for position in range(1, model.FRAME_SYMBOLS + 1):
        extend([], position, False)
    extend([], model.FRAME_SYMBOLS, True)
    return found


def stored(codes):
    return tuple(code for code in codes if code != TRAINING)


def lost(codes):
    for index in range(len(codes)):
        yield codes[:index] + codes[index + 1:]


def noisy(codes, pairs):
    # the pair starting at -1 or at the last symbol has its partner outside
    for first in pairs:
        for own, after in TURNS:
            changed = list(codes)
            if first >= 0:
                changed[first] = (changed[first] + own) % 4
            if first + 1 < len(codes):
                changed[first + 1] = (changed[first + 1] + after) % 4
            yield stored(changed)


def next_to_training(codes):
    for gap in range(1, GAP_SYMBOLS + 1):
        for place in range(len(codes) + 1):
            raw = codes[:place] + (TRAINING,) * gap + codes[place:]
            yield from noisy(raw, range(place - 1, place + gap))


def variants(codes, fault):
    if fault == "ordinary":
        return [codes]
    if fault == "lost symbol":
        return lost(codes)
    if fault == "noisy value":
        return noisy(codes, range(-1, len(codes)))
    return next_to_training(codes)


def windows(sequences):
    found = set()
    for codes in sequences:
        for length in range(SHORTEST, LONGEST + 1):
            for first in range(len(codes) - length + 1):
                found.add(codes[first:first + length])
    return found


def reach(task):
    fault, bases = task
    return fault, windows(changed for codes in bases for changed in variants(codes, fault))


def example(mark, bases, fault):
    for codes in bases:
        for changed in variants(codes, fault):
            if any(changed[first:first + len(mark)] == mark for first in range(len(changed) - len(mark) + 1)):
                return codes, changed
    return None


def main():
    parser = argparse.ArgumentParser(description="margin of restart marks against one lost symbol or one noisy "
                                     "bin-14 value on ordinary framing")
    parser.add_argument("--mark", help="codes of the mark to hold to its margin (letters D, F, P), in place of "
                        "the model's")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    mark = tuple(LETTERS.index(letter) for letter in args.mark) if args.mark else model.RESTART_MARK
    began = time.time()

    # every shorter ordinary sequence, and its faults, lies within one of these
    bases = sorted(ordinary(ORDINARY_SYMBOLS))
    print("%d ordinary stored sequences of %d symbols, each with one lost symbol, one noisy value, or one noisy "
          "value next to 1 to %d training symbols" % (len(bases), ORDINARY_SYMBOLS, GAP_SYMBOLS))
    parts = 4 * args.jobs
    tasks = [(fault, bases[part::parts]) for fault in FAULTS for part in range(parts)]
    reached = {fault: set() for fault in FAULTS}
    with multiprocessing.Pool(args.jobs) as pool:
        for fault, found in pool.imap_unordered(reach, tasks):
            reached[fault] |= found
    print("search took %.0f s" % (time.time() - began))

    print()
    print("%-7s %9s %7s %12s %12s %16s  %s" % ("symbols", "sequences", "margin", "ordinary", "lost symbol",
                                              "noisy value", "with the margin"))
    misses = []
    for length in range(SHORTEST, LONGEST + 1):
        candidates = list(itertools.product((DATA, FRAME_START, PADDED), repeat=length))
        # the first fault that makes each sequence
        first = {}
        for codes in candidates:
            first[codes] = next((fault for fault in FAULTS if codes in reached[fault]), None)
        kept = [codes for codes in candidates if first[codes] is None]
        print("%-7d %9d %7d %12d %12d %16d  %s" % (
            length, len(candidates), len(kept), sum(first[codes] == "ordinary" for codes in candidates),
            sum(first[codes] == "lost symbol" for codes in candidates),
            sum(first[codes] in FAULTS[2:] for codes in candidates), " ".join(text(codes) for codes in kept) or "none"))
        if length < len(model.RESTART_MARK) and kept:
            misses.append("%d symbols have the margin (%s), shorter than the mark" % (
                length, " ".join(text(codes) for codes in kept)))

    fault = next((fault for fault in FAULTS if mark in reached[fault]), None)
    print()
    if fault is None:
        print("mark %s has the margin" % text(mark))
    else:
        codes, changed = example(mark, bases, fault)
        misses.append("mark %s has no margin: %s, ordinary %s stored as %s" % (
            text(mark), fault, text(codes), text(changed)))

    for miss in misses:
        print("MISS " + miss)
    print("took %.0f s" % (time.time() - began))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
