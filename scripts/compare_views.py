#!/usr/bin/env python3
"""Compare the timing arcs of two Liberty models of one block, corner by corner.

For each arc (pin, timing type, related pin) the largest table value of each model is
taken, and the arcs that differ by more than a tolerance are listed, largest first.

Usage: compare_views.py OLD.lib NEW.lib [TOLERANCE_NS]
"""
import re
import sys


def arcs(path):
    text = open(path).read()
    found = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)]
    starts.append((len(text), None))
    for (start, name), (end, _) in zip(starts, starts[1:]):
        block = text[start:end]
        for timing in re.finditer(r'timing\s*\(\s*\)\s*\{(.*?)\n\s*\}', block, re.S):
            body = timing.group(1)
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', body)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
            values = [float(number) for table in re.findall(r'values\s*\(([^)]*)\)', body)
                      for number in re.findall(r'-?\d+\.?\d*(?:e-?\d+)?', table)]
            if not values:
                continue
            key = (name, kind.group(1) if kind else 'combinational', related.group(1) if related else '')
            found[key] = max(found.get(key, values[0]), max(values))
    return found


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    tolerance = float(sys.argv[3]) if len(sys.argv) == 4 else 0.02
    old, new = arcs(sys.argv[1]), arcs(sys.argv[2])
    if not old or not new:
        sys.exit('compare_views: no timing arcs read')
    missing = sorted(set(old) ^ set(new))
    changes = sorted(((abs(new[key] - old[key]), key) for key in set(old) & set(new)), reverse=True)
    over = [(difference, key) for difference, key in changes if difference > tolerance]
    print(f'compare_views: {len(old)} and {len(new)} arcs, {len(missing)} in one model only, '
          f'{len(over)} differ by more than {tolerance} ns')
    for key in missing:
        print(f'  only in {"the old" if key in old else "the new"} model: {key[0]} {key[1]} {key[2]}')
    for difference, key in over:
        print(f'  {key[0]} {key[1]} from {key[2]}: {old[key]:.3f} to {new[key]:.3f} ns ({new[key] - old[key]:+.3f})')


if __name__ == '__main__':
    main()
