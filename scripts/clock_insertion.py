#!/usr/bin/env python3
# ----------------------------------------------------------------
# clock_insertion.py: clock insertion delay at each corner, sign-off run
# ----------------------------------------------------------------
# Usage: clock_insertion.py RUN_FOLDER --output EXCERPT [--max-median NS]

import argparse
import os
import statistics
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODE = "func"
CLOCKS = ["clk", "cfg_clk"]

# Clock and corner that --max-median bounds
LIMIT_CLOCK = "clk"
LIMIT_CORNER = "ss_100C_1v60"

# Port registers: clock, side of the path that the port is on, port prefixes
GROUPS = [
    ("in_ capture",       "clk",     "start", ("in_",)),
    ("out_ launch",       "clk",     "end",   ("out_",)),
    ("profile_ capture",  "clk",     "start", ("profile_",)),
    ("profile_ launch",   "clk",     "end",   ("profile_",)),
    ("cfg_ capture",      "cfg_clk", "start", ("cfg_",)),
    ("cfg_ launch",       "cfg_clk", "end",   ("cfg_",)),
]


class Failure(Exception):
    pass


def read_corner(run, corner):
    path = os.path.join(run, "timing", MODE, corner, "sta.tsv")
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    sinks = {}
    references = {}
    ports = {}
    slacks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "sink":
                    if len(fields) != 4:
                        raise ValueError
                    sinks[fields[2]] = (fields[1], float(fields[3]))
                elif fields[0] == "reference":
                    if len(fields) != 4:
                        raise ValueError
                    references[fields[1]] = (fields[2], float(fields[3]))
                elif fields[0] == "port":
                    ports[fields[1]] = fields[2]
                elif fields[0] == "slack":
                    if len(fields) != 7:
                        raise ValueError
                    float(fields[4])
                    slacks.append((fields[5], fields[6]))
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: cannot read the {fields[0]} row")
    for clock in CLOCKS:
        if clock not in references:
            raise Failure(f"{path}: no reference row of {clock}")
        if not any(sink_clock == clock for sink_clock, _ in sinks.values()):
            raise Failure(f"{path}: no sink row of {clock}")
    if not slacks or not ports:
        raise Failure(f"{path}: no slack or port rows")
    return {"path": path, "sinks": sinks, "references": references, "ports": ports, "slacks": slacks}


def clock_pin(pin):
    return pin.rsplit("/", 1)[0] + "/CLK"


def port_registers(facts, clock, side, prefixes):
    # Registers on slack rows whose start (capture) or end (launch) is one of the ports
    found = {}
    for end, start in facts["slacks"]:
        port, register = (start, end) if side == "start" else (end, start)
        if port not in facts["ports"] or not port.startswith(prefixes) or register in facts["ports"]:
            continue
        sink = facts["sinks"].get(clock_pin(register))
        if sink and sink[0] == clock:
            found[clock_pin(register)] = sink[1]
    return found


def summarize(run):
    table = []
    for corner in CORNERS:
        facts = read_corner(run, corner)
        for clock in CLOCKS:
            latencies = sorted(value for sink_clock, value in facts["sinks"].values() if sink_clock == clock)
            groups = {}
            for name, group_clock, side, prefixes in GROUPS:
                if group_clock != clock:
                    continue
                found = port_registers(facts, clock, side, prefixes)
                if not found:
                    raise Failure(f"{facts['path']}: no {name} register of {clock}")
                groups[name] = (len(found), min(found.values()), max(found.values()))
            table.append({"corner": corner, "clock": clock, "sinks": len(latencies),
                          "minimum": latencies[0], "median": statistics.median(latencies),
                          "maximum": latencies[-1], "reference": facts["references"][clock][1],
                          "reference_pin": facts["references"][clock][0], "groups": groups})
    return table


def rst_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{item:{width}}" for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{item:{width}}" for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay at each corner from a sign-off run")
    parser.add_argument("run")
    parser.add_argument("--output", required=True)
    parser.add_argument("--max-median", type=float, metavar="NS",
                        help=f"fail where the median insertion of {LIMIT_CLOCK} at {LIMIT_CORNER} is over NS")
    arguments = parser.parse_args()

    try:
        if not os.path.isdir(arguments.run):
            raise Failure(f"missing run folder {arguments.run}")
        table = summarize(arguments.run)
    except Failure as failure:
        print(f"clock_insertion: FAIL {failure}")
        return 1

    lines = [f"Written by scripts/clock_insertion.py from {os.path.relpath(arguments.run)} ({MODE} mode).",
             "Insertion delay is the clock arrival at each register's clock pin from the clock port, midway between",
             "early and late, over the sink rows of sta.tsv (flops; SRAMs and clock gates are no sinks there).",
             "Reference is the latency of the register that the constraints use as -reference_pin. Port registers",
             "are those on the slack rows whose start (capture) or end (launch) is the port; figures in ns.",
             ""]

    # Text table
    lines.append(f"{'corner':14} {'clock':8} {'sinks':>6} {'min':>6} {'median':>6} {'max':>6} {'ref':>6}  reference pin")
    for row in table:
        lines.append(f"{row['corner']:14} {row['clock']:8} {row['sinks']:6d} {row['minimum']:6.3f} {row['median']:6.3f} "
                     f"{row['maximum']:6.3f} {row['reference']:6.3f}  {row['reference_pin']}")
    lines.append("")
    lines.append(f"{'corner':14} {'clock':8} {'port registers':18} {'count':>5} {'min':>6} {'max':>6} "
                 f"{'min-ref':>7} {'max-ref':>7}")
    for row in table:
        for name, (count, low, high) in row["groups"].items():
            lines.append(f"{row['corner']:14} {row['clock']:8} {name:18} {count:5d} {low:6.3f} {high:6.3f} "
                         f"{low - row['reference']:+7.3f} {high - row['reference']:+7.3f}")
    lines.append("")

    # Fragment for the integration notes
    lines.append("RST fragment:")
    lines.append("")
    header = ["Corner", "Clock", "Sinks", "Insertion min", "Median", "Max", "Reference latency"]
    rows = [[f"``{row['corner']}``", f"``{row['clock']}``", f"{row['sinks']:,}", f"{row['minimum']:.3f} ns",
             f"{row['median']:.3f} ns", f"{row['maximum']:.3f} ns", f"{row['reference']:.3f} ns"] for row in table]
    lines += rst_table(header, rows)
    lines.append("")
    header = ["Corner", "Port registers", "Clock", "Registers", "Latency", "Against reference"]
    rows = []
    for row in table:
        for name, (count, low, high) in row["groups"].items():
            rows.append([f"``{row['corner']}``", f"``{name.split()[0]}`` {name.split()[1]}", f"``{row['clock']}``",
                         str(count), f"{low:.3f} to {high:.3f} ns",
                         f"{low - row['reference']:+.3f} to {high - row['reference']:+.3f} ns"])
    lines += rst_table(header, rows)
    lines.append("")

    # Median insertion against its bound
    verdict = "PASS"
    if arguments.max_median is not None:
        row = next(row for row in table if row["corner"] == LIMIT_CORNER and row["clock"] == LIMIT_CLOCK)
        over = row["median"] > arguments.max_median
        verdict = "FAIL" if over else "PASS"
        lines.append(f"clock_insertion: {verdict} median {LIMIT_CLOCK} insertion at {LIMIT_CORNER} "
                     f"{row['median']:.3f} ns ({row['sinks']} registers), "
                     f"{'above' if over else 'within'} the {arguments.max_median:.3f} ns bound")
    else:
        lines.append(f"clock_insertion: PASS {len(CORNERS)} corners, {len(CLOCKS)} clocks")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1] + f", {len(lines)} lines in {arguments.output}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
