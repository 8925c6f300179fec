"""Decision store of the reference model: its slots, sizes and slot words, and a store built
from random decisions and read back. Run `python3 model/decision_store.py`. It must fail with
each bad input: --slot-from-index (an entry's slot taken as (n div 5) mod 6), --upper-slot-word
1971 (store word 30 at rate 1/2 on outer edge word 1,971), --store-rate-two-thirds (rate 2/3
stored, which overflows) and --natural-order (unplaced decisions counted in step order)."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scppm_model as model

RATE_LABELS = ("1/3", "1/2", "2/3")
PERIODS = (10, 15, 20)
CODEWORD_WORDS = 1890
OUTER_EDGE_WORD = model.EDGE_BASE_WORD + model.OUTER_EDGE_INDEX
VECTORS_PER_RATE = 4
SEED = 15

# All T steps: steps, placed, unplaced, slot store words, free slot words, register bits.
# The specification's table gives 16 slot store words at rate 1/3, which its own word rule
# does not: 504 decisions fill store words 0 to 14, and the last 24 bits stay in a register.
STORE_SIZES = ((5040, 4536, 504, 15, 97, 24), (7560, 5040, 2520, 77, 77, 56), (10080, 5040, 5040, 0, 58, 0))


class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, condition, message):
        if not condition:
            self.failed += 1
            print("FAIL %s" % message)


def index_slot(n):
    return (n // 5) % 6


# window 0 from its last step down, then window 1, and so on
def decision_order(steps):
    order = []
    for low in range(0, steps, model.OUTER_WINDOW_STEPS):
        order.extend(range(min(low + model.OUTER_WINDOW_STEPS, steps) - 1, low - 1, -1))
    return order


def edge_words(fmt):
    inner = range(model.EDGE_BASE_WORD, model.EDGE_BASE_WORD + model.INNER_WINDOWS // 3)
    return set(inner) | set(range(OUTER_EDGE_WORD, OUTER_EDGE_WORD + fmt.outer_windows))


def free_slot_words(fmt):
    return [word for word in range(CODEWORD_WORDS, model.SLOT_MEMORY_WORDS) if word not in edge_words(fmt)]


def unplaced_count(fmt):
    return sum(1 for t in range(fmt.steps)
               if not any(n >= 0 and model.entry_slot(int(n)) < 2 for n in fmt.coded_index[t]))


# SLOTS
def slot_enumeration(checks):
    slots_differ = banks_differ = 0
    for n in range(model.CODED_BITS):
        position = int(model.PERMUTATION[n])
        slots_differ += (position // 5) % 6 != model.entry_slot(n)
        banks_differ += position % 5 != n % 5
    print("Coded bits n = 0 to 15,119 at entry pi(n): %d with slot (pi(n) div 5) mod 6 other than the "
          "store's slot of n, %d with bank other than n mod 5" % (slots_differ, banks_differ))
    checks.expect(slots_differ == 0, "%d entries have another slot" % slots_differ)
    checks.expect(banks_differ == 0, "%d entries have another bank" % banks_differ)


# SIZES AND WORDS
def layout_checks(fmt, layout, checks):
    label = RATE_LABELS[fmt.rate_code]
    unplaced = unplaced_count(fmt)
    free = len(free_slot_words(fmt))
    if layout is None:
        sizes = (fmt.steps, fmt.steps - unplaced, unplaced, 0, free, 0)
        register_words = 2 if unplaced % 32 else 1
        checks.expect(-(-unplaced // 32) > free + register_words,
                      "rate %s: %d store words would fit %d free slot words and registers" % (
                          label, -(-unplaced // 32), free))
    else:
        register_bits = 32 * (len(layout.register_words) - 1) + (unplaced % 32 or 32) if layout.register_words else 0
        sizes = (fmt.steps, fmt.steps - unplaced, unplaced, len(layout.memory_words), free, register_bits)
        used = [layout.slot_word(j) for j in layout.memory_words]
        checks.expect(len(set(used)) == len(used), "rate %s: two store words share a slot word" % label)
        checks.expect(min(used) >= CODEWORD_WORDS, "rate %s: store in codeword words" % label)
        checks.expect(max(used) < model.SLOT_MEMORY_WORDS, "rate %s: store above the slot memory" % label)
        shared = sorted(set(used) & edge_words(fmt))
        checks.expect(not shared, "rate %s: store words on edge words %s" % (label, shared))
        steps = set(int(t) for t in layout.unplaced_steps)
        checks.expect(len(steps) == unplaced and len(layout.unplaced_steps) == unplaced,
                      "rate %s: the store holds %d decisions of %d unplaced steps" % (label, len(steps), unplaced))
    checks.expect(sizes == STORE_SIZES[fmt.rate_code], "rate %s: sizes %s, expected %s" % (
        label, sizes, STORE_SIZES[fmt.rate_code]))

    period = int(np.flatnonzero(fmt.coded_index[:, 0] == 30)[0])
    placed = [any(n >= 0 and model.entry_slot(int(n)) < 2 for n in fmt.coded_index[t]) for t in range(fmt.steps)]
    checks.expect(period == PERIODS[fmt.rate_code], "rate %s: period %d" % (label, period))
    checks.expect(all(placed[t] == placed[t % period] for t in range(fmt.steps)),
                  "rate %s: placement does not repeat every %d steps" % (label, period))
    return sizes, period, placed


# BUILD AND READ BACK IN MEMORY
# The outer half merges each step's entries in decision order and sets bit 30 + s of an
# entry at slot 0 or 1. Unplaced decisions fill the store word in hand, which goes to its
# slot word or register when it completes. Each window writes its outer edge word when its
# backward recursion reaches the window's lower edge.
def merge(ext, n, value, rng):
    position = int(model.PERMUTATION[n])
    bank, address, field = position % 5, position // 30, (position // 5) % 6
    word = (int(ext[bank, address]) & ~(31 << 5 * field)) | (int(rng.integers(0, 32)) << 5 * field)
    slot = model.entry_slot(n)
    if slot < 2:
        word = (word & ~(1 << (30 + slot))) | (int(value) << (30 + slot))
    ext[bank, address] = word


def build(fmt, layout, decisions, rng):
    ext = rng.integers(0, 1 << 30, size=(model.EXT_BANKS, model.EXT_BANK_WORDS), dtype=np.int64)
    slot_memory = rng.integers(0, 1 << 32, size=model.SLOT_MEMORY_WORDS, dtype=np.int64)
    registers = {}
    filled, count, j = 0, 0, 0
    for t in decision_order(fmt.steps):
        for n in fmt.coded_index[t]:
            if n >= 0:
                merge(ext, int(n), decisions[t], rng)
        if not layout.placed_bits[t]:
            filled |= int(decisions[t]) << count
            count += 1
            if count == 32:
                if j in layout.memory_words:
                    slot_memory[layout.slot_word(j)] = filled
                else:
                    registers[j] = filled
                filled, count, j = 0, 0, j + 1
        if t % model.OUTER_WINDOW_STEPS == 0:
            slot_memory[OUTER_EDGE_WORD + t // model.OUTER_WINDOW_STEPS] = int(rng.integers(0, 1 << 32))
    if count:
        registers[j] = filled
    return ext, slot_memory, registers


def store_word(layout, slot_memory, registers, j):
    if j in layout.memory_words:
        return int(slot_memory[layout.slot_word(j)])
    return registers.get(j, 0)


# The outer half again, with its own extrinsics, decisions and edge words written as it goes.
# A placed step reads its bit before its own merge rewrites it. The next store word is
# fetched when the one before it is used up.
def read_back(fmt, layout, ext, slot_memory, registers, rng):
    decisions = np.zeros(fmt.steps, dtype=np.int64)
    unplaced = 0
    word = store_word(layout, slot_memory, registers, 0)
    for t in decision_order(fmt.steps):
        placed = layout.placed_bits[t]
        if placed:
            position = int(model.PERMUTATION[placed[0]])
            decisions[t] = (int(ext[position % 5, position // 30]) >> (30 + model.entry_slot(placed[0]))) & 1
        else:
            decisions[t] = (word >> (unplaced % 32)) & 1
            unplaced += 1
            if unplaced % 32 == 0:
                word = store_word(layout, slot_memory, registers, unplaced // 32)
        own = int(rng.integers(0, 2))
        for n in fmt.coded_index[t]:
            if n >= 0:
                merge(ext, int(n), own, rng)
        if t % model.OUTER_WINDOW_STEPS == 0:
            slot_memory[OUTER_EDGE_WORD + t // model.OUTER_WINDOW_STEPS] = int(rng.integers(0, 1 << 32))
    return decisions


# bit u of the store words after the build against the decision of the store's step u
def order_mismatches(layout, decisions, slot_memory, registers):
    wrong = 0
    for u, t in enumerate(layout.unplaced_steps):
        bit = (store_word(layout, slot_memory, registers, u // 32) >> (u % 32)) & 1
        wrong += bit != decisions[t]
    return wrong


# the reference model's own store and read-back
def model_round_trip(fmt, decisions):
    decoder = model.Decoder(fmt, 0, 16)
    decoder.load([0] * fmt.slot_words)
    decoder.keep_decisions(decisions)
    return decoder.read_back(1)


# FAULT MAP
def locate(fmt, layout, slot_word, bit):
    label = RATE_LABELS[fmt.rate_code]
    words = [j for j in layout.memory_words if layout.slot_word(j) == slot_word]
    if not words:
        print("  rate %s: slot word %d holds no store word" % (label, slot_word))
        return
    j = words[0]
    u = 32 * j + bit
    t = int(layout.unplaced_steps[u])
    kind = "information bit" if t < fmt.info_bits else ("CRC bit" if t < fmt.info_bits + 32 else "termination step")
    print("  rate %s: slot word %d (bank %d, address %d) bit %d is store word %d, unplaced decision %d, "
          "step %d in window %d (%s, output word %d bit %d)" % (
              label, slot_word, slot_word % 4, slot_word // 4, bit, j, u, t, t // model.OUTER_WINDOW_STEPS, kind,
              t // 32, t % 32))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slot-from-index", action="store_true")
    parser.add_argument("--upper-slot-word", type=int, metavar="WORD",
                        help="slot word of store word 30 at rate 1/2 in place of 2,001")
    parser.add_argument("--store-rate-two-thirds", action="store_true")
    parser.add_argument("--natural-order", action="store_true")
    parser.add_argument("--locate", type=int, nargs=2, metavar=("SLOT_WORD", "BIT"),
                        help="the step whose decision a slot store word's bit holds, at each stored rate")
    arguments = parser.parse_args()

    # bad inputs
    if arguments.slot_from_index:
        model.entry_slot = index_slot
    if arguments.upper_slot_word is not None:
        model.STORE_UPPER_OFFSET = (model.STORE_UPPER_OFFSET[0], arguments.upper_slot_word - model.STORE_LOWER_WORDS)
    if arguments.store_rate_two_thirds:
        model.STORE_UNSTORED_RATE = None
        model.STORE_UPPER_OFFSET = model.STORE_UPPER_OFFSET + (OUTER_EDGE_WORD + 79 - model.STORE_LOWER_WORDS,)

    checks = Checks()
    slot_enumeration(checks)
    print()

    formats = [model.Format(2, rate) for rate in (0, 1, 2)]
    layouts = []
    for fmt in formats:
        layout = None
        if fmt.stored:
            try:
                layout = model.StoreLayout(fmt)
            except AssertionError as error:
                checks.expect(False, "rate %s: %s" % (RATE_LABELS[fmt.rate_code], error))
            if layout is not None and arguments.natural_order:
                layout.unplaced_steps = np.sort(layout.unplaced_steps)
        layouts.append(layout)

    print("%-5s %6s %7s %9s %18s %15s   %s" % ("Rate", "Steps", "Placed", "Unplaced", "Slot store words",
                                             "Register bits", "Slot words"))
    patterns = []
    for fmt, layout in zip(formats, layouts):
        sizes, period, placed = layout_checks(fmt, layout, checks)
        patterns.append((period, placed[:period]))
        if layout is None:
            words = "none, rate not stored"
        else:
            used = [layout.slot_word(j) for j in layout.memory_words]
            lower = [word for word in used if word < model.EDGE_BASE_WORD]
            upper = [word for word in used if word >= model.EDGE_BASE_WORD]
            words = "%d to %d" % (lower[0], lower[-1])
            if upper:
                words += ", %d to %d" % (upper[0], upper[-1])
        print("%-5s %6d %7d %9d %10d of %3d %15d   %s" % (RATE_LABELS[fmt.rate_code], sizes[0], sizes[1], sizes[2],
                                                         sizes[3], sizes[4], sizes[5], words))
    print()

    print("Unplaced steps over one period, step k in bit k")
    for fmt, (period, pattern) in zip(formats, patterns):
        print("  rate %s: period %d, %d'b%s" % (RATE_LABELS[fmt.rate_code], period, period,
                                              "".join(str(int(not placed)) for placed in pattern[::-1])))
    print()

    print("First unplaced decisions in decision order")
    for fmt, layout in zip(formats, layouts):
        if layout is not None:
            print("  rate %s: steps %s" % (RATE_LABELS[fmt.rate_code],
                                          ", ".join(str(int(t)) for t in layout.unplaced_steps[:8])))
    print()

    rng = np.random.default_rng(SEED)
    print("Read-back of %d random decision vectors a rate, all T steps" % VECTORS_PER_RATE)
    for fmt, layout in zip(formats, layouts):
        label = RATE_LABELS[fmt.rate_code]
        if layout is None:
            print("  rate %s: not stored" % label)
            continue
        memory_wrong, order_wrong, model_wrong = [], [], []
        for _ in range(VECTORS_PER_RATE):
            decisions = rng.integers(0, 2, fmt.steps)
            ext, slot_memory, registers = build(fmt, layout, decisions, rng)
            order_wrong.append(order_mismatches(layout, decisions, slot_memory, registers))
            sent = read_back(fmt, layout, ext, slot_memory, registers, rng)
            memory_wrong.append(int(np.count_nonzero(sent != decisions)))
            model_wrong.append(int(np.count_nonzero(model_round_trip(fmt, decisions) != decisions)))
        print("  rate %s: steps read back wrong %s; store bits not at their step %s; reference model steps "
              "wrong %s" % (label, ", ".join(map(str, memory_wrong)), ", ".join(map(str, order_wrong)),
                            ", ".join(map(str, model_wrong))))
        checks.expect(not any(memory_wrong), "rate %s: read-back differs from the decisions" % label)
        checks.expect(not any(order_wrong), "rate %s: store bits differ from the decisions of their steps" % label)
        checks.expect(not any(model_wrong), "rate %s: the reference model's read-back differs" % label)
    print()

    if arguments.locate:
        print("Step held by a slot store word's bit")
        for fmt, layout in zip(formats, layouts):
            if layout is not None:
                locate(fmt, layout, *arguments.locate)
        print()

    if checks.failed:
        print("decision store: %d checks failed" % checks.failed)
        return 1
    print("decision store: every check passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
