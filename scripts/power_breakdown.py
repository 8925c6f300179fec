#!/usr/bin/env python3
"""Power by macro, by clock domain and by kind of cell, from a sign-off power table."""
import csv
import re
import sys
from collections import defaultdict

# Registers are grouped by the unit that their instance name starts with, since the
# names follow the RTL's hierarchy; the rest of clk_dec's registers form one group.
UNITS = [
    ("slot loader", re.compile(r"^u_slot_loader\.")),
    ("inner decoder", re.compile(r"^u_inner_decoder\.")),
    ("outer decoder", re.compile(r"^u_outer_decoder\.")),
    ("interleaver inner readers and writer", re.compile(r"^u_interleaver\.u_inner_(forward|backward|writer)\.")),
    ("interleaver merge tables", re.compile(r"^u_interleaver\.g_table\[\d\]\.")),
    ("register file and crossings", re.compile(r"^u_ahb_registers\.")),
    ("memory test sequencer", re.compile(r"^u_memory_test\.")),
    ("SRAM wrappers", re.compile(r"^u_(slot_ram\d|ext_ram\d|metric_ram)\.")),
]


def kind(cell):
    name = cell.split("__")[-1]
    if cell.startswith("sky130_sram"):
        return "macro"
    if re.match(r"s?dl(x|clkp)", name) or re.match(r"s?df", name) or re.match(r"s?edf", name):
        return "clock_gate" if "clkp" in name else "register"
    if name.startswith(("clkbuf", "clkinv")):
        return "clock_buffer"
    if name.startswith(("fill", "decap", "tapvpwrvgnd", "diode")):
        return "physical"
    return "logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_breakdown.py power/instances.tsv")
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit("power_breakdown.py: no power rows in " + sys.argv[1])
    by_kind = defaultdict(lambda: [0, 0.0])
    macros = []
    domains = defaultdict(lambda: [0, 0.0])
    gates = []
    total = 0.0
    for row in rows:
        watts = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        total += watts[3]
        cell_kind = kind(row["cell"])
        by_kind[cell_kind][0] += 1
        by_kind[cell_kind][1] += watts[3]
        if cell_kind == "macro":
            macros.append((row["instance"], row["cell"], watts))
        elif cell_kind == "clock_gate":
            gates.append((row["instance"], watts[3]))
        elif cell_kind == "register":
            name = row["instance"]
            domain = "rest of clk_dec"
            for label, pattern in UNITS:
                if pattern.match(name):
                    domain = label
                    break
            domains[domain][0] += 1
            domains[domain][1] += watts[3]
    print(f"total from the table: {total * 1e3:.3f} mW (Liberty and wires; power.macro_mw is not in the table)")
    print("\nmacro                    internal_mW  switching_mW  leakage_mW  total_mW")
    for name, cell, watts in sorted(macros):
        print(f"{name:24s} {watts[0] * 1e3:11.3f} {watts[1] * 1e3:13.4f} {watts[2] * 1e3:11.4f} {watts[3] * 1e3:9.3f}")
    print(f"{'all macros':24s} {'':11s} {'':13s} {'':11s} {sum(m[2][3] for m in macros) * 1e3:9.3f}")
    print("\nregisters by unit                       count   total_mW")
    for domain, (count, watts) in sorted(domains.items()):
        print(f"{domain:38s} {count:6d} {watts * 1e3:10.3f}")
    print("\nclock gates                 total_mW")
    for name, watts in sorted(gates):
        print(f"{name:26s} {watts * 1e3:10.4f}")
    print("\nkind of cell                count   total_mW")
    for cell_kind, (count, watts) in sorted(by_kind.items()):
        print(f"{cell_kind:26s} {count:6d} {watts * 1e3:10.3f}")


if __name__ == "__main__":
    main()
