#!/usr/bin/env python3
"""Every clock gate of the specification's table is closed in some cycles of each run."""
import re
import sys

LINE = re.compile(r"^(\S+): GATE PROBE (\S+)\.u_gate_monitor cycles (\d+) closed (\d+)$")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: gate_check.py SUMMARY GATES RUNS LABEL")
    summary, gates_file, runs, label = sys.argv[1:]
    runs = runs.split(",")
    expected = [line.split("#")[0].strip() for line in open(gates_file)]
    expected = [gate for gate in expected if gate]
    if not expected:
        sys.exit(f"FAIL gate-check: {label}: no gates listed in {gates_file}")
    seen = {}
    bad = 0
    for text in open(summary).read().splitlines():
        match = LINE.match(text)
        if not match:
            print(f"FAIL gate-check: {label}: unparsed line '{text}'")
            bad += 1
            continue
        run, gate, cycles, closed = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        seen[(run, gate.removeprefix("scppm_decoder_tb.dut."))] = (cycles, closed)
    found = {gate for (_, gate) in seen}
    for gate in sorted(found - set(expected)):
        print(f"FAIL gate-check: {label}: {gate} is not in {gates_file}")
        bad += 1
    for gate in expected:
        for run in runs:
            if (run, gate) not in seen:
                print(f"FAIL gate-check: {label}: {run}: {gate} is missing")
                bad += 1
                continue
            cycles, closed = seen[(run, gate)]
            verdict = "PASS" if closed > 0 and cycles > 0 else "FAIL"
            bad += verdict == "FAIL"
            share = 100.0 * closed / cycles if cycles else 0.0
            print(f"{verdict} gate-check: {label}: {run}: {gate} closed in {closed} of {cycles} cycles ({share:.1f}%)")
    print(f"gate-check: {label}: {len(expected)} gates, {len(runs)} runs, {bad} failed")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
