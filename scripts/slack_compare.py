#!/usr/bin/env python3
# ----------------------------------------------------------------
# slack_compare.py: worst setup paths, global route against final
# ----------------------------------------------------------------
# Usage: slack_compare.py TITLE GRT_LOG FINAL_LOG [SIGNOFF_SETUP_RPT] > EXCERPT
#
# The logs are those of scripts/slack_paths.tcl on the global-routed and
# the final database. Each path is cut to the lines that carry delay, and
# every endpoint reported on both sides is split into clock, cell and wire
# parts. An endpoint of the sign-off report is added where it matches.

import os
import re
import sys

ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
FIGURE = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


class ReportError(Exception):
    pass


def parse_path(lines):
    """Splits one report_checks path into its parts."""
    start = end = None
    launch, data, capture = [], [], []
    figures = {}
    slack = None
    section = "launch"
    for line in lines:
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif "data arrival time" in line and section != "required":
            section = "required"
        elif FIGURE.match(line):
            match = FIGURE.match(line)
            figures[match.group(3)] = float(match.group(1))
        elif SLACK.match(line):
            slack = float(SLACK.match(line).group(1))
        else:
            match = ROW.match(line)
            if not match:
                continue
            row = {"delay": float(match.group(1)), "time": float(match.group(2)), "pin": match.group(4),
                   "cell": match.group(5) or "", "line": line.rstrip()}
            if section == "required":
                capture.append(row)
            elif section == "data" or (start and row["pin"].startswith(start) and not row["pin"].endswith("/CLK")):
                section = "data"
                data.append(row)
            else:
                launch.append(row)
    if None in (start, end, slack) or not launch or not data or not capture:
        raise ReportError(f"incomplete path report (start {start}, end {end}, slack {slack})")
    for name in ("clock uncertainty", "clock reconvergence pessimism", "library setup time"):
        if name not in figures:
            raise ReportError(f"path to {end} has no line '{name}'")
    return {"start": start, "end": end, "slack": slack, "launch": launch, "data": data,
            "capture": capture, "figures": figures, "lines": lines}


def parts(path, period):
    """Clock, cell and wire shares of one path, in ns."""
    launch_clock = path["launch"][-1]["time"]
    capture_clock = path["capture"][-1]["time"] - period
    cells = sum(row["delay"] for row in path["data"] if not is_input(row))
    wires = sum(row["delay"] for row in path["data"] if is_input(row))
    return {
        "launch clock at start CLK": launch_clock,
        "cells (clock-to-Q included)": cells,
        "wires": wires,
        "capture clock at end CLK": capture_clock,
        "uncertainty": path["figures"]["clock uncertainty"],
        "reconvergence pessimism": path["figures"]["clock reconvergence pessimism"],
        "setup": path["figures"]["library setup time"],
        "slack": path["slack"],
    }


def is_input(row):
    return row["pin"].rsplit("/", 1)[-1] not in ("X", "Y", "Q", "Q_N", "COUT", "SUM", "GCLK") and "/" in row["pin"]


def read_log(name):
    """Paths of a slack_paths.tcl log, keyed by (what, endpoint)."""
    with open(name) as handle:
        text = handle.read().splitlines()
    stage = next((line for line in text if line.startswith("stage:")), None)
    if stage is None:
        raise ReportError(f"{name}: no 'stage:' line")
    paths = {}
    block = None
    for line in text:
        if line.startswith("report: begin"):
            what = line.split()[3]
            block = []
        elif line.startswith("report: end"):
            if block is None:
                raise ReportError(f"{name}: 'report: end' without a begin")
            path = parse_path(block)
            path["what"] = what
            paths.setdefault((what, path["end"]), path)
            block = None
        elif block is not None:
            block.append(line)
    if not any(what == "worst" for what, _ in paths):
        raise ReportError(f"{name}: no worst path")
    return stage[len("stage: "):], paths


def read_signoff(name):
    """The clk group's paths of a sign-off setup report."""
    with open(name) as handle:
        text = handle.read().split("\nStartpoint:")
    paths = {}
    for chunk in text[1:]:
        lines = ("Startpoint:" + chunk).splitlines()
        if not any(line.strip() == "Path Group: clk" for line in lines):
            continue
        path = parse_path(lines)
        paths.setdefault(path["end"], path)
    if not paths:
        raise ReportError(f"{name}: no path of group clk")
    return paths


def cut(path):
    """The path's lines with delay: clock tree lumped, data path whole."""
    out = []
    header = [line for line in path["lines"] if line.startswith(("Startpoint:", "Endpoint:"))]
    out.extend(header)
    for side, rows in (("launch", path["launch"]), ("capture", path["capture"])):
        gates = [row for row in rows if row["pin"].endswith("/GCLK")]
        flop = rows[-1]
        tree = len([row for row in rows if not is_input(row)]) - len(gates) - 1
        out.append(f"    {side} clock: {tree} tree cells, then")
        for row in gates + [flop]:
            out.append(row["line"])
        if side == "launch":
            for row in path["data"]:
                if row["delay"] >= 0.0005 or not is_input(row):
                    out.append(row["line"])
            out.append(f"{'':>28}{path['data'][-1]['time']:.3f}   data arrival time")
    for name, value in path["figures"].items():
        out.append(f"{'':>19}{value:>7.3f}   {name}")
    out.append(f"{'':>28}{path['slack']:.3f}   slack")
    return out


def main():
    if len(sys.argv) not in (4, 5):
        print("usage: slack_compare.py TITLE GRT_LOG FINAL_LOG [SIGNOFF_SETUP_RPT]", file=sys.stderr)
        return 2
    period = 9.09
    try:
        grt_stage, grt = read_log(sys.argv[2])
        final_stage, final = read_log(sys.argv[3])
        signoff = read_signoff(sys.argv[4]) if len(sys.argv) == 5 else {}
    except (OSError, ReportError) as error:
        print(f"slack_compare: {error}", file=sys.stderr)
        return 1

    print(sys.argv[1])
    print("Written by scripts/slack_compare.py from scripts/slack_paths.tcl, clock clk at the slow corner:")
    print(f"  {grt_stage}")
    print(f"  {final_stage}")
    if signoff:
        print(f"  sign-off column: {os.path.relpath(sys.argv[4])}")
    print("Wire delays count the input pin lines alone; the load of a wire is in its driver's delay.")
    print("The sign-off report lists no input pins, so its wire delays are in its cell column.")
    print()

    for label, paths in (("global route", grt), ("final", final)):
        worst = next(path for (what, _), path in paths.items() if what == "worst")
        print(f"==== Worst path, {label}: slack {worst['slack']:+.3f} ns")
        for line in cut(worst):
            print(line)
        print()

    ends = sorted({end for _, end in grt} & {end for _, end in final})
    if not ends:
        print("slack_compare: no endpoint is reported on both sides", file=sys.stderr)
        return 1
    for end in ends:
        before = next(path for (_, key), path in grt.items() if key == end)
        after = next(path for (_, key), path in final.items() if key == end)
        columns = [("global route", parts(before, period)), ("final", parts(after, period))]
        if end in signoff:
            columns.append(("sign-off", parts(signoff[end], period)))
        print(f"==== Endpoint {end}")
        print(f"     start, global route: {before['start']}")
        print(f"     start, final:        {after['start']}")
        if end in signoff:
            print(f"     start, sign-off:     {signoff[end]['start']}")
        print(f"{'part (ns)':32}" + "".join(f"{name:>14}" for name, _ in columns) + f"{'final - grt':>14}")
        for key in columns[0][1]:
            values = [table[key] for _, table in columns]
            print(f"{key:32}" + "".join(f"{value:14.3f}" for value in values)
                  + f"{values[1] - values[0]:+14.3f}")
        changed = []
        cells_before = {row["pin"]: row for row in before["data"]}
        for row in after["data"]:
            old = cells_before.get(row["pin"])
            if old is None:
                changed.append(f"     {row['pin']} ({row['cell']}) only in final, {row['delay']:.3f}")
            elif abs(row["delay"] - old["delay"]) >= 0.02 or row["cell"] != old["cell"]:
                changed.append(f"     {row['pin']}: {old['cell']} {old['delay']:.3f} -> {row['cell']} {row['delay']:.3f}")
        for pin in cells_before.keys() - {row["pin"] for row in after["data"]}:
            changed.append(f"     {pin} only at the global route, {cells_before[pin]['delay']:.3f}")
        print("     data path steps changed by 20 ps or more, or resized:" if changed else
              "     no data path step changed by 20 ps or more")
        for line in changed:
            print(line)
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
