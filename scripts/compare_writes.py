#!/usr/bin/env python3
import argparse
import re
import sys

WRITE_LINE = re.compile(r"^(\d+) (\d+) (\d+) ([0-9a-fA-F]{8})$")
END_LINE = re.compile(r"^end (\d+)$")
WORDS_LISTED = 8


class LogError(Exception):
    pass


def read_log(path):
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        raise LogError(f"{path}: {error.strerror}")
    if not lines:
        raise LogError(f"{path}: empty")

    # WRITES BY BANK
    banks = {}
    total = None
    for number, line in enumerate(lines, 1):
        if total is not None:
            raise LogError(f"{path}:{number}: line after the end line")
        end = END_LINE.match(line)
        if end:
            total = int(end.group(1))
            continue
        write = WRITE_LINE.match(line)
        if not write:
            raise LogError(f"{path}:{number}: not a write line: {line!r}")
        bank, index, address, data = write.groups()
        writes = banks.setdefault(int(bank), [])
        if int(index) != len(writes):
            raise LogError(f"{path}:{number}: bank {bank} write {index} where {len(writes)} was due")
        writes.append((int(address), int(data, 16)))

    # The end line is written when the run finishes, so a log without it is cut short.
    if total is None:
        raise LogError(f"{path}: no end line")
    counted = sum(len(writes) for writes in banks.values())
    if counted != total:
        raise LogError(f"{path}: end line gives {total} writes, the log holds {counted}")
    if counted == 0:
        raise LogError(f"{path}: no writes")
    return banks


def main():
    parser = argparse.ArgumentParser(description="Count the extrinsic words that differ between two write logs.")
    parser.add_argument("name")
    parser.add_argument("reference")
    parser.add_argument("changed")
    arguments = parser.parse_args()

    try:
        reference = read_log(arguments.reference)
        changed = read_log(arguments.changed)
    except LogError as error:
        print(f"{arguments.name}: cannot compare, {error}", file=sys.stderr)
        return 1

    # SAME SCHEDULE
    # Words are paired by bank and write index. That pairing holds only while both
    # runs write the same addresses in the same order, so anything else stops the count.
    problems = []
    for bank in sorted(set(reference) | set(changed)):
        first = reference.get(bank, [])
        second = changed.get(bank, [])
        if len(first) != len(second):
            problems.append(f"bank {bank} has {len(first)} writes against {len(second)}")
            continue
        for index, ((address, _), (other_address, _)) in enumerate(zip(first, second)):
            if address != other_address:
                problems.append(f"bank {bank} write {index} goes to word {address} against {other_address}")
                break
    if problems:
        for problem in problems:
            print(f"{arguments.name}: cannot compare, {problem}", file=sys.stderr)
        return 1

    # DIFFERING WORDS
    writes = 0
    differing = {}
    words = set()
    for bank in sorted(reference):
        for (address, data), (_, other_data) in zip(reference[bank], changed[bank]):
            writes += 1
            if data != other_data:
                differing[bank] = differing.get(bank, 0) + 1
                words.add((bank, address))

    by_bank = " ".join(f"bank{bank}={count}" for bank, count in sorted(differing.items())) or "-"
    listed = [f"{bank}:{address}" for bank, address in sorted(words)]
    if len(listed) > WORDS_LISTED:
        listed = listed[:WORDS_LISTED] + [f"+{len(words) - WORDS_LISTED}"]
    print(f"{arguments.name} writes {writes} differing {sum(differing.values())} by_bank {by_bank}"
          f" words {len(words)} at {' '.join(listed) or '-'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
