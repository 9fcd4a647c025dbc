#!/usr/bin/env python3
# ----------------------------------------------------------------
# release_compare.py: every sign-off figure of two runs, side by side
# ----------------------------------------------------------------
# Usage: release_compare.py BEFORE AFTER BEFORE_NAME AFTER_NAME > TABLE
#
# BEFORE and AFTER are sign-off excerpts that scripts/signoff_excerpt.py
# wrote (their "figures:" line), or the report.json files that the runs
# left. Writes a reStructuredText table with one row for each figure of
# either run: both values, the change, and a reading of the change where
# the figure has a direction (a slack is better higher, a power, area,
# length, skew, arrival, drop or count of changes better lower); figures
# that describe rather than judge the design (outline, netlist counts,
# period, constraint counts, metal per layer, run times) are shown
# without a reading. A run without figures ends the script with exit 1.
# The rows read "worse" are listed again after the table.

import json
import re
import sys

HIGHER = (r"slack", r"_percent$", r"^bench_lane_samples_per_cycle$", r"^bench_min_lane_samples_per_cycle$",
          r"^bench_max_lane_samples_per_cycle$")
LOWER = (r"_power_mw$", r"^power_mw$", r"^workload_energy_nj$", r"^cell_area_um2$", r"^wire_length_um$",
         r"^ir_drop_", r"violations$", r"^clock_skew_ns$", r"^port_skew_ns$", r"^clock_slew_ps$",
         r"^clock_latency_ns$", r"^clock_arrival_", r"^cells_(added|removed|resized|moved)$", r"^nets_rerouted$",
         r"^placed_cells$", r"^vias$", r"^wire_capacitance_", r"^utilisation_pct$")
NEUTRAL = (r"^wire_length_(li1|met[0-9])_um$", r"_s$", r"^macro_power_mw$", r"^pad_power_mw$")


def read_figures(path):
    """Figures of an excerpt's "figures:" line or of a report.json."""
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".json"):
        report = json.loads(text)
        figures = {name: float(value) for name, value in report.get("figures", {}).items()
                   if isinstance(value, (int, float)) and not isinstance(value, bool)}
    else:
        lines = [line for line in text.splitlines() if line.startswith("figures: ")]
        if len(lines) != 1:
            raise ValueError(f"{path}: {len(lines)} figures lines, not one")
        figures = {}
        for field in lines[0][len("figures: "):].split():
            name, sep, value = field.partition("=")
            if not sep:
                raise ValueError(f"{path}: unread figure field '{field}'")
            figures[name] = float(value)
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def direction(name):
    """+1 where higher is better, -1 where lower is, 0 for no reading."""
    if any(re.search(pattern, name) for pattern in NEUTRAL):
        return 0
    if any(re.search(pattern, name) for pattern in HIGHER):
        return 1
    if any(re.search(pattern, name) for pattern in LOWER):
        return -1
    return 0


def show(value):
    if value is None:
        return "--"
    if value == int(value) and abs(value) < 1e12:
        return f"{int(value):,}"
    if abs(value) >= 1000:
        return f"{value:,.1f}"
    return f"{value:.4g}"


def main():
    if len(sys.argv) != 5:
        print("usage: release_compare.py BEFORE AFTER BEFORE_NAME AFTER_NAME", file=sys.stderr)
        return 2
    try:
        before = read_figures(sys.argv[1])
        after = read_figures(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"release_compare: {error}", file=sys.stderr)
        return 1
    names = list(before) + [name for name in after if name not in before]
    rows = []
    worse = []
    for name in names:
        old, new = before.get(name), after.get(name)
        change, reading = "--", ""
        if old is not None and new is not None:
            delta = new - old
            change = "0" if delta == 0 else (f"{delta:+,.1f}" if abs(delta) >= 1000 else f"{delta:+.4g}")
            sign = direction(name)
            if sign and delta:
                reading = "better" if sign * delta > 0 else "worse"
            elif sign:
                reading = "same"
        else:
            reading = "only one run"
        rows.append((f"``{name}``", show(old), show(new), change, reading))
        if reading == "worse":
            worse.append(name)
    header = ("Figure", sys.argv[3], sys.argv[4], "Change", "Reading")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"Written by scripts/release_compare.py from {sys.argv[1]} and {sys.argv[2]}.")
    print()
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    print(f"Read worse: {', '.join(worse) if worse else 'none'}.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
