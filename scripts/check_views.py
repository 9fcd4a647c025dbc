#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_views.py: the hand-off views agree with each other
# ----------------------------------------------------------------
# Usage: check_views.py --sample-budgets IN OUT VIEWS_DIR DEF_FILE
#
# Reads the views that `make views` writes and checks that each exists and
# that they describe the same block: the netlist's ports (bit by bit) are
# the LEF's signal pins and each corner's Liberty pins, with the same
# directions; the LEF's size is the DEF's die; each Liberty file names its
# corner, counts time in ns and has the one cell fold_engine; each SPEF is
# of fold_engine with nets in it; each SDC creates both clocks and gives
# every in_ and out_ port the revision's input and output delay. Prints one
# line per check and "check_views: PASS" or "check_views: FAIL".

import re
import sys
from pathlib import Path

TOP = "fold_engine"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]

results = []


def verdict(name, ok, text):
    results.append(ok)
    print(f"check {name}: {'pass' if ok else 'FAIL'}, {text}")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def netlist_ports(path):
    """Port bits of the top module and their directions."""
    text = path.read_text()
    start = text.find(f"module {TOP} (")
    if start < 0:
        return None
    end = text.find("endmodule", start)
    ports = {}
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
    for match in pattern.finditer(text, start, end):
        direction, msb, lsb, name = match.groups()
        msb = None if msb is None else int(msb)
        lsb = None if lsb is None else int(lsb)
        for bit in bits(name, msb, lsb):
            ports[bit] = direction
    return ports


def lef_pins(path):
    """Signal pins of the macro, their directions, and the macro's size."""
    pins = {}
    size = None
    current = None
    use = None
    direction = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) > 1:
            current, use, direction = words[1], "SIGNAL", None
        elif current and words[0] == "USE":
            use = words[1]
        elif current and words[0] == "DIRECTION":
            direction = words[1].lower()
        elif current and words[0] == "END" and len(words) > 1 and words[1] == current:
            if use not in ("POWER", "GROUND"):
                pins[current] = direction
            current = None
    return pins, size


def liberty(path):
    """Library name, time unit, cells and the top cell's pin directions."""
    text = path.read_text()
    library = re.search(r"^\s*library\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)
    unit = re.search(r"time_unit\s*:\s*\"([^\"]+)\"", text)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)
    pins = {}
    pattern = re.compile(r"pin\s*\(\s*\"([^\"]+)\"\s*\)\s*\{\s*direction\s*:\s*(\w+)", re.S)
    for name, direction in pattern.findall(text):
        pins[name] = direction
    return (library.group(1) if library else None, unit.group(1) if unit else None, cells, pins)


def def_die(path):
    with open(path) as handle:
        units = None
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                x0, y0, x1, y1 = map(int, match.groups())
                return ((x1 - x0) / units, (y1 - y0) / units)
    return None


def main():
    if len(sys.argv) != 6 or sys.argv[1] != "--sample-budgets":
        print("usage: check_views.py --sample-budgets IN OUT VIEWS_DIR DEF_FILE")
        return 2
    budgets = {"set_input_delay": (float(sys.argv[2]), "in_"), "set_output_delay": (float(sys.argv[3]), "out_")}
    del sys.argv[1:4]
    views = Path(sys.argv[1])
    expected = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.pg.v"]
    expected += [f"{TOP}_{corner}.{ext}" for corner in CORNERS for ext in ("lib", "spef")]
    expected += [f"{TOP}_{mode}.sdc" for mode in MODES]
    missing = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    verdict("views_present", not missing, f"{len(expected) - len(missing)} of {len(expected)} views"
            + (f", missing or empty: {' '.join(missing)}" if missing else ""))
    if missing:
        print("check_views: FAIL")
        return 1

    ports = netlist_ports(views / f"{TOP}.v")
    verdict("netlist_ports", bool(ports), f"{len(ports or {})} port bits in module {TOP}")
    ports = ports or {}

    pins, size = lef_pins(views / f"{TOP}.lef")
    die = def_die(sys.argv[2])
    diff = sorted(set(ports) ^ set(pins))
    verdict("lef_pins", not diff, f"{len(pins)} signal pins"
            + (f", differ from the netlist: {' '.join(diff[:8])}" if diff else ", the netlist's ports"))
    wrong = sorted(name for name in set(ports) & set(pins) if pins[name] != ports[name])
    verdict("lef_directions", not wrong, f"{len(wrong)} pins with another direction than the netlist's"
            + (f": {' '.join(wrong[:8])}" if wrong else ""))
    same_size = size is not None and die is not None and all(abs(a - b) < 0.005 for a, b in zip(size, die))
    verdict("lef_size", same_size, f"LEF {size} um, DEF die {die} um")

    for corner in CORNERS:
        library, unit, cells, lib_pins = liberty(views / f"{TOP}_{corner}.lib")
        ok = library == f"{TOP}_{corner}" and unit == "1ns" and cells == [TOP]
        verdict(f"lib_{corner}", ok, f"library {library}, time unit {unit}, cells {' '.join(cells) or 'none'}")
        diff = sorted(set(ports) ^ set(lib_pins))
        wrong = sorted(name for name in set(ports) & set(lib_pins) if lib_pins[name] != ports[name])
        verdict(f"lib_{corner}_pins", not diff and not wrong, f"{len(lib_pins)} pins"
                + (f", differ from the netlist: {' '.join(diff[:8])}" if diff else "")
                + (f", other direction: {' '.join(wrong[:8])}" if wrong else ""))

    for corner in CORNERS:
        with open(views / f"{TOP}_{corner}.spef") as handle:
            head = handle.read(4096)
        design = re.search(r"^\*DESIGN\s+\"?([\w]+)\"?", head, re.M)
        nets = 0
        with open(views / f"{TOP}_{corner}.spef") as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    nets += 1
        ok = design is not None and design.group(1) == TOP and nets > 10000
        verdict(f"spef_{corner}", ok, f"design {design.group(1) if design else 'none'}, {nets} nets")

    for mode in MODES:
        text = (views / f"{TOP}_{mode}.sdc").read_text()
        clocks = re.findall(r"create_clock\s+-name\s+(\w+)", text)
        ok = sorted(clocks) == ["cfg_clk", "clk"]
        verdict(f"sdc_{mode}", ok, f"clocks {' '.join(clocks) or 'none'}")

        for command, (budget, prefix) in budgets.items():
            delays = re.findall(command + r"\s+([-0-9.]+)\s+.*-max.*\[get_ports \{(" + prefix + r"[^}]*)\}\]", text)
            wrong = sorted(port for value, port in delays if abs(float(value) - budget) > 1e-6)
            ports = {port for _, port in delays}
            ok = len(ports) >= 200 and not wrong
            verdict(f"sdc_{mode}_{prefix}", ok, f"{len(ports)} {prefix} ports with a -max delay, "
                    f"{len(wrong)} not at {budget} ns" + (f": {' '.join(wrong[:4])}" if wrong else ""))

    passed = all(results)
    print(f"check_views: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
