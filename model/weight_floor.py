"""Smallest slot weight W at which error-free codewords of every format decode at ITER_MAX 16.
Run `python3 model/weight_floor.py` for every W on four codewords of each format (about
fifteen minutes on four processes), or give --codewords and --weights."""

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scppm_model as model

ITER_MAX = 16


# One error-free codeword: a pulse in every symbol's slot and nothing else
def decodes(arguments):
    ppm, rate, weight, seed = arguments
    fmt = model.Format(ppm, rate)
    info = np.random.default_rng(seed).integers(0, 2, fmt.info_bits)
    slots = np.zeros(fmt.symbols * fmt.order, dtype=np.int64)
    slots[model.encode(fmt, info)] = 1
    result = model.Decoder(fmt, weight, ITER_MAX).decode(model.slots_to_words(slots))
    correct = result.m_error == 0 and np.array_equal(result.decisions[:fmt.info_bits], info)
    return ppm, rate, weight, seed, correct


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--codewords", type=int, default=4)
    parser.add_argument("--weights", type=int, nargs=2, default=(1, 63), metavar=("FIRST", "LAST"))
    arguments = parser.parse_args()
    weights = list(range(arguments.weights[0], arguments.weights[1] + 1))

    jobs = [(ppm, rate, weight, seed) for ppm in (0, 1, 2) for rate in (0, 1, 2)
            for weight in weights for seed in range(arguments.codewords)]
    with multiprocessing.Pool(arguments.processes) as pool:
        results = pool.map(decodes, jobs)

    failing = {}
    for ppm, rate, weight, seed, correct in results:
        if not correct:
            failing.setdefault((ppm, rate), set()).add(weight)

    floor = 0
    for ppm in (0, 1, 2):
        for rate in (0, 1, 2):
            failed = sorted(failing.get((ppm, rate), ()))
            print("%-10s failing W %s" % (model.Format(ppm, rate).name, " ".join(map(str, failed)) or "none"))
            floor = max([floor] + [weight + 1 for weight in failed])
    if floor > weights[-1]:
        print("FAIL weight-floor: W %d does not decode every codeword" % weights[-1])
        return 1
    print("weight floor: every format decodes %d error-free codewords at ITER_MAX %d from W %d, tried W %d to %d" % (
        arguments.codewords, ITER_MAX, max(floor, weights[0]), weights[0], weights[-1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
