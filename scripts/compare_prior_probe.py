#!/usr/bin/env python3
import re
import sys

LINE = re.compile(
    r"^(?P<run>\S+) (?P<copy>rtl|mutant): PRIOR PROBE ppm8_takes (?P<takes>\d+) "
    r"fourth_nonzero (?P<fourth>\d+) size_mismatch (?P<mismatch>\d+) "
    r"signatures (?P<dec>[0-9a-f]{16}) (?P<ahb>[0-9a-f]{16})$"
)


def main(path):
    try:
        with open(path) as summary:
            lines = [line.rstrip("\n") for line in summary if line.strip()]
    except OSError as error:
        print(f"{path}: cannot compare, {error.strerror}", file=sys.stderr)
        return 1
    if not lines:
        print(f"{path}: cannot compare, no probe lines", file=sys.stderr)
        return 1

    runs = {}
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            print(f"{path}:{number}: cannot compare, unparsed line: {line}", file=sys.stderr)
            return 1
        copies = runs.setdefault(match["run"], {})
        if match["copy"] in copies:
            print(f"{path}:{number}: cannot compare, second {match['copy']} line of {match['run']}", file=sys.stderr)
            return 1
        copies[match["copy"]] = match.groupdict()

    failures = 0
    for run, copies in runs.items():
        if set(copies) != {"rtl", "mutant"}:
            print(f"{run}: FAIL, only the {' and '.join(copies)} copy ran")
            failures += 1
            continue
        problems = []
        for copy, fields in copies.items():
            if int(fields["takes"]) == 0:
                problems.append(f"{copy} took no PPM-8 prior")
            if int(fields["fourth"]) != 0:
                problems.append(f"{copy} took {fields['fourth']} PPM-8 priors with a fourth entry")
            if int(fields["mismatch"]) != 0:
                problems.append(f"{copy} had {fields['mismatch']} cycles of PPM-8 without three bits a symbol")
        for key in ("takes", "fourth", "mismatch", "dec", "ahb"):
            if copies["rtl"][key] != copies["mutant"][key]:
                problems.append(f"{key} differs: rtl {copies['rtl'][key]}, mutant {copies['mutant'][key]}")
        if problems:
            print(f"{run}: FAIL, " + "; ".join(problems))
            failures += 1
        else:
            rtl = copies["rtl"]
            print(f"{run}: PASS, {rtl['takes']} PPM-8 priors, signatures {rtl['dec']} {rtl['ahb']} in both copies")

    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: compare_prior_probe.py SUMMARY", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
