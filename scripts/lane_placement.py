#!/usr/bin/env python3
# ----------------------------------------------------------------
# lane_placement.py: each lane's cells against its SRAM column
# ----------------------------------------------------------------
# Usage: lane_placement.py [--registers] [--min-in-column PCT] TITLE
#            SRAM_LEF DEF [DEF ...] > EXCERPT
#
# The cells of lane N are the standard cells whose names begin with
# lane_column[N]; synthesis names only registers, clock gates and the cells
# of the SRAM wrappers by lane, so repair buffers and unnamed logic are not
# counted. With --registers only the flip-flops count. Positions are cell
# origins, in um.

import argparse
import math
import os
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
LANE = re.compile(r"^lane_column\\?\[(\d+)\\?\]\.")
MACRO = re.compile(r"\.u_bank_(north|south)\.u_macro$")
REGISTER = re.compile(r"^sky130_fd_sc_hd__\w*df\w*_\d+$")


class InputError(Exception):
    pass


def macro_width(name):
    with open(name) as handle:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.MULTILINE)
    if not match:
        raise InputError(f"{name}: no SIZE line")
    return float(match.group(1))


def read_def(name, sram_width, registers_only):
    unit = None
    cells = {}
    columns = {}
    in_components = False
    pending = None
    with open(name) as handle:
        for line in handle:
            if unit is None and line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            if pending is not None:
                pending += " " + line.strip()
            else:
                match = COMPONENT.match(line)
                if not match:
                    continue
                pending = line.strip()
            if not pending.endswith(";"):
                continue
            text, pending = pending, None
            match = COMPONENT.match(text)
            lane = LANE.match(match.group(1))
            if not lane:
                continue
            place = PLACED.search(text)
            if not place:
                raise InputError(f"{name}: {match.group(1)} is not placed")
            if unit is None:
                raise InputError(f"{name}: components before the UNITS line")
            x = int(place.group(1)) / unit
            index = int(lane.group(1))
            if MACRO.search(match.group(1)):
                columns.setdefault(index, []).append((x, x + sram_width))
            elif not registers_only or REGISTER.match(match.group(2)):
                cells.setdefault(index, []).append(x)
    if not cells or not columns:
        raise InputError(f"{name}: no lane cells or no lane SRAMs")
    if set(cells) != set(columns) or any(len(spans) != 2 for spans in columns.values()):
        raise InputError(f"{name}: lanes with cells {sorted(cells)}, with two SRAMs "
                         f"{sorted(k for k, v in columns.items() if len(v) == 2)}")
    return cells, columns


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[round(fraction * (len(ordered) - 1))]


def main():
    parser = argparse.ArgumentParser(description="Each lane's cells against its SRAM column")
    parser.add_argument("--registers", action="store_true", help="count flip-flops only")
    parser.add_argument("--min-in-column", type=float, metavar="PCT",
                        help="fail where a lane has less than PCT percent of its cells in its column")
    parser.add_argument("title")
    parser.add_argument("sram_lef")
    parser.add_argument("defs", nargs="+", metavar="DEF")
    arguments = parser.parse_args()
    what = "registers" if arguments.registers else "cells"

    try:
        width = macro_width(arguments.sram_lef)
        layouts = [(name, *read_def(name, width, arguments.registers)) for name in arguments.defs]
    except (OSError, InputError) as error:
        print(f"lane_placement: FAIL {error}")
        return 1

    print(arguments.title)
    print(f"Written by scripts/lane_placement.py. x in um; offset is the {what}' mean x less the centre of")
    print(f"the lane's SRAM column (negative: west). 'In column' counts {what} between the column's edges")
    print(f"widened to the middle of the gaps on either side.")
    shares = []
    for name, cells, columns in layouts:
        print()
        print(f"{os.path.relpath(name)}")
        print()
        header = ("lane", what, "SRAM centre", "mean x", "offset", "std dev", "10%", "median", "90%", "in column")
        print("  ".join(f"{text:>11}" if i else f"{text:4}" for i, text in enumerate(header)))
        centres = {lane: sum((left + right) / 2 for left, right in spans) / 2 for lane, spans in columns.items()}
        order = sorted(columns)
        for position, lane in enumerate(order):
            xs = cells[lane]
            mean = sum(xs) / len(xs)
            spread = math.sqrt(sum((x - mean) ** 2 for x in xs) / len(xs))
            left = min(l for l, _ in columns[lane])
            right = max(r for _, r in columns[lane])
            if position > 0:
                left = (left + max(r for _, r in columns[order[position - 1]])) / 2
            if position < len(order) - 1:
                right = (right + min(l for l, _ in columns[order[position + 1]])) / 2
            inside = sum(1 for x in xs if left <= x <= right) / len(xs)
            shares.append((100 * inside, lane, os.path.relpath(name)))
            values = (len(xs), f"{centres[lane]:.1f}", f"{mean:.1f}", f"{mean - centres[lane]:+.1f}",
                      f"{spread:.1f}", f"{quantile(xs, 0.1):.1f}", f"{quantile(xs, 0.5):.1f}",
                      f"{quantile(xs, 0.9):.1f}", f"{100 * inside:.0f}%")
            print(f"{lane:<4}  " + "  ".join(f"{str(value):>11}" for value in values))

    # Share in column against its bound
    if arguments.min_in_column is None:
        return 0
    bound = arguments.min_in_column
    short = [share for share in shares if share[0] < bound]
    print()
    if short:
        print(f"lane_placement: FAIL {len(short)} lanes with under {bound:.0f}% of their {what} in column: " +
              ", ".join(f"lane {lane} {share:.1f}% ({name})" for share, lane, name in short))
        return 1
    lowest = min(shares)
    print(f"lane_placement: PASS every lane has at least {bound:.0f}% of its {what} in column, "
          f"lowest lane {lowest[1]} {lowest[0]:.1f}% ({lowest[2]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
