import argparse
import math
import multiprocessing
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scppm_model as model

# background of the format and workload cases in make_cases.py
BACKGROUND = 0.05
TARGETS = (1e-2, 1e-1)
WEAK_ERRORS = 10
TREES = ("max", "max*")


class Measurement:
    def __init__(self, ppm_code, rate_code, iter_max, scan_signal, scan_codewords, scan_weights, sweep):
        self.fmt = model.Format(ppm_code, rate_code)
        self.iter_max = iter_max
        self.scan_signal = scan_signal
        self.scan_codewords = scan_codewords
        self.scan_weights = scan_weights  # candidate weights of max and of max*
        self.sweep = sweep  # signal photons per pulse, codewords


# ITER_MAX from the specification's table at 16 lanes
MEASUREMENTS = [
    Measurement(2, 1, 16, 1.700, 256, (range(9, 14), range(14, 19)),
          [(1.600, 150), (1.625, 250), (1.650, 400), (1.675, 700), (1.700, 1000), (1.725, 1000),
           (1.750, 1000), (1.775, 800)]),
    Measurement(0, 0, 11, 0.900, 256, (range(7, 12), range(11, 16)),
          [(0.825, 150), (0.850, 300), (0.875, 600), (0.900, 1000), (0.925, 1200), (0.950, 1200)]),
]


# DECODING
def decode_job(job):
    ppm_code, rate_code, iter_max, signal, seed, decodes = job
    fmt = model.Format(ppm_code, rate_code)
    info, slot_words = model.make_codeword(fmt, signal, BACKGROUND, seed)
    outcomes = []
    for max_star_trees, weight in decodes:
        decoder = model.Decoder(fmt, weight, iter_max, max_star_trees=max_star_trees)
        try:
            result = decoder.decode(slot_words)
        except model.SpanError:
            outcomes.append((1, 0, 1))
            continue
        bit_errors = int((result.decisions[:fmt.info_bits] != info).sum())
        outcomes.append((int(bit_errors > 0), bit_errors, 0))
    return outcomes


def run_jobs(pool, jobs):
    totals = None
    for outcomes in pool.imap(decode_job, jobs, chunksize=2):
        if totals is None:
            totals = [[0, 0, 0] for _ in outcomes]
        for total, outcome in zip(totals, outcomes):
            for index in range(3):
                total[index] += outcome[index]
    return totals


# Seeds are disjoint between the scan and the sweep points, so that the weights chosen
# by the scan are not judged again on the codewords that chose them.
def seed_of(format_index, point_index, codeword):
    return 10000000 * (format_index + 1) + 100000 * point_index + codeword


# REPORTING
def decibels(signal):
    return 10 * math.log10(signal)


def crossing(points, target):
    """Signal in dB where the codeword error rate falls through the target, or a reason why not."""
    above = [index for index, (signal, errors, codewords) in enumerate(points) if errors / codewords >= target]
    if not above:
        return None, "every point is below %g" % target
    low = above[-1]
    if low == len(points) - 1:
        return None, "every point up to the last is at or above %g" % target
    (signal_low, errors_low, count_low), (signal_high, errors_high, count_high) = points[low], points[low + 1]
    if errors_high == 0:
        return None, "between %.3f and %.3f, the upper point has no errors" % (signal_low, signal_high)
    rate_low, rate_high = errors_low / count_low, errors_high / count_high
    fraction = (math.log10(rate_low) - math.log10(target)) / (math.log10(rate_low) - math.log10(rate_high))
    value = decibels(signal_low) + fraction * (decibels(signal_high) - decibels(signal_low))
    return value, "between %.3f (%d errors) and %.3f (%d errors)" % (signal_low, errors_low, signal_high, errors_high)


# A detected slot against an empty one, in the decoder's four steps per nat. Undetected slots
# carry -Ks against an empty slot, which the slot likelihood of 0 leaves out.
def likelihood_weight(signal):
    pulse = model.detection_probability(signal + BACKGROUND)
    empty = model.detection_probability(BACKGROUND)
    return 4 * (math.log(pulse / empty) + signal)


def best_weight(weights, totals):
    ranked = sorted(zip(weights, totals), key=lambda item: (item[1][0], item[1][1], item[0]))
    return ranked[0][0]


def scan(pool, format_index, measurement):
    fmt = measurement.fmt
    decodes = [(tree == 1, weight) for tree in range(2) for weight in measurement.scan_weights[tree]]
    jobs = [(fmt.ppm_code, fmt.rate_code, measurement.iter_max, measurement.scan_signal, seed_of(format_index, 99, codeword),
             decodes) for codeword in range(measurement.scan_codewords)]
    totals = run_jobs(pool, jobs)

    print("Weight scan at %.3f photons per pulse, %d codewords" % (measurement.scan_signal, measurement.scan_codewords))
    print("  the weight rule of the cases gives W %d, the slot log-likelihood ratio is W %.1f" % (
        model.channel_weight(measurement.scan_signal, BACKGROUND), likelihood_weight(measurement.scan_signal)))
    print("  %-5s %3s  %16s  %10s" % ("tree", "W", "codeword errors", "bit errors"))
    chosen = []
    for tree in range(2):
        count = len(measurement.scan_weights[tree])
        offset = 0 if tree == 0 else len(measurement.scan_weights[0])
        tree_totals = totals[offset:offset + count]
        for weight, total in zip(measurement.scan_weights[tree], tree_totals):
            span = "  span errors %d" % total[2] if total[2] else ""
            print("  %-5s %3d  %16d  %10d%s" % (TREES[tree], weight, total[0], total[1], span))
        chosen.append(best_weight(measurement.scan_weights[tree], tree_totals))
    print("  chosen: max W %d, max* W %d (fewest codeword errors, then fewest bit errors)" % tuple(chosen))
    return chosen


def sweep(pool, format_index, measurement, weights):
    fmt = measurement.fmt
    decodes = [(False, weights[0]), (True, weights[1])]
    rows = []
    for point_index, (signal, codewords) in enumerate(measurement.sweep):
        jobs = [(fmt.ppm_code, fmt.rate_code, measurement.iter_max, signal, seed_of(format_index, point_index, codeword),
                 decodes) for codeword in range(codewords)]
        rows.append((signal, codewords, run_jobs(pool, jobs)))

    print()
    print("Ks is in signal photons per pulse and dB is 10 log10(Ks). CER and BER are codeword and bit error rates.")
    print("%-8s %6s %9s | %6s %9s %9s | %6s %9s %9s | %s" % (
        "Ks", "dB", "codewords", "errors", "CER max", "BER max", "errors", "CER max*", "BER max*", "note"))
    for signal, codewords, totals in rows:
        cells = []
        for total in totals:
            cells.append("%6d %9.2e %9.2e" % (total[0], total[0] / codewords, total[1] / (codewords * fmt.info_bits)))
        notes = []
        for tree, total in enumerate(totals):
            if total[0] < WEAK_ERRORS:
                notes.append("weak %s" % TREES[tree])
            if total[2]:
                notes.append("%d span errors %s" % (total[2], TREES[tree]))
        print("%-8.3f %6.2f %9d | %s | %s | %s" % (signal, decibels(signal), codewords, cells[0], cells[1],
                                                   ", ".join(notes)))

    print()
    for target in TARGETS:
        found = []
        for tree in range(2):
            points = [(signal, totals[tree][0], codewords) for signal, codewords, totals in rows]
            value, where = crossing(points, target)
            found.append(value)
            if value is None:
                print("CER %g, %-4s: not bracketed, %s" % (target, TREES[tree], where))
            else:
                print("CER %g, %-4s: %.3f dB (%.3f photons), %s" % (target, TREES[tree], value, 10 ** (value / 10),
                                                                   where))
        if None in found:
            print("CER %g: no loss figure" % target)
        else:
            print("CER %g: loss of max against max* %.3f dB" % (target, found[0] - found[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--scale", type=float, default=1.0, help="fraction of the codeword counts, for trials")
    arguments = parser.parse_args()

    processes = max(1, min(arguments.processes, 8))
    start = time.time()
    with multiprocessing.Pool(processes) as pool:
        for format_index, measurement in enumerate(MEASUREMENTS):
            if arguments.scale != 1.0:
                measurement.scan_codewords = max(1, round(measurement.scan_codewords * arguments.scale))
                measurement.sweep = [(signal, max(1, round(count * arguments.scale))) for signal, count in measurement.sweep]
            fmt = measurement.fmt
            print("=" * 100)
            print("%s: PPM-%d, K %d, ITER_MAX %d, background %.3f photons per slot, %d processes" % (
                fmt.name, fmt.order, fmt.info_bits, measurement.iter_max, BACKGROUND, processes))
            section = time.time()
            weights = scan(pool, format_index, measurement)
            sweep(pool, format_index, measurement, weights)
            print("%s took %.0f s" % (fmt.name, time.time() - section))
            sys.stdout.flush()
    print("=" * 100)
    print("total %.0f s" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
