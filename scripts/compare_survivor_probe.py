#!/usr/bin/env python3
import re
import sys

FIELDS = (
    "inner_extra_edges", "inner_missing_edges", "inner_busy_extra",
    "max_star_forward", "max_star_backward", "max_star_near_top",
    "window_reads", "window_mismatch", "window_unset",
    "table1_takes", "table1_loads", "table1_load_merge", "table1_late_loads", "table1_merge_unmarked",
    "table2_takes", "table2_decode_entry5", "table2_output_entry5",
)
SIGNATURES = ("dec", "ahb", "sram")

LINE = re.compile(
    r"^(?P<run>\S+) (?P<copy>[a-z0-9_]+): SURVIVOR PROBE "
    + " ".join(r"%s (?P<%s>\d+)" % (field, field) for field in FIELDS)
    + r" signatures " + " ".join(r"(?P<%s>[0-9a-f]{16})" % name for name in SIGNATURES) + "$"
)

# Largest |d| of a max* loop for any input within the specification: the forward
# recursion's first step (128 from its start state, 15 from one prior entry) and the
# backward recursion (15 between its state metrics, 87 between the branch metrics
# of one state).
FORWARD_BOUND = 143
BACKWARD_BOUND = 102

# Held in every run of every copy.
INVARIANTS = (
    ("inner_missing_edges", "clk_inner edges missing where the unmutated enable is high"),
    ("inner_busy_extra", "extra clk_inner edges with the inner side not idle"),
    ("max_star_near_top", "backward steps with d from 504 to 511"),
    ("window_mismatch", "intakes with the window register off its count"),
    ("table1_takes", "takes in merge table 1"),
    ("table1_late_loads", "loads into a table 1 entry already marked loaded"),
    ("table2_decode_entry5", "takes due at entry 5 of merge table 2 in a decoding outer half"),
)

# What the unmutated copy never shows.
RTL_ZERO = (
    ("inner_extra_edges", "clk_inner edges outside the enable"),
    ("window_unset", "cycles with the window unset before an outer start"),
    ("table1_merge_unmarked", "table 1 merges of an entry not marked loaded"),
)

# What each mutant changes, summed over its runs, to show that it acts at all.
REACH = {
    "mutant25": ("inner_extra_edges", "clk_inner edges outside the unmutated enable"),
    "mutant31": ("window_unset", "cycles with the window unset before an outer start"),
    "mutant94": ("table1_merge_unmarked", "table 1 merges of an entry not marked loaded"),
    "mutant109": ("table1_merge_unmarked", "table 1 merges of an entry not marked loaded"),
}

# What the unmutated copy must show somewhere, to show that the probe sees it.
RTL_SEEN = (
    ("table2_takes", "takes in merge table 2"),
    ("window_reads", "intakes of the extrinsic steps"),
    ("table1_load_merge", "table 1 loads in a cycle with a merge"),
    ("max_star_backward", "backward max* steps"),
)


def read_lines(path):
    try:
        with open(path) as summary:
            lines = [line.rstrip("\n") for line in summary if line.strip()]
    except OSError as error:
        print(f"{path}: cannot compare, {error.strerror}", file=sys.stderr)
        return None
    if not lines:
        print(f"{path}: cannot compare, no probe lines", file=sys.stderr)
        return None
    runs = {}
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            print(f"{path}:{number}: cannot compare, unparsed line: {line}", file=sys.stderr)
            return None
        copies = runs.setdefault(match["run"], {})
        if match["copy"] in copies:
            print(f"{path}:{number}: cannot compare, second {match['copy']} line of {match['run']}", file=sys.stderr)
            return None
        fields = {key: int(match[key]) for key in FIELDS}
        fields.update({key: match[key] for key in SIGNATURES})
        copies[match["copy"]] = fields
    return runs


def main(path):
    runs = read_lines(path)
    if runs is None:
        return 1

    failures = 0
    totals = {}
    for run, copies in runs.items():
        if "rtl" not in copies:
            print(f"{run}: FAIL, no rtl line to compare with")
            failures += 1
            continue
        rtl = copies["rtl"]
        for copy, fields in copies.items():
            problems = []
            for key, meaning in INVARIANTS:
                if fields[key] != 0:
                    problems.append(f"{fields[key]} {meaning}")
            if fields["max_star_forward"] > FORWARD_BOUND:
                problems.append(f"forward max* |d| {fields['max_star_forward']} above {FORWARD_BOUND}")
            if fields["max_star_backward"] > BACKWARD_BOUND:
                problems.append(f"backward max* |d| {fields['max_star_backward']} above {BACKWARD_BOUND}")
            if copy == "rtl":
                for key, meaning in RTL_ZERO:
                    if fields[key] != 0:
                        problems.append(f"{fields[key]} {meaning}")
            else:
                for key in SIGNATURES:
                    if fields[key] != rtl[key]:
                        problems.append(f"{key} signature differs: rtl {rtl[key]}, {copy} {fields[key]}")
            total = totals.setdefault(copy, {key: 0 for key in FIELDS})
            for key in FIELDS:
                total[key] += fields[key]
            if problems:
                print(f"{run} {copy}: FAIL, " + "; ".join(problems))
                failures += 1
            else:
                print(f"{run} {copy}: PASS, signatures {fields['dec']} {fields['ahb']} {fields['sram']}, "
                      f"max* |d| {fields['max_star_forward']} and {fields['max_star_backward']}")

    for copy, (key, meaning) in REACH.items():
        if copy in totals:
            if totals[copy][key] == 0:
                print(f"{copy}: FAIL, no {meaning} in any run, so the copy does not act as the mutant")
                failures += 1
            else:
                print(f"{copy}: acts in {totals[copy][key]} {meaning}")
    if "rtl" in totals:
        for key, meaning in RTL_SEEN:
            if totals["rtl"][key] == 0:
                print(f"rtl: FAIL, no {meaning} in any run")
                failures += 1

    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: compare_survivor_probe.py SUMMARY", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
