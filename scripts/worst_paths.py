#!/usr/bin/env python3
# ----------------------------------------------------------------
# worst_paths.py: worst timing path of each kind, sign-off run
# ----------------------------------------------------------------
# Usage: worst_paths.py RUN_FOLDER --def DEF --lef LEF... --cell-libs DIR
#            --sram-lib LIB --tool OPENROAD_EXE --work DIR --output EXCERPT

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

SETUP_CORNER = "ss_100C_1v60"
HOLD_CORNER = "ff_n40C_1v95"
MODE = "func"

# Lines of a data path below these delays are summed, not listed
SETUP_THRESHOLD = 0.30
HOLD_THRESHOLD = 0.10
HOLD_WORST = 5
PRINT_MARGIN = 0.25
TOLERANCE = 0.001

# ================================================================
# Kinds of path
# ================================================================

# key, title, always printed in full at setup
KINDS = [
    ("sram_write",        "SRAM write port (din0, addr0, csb0)",        True),
    ("detector",          "detector registers",                        True),
    ("predictor",         "predictor registers",                       True),
    ("aligner",           "aligner registers",                         True),
    ("in_ports",          "in_ ports to registers",                    True),
    ("out_ports",         "registers to out_ ports",                   True),
    ("profile_in",        "profile_ready to registers",                True),
    ("profile_out",       "registers to profile_ outputs",             True),
    ("cfg_clk_to_clk",    "crossing cfg_clk to clk",                   True),
    ("clk_to_cfg_clk",    "crossing clk to cfg_clk",                   True),
    ("accumulator",       "accumulator registers",                     False),
    ("sram_read",         "SRAM read data (dout1) to registers",       False),
    ("sram_read_address", "SRAM read port (addr1, csb1)",              False),
    ("lane_registers",    "lane's own and staging registers",          False),
    ("sample_feed",       "feed stages",                               False),
    ("coefficient_table", "coefficient table",                         False),
    ("register_bus",      "register bus (clk side)",                   False),
    ("config_port",       "register port (cfg_clk side)",              False),
    ("flush_sequencer",   "flush sequencer",                           False),
    ("profile_output",    "profile output, inside",                    False),
    ("cfg_ports",         "cfg_ ports",                                False),
    ("reset",             "reset release and reset ports",             False),
    ("scan_ports",        "scan ports",                                False),
]
TITLES = {key: title for key, title, _ in KINDS}

# Kinds that the constraints leave without a check of one side
NO_SETUP = {"scan_ports"}
NO_HOLD = {"cfg_clk_to_clk", "clk_to_cfg_clk"}

# Kinds that start or end at ports, with the ports' direction and pattern.
# The run's slack table holds each endpoint's worst path only, so a port
# whose paths all end where another start is worse has no row there (hold
# from profile_ready in revision B of release 1.1's layout). Such a kind
# is timed from or to its ports on the database instead, and the run's
# row at the path's end must be no higher than the path, as the worst of
# all paths that end there.
PORT_KINDS = {"in_ports": ("input", "in_*"), "profile_in": ("input", "profile_*"),
              "out_ports": ("output", "out_*"), "profile_out": ("output", "profile_*")}

LANE_UNITS = {"u_detector": "detector", "u_predictor": "predictor", "u_aligner": "aligner",
              "u_accumulator": "accumulator"}
TOP_UNITS = {"u_sample_feed": "sample_feed", "u_coefficient_table": "coefficient_table",
             "u_register_bus": "register_bus", "u_config_port": "config_port",
             "u_flush_sequencer": "flush_sequencer", "u_profile_output": "profile_output",
             "u_reset_sync": "reset", "u_cfg_reset_sync": "reset", "u_reset_port_sync": "reset",
             "u_cfg_reset_sample_sync": "reset"}


class Failure(Exception):
    pass


# ================================================================
# Sign-off facts
# ================================================================

class Facts:
    def __init__(self, path):
        self.path = path
        self.slacks = []
        self.sinks = {}
        self.macro_pins = set()
        self.ports = {}
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    self.take(fields)
                except (ValueError, IndexError):
                    raise Failure(f"{path}:{number}: cannot read the {fields[0]} row")
        if not self.slacks or not self.sinks or not self.ports:
            raise Failure(f"{path}: no slack, sink or port rows")

    def take(self, fields):
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise ValueError
            self.slacks.append({"side": fields[1], "role": fields[2], "is_port": fields[3] == "1",
                                "slack": float(fields[4]), "end": fields[5], "start": fields[6]})
        elif kind == "sink":
            if len(fields) != 4:
                raise ValueError
            float(fields[3])
            self.sinks[instance_of(fields[2])] = fields[1]
        elif kind == "macro_pin":
            self.macro_pins.add(fields[1])
        elif kind == "port":
            if fields[2] not in ("input", "output", "inout"):
                raise ValueError
            self.ports[fields[1]] = fields[2]


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def classify(row, facts):
    start, end = row["start"], row["end"]
    if row["role"] in ("recovery", "removal"):
        return "reset"

    if start in facts.ports:
        for prefix, kind in (("in_", "in_ports"), ("profile_", "profile_in"), ("cfg_", "cfg_ports"),
                             ("scan_", "scan_ports"), ("rst_n", "reset")):
            if start.startswith(prefix):
                return kind
        return None
    if end in facts.ports:
        for prefix, kind in (("out_", "out_ports"), ("profile_", "profile_out"), ("cfg_", "cfg_ports"),
                             ("scan_", "scan_ports")):
            if end.startswith(prefix):
                return kind
        return None

    start_clock = facts.sinks.get(instance_of(start))
    end_clock = facts.sinks.get(instance_of(end))
    if start_clock and end_clock and start_clock != end_clock:
        return f"{start_clock}_to_{end_clock}" if f"{start_clock}_to_{end_clock}" in TITLES else None

    if start in facts.macro_pins:
        return "sram_read"
    if end in facts.macro_pins:
        pin = end.rsplit("/", 1)[1]
        if re.match(r"(din0|addr0|wmask0|csb0|web0)\b", pin):
            return "sram_write"
        if re.match(r"(addr1|csb1)\b", pin):
            return "sram_read_address"
        return None

    lane = re.match(r"lane_column\[\d+\]\.u_beam_lane\.(\w+)", end)
    if lane:
        return LANE_UNITS.get(lane.group(1), "lane_registers")
    top = re.match(r"(u_\w+)[./]", end)
    if top:
        return TOP_UNITS.get(top.group(1))
    return None


def worst_by_kind(facts, side):
    worst = {}
    unclassified = []
    for row in facts.slacks:
        if row["side"] != side:
            continue
        kind = classify(row, facts)
        if kind is None:
            unclassified.append(row["end"])
            continue
        row["kind"] = kind
        if kind not in worst or row["slack"] < worst[kind]["slack"]:
            worst[kind] = row
    if unclassified:
        raise Failure(f"{facts.path}: {len(unclassified)} {side} endpoints fit no kind, first {unclassified[0]}")
    return worst


# ================================================================
# Inputs of the database session
# ================================================================

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_inputs(arguments):
    report = os.path.join(arguments.run, "report.json")
    for path in [report, arguments.def_file, arguments.sram_lib] + arguments.lef:
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})

    # The layout and the SRAM abstract must be the ones that the run read
    signed = {name: value for name, value in inputs.items() if name.endswith("final.def")}
    if sha256(arguments.def_file) not in signed.values():
        raise Failure(f"{arguments.def_file} is not the DEF that {report} names ({', '.join(signed) or 'none'})")
    for lef in arguments.lef:
        named = [value for name, value in inputs.items() if os.path.basename(name) == os.path.basename(lef)]
        if named and sha256(lef) not in named:
            raise Failure(f"{lef} is not the LEF of that name that {report} names")


def corner_files(arguments, corner):
    timing = os.path.join(arguments.run, "timing", MODE, corner)
    files = {
        "facts": os.path.join(timing, "sta.tsv"),
        "sdc": os.path.join(timing, "effective.sdc"),
        "spef": os.path.join(arguments.run, "parasitics", f"{corner}.spef"),
        "libs": [os.path.join(arguments.cell_libs, f"sky130_fd_sc_hd__{corner}.lib"), arguments.sram_lib],
    }
    for path in [files["facts"], files["sdc"], files["spef"]] + files["libs"]:
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")

    # Same Liberty files as the sign-off session of this corner
    script = os.path.join(timing, "sta.tcl")
    if not os.path.isfile(script):
        raise Failure(f"missing {script}")
    with open(script) as handle:
        found = re.search(r"^set ::so::libs \[list (.*)\]$", handle.read(), re.M)
    if not found:
        raise Failure(f"{script}: no Liberty list")
    signed = sorted(os.path.realpath(path) for path in re.findall(r'"([^"]+)"', found.group(1)))
    if signed != sorted(os.path.realpath(path) for path in files["libs"]):
        raise Failure(f"{script} read {' '.join(signed)}, not {' '.join(files['libs'])}")
    return files


def run_session(arguments, corner, files, requests):
    os.makedirs(arguments.work, exist_ok=True)
    endpoint_file = os.path.join(arguments.work, f"endpoints_{corner}.txt")
    with open(endpoint_file, "w") as handle:
        for side, end, is_port in requests:
            handle.write(f"{side}\t{end}\t{int(is_port)}\n")
    environment = dict(os.environ, LEF_FILES=" ".join(arguments.lef), LIB_FILES=" ".join(files["libs"]),
                       DEF_FILE=arguments.def_file, SDC_FILE=files["sdc"], SPEF_FILE=files["spef"],
                       ENDPOINT_FILE=endpoint_file)
    log = os.path.join(arguments.work, f"paths_{corner}.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "worst_paths.tcl")
    with open(log, "w") as handle:
        status = subprocess.call([arguments.tool, "-exit", "-no_init", "-threads", str(arguments.threads), script],
                                 stdout=handle, stderr=subprocess.STDOUT, env=environment)
    with open(log) as handle:
        text = handle.read()
    if status != 0 or "paths: done" not in text:
        raise Failure(f"the timing session of {corner} failed (exit {status}), see {log}")
    unknown = re.findall(r"^path unknown \S+ (.*)$", text, re.M)
    if unknown:
        raise Failure(f"{corner}: the database has no pin {unknown[0]}")
    return parse_paths(text, corner)


# ================================================================
# Reports of the database session
# ================================================================

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def parse_table_line(line):
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(tokens.pop(0))
    edge = tokens.pop(0) if tokens and tokens[0] in ("^", "v") else ""
    text = " ".join(tokens)
    if not text:
        raise ValueError
    entry = {"edge": edge, "text": text}
    if len(numbers) == 1:
        entry.update(time=float(numbers[0]))
    elif len(numbers) >= 2:
        entry.update(delay=float(numbers[-2]), time=float(numbers[-1]))
        if len(numbers) == 5:
            entry["fanout"] = int(numbers[0])
    else:
        raise ValueError
    pin = re.match(r"^(\S+) \((\S+)\)$", text)
    if pin and edge and "delay" in entry:
        entry["pin"], entry["cell"] = pin.group(1), pin.group(2)
    return entry


def parse_paths(text, corner):
    paths = {}
    for block in re.finditer(r"^path begin (\S+) (.*?)\n(.*?)^path end$", text, re.M | re.S):
        side, end, body = block.group(1), block.group(2), block.group(3)
        where = f"{corner} {side} path to {end}"
        header = re.search(r"Startpoint: (\S+)(.*?)Endpoint: (\S+)(.*?)Path Group", body, re.S)
        if not header:
            raise Failure(f"{where}: no start or end point in the report")
        clocks = [re.search(r"clocked by (\S+?)\)", part) or re.search(r"clock (\S+?)\)", part)
                  for part in (header.group(2), header.group(4))]
        lines = body.split("\n")
        rows = [index for index, line in enumerate(lines) if line.startswith("-----")]
        if len(rows) < 3:
            raise Failure(f"{where}: no path table")
        entries = []
        for line in lines[rows[0] + 1:rows[1]]:
            if not line.strip():
                continue
            try:
                entries.append(parse_table_line(line))
            except ValueError:
                raise Failure(f"{where}: cannot read the line '{line.strip()}'")
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", body, re.M)
        if not slack:
            raise Failure(f"{where}: no slack line")
        path = {"side": side, "start": header.group(1), "end": header.group(3),
                "start_clock": clocks[0].group(1) if clocks[0] else "",
                "end_clock": clocks[1].group(1) if clocks[1] else "",
                "slack": float(slack.group(1)), "entries": entries, "where": where}
        split_sections(path)
        paths[(side, end)] = path
    return paths


def split_sections(path):
    entries = path["entries"]
    labels = [entry["text"] for entry in entries]
    try:
        arrival = labels.index("data arrival time")
        required = labels.index("data required time", arrival)
    except ValueError:
        raise Failure(f"{path['where']}: no arrival or required time")
    launch, capture = entries[:arrival], entries[arrival + 1:required]
    path["arrival"] = entries[arrival]["time"]
    path["required"] = entries[required]["time"]

    # Launch: clock network up to the start point's clock pin, or up to the input delay
    edge = next((entry for entry in launch if re.match(r"clock \S+ \((rise|fall) edge\)", entry["text"])), None)
    edge_time = edge["time"] if edge else 0.0
    start = None
    for index, entry in enumerate(launch):
        if entry["text"].endswith("input external delay") or entry["text"] == "input external delay":
            start = index
            break
        if entry.get("pin") and instance_of(entry["pin"]) == path["start"]:
            start = index + 1
            break
    if start is None:
        raise Failure(f"{path['where']}: start point {path['start']} not found in the path")
    clock_pins = [entry for entry in launch[:start] if entry.get("pin")]
    path["launch"] = {"counted": edge is not None, "edge": edge_time,
                      "latency": (launch[start - 1]["time"] - edge_time) if start else 0.0,
                      "pins": clock_pins}
    path["data"] = launch[start:]

    # Capture: clock network, then the adjustments up to the required time
    edge = next((entry for entry in capture if re.match(r"clock \S+ \((rise|fall) edge\)", entry["text"])), None)
    edge_time = edge["time"] if edge else 0.0
    pins = [index for index, entry in enumerate(capture) if entry.get("pin")]
    last = pins[-1] if pins else -1
    path["capture"] = {"counted": edge is not None, "edge": edge_time,
                       "latency": capture[last]["time"] - edge_time if pins else 0.0,
                       "pins": [capture[index] for index in pins],
                       "terms": [entry for entry in capture[last + 1:]
                                 if "delay" in entry and not entry["text"].startswith("clock source latency")]}


# ================================================================
# Excerpt
# ================================================================

TERMS = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "CRPR",
         "library setup time": "setup", "library hold time": "hold", "library recovery time": "recovery",
         "library removal time": "removal", "output external delay": "output delay"}


def short_cell(cell):
    return cell.replace("sky130_fd_sc_hd__", "").replace("sky130_sram_2kbyte_1rw1r_32x512_8", "sram")


def clock_text(section):
    if not section["counted"]:
        return "clock latency not counted (path delay exception)"
    cells = [entry for entry in section["pins"] if entry["cell"] not in ("in", "out")][:-1]
    gated = len([entry for entry in cells if "sdlclkp" in entry["cell"]])
    return f"clock {section['latency']:.3f} ns through {len(cells)} cells" + (
        ", one a clock gate" if gated == 1 else f", {gated} of them clock gates" if gated else "")


def cut_line(count, delay, threshold):
    return f"    {delay:7.3f}          {count} line{'s' if count > 1 else ''} under {threshold:.2f} ns"


def path_lines(path, threshold):
    lines = []
    cut_count, cut_delay = 0, 0.0
    data = path["data"]
    for index, entry in enumerate(data):
        last = index == len(data) - 1
        if "delay" not in entry:
            continue
        keep = last or index == 0 or entry["delay"] >= threshold or not entry.get("pin")
        if not keep:
            cut_count += 1
            cut_delay += entry["delay"]
            continue
        if cut_count:
            lines.append(cut_line(cut_count, cut_delay, threshold))
            cut_count, cut_delay = 0, 0.0
        if entry.get("pin"):
            fanout = f" fo {entry['fanout']}" if entry.get("fanout", 1) > 1 else ""
            lines.append(f"    {entry['delay']:7.3f} {entry['time']:8.3f} {entry['edge']} {entry['pin']} "
                         f"({short_cell(entry['cell'])}){fanout}")
        else:
            lines.append(f"    {entry['delay']:7.3f} {entry['time']:8.3f} {entry['text']}")
    if cut_count:
        lines.append(cut_line(cut_count, cut_delay, threshold))
    capture = path["capture"]
    terms = "".join(f" {'-' if term['delay'] < 0 else '+'} {TERMS.get(term['text'], term['text'])} {abs(term['delay']):.3f}"
                    for term in capture["terms"])
    lines.append(f"    required {path['required']:.3f} = edge {capture['edge']:.3f} + clock {capture['latency']:.3f}"
                 f"{terms}; arrival {path['arrival']:.3f}")
    return lines


def describe(path, row, kind):
    name = TITLES.get(kind, kind)
    check = "setup" if path["side"] == "max" else "hold"
    if "table" in row:
        figure = (f"no row in the run's table; its worst at this end {row['table']['slack']:+.6f}, "
                  f"from {row['table']['start']}")
    else:
        figure = f"sign-off {row['slack']:+.6f}, {row['role']}"
    lines = [f"-- {name} ({kind}), {check} slack {path['slack']:+.4f} ns ({figure})",
             f"    start {path['start']} ({path['start_clock'] or 'no clock'}), {clock_text(path['launch'])}",
             f"    end   {row['end']} ({path['end_clock'] or 'no clock'}), {clock_text(path['capture'])}"]
    if instance_of(row["start"]) != path["start"] and row["start"] != path["start"]:
        lines.append(f"    sign-off names start {row['start']} at the same slack")
    return lines


def verify(path, row, kind):
    if path is None:
        raise Failure(f"no database path to {row['end']}")
    if abs(path["slack"] - row["slack"]) > TOLERANCE:
        raise Failure(f"{kind} {row['side']} slack at {row['end']}: database {path['slack']:+.4f} ns, "
                      f"sign-off {row['slack']:+.6f} ns")
    crossing = kind in ("cfg_clk_to_clk", "clk_to_cfg_clk")
    if kind != "reset" and path["start_clock"] and path["end_clock"] and \
            crossing != (path["start_clock"] != path["end_clock"]):
        raise Failure(f"{kind} path to {row['end']} runs from {path['start_clock']} to {path['end_clock']}")


def summary_lines(worst, side, printed):
    lines = [f"{'kind':18} {'slack (ns)':>10}  end point, and start point where no path follows"]
    for key, title, _ in KINDS:
        row = worst.get(key)
        if row is None:
            lines.append(f"{key:18} {'--':>10}  no {'setup' if side == 'max' else 'hold'} check (constraints)")
            continue
        lines.append(f"{key:18} {row['slack']:+10.4f}  {row['end']}")
        if row["end"] not in printed:
            lines.append(f"{'':18} {'':10}  from {row['start']}")
    return lines


def corner_worst(arguments, corner, side):
    """The run's files of one corner, their facts and the worst row of each kind."""
    files = corner_files(arguments, corner)
    facts = Facts(files["facts"])
    worst = worst_by_kind(facts, side)
    check, unchecked = ("setup", NO_SETUP) if side == "max" else ("hold", NO_HOLD)
    missing = [key for key, _, _ in KINDS if key not in worst and key not in unchecked]
    absent = [key for key in missing if key in PORT_KINDS]
    missing = [key for key in missing if key not in PORT_KINDS]
    if missing:
        raise Failure(f"{files['facts']}: no {check} endpoint of kind {', '.join(missing)}")
    return files, facts, worst, absent


def port_request(side, kind):
    direction, pattern = PORT_KINDS[kind]
    return (side, f"{direction}:{pattern}", 2)


def absent_rows(paths, kinds, facts, side):
    """Rows of the port kinds timed from or to their ports, checked first;
    each path is also kept under ("absent", kind) for the excerpt."""
    rows = {}
    for kind in kinds:
        request = port_request(side, kind)
        rows[kind] = verify_absent(paths.get(request[:2]), kind, facts, side)
        paths[("absent", kind)] = paths[request[:2]]
    return rows


def verify_absent(path, kind, facts, side):
    """A port kind with no row in the run's table, timed on the database."""
    if path is None:
        raise Failure(f"no database path of kind {kind}")
    pins = [entry["pin"] for entry in path["data"] if entry.get("pin")]
    if not pins:
        raise Failure(f"{path['where']}: no data pin")
    end = pins[-1]
    rows = [row for row in facts.slacks if row["side"] == side and row["end"] == end]
    if len(rows) != 1:
        raise Failure(f"{kind}: the run has {len(rows)} {side} rows at {end}, where the database's path ends")
    if rows[0]["slack"] > path["slack"] + TOLERANCE:
        raise Failure(f"{kind} {side} path to {end}: database {path['slack']:+.4f} ns, but the run's worst "
                      f"there is {rows[0]['slack']:+.6f} ns")
    return {"side": side, "role": rows[0]["role"], "is_port": rows[0]["is_port"], "slack": path["slack"],
            "end": end, "start": path["start"], "kind": kind, "table": rows[0]}


def main():
    parser = argparse.ArgumentParser(description="Worst timing path of each kind from a sign-off run")
    parser.add_argument("run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-libs", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--tool", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    try:
        if not os.path.isdir(arguments.run):
            raise Failure(f"missing run folder {arguments.run}")
        check_inputs(arguments)

        # Setup at the slow corner
        setup_files, setup_facts, setup_worst, setup_absent = corner_worst(arguments, SETUP_CORNER, "max")
        requests = [("max", row["end"], row["is_port"]) for row in setup_worst.values()]
        requests += [port_request("max", key) for key in setup_absent]
        setup_paths = run_session(arguments, SETUP_CORNER, setup_files, requests)
        setup_extra = absent_rows(setup_paths, setup_absent, setup_facts, "max")
        for key, row in setup_worst.items():
            verify(setup_paths.get(("max", row["end"])), row, key)
        setup_worst.update(setup_extra)
        overall = min(row["slack"] for row in setup_worst.values())
        printed = [key for key, _, full in KINDS if key in setup_worst and
                   (full or setup_worst[key]["slack"] <= overall + PRINT_MARGIN)]

        # Hold at the fast corner
        hold_files, hold_facts, hold_worst, hold_absent = corner_worst(arguments, HOLD_CORNER, "min")
        hold_rows = sorted((row for row in hold_facts.slacks if row["side"] == "min"), key=lambda row: row["slack"])
        hold_top = hold_rows[:HOLD_WORST]
        requests = {("min", row["end"], row["is_port"]) for row in list(hold_worst.values()) + hold_top}
        requests |= {port_request("min", key) for key in hold_absent}
        hold_paths = run_session(arguments, HOLD_CORNER, hold_files, sorted(requests))
        hold_extra = absent_rows(hold_paths, hold_absent, hold_facts, "min")
        for key, row in hold_worst.items():
            verify(hold_paths.get(("min", row["end"])), row, key)
        hold_worst.update(hold_extra)
        for row in hold_top:
            verify(hold_paths.get(("min", row["end"])), row, row["kind"])
    except Failure as failure:
        print(f"worst_paths: FAIL {failure}")
        return 1

    run_name = os.path.relpath(arguments.run)
    lines = [f"Written by scripts/worst_paths.py from {run_name} ({MODE} mode).",
             f"Paths timed again on {os.path.relpath(arguments.def_file)} with the run's SPEF and effective.sdc; "
             f"every slack below agrees with the run's sta.tsv within {TOLERANCE * 1000:.0f} ps.",
             "In each path the clock network is given as its latency from the clock edge (at the reference pin where",
             "a port delay counts from it), each data line's delay includes the wire before its pin, and data lines",
             "under the threshold are summed where they lie.",
             "",
             f"1 Setup at {SETUP_CORNER}, worst path of each kind",
             ""]
    lines += summary_lines(setup_worst, "max", {setup_worst[key]["end"] for key in printed})
    full = len([key for key, _, always in KINDS if always])
    lines += ["", f"Paths of the first {full} kinds and of any other within {PRINT_MARGIN} ns of the worst, "
              f"data lines under {SETUP_THRESHOLD:.2f} ns summed.", ""]
    for key in printed:
        row = setup_worst[key]
        path = setup_paths.get(("absent", key)) or setup_paths[("max", row["end"])]
        lines += describe(path, row, key) + path_lines(path, SETUP_THRESHOLD) + [""]

    lines += [f"2 Hold at {HOLD_CORNER}, worst path of each kind", ""]
    lines += summary_lines(hold_worst, "min", {row["end"] for row in hold_top})
    lines += ["", f"The {HOLD_WORST} worst hold paths of any kind, data lines under {HOLD_THRESHOLD:.2f} ns summed.", ""]
    for row in hold_top:
        path = hold_paths[("min", row["end"])]
        lines += describe(path, row, row["kind"]) + path_lines(path, HOLD_THRESHOLD) + [""]
    if hold_absent:
        lines += [f"Kinds with no hold row in the run's table, timed from or to their ports: "
                  f"{', '.join(hold_absent)}.", ""]
        for key in hold_absent:
            row = hold_worst[key]
            path = hold_paths[("absent", key)]
            lines += describe(path, row, key) + path_lines(path, HOLD_THRESHOLD) + [""]
    absent = len(setup_absent) + len(hold_absent)
    checked = len(setup_worst) + len(set((row["end"]) for row in list(hold_worst.values()) + hold_top)) - absent
    lines.append(f"worst_paths: PASS {checked} paths agree with the sign-off run"
                 + (f", and {absent} of port kinds that have no row there are no lower than its worst at their ends"
                    if absent else ""))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1] + f", {len(lines)} lines in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
