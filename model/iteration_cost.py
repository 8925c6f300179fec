"""Codewords lost at the ITER_MAX table's largest value, before and after the second decode.
Run `python3 model/iteration_cost.py` for PPM-16, rate 1/2 on 16 lanes (about ten minutes on
four processes)."""

import argparse
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scppm_model as model

ITERATIONS = 16


# CRC verdicts of 16 iterations of a first decode, without the early stop
def verdicts(arguments):
    ppm, rate, signal, background, seed = arguments
    fmt = model.Format(ppm, rate)
    weight = model.channel_weight(signal, background)
    info, slot_words = model.make_codeword(fmt, signal, background, seed)
    return signal, model.Decoder(fmt, weight, ITERATIONS).passes(slot_words, ITERATIONS)


# The iteration after the first pass was the output iteration, and its CRC decided m_error.
def lost_before(passes, iter_max):
    first = next((index + 1 for index, passed in enumerate(passes[:iter_max]) if passed), 0)
    if first == 0:
        return True
    if first == iter_max:
        return False
    return not passes[first]


# The first passing iteration is the output.
def lost_after(passes, iter_max):
    return not any(passes[:iter_max])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--codewords", type=int, default=200)
    parser.add_argument("--signals", type=float, nargs="+", default=(1.75, 1.8, 1.9))
    parser.add_argument("--background", type=float, default=0.05)
    parser.add_argument("--first-seed", type=int, default=30000)
    parser.add_argument("--before", type=int, default=16, help="largest ITER_MAX before the second decode")
    parser.add_argument("--after", type=int, default=9, help="largest ITER_MAX with the second decode")
    arguments = parser.parse_args()

    jobs = [(2, 1, signal, arguments.background, arguments.first_seed + index)
            for signal in arguments.signals for index in range(arguments.codewords)]
    with multiprocessing.Pool(arguments.processes) as pool:
        results = pool.map(verdicts, jobs)

    print("PPM-16, rate 1/2, background %.3f, %d codewords a channel, seeds from %d" % (
        arguments.background, arguments.codewords, arguments.first_seed))
    print("%-8s %22s %22s %22s" % ("Signal", "lost, ITER_MAX %d before" % arguments.before,
                                   "lost, ITER_MAX %d after" % arguments.after,
                                   "lost, ITER_MAX %d after" % arguments.before))
    for signal in arguments.signals:
        runs = [passes for value, passes in results if value == signal]
        print("%-8.2f %22d %22d %22d" % (
            signal, sum(lost_before(passes, arguments.before) for passes in runs),
            sum(lost_after(passes, arguments.after) for passes in runs),
            sum(lost_after(passes, arguments.before) for passes in runs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
