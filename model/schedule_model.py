import argparse
import os
import sys
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scppm_model as model

# SEQUENCER
# A half ends in the cycle in which iteration control sees the last of its
# done pulses, and the start pulse of the next half comes two cycles later.
TURNAROUND = 2
TURNAROUNDS = 2
DONE_LATENCY = 2            # last extrinsic write to the later done pulse

# SLOT STREAMS
STREAM_START = 1            # streams and the inner decoder run from the cycle after inner_start
STREAM_WORDS = 4            # words granted and not yet passed to the item register
SLOT_RETURN = 3             # grant to read_return: port register, macro, read-data register
SLOT_BANKS = 4

# INNER DECODER
FORWARD_READY = 4           # a window's last forward symbol is counted at stage 4
BACKWARD_LOAD = 5           # a window's start value is loaded at stage 5
EDGE_CAPTURE = 7            # bottom symbol's metrics captured after its step at stage 6
EDGE_READ = 3               # edge read issue to edge_rd_done
EXTRINSIC_QUEUE_DEPTH = 16
INNER_POP = {16: 11, 8: 13}  # final beat to extrinsic pop: step, extrinsic stages, queue

# OUTER HALF
EXT_READ = 3                # extrinsic read decision to the capture register
STREAM_DEPTH = 7            # prior queues of the interleaver
INPUT_DEPTH = 2             # prior queues of the outer decoder
METRIC_WRITE = 1            # forward step to the metric write that closes its window
METRIC_READ = 3             # alpha read issue to the alpha queue push
ALPHA_DEPTH = 6
OUTPUT_DEPTH = 8
OUTER_WRITE = 4             # backward step to its merged write: 3 extrinsic stages, output queue
TABLE_DEPTH = 6
RECORD_DEPTH = 2
CRC_GROUP_STEPS = 16

CODEWORD_CYCLES = 208333
ITER_MAX_LIMIT = 16
LANE_COUNTS = (16, 8)
ITERATION_BOUND = {16: 12500, 8: 16500}


class SlotStream:
    """One loader stream: its word reads, word buffer and item register."""

    def __init__(self, words, symbols_per_word):
        self.words = words
        self.symbols_per_word = symbols_per_word
        self.issued = 0
        self.occupancy = 0
        self.returns = deque()
        self.buffered = 0
        self.symbol = 0
        self.item_valid = False

    def request(self):
        return self.issued < len(self.words) and self.occupancy < STREAM_WORDS

    def bank(self):
        return self.words[self.issued] % SLOT_BANKS

    def clock(self, cycle, granted, item_ready):
        item_load = self.buffered > 0 and (not self.item_valid or item_ready)
        word_pop = item_load and self.symbol == self.symbols_per_word - 1
        returned = bool(self.returns) and self.returns[0] == cycle
        if returned:
            self.returns.popleft()
        if granted:
            self.issued += 1
            self.returns.append(cycle + SLOT_RETURN)
        self.buffered += returned - word_pop
        self.occupancy += granted - word_pop
        if item_load:
            self.symbol = 0 if word_pop else self.symbol + 1
            self.item_valid = True
        elif item_ready:
            self.item_valid = False


class Recursion:
    """Input register, beats and window position of one inner recursion."""

    def __init__(self, two_beats, position):
        self.two_beats = two_beats
        self.full = False
        self.second = False
        self.window = 0
        self.position = position

    def final(self):
        return not self.two_beats or self.second


def inner_half(fmt, lanes, window_stage=0, half_stage=0):
    """Cycles from inner_start to the last done pulse, in any iteration but the first."""
    windows = model.INNER_WINDOWS
    last = fmt.window - 1
    symbols_per_word = 32 // fmt.order
    window_words = fmt.window // symbols_per_word
    pop_latency = INNER_POP[lanes]

    # slot words, each window read from its top word down by the backward stream
    backward_words = []
    for window in range(windows):
        backward_words.extend(range((window + 1) * window_words - 1, window * window_words - 1, -1))
    streams = (SlotStream(list(range(fmt.slot_words)), symbols_per_word),
               SlotStream(backward_words, symbols_per_word))
    two_beats = lanes == 8 and fmt.order == 16
    forward = Recursion(two_beats, 0)
    backward = Recursion(two_beats, last)

    events = defaultdict(list)
    backward_turn = False
    forward_ready_windows = 0
    backward_taken_windows = 0
    in_flight = 0
    last_pop = 0

    # edge metrics
    init_window = 0
    init_valid = False
    read_request = False
    read_busy_until = -1
    write_field = 0
    write_word = 0
    write_request = False
    write_stage = False
    last_write_done = 0

    cycle = STREAM_START
    while backward.window < windows or in_flight or write_word < windows // 3:
        due = events.pop(cycle, [])
        forward_ready_windows += due.count("forward ready")
        pops = due.count("pop")
        if pops:
            last_pop = cycle

        # slot memory port 0: edge accesses, then one stream read, the streams in turn
        read_issue = read_request and cycle > read_busy_until
        read_bank = ((init_window + 1) // 3) % SLOT_BANKS
        write_bank = write_word % SLOT_BANKS
        write_issue = write_request and not write_stage and not (read_issue and write_bank == read_bank)
        edge_banks = {read_bank} if read_issue else set()
        if write_issue:
            edge_banks.add(write_bank)
        free = [stream.request() and stream.bank() not in edge_banks for stream in streams]
        forward_granted = free[0] and (not backward_turn or not free[1])
        backward_granted = free[1] and not forward_granted

        # forward recursion
        forward_allowed = (not forward.second and forward.window < windows
                           and forward.window <= backward_taken_windows + 1)
        forward_issue = forward.second or (forward.full and forward_allowed)
        forward_take = forward_issue and forward.final()

        # backward recursion
        first = backward.position == last
        backward_allowed = (not backward.second and backward.window < windows
                            and forward_ready_windows > backward.window
                            and in_flight != EXTRINSIC_QUEUE_DEPTH
                            and (not first or (init_valid and not write_request)))
        backward_issue = backward.second or (backward.full and backward_allowed)
        backward_take = backward_issue and backward.final()

        # input registers and streams
        for recursion, stream, granted, take in ((forward, streams[0], forward_granted, forward_take),
                                                 (backward, streams[1], backward_granted, backward_take)):
            ready = not recursion.full or take
            arrive = stream.item_valid and ready
            stream.clock(cycle, granted, ready)
            if arrive:
                recursion.full = True
            elif take:
                recursion.full = False
        if forward_granted:
            backward_turn = True
        elif backward_granted:
            backward_turn = False
        forward.second = forward_issue and not forward.final()
        backward.second = backward_issue and not backward.final()

        # window positions
        if forward_take:
            if forward.position == last:
                events[cycle + FORWARD_READY + 1 + window_stage].append("forward ready")
                forward.position = 0
                forward.window += 1
            else:
                forward.position += 1
        if backward_take:
            events[cycle + pop_latency].append("pop")
            if first:
                events[cycle + BACKWARD_LOAD].append("load")
            if backward.position == 0:
                events[cycle + EDGE_CAPTURE].append("capture")
                backward.position = last
                backward.window += 1
                backward_taken_windows += 1
            else:
                backward.position -= 1
        in_flight += backward_take - pops

        # start values, one held at a time
        init_fetch = not init_valid and not read_request and init_window != windows
        init_zero = init_window == windows - 1
        init_arrived = read_request and cycle == read_busy_until
        if init_arrived or (init_fetch and init_zero):
            init_valid = True
            init_window += 1
        elif "load" in due:
            init_valid = False
        if init_arrived:
            read_request = False
        elif init_fetch and not init_zero:
            read_request = True
        if read_issue:
            read_busy_until = cycle + EDGE_READ

        # edge words, three windows to a word
        if "capture" in due and write_field == 2:
            write_request = True
        elif write_request and write_stage:
            write_request = False
            write_word += 1
            last_write_done = cycle
        if "capture" in due:
            write_field = (write_field + 1) % 3
        write_stage = write_issue

        cycle += 1
    return max(last_pop, last_write_done) + DONE_LATENCY + half_stage


class PriorQueue:
    """Read data from the capture registers to a decoder's branch stage."""

    def __init__(self):
        self.reserved = 0           # interleaver reads issued and not passed on
        self.queue = 0              # interleaver queue, visible count
        self.input = 0              # decoder input queue
        self.branch = False         # decoder branch stage holds a step

    def clock(self, read_issue, step_issue):
        transfer = self.queue > 0 and self.input < INPUT_DEPTH
        pop = self.input > 0 and (not self.branch or step_issue)
        self.reserved += read_issue - transfer
        self.queue -= transfer
        self.input += transfer - pop
        if pop:
            self.branch = True
        elif step_issue:
            self.branch = False


def crc_groups(fmt):
    return (fmt.info_bits + model.CRC_BITS - 1 - (fmt.outer_windows - 1) * model.OUTER_WINDOW_STEPS) // CRC_GROUP_STEPS + 1


def outer_half(fmt, window_stage=0, half_stage=0):
    """Cycles from outer_start to the cycle in which iteration control sees the half complete."""
    T = fmt.steps
    steps = model.OUTER_WINDOW_STEPS
    windows = fmt.outer_windows

    # bank and word of each step's coded bits
    entries = []
    for t in range(T):
        row = []
        for n in fmt.coded_index[t]:
            if n >= 0:
                position = int(model.PERMUTATION[n])
                row.append((position % 5, position // 30))
        entries.append(row)
    order = model.backward_order(T, steps).tolist()

    events = defaultdict(lambda: defaultdict(int))
    writes = defaultdict(list)
    tables = [0] * 5
    records = deque()

    # forward permutation and reads
    generator_step = 0
    forward_valid = False
    forward_step = 0
    forward = PriorQueue()

    # backward permutation and reads
    state_valid = False
    generator_window = 0
    generator_position = steps - 1
    generator_active = True
    backward_valid = False
    backward_step = 0
    backward = PriorQueue()

    # outer decoder
    decoder_forward = 0
    windows_written = 0
    reader_window = 0
    reader_position = steps - 1
    alpha_reserved = 0
    alpha = 0
    decoder_backward = 0
    output_reserved = 0
    last_write = 0
    bank_stalls = 0
    forward_holds = 0
    window_holds = 0

    cycle = 1
    while decoder_backward < T or output_reserved:
        due = events.pop(cycle, {})
        written = writes.pop(cycle, [])
        write_banks = set(bank for bank, _ in written)
        windows_written += due.get("written", 0)
        alpha += due.get("alpha", 0)
        forward.queue += due.get("forward", 0)
        backward.queue += due.get("backward", 0)
        if written:
            last_write = cycle

        # forward reads on port 1, held on a word that port 0 writes now
        forward_hold = forward_valid and any(entry in written for entry in entries[forward_step])
        forward_read = forward_valid and not forward_hold and forward.reserved < STREAM_DEPTH
        forward_holds += forward_hold

        # merge reads on port 0, in a cycle where none of their banks is written or full
        blocked = backward_valid and any(bank in write_banks or tables[bank] == TABLE_DEPTH
                                         for bank, _ in entries[backward_step])
        backward_read = backward_valid and not blocked and backward.reserved < STREAM_DEPTH
        bank_stalls += backward_valid and blocked

        # forward permutation, held at a window top while both records are full
        window_top = generator_step % steps == steps - 1 or generator_step == T - 1
        forward_load = generator_step < T and (not forward_valid or forward_read) and not (
            window_top and len(records) == RECORD_DEPTH)

        # backward permutation, from the record of each window top
        bottom = generator_position == 0
        final = bottom and generator_window == windows - 1
        backward_load = state_valid and (not backward_valid or backward_read)
        record_pop = generator_active and bool(records) and (
            not state_valid or (backward_load and bottom and not final))

        # outer decoder, forward may enter a metric half once its last window was read
        # Start values and edge writes are left out. Each comes once a window and never holds a step.
        window_free = decoder_forward // steps - reader_window < 2
        forward_issue = forward.branch and decoder_forward < T and window_free
        window_holds += forward.branch and decoder_forward < T and not window_free
        reader_issue = reader_window < windows_written and alpha_reserved < ALPHA_DEPTH
        backward_issue = backward.branch and alpha > 0 and output_reserved < OUTPUT_DEPTH

        # clock edge
        forward.clock(forward_read, forward_issue)
        backward.clock(backward_read, backward_issue)
        if forward_read:
            events[cycle + EXT_READ + 1]["forward"] += 1
        if backward_read:
            events[cycle + EXT_READ + 1]["backward"] += 1
            for bank, _ in entries[backward_step]:
                tables[bank] += 1
        for bank, _ in written:
            tables[bank] -= 1

        if forward_read:
            forward_valid = False
        if forward_load:
            if window_top:
                records.append(generator_step)
            forward_valid = True
            forward_step = generator_step
            generator_step += 1

        if backward_read:
            backward_valid = False
        if backward_load:
            backward_valid = True
            backward_step = generator_window * steps + generator_position
            if bottom:
                state_valid = record_pop
                generator_window += 1
                generator_position = min(steps, T - generator_window * steps) - 1
                if final:
                    generator_active = False
            else:
                generator_position -= 1
        elif record_pop:
            state_valid = True
        if record_pop:
            records.popleft()

        if forward_issue:
            if decoder_forward % steps == steps - 1 or decoder_forward == T - 1:
                events[cycle + METRIC_WRITE + 1 + window_stage]["written"] += 1
            decoder_forward += 1
        if reader_issue:
            events[cycle + METRIC_READ + 1]["alpha"] += 1
            if reader_position == 0:
                reader_window += 1
                reader_position = min(steps, T - reader_window * steps) - 1
            else:
                reader_position -= 1
        alpha_reserved += reader_issue - backward_issue
        alpha -= backward_issue
        if backward_issue:
            t = order[decoder_backward]
            writes[cycle + OUTER_WRITE] = entries[t]
            decoder_backward += 1
        output_reserved += backward_issue - bool(written)

        cycle += 1

    end = last_write + max(DONE_LATENCY, 1 + crc_groups(fmt)) + half_stage
    return end, bank_stalls, forward_holds, window_holds


def iteration_cycles(fmt, lanes, stage, outers):
    inner = inner_half(fmt, lanes, stage.inner_window, stage.inner_half)
    outer = outers[fmt.rate_code][0]
    return inner, outer, inner + outer + TURNAROUNDS * TURNAROUND


# A codeword runs at most ITER_MAX iterations. The remainder is left for the output.
def iter_max(fmt, cycles):
    count = min(ITER_MAX_LIMIT, (CODEWORD_CYCLES - fmt.slot_words) // cycles)
    return count, CODEWORD_CYCLES - fmt.slot_words - count * cycles


def schedule(stage):
    formats = [model.Format(ppm, rate) for ppm in (2, 1, 0) for rate in (0, 1, 2)]
    outers = {rate: outer_half(model.Format(2, rate), stage.outer_window, stage.outer_half) for rate in (0, 1, 2)}
    rows = {}
    for fmt in formats:
        for lanes in LANE_COUNTS:
            rows[fmt.ppm_code, fmt.rate_code, lanes] = iteration_cycles(fmt, lanes, stage, outers)
    return formats, outers, rows


# PROBE FIGURES
# Lines of the iteration probe, one for each iteration but the output one.
def read_probe(path):
    figures = {}
    with open(path) as probe:
        for line in probe:
            fields = line.split()
            if "ITERATION PROBE" not in line or "output" in fields:
                continue
            value = dict(zip(fields[fields.index("ppm")::2], fields[fields.index("ppm") + 1::2]))
            key = (int(value["ppm"]), int(value["rate"]), int(value["lanes"]))
            figure = (int(value["inner"]), int(value["outer"]), int(value["total"]))
            if int(value["to_outer"]) + int(value["to_inner"]) != TURNAROUNDS * TURNAROUND:
                figure = figure + ("turnarounds %s and %s" % (value["to_outer"], value["to_inner"]),)
            figures.setdefault(key, set()).add(figure)
    return figures


def check(path, formats, rows):
    figures = read_probe(path)
    failures = 0
    print("%-10s %5s %13s %13s %15s" % ("Format", "Lanes", "Inner", "Outer", "Iteration"))
    for fmt in formats:
        for lanes in LANE_COUNTS:
            key = (fmt.ppm_code, fmt.rate_code, lanes)
            expected = rows[key]
            measured = figures.get(key, set())
            if not measured:
                print("%-10s %5d no probe line" % (fmt.name, lanes))
                failures += 1
                continue
            for figure in sorted(measured):
                mark = "" if figure == expected else "  MISMATCH"
                failures += figure != expected
                print("%-10s %5d %6d %6d %6d %6d %7d %7d%s" % (fmt.name, lanes, expected[0], figure[0], expected[1],
                                                               figure[1], expected[2], figure[2], mark))
    print()
    print("Model and RTL columns side by side. %d mismatches." % failures)
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", metavar="PROBE_LOG", help="compare with the iteration probe's lines")
    parser.add_argument("--inner-window", type=int, default=0, metavar="N",
                        help="N cycles more from a window's last forward symbol to its first backward symbol")
    parser.add_argument("--outer-window", type=int, default=0, metavar="N",
                        help="N cycles more from the metric write that closes a window to its first alpha read")
    parser.add_argument("--inner-half", type=int, default=0, metavar="N", help="N cycles more once in each inner half")
    parser.add_argument("--outer-half", type=int, default=0, metavar="N", help="N cycles more once in each outer half")
    stage = parser.parse_args()
    staged = stage.inner_window or stage.outer_window or stage.inner_half or stage.outer_half

    formats, outers, rows = schedule(stage)
    if stage.check:
        if staged:
            parser.error("--check compares the schedule without an added stage")
        sys.exit(0 if check(stage.check, formats, rows) else 1)

    # ITERATION TABLE
    print("Cycles of one iteration (turnarounds %d x %d cycles)" % (TURNAROUNDS, TURNAROUND))
    if staged:
        print("Added stage: inner window %d, outer window %d, inner half %d, outer half %d" % (
            stage.inner_window, stage.outer_window, stage.inner_half, stage.outer_half))
        base = schedule(argparse.Namespace(inner_window=0, outer_window=0, inner_half=0, outer_half=0))[2]
    print()
    print("%-10s %5s %7s %7s %10s %7s" % ("Format", "Lanes", "Inner", "Outer", "Iteration", "Added"))
    for fmt in formats:
        for lanes in LANE_COUNTS:
            inner, outer, total = rows[fmt.ppm_code, fmt.rate_code, lanes]
            added = total - base[fmt.ppm_code, fmt.rate_code, lanes][2] if staged else 0
            print("%-10s %5d %7d %7d %10d %7d" % (fmt.name, lanes, inner, outer, total, added))
    print()
    for lanes in LANE_COUNTS:
        total = rows[2, 1, lanes][2]
        print("PPM-16, rate 1/2, %d lanes: %d cycles against the bound of %d, %s by %d" % (
            lanes, total, ITERATION_BOUND[lanes], "met" if total <= ITERATION_BOUND[lanes] else "missed",
            abs(ITERATION_BOUND[lanes] - total)))
    print()

    # OUTER STALLS
    print("Outer half: merge reads held on a written or full bank, forward reads held on a written word,")
    print("forward steps held until the alpha reader has left the metric half")
    print()
    print("%-5s %7s %12s %12s %12s" % ("Rate", "Cycles", "Bank stalls", "Word holds", "Window holds"))
    for rate in (0, 1, 2):
        cycles, stalls, holds, window_holds = outers[rate]
        print("%-5s %7d %12d %12d %12d" % (model.RATE_NAMES[rate], cycles, stalls, holds, window_holds))
    print()

    # ITER_MAX
    print("ITER_MAX: whole part of (%d - C) / iteration cycles, at most %d, and the remainder "
          "%d - C - ITER_MAX x iteration cycles" % (CODEWORD_CYCLES, ITER_MAX_LIMIT, CODEWORD_CYCLES))
    print()
    print("%-10s %6s %10s %10s %10s %10s" % ("Format", "C", "16 lanes", "Remainder", "8 lanes", "Remainder"))
    for fmt in formats:
        limits = [iter_max(fmt, rows[fmt.ppm_code, fmt.rate_code, lanes][2]) for lanes in LANE_COUNTS]
        print("%-10s %6d %10d %10d %10d %10d" % (fmt.name, fmt.slot_words, limits[0][0], limits[0][1],
                                                 limits[1][0], limits[1][1]))


if __name__ == "__main__":
    main()
