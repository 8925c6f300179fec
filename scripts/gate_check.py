#!/usr/bin/env python3
"""Clock-gate rules of the specification, judged on the gate probe's bench runs."""
import argparse
import re
import sys

PREFIX = "scppm_decoder_tb.dut."
NUMBER = r"(-?\d+(?:\.\d+)?)"
CLOSED = re.compile(r"^(\S+): GATE PROBE (\S+)\.u_gate_monitor cycles (\d+) closed (\d+) first_open " + NUMBER + r"$")
PORT = re.compile(
    r"^(\S+): GATE PORT (\S+) after_access (\d+) missed (\d+) first_miss " + NUMBER
    + r" in_reset (\d+) missed (\d+) first_miss " + NUMBER
    + r" outside_reset (\d+) passed (\d+) first_pass " + NUMBER + r"$")
IDLE = re.compile(
    r"^(\S+): GATE IDLE (\S+) stops (\d+) busy (\d+) first_busy " + NUMBER
    + r" value '(h[0-9a-fxz]+) idle '(h[0-9a-fxz]+)$")
TABLE = re.compile(
    r"^(\S+): GATE TABLE (\S+) closed (\d+) changed (\d+) first_change " + NUMBER + r" register (\S+)$")
CLAIM = re.compile(
    r"^(\S+): GATE CLAIM (\S+) claimed (\d+) stopped (\d+) first_stop " + NUMBER
    + r" waiting (\d+) stopped (\d+) first_stop " + NUMBER + r"$")


def listed(path):
    rows = [line.split("#")[0].split() for line in open(path)]
    return [row for row in rows if row]


def name(path):
    return path.removeprefix(PREFIX)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("gates_file")
    parser.add_argument("registers_file")
    parser.add_argument("runs", help="runs judged, comma-separated")
    parser.add_argument("label")
    parser.add_argument("--workload", required=True, help="run in which no memory test is requested")
    parser.add_argument("--memory-test", required=True, help="run in which a memory test runs")
    options = parser.parse_args()
    summary, gates_file, registers_file, label = options.summary, options.gates_file, options.registers_file, options.label
    runs = options.runs.split(",")
    for run in (options.workload, options.memory_test):
        if run not in runs:
            sys.exit(f"FAIL gate-check: {label}: run {run} is not among the judged runs {options.runs}")
    gates = {row[0]: row[1] if len(row) > 1 else "" for row in listed(gates_file)}
    registers = [row[0] for row in listed(registers_file)]
    if not gates or not registers:
        sys.exit(f"FAIL gate-check: {label}: no gates in {gates_file} or no registers in {registers_file}")
    kinds = {"unit", "port", "unused-port", "table", "memory-test"}
    bad = 0

    def verdict(passed, text):
        nonlocal bad
        bad += not passed
        print(f"{'PASS' if passed else 'FAIL'} gate-check: {label}: {text}")

    for gate, kind in gates.items():
        if kind not in kinds:
            verdict(False, f"{gate} has no kind of {', '.join(sorted(kinds))} in {gates_file}")

    # SUMMARY LINES
    closed, ports, idles, tables, claims = {}, {}, {}, {}, {}
    for text in open(summary).read().splitlines():
        for pattern, table in ((CLOSED, closed), (PORT, ports), (IDLE, idles), (TABLE, tables), (CLAIM, claims)):
            match = pattern.match(text)
            if match:
                table[(match.group(1), name(match.group(2)))] = match.groups()[2:]
                break
        else:
            verdict(False, f"unparsed line '{text}'")

    def unknown(found, expected, where):
        for subject in sorted({subject for (_, subject) in found} - set(expected)):
            verdict(False, f"{subject} is not in {where}")

    def lookup(found, run, subject):
        if (run, subject) not in found:
            verdict(False, f"{run}: {subject} is missing")
            return None
        return found[(run, subject)]

    port_gates = [gate for gate, kind in gates.items() if kind in ("port", "unused-port")]
    table_gates = [gate for gate, kind in gates.items() if kind == "table"]
    test_gates = [gate for gate, kind in gates.items() if kind == "memory-test"]
    unknown(closed, gates, gates_file)
    unknown(ports, port_gates, f"{gates_file} as a port gate")
    unknown(tables, table_gates, f"{gates_file} as a table gate")
    unknown(claims, test_gates, f"{gates_file} as a memory-test gate")
    unknown(idles, registers, registers_file)

    # GATES CLOSED IN SOME CYCLES
    # The memory test's gate must be closed in every cycle of the workload.
    for gate in gates:
        for run in runs:
            row = lookup(closed, run, gate)
            if not row:
                continue
            cycles, stopped, first_open = int(row[0]), int(row[1]), row[2]
            share = 100.0 * stopped / cycles if cycles else 0.0
            if gates[gate] == "memory-test" and run == options.workload:
                if cycles and stopped == cycles:
                    verdict(True, f"{run}: {gate} closed in all {cycles} cycles (100.0%)")
                else:
                    verdict(False, f"{run}: {gate} open in {cycles - stopped} of {cycles} cycles with no test requested, first at {first_open} ns")
            else:
                verdict(stopped > 0 and cycles > 0, f"{run}: {gate} closed in {stopped} of {cycles} cycles ({share:.1f}%)")

    # MEMORY TEST CLOCKED FROM ITS REQUEST TO ITS END
    for gate in test_gates:
        for run in runs:
            row = lookup(claims, run, gate)
            if not row:
                continue
            claimed, claimed_stopped, claimed_first = int(row[0]), int(row[1]), row[2]
            waiting, waiting_stopped, waiting_first = int(row[3]), int(row[4]), row[5]
            if run == options.memory_test and claimed == 0:
                verdict(False, f"{run}: {gate} saw no claim, so its clock through a test went unchecked")
            elif claimed_stopped:
                verdict(False, f"{run}: {gate} stops {claimed_stopped} of {claimed} edges of the claim and the test, first at {claimed_first} ns")
            elif claimed:
                verdict(True, f"{run}: {gate} passes each of {claimed} edges of the claim and the test")
            if waiting_stopped:
                verdict(False, f"{run}: {gate} stops {waiting_stopped} of {waiting} edges with the request or acknowledge high outside the claim, first at {waiting_first} ns")
            elif waiting:
                verdict(True, f"{run}: {gate} passes each of {waiting} edges with the request or acknowledge high outside the claim")

    # SRAM PORTS AFTER EACH ACCESS AND IN RESET
    for gate in port_gates:
        for run in runs:
            row = lookup(ports, run, gate)
            if not row:
                continue
            accesses, access_missed, access_first = int(row[0]), int(row[1]), row[2]
            resets, reset_missed, reset_first = int(row[3]), int(row[4]), row[5]
            outside, outside_passed, outside_first = int(row[6]), int(row[7]), row[8]
            if gates[gate] == "port":
                if accesses == 0:
                    verdict(False, f"{run}: {gate} took no access, so the edge after an access went unchecked")
                elif access_missed:
                    verdict(False, f"{run}: {gate} stops the edge after {access_missed} of {accesses} accesses, first at {access_first} ns")
                else:
                    verdict(True, f"{run}: {gate} passes the edge after each of {accesses} accesses")
            if resets == 0:
                verdict(False, f"{run}: {gate} saw no edge in reset")
            elif reset_missed:
                verdict(False, f"{run}: {gate} stops {reset_missed} of {resets} edges in reset, first at {reset_first} ns")
            else:
                verdict(True, f"{run}: {gate} passes all {resets} edges in reset")
            if gates[gate] == "unused-port":
                if outside == 0:
                    verdict(False, f"{run}: {gate} saw no edge outside reset")
                elif outside_passed:
                    verdict(False, f"{run}: {gate} passes {outside_passed} of {outside} edges outside reset, first at {outside_first} ns")
                else:
                    verdict(True, f"{run}: {gate} stops all {outside} edges outside reset")

    # INNER SIDE IDLE WHEN CLK_INNER STOPS
    for register in registers:
        for run in runs:
            row = lookup(idles, run, register)
            if not row:
                continue
            stops, busy, first, value, idle = int(row[0]), int(row[1]), row[2], row[3], row[4]
            if stops == 0:
                verdict(False, f"{run}: {register} saw clk_inner stop in no cycle")
            elif busy:
                verdict(False, f"{run}: {register} busy at {busy} of {stops} stops of clk_inner, first '{value} at {first} ns (idle '{idle})")
            else:
                verdict(True, f"{run}: {register} idle at each of {stops} stops of clk_inner")

    # MERGE TABLES STILL WHILE THEIR GATES ARE CLOSED
    for gate in table_gates:
        for run in runs:
            row = lookup(tables, run, gate)
            if not row:
                continue
            stopped, changed, first, register = int(row[0]), int(row[1]), row[2], row[3]
            if stopped == 0:
                verdict(False, f"{run}: {gate} stopped no edge, so no table register was held against clk_dec")
            elif changed:
                verdict(False, f"{run}: {gate} closed while a table register would change, at {changed} of {stopped} stopped edges, first at {first} ns in {register}")
            else:
                verdict(True, f"{run}: {gate} closed only where no table register would change ({stopped} stopped edges)")

    print(f"gate-check: {label}: {len(gates)} gates, {len(port_gates)} port gates, {len(registers)} inner registers, "
          f"{len(table_gates)} merge tables, {len(test_gates)} memory-test gate{'' if len(test_gates) == 1 else 's'}, {len(runs)} runs, {bad} failed")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
