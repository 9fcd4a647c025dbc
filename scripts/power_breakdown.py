#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_breakdown.py: standard-cell power of a sign-off run by cell kind
# ----------------------------------------------------------------
# Usage: power_breakdown.py NAME=INSTANCES_TSV [NAME=INSTANCES_TSV ...]
#
# Reads the per-instance table that sign-off's power check writes
# (power/instances.tsv: instance, cell, internal, switching, leakage and
# total power in watts) and sums the total by kind of cell, SRAMs left
# out. Clock tree cells are found by the names that the tree builder, the
# trunk script and the slew ECO give them; registers and clock gates by
# their cell; data buffers are the other buffers and delay cells. Fails
# on a row it can't read or a table without rows.

import csv
import re
import sys

KINDS = ["Clock tree cells", "Registers", "Logic", "Data buffers", "Clock gates"]
CLOCK_NAMES = re.compile(r"(clkbuf|clkload|clk_trunk|clk_tap|clk_branch|clk_spoke|eco_clock)")


def kind(instance, cell):
    cell = cell.replace("sky130_fd_sc_hd__", "")
    name = instance.split("/")[-1]
    if "sram" in cell:
        return None
    if cell.startswith(("fill", "decap", "tap", "diode")):
        return "Physical"
    if CLOCK_NAMES.match(name):
        return "Clock tree cells"
    if re.match(r"s?dlclkp", cell):
        return "Clock gates"
    if cell.startswith(("sdf", "df")):
        return "Registers"
    if cell.startswith(("buf", "dlygate", "dlymetal", "clkbuf")):
        return "Data buffers"
    return "Logic"


def breakdown(path):
    sums = {k: [0, 0.0] for k in KINDS + ["Physical"]}
    rows = 0
    with open(path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                k = kind(row["instance"], row["cell"])
                power = float(row["total_w"]) * 1e3
            except (KeyError, TypeError, ValueError) as error:
                sys.exit(f"power_breakdown.py: {path}: unreadable row {row} ({error})")
            rows += 1
            if k is not None:
                sums[k][0] += 1
                sums[k][1] += power
    if not rows:
        sys.exit(f"power_breakdown.py: {path}: no rows")
    return sums


def main():
    if len(sys.argv) < 2 or any("=" not in a for a in sys.argv[1:]):
        sys.exit("usage: power_breakdown.py NAME=INSTANCES_TSV ...")
    runs = [a.split("=", 1) for a in sys.argv[1:]]
    tables = [(name, breakdown(path)) for name, path in runs]
    print("Standard-cell power by cell kind (mW; cells), SRAMs left out")
    print("Written by scripts/power_breakdown.py from " + ", ".join(f"{n}: {p}" for n, p in runs))
    print()
    print(f"{'Kind':20s}" + "".join(f"{n:>22s}" for n, _ in tables))
    for k in KINDS:
        print(f"{k:20s}" + "".join(f"{t[k][1]:12.2f} {t[k][0]:9d}" for _, t in tables))
    print(f"{'Total':20s}" + "".join(f"{sum(t[k][1] for k in KINDS):12.2f} {sum(t[k][0] for k in KINDS):9d}" for _, t in tables))


if __name__ == "__main__":
    main()
