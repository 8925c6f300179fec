import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import schedule_model
import scppm_model as model

CLOSE_GAP = 24
RATE_LABELS = ("1/3", "1/2", "2/3")


def step_entries(fmt):
    """Coded bits of each outer step with their extrinsic bank and word."""
    rows = []
    for t in range(fmt.steps):
        row = []
        for n in fmt.coded_index[t]:
            if n >= 0:
                position = int(model.PERMUTATION[n])
                row.append((int(n), position % 5, position // 30))
        rows.append(row)
    return rows


def bank_proof(fmt):
    shared = 0
    sizes = set()
    for row in step_entries(fmt):
        banks = [bank for _, bank, _ in row]
        sizes.add(len(banks))
        if len(set(banks)) != len(banks):
            shared += 1
    return fmt.steps, sorted(sizes), shared


def word_pairs(fmt):
    """Bank, word, gap, coded bits and bank reads apart of every two entries of one extrinsic word."""
    rows = step_entries(fmt)

    # one backward step a cycle, no stalls
    order = model.backward_order(fmt.steps, model.OUTER_WINDOW_STEPS).tolist()
    issue = {}
    for cycle, t in enumerate(order):
        issue[t] = cycle

    # order of the merge reads within each bank
    bank_reads = [0] * 5
    read_index = {}
    for t in order:
        for n, bank, _ in rows[t]:
            read_index[n] = bank_reads[bank]
            bank_reads[bank] += 1

    words = defaultdict(list)
    for t, row in enumerate(rows):
        for n, bank, address in row:
            words[(bank, address)].append((issue[t], n))

    for (bank, address), entries in words.items():
        for first in range(len(entries)):
            for second in range(first + 1, len(entries)):
                gap = abs(entries[first][0] - entries[second][0])
                bits = sorted((entries[first][1], entries[second][1]))
                apart = abs(read_index[bits[0]] - read_index[bits[1]])
                yield bank, address, gap, bits, apart


def issue_gaps(fmt):
    smallest = None
    close = 0
    pairs = 0
    for bank, address, gap, bits, _ in word_pairs(fmt):
        pairs += 1
        if gap < CLOSE_GAP:
            close += 1
        if smallest is None or gap < smallest[0]:
            smallest = (gap, bank, address, bits)
    return pairs, close, smallest


def bank_gaps(fmt):
    pairs = [0] * 5
    close = [0] * 5
    smallest = [None] * 5
    fewest_apart = [None] * 5
    for bank, address, gap, bits, apart in word_pairs(fmt):
        pairs[bank] += 1
        if gap < CLOSE_GAP:
            close[bank] += 1
        if smallest[bank] is None or gap < smallest[bank][0]:
            smallest[bank] = (gap, address, bits)
        if fewest_apart[bank] is None or apart < fewest_apart[bank]:
            fewest_apart[bank] = apart
    return pairs, close, smallest, fewest_apart


def main():
    argparse.ArgumentParser().parse_args()
    formats = [model.Format(2, rate) for rate in (0, 1, 2)]

    print("Extrinsic banks of the coded bits of one outer step")
    print()
    print("%-5s %7s %14s %22s" % ("Rate", "Steps", "Bits per step", "Steps sharing a bank"))
    failed = False
    for fmt in formats:
        steps, sizes, shared = bank_proof(fmt)
        failed |= shared != 0
        print("%-5s %7d %14s %22d" % (RATE_LABELS[fmt.rate_code], steps, "/".join(map(str, sizes)), shared))
    print()

    print("Backward read gaps between two entries of one extrinsic word, one step a cycle")
    print()
    print("%-5s %7s %9s %15s   %s" % ("Rate", "Pairs", "Smallest", "Under %d cycles" % CLOSE_GAP,
                                       "Example (bank, word, coded bits, gap)"))
    for fmt in formats:
        pairs, close, (gap, bank, address, bits) = issue_gaps(fmt)
        print("%-5s %7d %9d %15d   bank %d, word %d, coded bits %d and %d, %d cycles" % (
            RATE_LABELS[fmt.rate_code], pairs, gap, close, bank, address, bits[0], bits[1], gap))
    print()

    print("Outer half cycles with a forward read held on a word written in that cycle")
    print()
    print("%-5s %14s %12s" % ("Rate", "Held cycles", "Half cycles"))
    for fmt in formats:
        cycles, _, holds, _ = schedule_model.outer_half(fmt)
        print("%-5s %14d %12d" % (RATE_LABELS[fmt.rate_code], holds, cycles))
    print()

    # A merge table holds both entries of a pair only if they are fewer bank reads apart than its depth.
    print("Backward read gaps between two entries of one extrinsic word by bank, one step a cycle")
    print()
    print("%-5s %5s %7s %15s %9s   %-37s %s" % ("Rate", "Bank", "Pairs", "Under %d cycles" % CLOSE_GAP, "Smallest",
                                              "Example (word, coded bits)", "Fewest bank reads apart"))
    for fmt in formats:
        pairs, close, smallest, fewest_apart = bank_gaps(fmt)
        for bank in range(5):
            gap, address, bits = smallest[bank]
            example = "word %d, coded bits %d and %d" % (address, bits[0], bits[1])
            print("%-5s %5d %7d %15d %9d   %-37s %d" % (
                RATE_LABELS[fmt.rate_code], bank, pairs[bank], close[bank], gap, example, fewest_apart[bank]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
