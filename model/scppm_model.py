"""Bit-exact reference model of the SCPPM decoder, with its encoder and a Poisson channel.
Run `python3 model/scppm_model.py trace CASEFILE --out DIR` to write the unit streams, edge words, metric writes and memory images of every half iteration as hex files, or `check CASEFILE` to decode a case against its expected output."""

import argparse
import math
import os
import sys

# one thread, so that parallel case searches share the machine evenly
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

# CODE
CODED_BITS = 15120
INNER_WINDOWS = 63
INNER_WINDOW_POSITIONS = 240
OUTER_WINDOW_STEPS = 128
EDGE_BASE_WORD = 1920
OUTER_EDGE_INDEX = 21
SLOT_BANK_WORDS = 512
EXT_BANKS = 5
EXT_BANK_WORDS = 512
EXT_WORDS_USED = CODED_BITS // 30
CRC_POLYNOMIAL = 0x20044009
TAIL_BITS = 2
CRC_BITS = 32

PPM_ORDERS = (4, 8, 16)
INFORMATION_BITS = (5006, 7526, 10046)
PUNCTURE_PATTERNS = ((1, 1, 1, 1, 1, 1), (1, 1, 0, 1, 1, 0), (1, 1, 0, 0, 1, 0))
RATE_NAMES = ("r13", "r12", "r23")

# DECISION STORE WORDS
SLOT_MEMORY_WORDS = 4 * SLOT_BANK_WORDS
STORE_FIRST_WORD = 1890                # store words 0 to 29
STORE_LOWER_WORDS = 30
STORE_UPPER_OFFSET = (1951, 1971)      # slot word of store word j from 30 on, at rates 1/3 and 1/2
STORE_UNSTORED_RATE = 2

# FIXED POINT
METRIC_MODULUS = 1024
METRIC_FAR = -128
SPAN = 512
EXTRINSIC_LIMIT = 15
CORRECTION = (3, 2, 2, 2, 1, 1, 1, 1)
CORRECTION_TABLE = np.array(CORRECTION + (0,), dtype=np.int64)
NEGATIVE = -(1 << 40)


class SpanError(AssertionError):
    pass


class Format:
    def __init__(self, ppm_code, rate_code):
        self.ppm_code = ppm_code
        self.rate_code = rate_code
        self.order = PPM_ORDERS[ppm_code]
        self.bits = ppm_code + 2
        self.symbols = CODED_BITS // self.bits
        self.slot_words = self.symbols * self.order // 32
        self.window = INNER_WINDOW_POSITIONS // self.bits
        self.info_bits = INFORMATION_BITS[rate_code]
        self.steps = self.info_bits + CRC_BITS + TAIL_BITS
        self.outer_windows = -(-self.steps // OUTER_WINDOW_STEPS)
        self.output_words = -(-self.info_bits // 32)
        self.name = "ppm%d_%s" % (self.order, RATE_NAMES[rate_code])
        # rate 2/3's unplaced decisions need more store words than the memories have free
        self.stored = rate_code != STORE_UNSTORED_RATE

        # coded bit of each step output, -1 where punctured
        pattern = PUNCTURE_PATTERNS[rate_code]
        self.coded_index = np.full((self.steps, 3), -1, dtype=np.int64)
        n = 0
        for pair in range(self.steps // 2):
            for position in range(6):
                if pattern[position]:
                    self.coded_index[2 * pair + position // 3, position % 3] = n
                    n += 1
        assert n == CODED_BITS

    def config(self, iter_max, weight):
        return self.ppm_code | (self.rate_code << 4) | ((iter_max - 1) << 8) | (weight << 16)


def format_from_config(config):
    return Format(config & 3, (config >> 4) & 3)


def interleaver():
    n = np.arange(CODED_BITS, dtype=np.int64)
    return (11 * n + 210 * n * n) % CODED_BITS


PERMUTATION = interleaver()


def signed10(value):
    value &= METRIC_MODULUS - 1
    return value - METRIC_MODULUS if value >= SPAN else value


def saturate(values):
    return np.clip(values, -EXTRINSIC_LIMIT, EXTRINSIC_LIMIT)


def crc_register(bits):
    register = 0xFFFFFFFF
    for bit in bits:
        feedback = (register >> 31) ^ int(bit)
        register = (register << 1) & 0xFFFFFFFF
        if feedback:
            register ^= CRC_POLYNOMIAL
    return register


# ENCODER
def outer_outputs(fmt, info):
    register = crc_register(info)
    crc = [(register >> (31 - index)) & 1 for index in range(CRC_BITS)]
    u = np.concatenate([np.asarray(info, dtype=np.int64), crc, [0] * TAIL_BITS]).astype(np.int64)
    u1 = np.concatenate([[0], u[:-1]])
    u2 = np.concatenate([[0, 0], u[:-2]])
    c0 = u ^ u2
    c1 = u ^ u1 ^ u2
    return np.stack([c0, c1, c1], axis=1)


def encode(fmt, info):
    """Slot index of the pulse of every symbol."""
    outputs = outer_outputs(fmt, info)
    mask = fmt.coded_index >= 0
    coded = np.zeros(CODED_BITS, dtype=np.int64)
    coded[fmt.coded_index[mask]] = outputs[mask]
    interleaved = np.zeros(CODED_BITS, dtype=np.int64)
    interleaved[PERMUTATION] = coded
    accumulated = np.bitwise_xor.accumulate(interleaved).reshape(fmt.symbols, fmt.bits)
    weights = 1 << np.arange(fmt.bits - 1, -1, -1)
    x = accumulated @ weights
    return np.arange(fmt.symbols) * fmt.order + x


def slots_to_words(slots):
    bits = np.asarray(slots, dtype=np.int64).reshape(-1, 32)
    return [int(word) for word in bits @ (1 << np.arange(32, dtype=np.int64))]


def words_to_slots(words):
    array = np.asarray(words, dtype=np.int64)[:, None]
    return ((array >> np.arange(32)) & 1).reshape(-1)


# CHANNEL
def detection_probability(photons):
    return -math.expm1(-photons)


def channel_weight(signal, background):
    pulse = detection_probability(signal + background)
    empty = detection_probability(background)
    if empty == 0:
        return 63
    return int(min(63, max(1, round(4 * math.log(pulse / empty)))))


def channel(fmt, pulses, signal, background, rng):
    photons = rng.poisson(background, fmt.symbols * fmt.order)
    photons[pulses] += rng.poisson(signal, fmt.symbols)
    return photons > 0


def make_codeword(fmt, signal, background, seed):
    rng = np.random.default_rng(seed)
    info = rng.integers(0, 2, fmt.info_bits)
    slots = channel(fmt, encode(fmt, info), signal, background, rng)
    return info, slots_to_words(slots)


def output_words(fmt, decisions):
    bits = np.zeros(fmt.output_words * 32, dtype=np.int64)
    bits[:fmt.info_bits] = decisions[:fmt.info_bits]
    return slots_to_words(bits)


# METRIC ARITHMETIC
def max_star(a, b):
    difference = a - b
    if difference >= SPAN or difference <= -SPAN:
        raise SpanError("max* operands %d and %d are %d apart" % (a, b, difference))
    if difference >= 0:
        return a + CORRECTION[difference] if difference < 8 else a
    return b + CORRECTION[-difference] if difference > -8 else b


def max_star_array(a, b):
    difference = a - b
    if np.any(np.abs(difference) >= SPAN):
        raise SpanError("max* operands %d apart" % int(np.abs(difference).max()))
    larger = np.where(difference >= 0, a, b)
    return larger + CORRECTION_TABLE[np.minimum(np.abs(difference), 8)]


def max_star_tree(leaves):
    while leaves.shape[-1] > 1:
        leaves = max_star_array(leaves[..., 0::2], leaves[..., 1::2])
    return leaves[..., 0]


# Every leaf of an extrinsic tree meets every other in some order of the tree,
# so the whole leaf set of a symbol or step must lie within the span.
def check_tree_span(values, what):
    span = values.max(axis=1) - values.min(axis=1)
    if np.any(span >= SPAN):
        raise SpanError("%s span %d" % (what, int(span.max())))


def masked_max(values, mask):
    return np.where(mask, values, NEGATIVE).max(axis=-1)


# Not in the RTL. It is kept to measure the decoding loss of the max trees.
def masked_max_star(values, mask):
    return max_star_tree(values[..., np.flatnonzero(mask)])


# TRELLIS TABLES
def inner_input_bits(order, bits):
    table = np.zeros((2, order, bits), dtype=np.int64)
    for s in range(2):
        for x in range(order):
            a = [(x >> (bits - 1 - j)) & 1 for j in range(bits)]
            table[s, x, 0] = a[0] ^ s
            for j in range(1, bits):
                table[s, x, j] = a[j] ^ a[j - 1]
    return table


def outer_tables():
    outputs = np.zeros((4, 2, 3), dtype=np.int64)
    following = np.zeros((4, 2), dtype=np.int64)
    for sigma in range(4):
        for u in range(2):
            following[sigma, u] = 2 * u + sigma // 2
            outputs[sigma, u, 0] = u ^ (sigma % 2)
            outputs[sigma, u, 1] = u ^ (sigma // 2) ^ (sigma % 2)
            outputs[sigma, u, 2] = outputs[sigma, u, 1]
    return outputs, following


OUTER_OUTPUTS, OUTER_NEXT = outer_tables()
OUTER_START = (0, METRIC_FAR, METRIC_FAR, METRIC_FAR)


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & ((1 << width) - 1)) << (width * index)
    return word


# Python integers, since a row of 16 six-bit lanes is wider than 64 bits
def pack_rows(values, width):
    values = np.asarray(values, dtype=np.int64) & ((1 << width) - 1)
    words = []
    for row in values.tolist():
        word = 0
        for index, value in enumerate(row):
            word |= value << (width * index)
        words.append(word)
    return words


def backward_order(length, window):
    order = []
    for start in range(0, length, window):
        order.extend(range(min(start + window, length) - 1, start - 1, -1))
    return np.array(order, dtype=np.int64)


# DECISION STORE
# Slot s of coded bit n's extrinsic entry, (pi(n) div 5) mod 6, since 30 divides 15,120 and 210
def entry_slot(n):
    return (11 * n % 30) // 5


# Where a step's decision is kept: bit 30 + s of each of its entries at slot 0 or 1, or,
# for an unplaced step, the next bit of the store words in the order in which the outer
# decoder sends its decisions. A store word lies in the slot memory, or in a register
# when it is the word after the last slot store word or the word being filled.
class StoreLayout:
    def __init__(self, fmt):
        assert fmt.stored
        self.fmt = fmt
        self.placed_bits = [[int(n) for n in fmt.coded_index[t] if n >= 0 and entry_slot(int(n)) < 2]
                            for t in range(fmt.steps)]
        order = backward_order(fmt.steps, OUTER_WINDOW_STEPS)
        self.unplaced_steps = np.array([t for t in order if not self.placed_bits[t]], dtype=np.int64)
        self.full_words = len(self.unplaced_steps) // 32
        self.words = -(-len(self.unplaced_steps) // 32)
        self.placed_coded_bits = np.array([n for bits in self.placed_bits for n in bits], dtype=np.int64)
        self.placed_coded_steps = np.array([t for t, bits in enumerate(self.placed_bits) for _ in bits], dtype=np.int64)
        self.memory_words = [j for j in range(self.full_words) if self.slot_word(j) < SLOT_MEMORY_WORDS]
        self.register_words = [j for j in range(self.words) if j not in self.memory_words]
        if len(self.register_words) > 2 or any(j < self.full_words - 1 for j in self.register_words):
            raise AssertionError("%s: store words %d to %d have no place, with %d slot store words and two registers" % (
                fmt.name, self.register_words[0], self.register_words[-1], len(self.memory_words)))

    def slot_word(self, j):
        if j < STORE_LOWER_WORDS:
            return STORE_FIRST_WORD + j
        return STORE_UPPER_OFFSET[self.fmt.rate_code] + j


# TRACE
class Trace:
    WIDTHS = {
        "inner_fwd_slots": 96, "inner_bwd_slots": 96,
        "inner_fwd_priors": 20, "inner_bwd_priors": 20, "inner_ext": 20,
        "outer_fwd_priors": 15, "outer_bwd_priors": 15, "outer_ext": 15,
        "decisions": 15, "edges": 40, "metric_writes": 40,
        "ext_before": 32, "ext_after": 32, "slot_before": 32, "slot_after": 32,
    }

    def __init__(self, directory):
        self.directory = directory
        self.decode = "iter"
        os.makedirs(directory, exist_ok=True)

    # the second decode's files begin "again"
    def write(self, iteration, half, stream, items):
        digits = -(-self.WIDTHS[stream] // 4)
        name = "%s%02d_%s_%s.hex" % (self.decode, iteration, half, stream)
        with open(os.path.join(self.directory, name), "w") as handle:
            handle.write("".join("%0*x\n" % (digits, item) for item in items))


# DECODER
class Result:
    def __init__(self):
        self.passes = []
        self.first_pass = 0
        self.output_iteration = 0
        self.iterations_run = 0
        self.m_error = 0
        self.late_failure = 0
        self.read_back = False
        self.output = []
        self.decisions = None


class Decoder:
    def __init__(self, fmt, weight, iter_max, trace=None, max_star_trees=False):
        assert 1 <= iter_max <= 16 and 0 <= weight <= 63
        self.fmt = fmt
        self.weight = weight
        self.iter_max = iter_max
        self.trace = trace
        self.tree = masked_max_star if max_star_trees else masked_max
        self.ubits = inner_input_bits(fmt.order, fmt.bits)
        self.inner_backward = backward_order(fmt.symbols, fmt.window)
        self.outer_backward = backward_order(fmt.steps, OUTER_WINDOW_STEPS)
        self.store = StoreLayout(fmt) if fmt.stored else None

    # memory images
    def ext_image(self):
        entries = self.ext.reshape(EXT_WORDS_USED, 6, EXT_BANKS) & 31
        words = (entries << (5 * np.arange(6))[None, :, None]).sum(axis=1)
        kept = self.ext_decisions.reshape(EXT_WORDS_USED, 6, EXT_BANKS)
        words |= (kept[:, 0] << 30) | (kept[:, 1] << 31)
        image = np.zeros((EXT_BANKS, EXT_BANK_WORDS), dtype=np.int64)
        image[:, :EXT_WORDS_USED] = words.T
        return [int(word) for word in image.reshape(-1)]

    # unwritten words, the edge region before its first write included, read as zero
    def slot_image(self):
        memory = np.zeros(SLOT_MEMORY_WORDS, dtype=np.int64)
        memory[:len(self.slot_words)] = self.slot_words
        for word, value in self.store_slot_words.items():
            memory[word] = value
        for index in range(INNER_WINDOWS // 3):
            memory[EDGE_BASE_WORD + index] = pack(self.inner_edges[3 * index:3 * index + 3], 10)
        for window in range(self.fmt.outer_windows):
            memory[EDGE_BASE_WORD + OUTER_EDGE_INDEX + window] = pack(self.outer_edges[window], 10)
        return [int(word) for word in memory.reshape(SLOT_BANK_WORDS, 4).T.reshape(-1)]

    def load(self, slot_words):
        fmt = self.fmt
        assert len(slot_words) == fmt.slot_words
        self.slot_words = list(slot_words)
        slots = words_to_slots(slot_words).reshape(fmt.symbols, fmt.order)
        self.likelihood = slots * self.weight
        self.ext = np.zeros(CODED_BITS, dtype=np.int64)
        self.ext_decisions = np.zeros(CODED_BITS, dtype=np.int64)   # bit 30 + s of each entry
        self.store_slot_words = {}
        self.store_registers = {}
        self.inner_edges = [0] * INNER_WINDOWS
        self.outer_edges = [(0, 0, 0)] * fmt.outer_windows

    # An outer half of the first decode keeps its decisions where a pass in it would be read back.
    def keeps_decisions(self, iteration):
        return self.fmt.stored and iteration < self.iter_max < 2 * iteration

    def iteration(self, iteration, keep=False):
        self.inner_half(iteration)
        decisions = self.outer_half(iteration, keep)
        passed = crc_register(decisions[:self.fmt.info_bits + CRC_BITS]) == 0
        return decisions, passed

    # CRC verdicts of the first iterations, without the early stop
    def passes(self, slot_words, count):
        self.load(slot_words)
        return [self.iteration(iteration)[1] for iteration in range(1, count + 1)]

    # A first pass in iteration i is decoded a second time up to i where 2i fits in
    # ITER_MAX, and otherwise read back from the decision store with no further
    # iteration, at rates 1/3 and 1/2. Rate 2/3 has no store and sends iteration i+1.
    # The second decode keeps the extrinsic memory and the edge metrics that the first
    # left, as the RTL does, and must give the passing decisions again.
    def decode(self, slot_words):
        self.load(slot_words)
        result = Result()
        for iteration in range(1, self.iter_max + 1):
            decisions, passed = self.iteration(iteration, self.keeps_decisions(iteration))
            result.passes.append(passed)
            if passed or iteration == self.iter_max:
                break
        result.iterations_run = iteration
        result.first_pass = iteration if passed else 0

        if passed and 2 * iteration <= self.iter_max:
            passing = decisions
            if self.trace:
                self.trace.decode = "again"
            for again in range(1, iteration + 1):
                decisions, passed = self.iteration(again)
            if self.trace:
                self.trace.decode = "iter"
            result.iterations_run += iteration
            if not np.array_equal(decisions, passing):
                raise AssertionError("the second decode's iteration %d differs from the first's" % iteration)
        elif passed and iteration < self.iter_max and self.fmt.stored:
            passing = decisions
            decisions = self.read_back(iteration)
            passed = crc_register(decisions[:self.fmt.info_bits + CRC_BITS]) == 0
            result.read_back = True
            if not np.array_equal(decisions, passing):
                raise AssertionError("the read-back differs from iteration %d's decisions" % iteration)
        elif passed and iteration < self.iter_max:
            iteration += 1
            decisions, passed = self.iteration(iteration)
            result.passes.append(passed)
            result.iterations_run = iteration

        result.output_iteration = iteration
        result.m_error = 0 if passed else 1
        result.late_failure = int(result.first_pass > 0 and not passed)
        result.decisions = decisions
        result.output = output_words(self.fmt, decisions)
        return result

    def inner_half(self, iteration):
        fmt = self.fmt
        first = iteration == 1
        S, M, L = fmt.symbols, fmt.order, fmt.window
        if self.trace:
            ext_before = self.ext_image()
            slot_before = self.slot_image()

        # branch metrics and reduction
        if first:
            priors = np.zeros((S, fmt.bits), dtype=np.int64)
        else:
            priors = self.ext[:S * fmt.bits].reshape(S, fmt.bits).copy()
        gamma = self.likelihood[:, None, :] + (priors[:, None, None, :] * self.ubits[None]).sum(axis=-1)
        reduced = np.empty((S, 2, 2), dtype=np.int64)
        for s in range(2):
            for end in range(2):
                reduced[:, s, end] = max_star_tree(gamma[:, s, end::2])
        branches = reduced.reshape(S, 4).tolist()

        # forward recursion
        alpha_difference = [0] * S
        a0, a1 = 0, METRIC_FAR
        for k in range(S):
            alpha_difference[k] = signed10(a1 - a0)
            g00, g01, g10, g11 = branches[k]
            a0, a1 = max_star(a0 + g00, a1 + g10), max_star(a0 + g01, a1 + g11)

        # backward recursion by window
        beta_next = [None] * S
        previous = self.inner_edges
        edges = [0] * INNER_WINDOWS
        edge_writes = []
        for window in range(INNER_WINDOWS):
            low, high = window * L, (window + 1) * L
            if first or window == INNER_WINDOWS - 1:
                b0, b1 = 0, 0
            else:
                b0, b1 = 0, signed10(previous[window + 1])
            for k in range(high - 1, low - 1, -1):
                beta_next[k] = (b0, b1)
                g00, g01, g10, g11 = branches[k]
                b0, b1 = max_star(b0 + g00, b1 + g01), max_star(b0 + g10, b1 + g11)
            edges[window] = (b1 - b0) & (METRIC_MODULUS - 1)
            if window % 3 == 2:
                edge_writes.append((window // 3, pack(edges[window - 2:window + 1], 10)))
        self.inner_edges = edges

        # extrinsics
        alpha = np.zeros((S, 2), dtype=np.int64)
        alpha[:, 1] = alpha_difference
        beta = np.array(beta_next, dtype=np.int64)
        metric = alpha[:, :, None] + gamma + beta[:, None, :][:, :, np.arange(M) % 2]
        metric = metric.reshape(S, 2 * M)
        check_tree_span(metric, "inner extrinsic tree")
        ones = self.ubits.reshape(2 * M, fmt.bits).T.astype(bool)
        difference = np.stack([self.tree(metric, ones[j]) - self.tree(metric, ~ones[j])
                               for j in range(fmt.bits)], axis=1)
        extrinsic = saturate(difference - priors)
        self.ext[:S * fmt.bits] = extrinsic.reshape(-1)
        self.ext_decisions[:] = 0

        if self.trace:
            lanes = np.zeros((S, 16), dtype=np.int64)
            lanes[:, :M] = self.likelihood
            values = np.zeros((S, 4), dtype=np.int64)
            slot_items = pack_rows(lanes, 6)
            values[:, :fmt.bits] = priors
            prior_items = pack_rows(values, 5)
            values[:, :fmt.bits] = extrinsic
            ext_items = pack_rows(values, 5)
            backward = self.inner_backward
            metric_writes = [((128 * ((k // L) % 2) + k % L) << 32) | (alpha_difference[k] & 1023)
                             for k in range(S)]
            self.trace_half(iteration, "inner", {
                "inner_fwd_slots": slot_items,
                "inner_bwd_slots": [slot_items[k] for k in backward],
                "inner_fwd_priors": prior_items,
                "inner_bwd_priors": [prior_items[k] for k in backward],
                "inner_ext": [ext_items[k] for k in backward],
                "edges": [(index << 32) | value for index, value in edge_writes],
                "metric_writes": metric_writes,
                "ext_before": ext_before,
                "ext_after": self.ext_image(),
                "slot_before": slot_before,
                "slot_after": self.slot_image(),
            })

    def outer_half(self, iteration, keep=False):
        fmt = self.fmt
        first = iteration == 1
        T = fmt.steps
        if self.trace:
            ext_before = self.ext_image()
            slot_before = self.slot_image()

        # branch metrics
        kept = fmt.coded_index >= 0
        priors = np.zeros((T, 3), dtype=np.int64)
        priors[kept] = self.ext[PERMUTATION[fmt.coded_index[kept]]]
        gamma = (priors[:, None, None, :] * OUTER_OUTPUTS[None]).sum(axis=-1)
        branches = gamma.reshape(T, 8).tolist()

        # forward recursion
        alpha_difference = [None] * T
        a0, a1, a2, a3 = OUTER_START
        for t in range(T):
            alpha_difference[t] = (signed10(a1 - a0), signed10(a2 - a0), signed10(a3 - a0))
            g00, g01, g10, g11, g20, g21, g30, g31 = branches[t]
            a0, a1, a2, a3 = (max_star(a0 + g00, a1 + g10), max_star(a2 + g20, a3 + g30),
                              max_star(a0 + g01, a1 + g11), max_star(a2 + g21, a3 + g31))

        # backward recursion by window
        beta_next = [None] * T
        previous = self.outer_edges
        edges = [None] * fmt.outer_windows
        for window in range(fmt.outer_windows):
            low, high = window * OUTER_WINDOW_STEPS, min((window + 1) * OUTER_WINDOW_STEPS, T)
            if window == fmt.outer_windows - 1:
                b0, b1, b2, b3 = OUTER_START
            elif first:
                b0, b1, b2, b3 = 0, 0, 0, 0
            else:
                b0 = 0
                b1, b2, b3 = (signed10(value) for value in previous[window + 1])
            for t in range(high - 1, low - 1, -1):
                beta_next[t] = (b0, b1, b2, b3)
                g00, g01, g10, g11, g20, g21, g30, g31 = branches[t]
                b0, b1, b2, b3 = (max_star(b0 + g00, b2 + g01), max_star(b0 + g10, b2 + g11),
                                  max_star(b1 + g20, b3 + g21), max_star(b1 + g30, b3 + g31))
            edges[window] = tuple((value - b0) & (METRIC_MODULUS - 1) for value in (b1, b2, b3))
        self.outer_edges = edges

        # extrinsics and decisions
        alpha = np.zeros((T, 4), dtype=np.int64)
        alpha[:, 1:] = alpha_difference
        beta = np.array(beta_next, dtype=np.int64)
        metric = alpha[:, :, None] + gamma + beta[:, OUTER_NEXT]
        metric = metric.reshape(T, 8)
        check_tree_span(metric, "outer extrinsic tree")
        table = OUTER_OUTPUTS.reshape(8, 3).T.astype(bool)
        difference = np.stack([self.tree(metric, table[i]) - self.tree(metric, ~table[i])
                               for i in range(3)], axis=1)
        extrinsic = np.where(kept, saturate(difference - priors), 0)
        self.ext[PERMUTATION[fmt.coded_index[kept]]] = extrinsic[kept]
        information = np.array([False, True] * 4)
        decisions = (self.tree(metric, information) - self.tree(metric, ~information) > 0).astype(np.int64)

        if keep:
            self.keep_decisions(decisions)

        if self.trace:
            prior_items = pack_rows(priors, 5)
            ext_items = pack_rows(extrinsic, 5)
            backward = self.outer_backward
            # states 1 to 3 packed as in the outer edge word
            metric_writes = [((128 * ((t // OUTER_WINDOW_STEPS) % 2) + t % OUTER_WINDOW_STEPS) << 32)
                             | pack(alpha_difference[t], 10) for t in range(T)]
            edge_writes = [((OUTER_EDGE_INDEX + window) << 32) | pack(edges[window], 10)
                           for window in range(fmt.outer_windows)]
            self.trace_half(iteration, "outer", {
                "outer_fwd_priors": prior_items,
                "outer_bwd_priors": [prior_items[t] for t in backward],
                "outer_ext": [ext_items[t] for t in backward],
                "decisions": [(int(t) << 1) | int(decisions[t]) for t in backward],
                "edges": edge_writes,
                "metric_writes": metric_writes,
                "ext_before": ext_before,
                "ext_after": self.ext_image(),
                "slot_before": slot_before,
                "slot_after": self.slot_image(),
            })
        return decisions

    # DECISION STORE
    def keep_decisions(self, decisions):
        store = self.store
        self.ext_decisions[PERMUTATION[store.placed_coded_bits]] = decisions[store.placed_coded_steps]
        bits = np.zeros(32 * store.words, dtype=np.int64)
        bits[:len(store.unplaced_steps)] = decisions[store.unplaced_steps]
        words = slots_to_words(bits)
        for j in store.memory_words:
            self.store_slot_words[store.slot_word(j)] = words[j]
        for j in store.register_words:
            self.store_registers[j] = words[j]

    # The outer half again, in its own order, with each decision taken from the store: a
    # placed step's from bit 30 + s of its first entry at slot 0 or 1, an unplaced one's
    # from the next store bit.
    def read_back(self, iteration):
        store = self.store
        decisions = np.zeros(self.fmt.steps, dtype=np.int64)
        unplaced = 0
        for t in self.outer_backward:
            placed = store.placed_bits[t]
            if placed:
                decisions[t] = self.ext_decisions[PERMUTATION[placed[0]]]
                continue
            j = unplaced // 32
            word = self.store_registers[j] if j in store.register_words else self.store_slot_words[store.slot_word(j)]
            decisions[t] = (word >> (unplaced % 32)) & 1
            unplaced += 1
        if self.trace:
            self.trace_half(iteration, "readback", {
                "decisions": [(int(t) << 1) | int(decisions[t]) for t in self.outer_backward],
                "slot_before": self.slot_image(),
                "ext_before": self.ext_image(),
            })
        return decisions

    def trace_half(self, iteration, half, streams):
        for stream, items in streams.items():
            self.trace.write(iteration, half, stream, items)


# TEST CASES
# Header words: CONFIG, slot words, output words, m_error, output iteration, late
# failure, seed, signal and background photons in thousandths, case format, iterations
# run. Cases of format 0, the locked set, were written when the iteration after the
# first pass was the output iteration: their fifth word is that iteration, or ITER_MAX,
# and the format has no iterations run.
CASE_HEADER_WORDS = 16
CASE_FORMAT = 1


class AmbiguousCase(ValueError):
    pass


def read_case(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    count = words[1]
    case = {
        "config": words[0],
        "slot_words": words[CASE_HEADER_WORDS:CASE_HEADER_WORDS + count],
        "output": words[CASE_HEADER_WORDS + count:CASE_HEADER_WORDS + count + words[2]],
        "m_error": words[3],
        "iterations": words[4],
        "late_failure": words[5],
        "seed": words[6],
        "signal": words[7] / 1000,
        "background": words[8] / 1000,
        "format": words[9],
        "iterations_run": words[10],
    }
    assert len(case["output"]) == words[2]
    assert case["format"] in (0, CASE_FORMAT), "case format %d" % case["format"]
    return case


# The output iteration and the iterations run that a case expects. A format-0 case
# whose fifth word is ITER_MAX without m_error may have passed first in either of the
# last two iterations, and one with a late failure expects the old output, so neither
# can be read.
def expected_iterations(case):
    if case["format"] == CASE_FORMAT:
        return case["iterations"], case["iterations_run"]
    iter_max = ((case["config"] >> 8) & 15) + 1
    after_pass = case["iterations"]
    if case["late_failure"]:
        raise AmbiguousCase("a late failure of format 0 expects the output iteration of release 1.4.1")
    if case["m_error"] or iter_max == 1:
        return iter_max, iter_max
    if after_pass < iter_max:
        first_pass = after_pass - 1
        if 2 * first_pass <= iter_max:
            return first_pass, 2 * first_pass
        if not format_from_config(case["config"]).stored:
            return after_pass, after_pass
        return first_pass, first_pass
    raise AmbiguousCase("format 0 without m_error at ITER_MAX: the first pass may be in either of the last two iterations")


def decode_case(case, trace=None):
    config = case["config"]
    fmt = format_from_config(config)
    decoder = Decoder(fmt, (config >> 16) & 63, ((config >> 8) & 15) + 1, trace)
    return fmt, decoder.decode(case["slot_words"])


def compare(case, result):
    mismatches = []
    if result.output != case["output"]:
        mismatches.append("output words")
    try:
        output_iteration, iterations_run = expected_iterations(case)
    except AmbiguousCase as error:
        return mismatches + ["case can't be read: %s" % error]
    late_failure = case["late_failure"] if case["format"] == CASE_FORMAT else 0
    for key, value, expected in (("m_error", result.m_error, case["m_error"]),
                                 ("output iteration", result.output_iteration, output_iteration),
                                 ("iterations run", result.iterations_run, iterations_run),
                                 ("late failure", result.late_failure, late_failure)):
        if value != expected:
            mismatches.append("%s %d, expected %d" % (key, value, expected))
    return mismatches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("trace", "check"))
    parser.add_argument("case")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    trace = None
    if arguments.command == "trace":
        if not arguments.out:
            parser.error("trace needs --out")
        trace = Trace(arguments.out)
    fmt, result = decode_case(case, trace)
    mismatches = compare(case, result)
    print("%s: %s, output iteration %d%s, %d iterations run, CRC %s, m_error %d, late failure %d" % (
        os.path.basename(arguments.case), fmt.name, result.output_iteration, " read back" if result.read_back else "",
        result.iterations_run, "".join("P" if passed else "F" for passed in result.passes), result.m_error,
        result.late_failure))
    for mismatch in mismatches:
        print("MISMATCH %s" % mismatch)
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
