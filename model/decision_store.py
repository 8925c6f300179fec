"""Layout of the decision store, and a store built from random decisions and read back.
Run `python3 model/decision_store.py`. It must fail with --slot-from-index, which takes an
entry's slot as (n div 5) mod 6, with --drop-store-word J, which never writes store word J
(70 is an extrinsic word at rate 1/2), and with --upper-slot-word 2000, which puts store
words 30 to 57 on outer edge words at rate 1/2."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scppm_model as model

RATE_LABELS = ("1/3", "1/2", "2/3")
PERIODS = (10, 15, 20)
STORE_WORDS_LIMIT = 98
SLOT_STORE_WORDS = 58
CODEWORD_WORDS = 1890
UPPER_STORE_WORD = 30
EXTRINSIC_STORE_WORD = 504
SLOT_MEMORY_WORDS = 4 * model.SLOT_BANK_WORDS
VECTORS_PER_RATE = 4
SEED = 14

# steps 0 to K+31, placed, unplaced, store words
STORE_SIZES = ((5038, 4534, 504, 16), (7558, 5039, 2519, 79), (10078, 5039, 5039, 158))


class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, condition, message):
        if not condition:
            self.failed += 1
            print("FAIL %s" % message)


def correct_slot(n):
    return (11 * n % 30) // 5


def index_slot(n):
    return (n // 5) % 6


def store_slot_word(j, upper=2020):
    if j < UPPER_STORE_WORD:
        return CODEWORD_WORDS + j
    return upper + (j - UPPER_STORE_WORD)


# bank and word of store word j from 58
def store_extrinsic_word(j):
    k = j - SLOT_STORE_WORDS
    return k // 8, EXTRINSIC_STORE_WORD + k % 8


def edge_words(fmt):
    inner = range(model.EDGE_BASE_WORD, model.EDGE_BASE_WORD + model.INNER_WINDOWS // 3)
    outer_base = model.EDGE_BASE_WORD + model.OUTER_EDGE_INDEX
    return set(inner) | set(range(outer_base, outer_base + fmt.outer_windows))


# LAYOUT
class Layout:
    def __init__(self, fmt, slot, upper):
        self.fmt = fmt
        self.upper = upper
        self.steps = fmt.info_bits + model.CRC_BITS

        # first coded bit at slot 0 or 1 of each step, -1 where the step is unplaced
        self.first_placed = np.full(fmt.steps, -1, dtype=np.int64)
        for t in range(fmt.steps):
            for n in fmt.coded_index[t]:
                if n >= 0 and slot(int(n)) < 2:
                    self.first_placed[t] = n
                    break
        self.unplaced = self.first_placed[:self.steps] < 0
        self.unplaced_steps = np.flatnonzero(self.unplaced)
        self.store_words = -(-len(self.unplaced_steps) // 32)
        self.slot_words = [store_slot_word(j, upper) for j in range(min(self.store_words, SLOT_STORE_WORDS))]

        # steps that hold coded bits 0 to 29
        self.period = int(np.flatnonzero(fmt.coded_index[:, 0] == 30)[0])

    def pattern(self):
        return self.unplaced[:self.period]

    def group_masks(self):
        offsets = sorted({16 * group % self.period for group in range(-(-self.steps // 16))})
        masks = []
        for offset in offsets:
            bits = [self.unplaced[(offset + k) % self.period] for k in range(16)]
            masks.append((offset, sum(int(bit) << k for k, bit in enumerate(bits)), sum(bits)))
        return masks


def slot_enumeration(slot, checks):
    slots_differ = banks_differ = 0
    for n in range(model.CODED_BITS):
        position = int(model.PERMUTATION[n])
        slots_differ += (position // 5) % 6 != slot(n)
        banks_differ += position % 5 != n % 5
    print("Coded bits n = 0 to 15,119 at entry pi(n): %d with slot (pi(n) div 5) mod 6 other than "
          "(11 n mod 30) div 5, %d with bank other than n mod 5" % (slots_differ, banks_differ))
    checks.expect(slots_differ == 0, "%d entries have another slot" % slots_differ)
    checks.expect(banks_differ == 0, "%d entries have another bank" % banks_differ)


def layout_checks(layout, checks):
    fmt = layout.fmt
    label = RATE_LABELS[fmt.rate_code]
    sizes = (layout.steps, layout.steps - len(layout.unplaced_steps), len(layout.unplaced_steps), layout.store_words)
    checks.expect(sizes == STORE_SIZES[fmt.rate_code], "rate %s: sizes %s, the specification's table has %s" % (
        label, sizes, STORE_SIZES[fmt.rate_code]))
    checks.expect((layout.store_words <= STORE_WORDS_LIMIT) == fmt.stored,
                  "rate %s: %d store words against %d, and the model %s it" % (
                      label, layout.store_words, STORE_WORDS_LIMIT, "stores" if fmt.stored else "does not store"))
    used = set(layout.slot_words)
    checks.expect(len(used) == len(layout.slot_words), "rate %s: two store words share a slot word" % label)
    checks.expect(min(used, default=CODEWORD_WORDS) >= CODEWORD_WORDS, "rate %s: store in codeword words" % label)
    checks.expect(max(used, default=0) < SLOT_MEMORY_WORDS, "rate %s: store above the slot memory" % label)
    shared = sorted(used & edge_words(fmt))
    checks.expect(not shared, "rate %s: store words on edge words %s" % (label, shared))
    checks.expect(layout.period == PERIODS[fmt.rate_code], "rate %s: period %d" % (label, layout.period))
    repeats = all(layout.unplaced[t] == layout.unplaced[t % layout.period] for t in range(layout.steps))
    checks.expect(repeats, "rate %s: placement does not repeat every %d steps" % (label, layout.period))


# BUILD AND READ BACK
def build(layout, slot, decisions, rng, dropped):
    fmt = layout.fmt

    # memories as the previous halves left them, bits 31 and 30 cleared by the inner half
    ext = rng.integers(0, 1 << 30, size=(model.EXT_BANKS, model.EXT_BANK_WORDS), dtype=np.int64)
    slot_memory = rng.integers(0, 1 << 32, size=SLOT_MEMORY_WORDS, dtype=np.int64)

    # outer half merges in backward order
    for t in model.backward_order(fmt.steps, model.OUTER_WINDOW_STEPS):
        for n in fmt.coded_index[t]:
            if n < 0:
                continue
            position = int(model.PERMUTATION[n])
            bank, address, field = position % 5, position // 30, (position // 5) % 6
            word = int(ext[bank, address]) & ~(31 << 5 * field)
            word |= int(rng.integers(0, 32)) << 5 * field
            if slot(int(n)) < 2:
                bit = 30 + slot(int(n))
                word = (word & ~(1 << bit)) | (int(decisions[t]) << bit)
            ext[bank, address] = word

    # unplaced decisions, 32 to a store word
    bits = np.zeros(layout.store_words * 32, dtype=np.int64)
    bits[:len(layout.unplaced_steps)] = decisions[layout.unplaced_steps]
    for j, word in enumerate(model.slots_to_words(bits)):
        if j == dropped:
            continue
        if j < SLOT_STORE_WORDS:
            slot_memory[store_slot_word(j, layout.upper)] = word
        else:
            ext[store_extrinsic_word(j)] = word

    # the half's edge metrics
    for word in edge_words(fmt):
        slot_memory[word] = int(rng.integers(0, 1 << 32))
    return ext, slot_memory


def read_back(layout, slot, ext, slot_memory):
    store = []
    for j in range(layout.store_words):
        if j < SLOT_STORE_WORDS:
            store.append(int(slot_memory[store_slot_word(j, layout.upper)]))
        else:
            store.append(int(ext[store_extrinsic_word(j)]))

    decisions = np.zeros(layout.steps, dtype=np.int64)
    unplaced = 0
    for t in range(layout.steps):
        n = int(layout.first_placed[t])
        if n >= 0:
            position = int(model.PERMUTATION[n])
            decisions[t] = (int(ext[position % 5, position // 30]) >> (30 + slot(n))) & 1
        else:
            decisions[t] = (store[unplaced // 32] >> (unplaced % 32)) & 1
            unplaced += 1
    return decisions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slot-from-index", action="store_true")
    parser.add_argument("--drop-store-word", type=int, metavar="J")
    parser.add_argument("--upper-slot-word", type=int, default=2020, metavar="WORD")
    arguments = parser.parse_args()

    slot = index_slot if arguments.slot_from_index else correct_slot
    checks = Checks()
    slot_enumeration(slot, checks)
    print()

    layouts = [Layout(model.Format(2, rate), slot, arguments.upper_slot_word) for rate in (0, 1, 2)]
    print("%-5s %13s %7s %9s %12s   %s" % ("Rate", "Steps 0-K+31", "Placed", "Unplaced", "Store words",
                                           "Slot words used"))
    for layout in layouts:
        layout_checks(layout, checks)
        used = layout.slot_words
        if not layout.fmt.stored:
            words = "none, rate not stored"
        elif len(used) > UPPER_STORE_WORD:
            words = "%d to %d, %d to %d" % (used[0], store_slot_word(UPPER_STORE_WORD - 1),
                                            store_slot_word(UPPER_STORE_WORD, layout.upper), used[-1])
        else:
            words = "%d to %d" % (used[0], used[-1])
        if layout.fmt.stored and layout.store_words > SLOT_STORE_WORDS:
            words += ", extrinsic words of store words %d to %d" % (SLOT_STORE_WORDS, layout.store_words - 1)
        print("%-5s %13d %7d %9d %12d   %s" % (
            RATE_LABELS[layout.fmt.rate_code], layout.steps, layout.steps - len(layout.unplaced_steps),
            len(layout.unplaced_steps), layout.store_words, words))
    print()

    rng = np.random.default_rng(SEED)
    print("Read-back of %d random decision vectors a rate" % VECTORS_PER_RATE)
    for layout in layouts:
        label = RATE_LABELS[layout.fmt.rate_code]
        if not layout.fmt.stored:
            print("  rate %s: not stored, %d store words against %d" % (label, layout.store_words, STORE_WORDS_LIMIT))
            continue
        if layout.store_words > STORE_WORDS_LIMIT:
            print("  rate %s: %d store words can't be built" % (label, layout.store_words))
            continue
        wrong = []
        for _ in range(VECTORS_PER_RATE):
            decisions = rng.integers(0, 2, layout.fmt.steps)
            stored = build(layout, slot, decisions, rng, arguments.drop_store_word)
            sent = read_back(layout, slot, *stored)
            wrong.append(int(np.count_nonzero(sent != decisions[:layout.steps])))
        print("  rate %s: steps wrong %s" % (label, ", ".join(map(str, wrong))))
        checks.expect(not any(wrong), "rate %s: read-back differs from the decisions" % label)
    print()

    # RTL TABLES
    print("Unplaced steps over one period, step k in bit k")
    for layout in layouts:
        pattern = layout.pattern()
        print("  rate %s: period %d, %d'b%s" % (RATE_LABELS[layout.fmt.rate_code], layout.period, layout.period,
                                              "".join(str(int(bit)) for bit in pattern[::-1])))
    print()

    if checks.failed:
        print("decision store: %d checks failed" % checks.failed)
        return 1
    print("decision store: every check passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
