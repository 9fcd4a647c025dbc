#!/usr/bin/env python3
# ----------------------------------------------------------------
# synth_area.py: standard-cell area of a synthesized netlist
# ----------------------------------------------------------------
"""Prints the summed LEF area (um2) of the standard cells in a netlist.

Usage: synth_area.py NETLIST.v CELLS.lef
Macros and cells that the LEF lacks are an error, except the SRAM.
"""

import re
import sys

MACROS = {"sky130_sram_2kbyte_1rw1r_32x512_8"}


def cell_sizes(lef_path):
    sizes = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def main():
    netlist_path, lef_path = sys.argv[1:3]
    sizes = cell_sizes(lef_path)
    instance = re.compile(r"^\s*(sky130_\w+)\s+\\?\S+\s*\(")
    area = 0.0
    count = 0
    unknown = set()
    with open(netlist_path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match:
                continue
            master = match.group(1)
            if master in MACROS:
                continue
            if master not in sizes:
                unknown.add(master)
                continue
            area += sizes[master]
            count += 1
    if unknown or count == 0:
        sys.exit(f"synth_area: {count} cells read, no size for {sorted(unknown)}")
    print(f"{area:.1f}")


if __name__ == "__main__":
    main()
