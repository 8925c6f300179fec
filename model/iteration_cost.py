"""Codewords lost, late first passes, first-pass iterations and the codeword deadline at the
ITER_MAX table's value.
Run `python3 model/iteration_cost.py` for PPM-16, rate 1/2 on 16 lanes (about a minute on
four processes)."""

import argparse
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import schedule_model
import scppm_model as model

LANES = 16


def iteration_cycles(fmt):
    inner = schedule_model.inner_half(fmt, LANES)
    outer = schedule_model.outer_half(fmt)[0]
    return inner + outer + schedule_model.TURNAROUNDS * schedule_model.TURNAROUND


def decode(arguments):
    ppm, rate, signal, background, seed, iter_max = arguments
    fmt = model.Format(ppm, rate)
    weight = model.channel_weight(signal, background)
    info, slot_words = model.make_codeword(fmt, signal, background, seed)
    decoder = model.Decoder(fmt, weight, iter_max)
    result = decoder.decode(slot_words)
    errors = int((result.decisions[:fmt.info_bits] != info).sum())

    # the decoder stops after the iteration that a read-back sends, so it can run the next
    read_back = result.read_back
    next_fails = read_back and not decoder.iteration(result.first_pass + 1)[1]
    return signal, result.first_pass, result.iterations_run, result.m_error, errors, read_back, next_fails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--codewords", type=int, default=200)
    parser.add_argument("--signals", type=float, nargs="+", default=(1.75, 1.8))
    parser.add_argument("--background", type=float, default=0.05)
    parser.add_argument("--first-seed", type=int, default=30000)
    arguments = parser.parse_args()

    fmt = model.Format(2, 1)
    cycles = iteration_cycles(fmt)
    iter_max, remainder = schedule_model.iter_max(fmt, cycles)

    jobs = [(2, 1, signal, arguments.background, arguments.first_seed + index, iter_max)
            for signal in arguments.signals for index in range(arguments.codewords)]
    with multiprocessing.Pool(min(arguments.processes, 4)) as pool:
        results = pool.map(decode, jobs)

    print("PPM-16, rate 1/2, %d lanes, background %.3f, %d codewords a channel, seeds from %d" % (
        LANES, arguments.background, arguments.codewords, arguments.first_seed))
    print("ITER_MAX %d from the schedule model: %d cycles an iteration, %d slot words, remainder %d" % (
        iter_max, cycles, fmt.slot_words, remainder))
    print("A codeword takes its slot words and its iterations run, and a read-back after the last is"
          " counted as one more iteration, the specification's bound for it, against %d." % (
              schedule_model.CODEWORD_CYCLES))
    print()

    # LOST AND LATE CODEWORDS
    # A first pass after half of ITER_MAX is sent by a read-back. Next fails counts those
    # whose next iteration would fail, which the iteration after the pass used to send.
    print("%-8s %6s %11s %30s %20s %14s %12s" % (
        "Signal", "Lost", "Read-backs", "Late first passes, next fails", "Passed, bits wrong", "Most cycles",
        "Past limit"))
    for signal in arguments.signals:
        runs = [run for run in results if run[0] == signal]
        taken = [fmt.slot_words + (run[2] + run[5]) * cycles for run in runs]
        print("%-8.2f %6d %11d %30d %20d %14d %12d" % (
            signal, sum(run[3] for run in runs), sum(run[5] for run in runs), sum(run[6] for run in runs),
            sum(1 for run in runs if not run[3] and run[4]),
            max(taken), sum(total > schedule_model.CODEWORD_CYCLES for total in taken)))
    print()

    # FIRST-PASS ITERATIONS
    print("Codewords by first-pass iteration (none: no pass within ITER_MAX)")
    print("%-8s" % "Signal" + "".join("%5d" % iteration for iteration in range(1, iter_max + 1)) + "%6s" % "none")
    for signal in arguments.signals:
        first_passes = [run[1] for run in results if run[0] == signal]
        print("%-8.2f" % signal + "".join("%5d" % first_passes.count(iteration)
                                          for iteration in range(1, iter_max + 1)) + "%6d" % first_passes.count(0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
