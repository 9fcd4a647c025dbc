#!/usr/bin/env python3
# ----------------------------------------------------------------
# congestion_classes.py: global-route overflow by place, layer and clock net
# ----------------------------------------------------------------
# Usage: congestion_classes.py --title TEXT --congestion RPT --geometry TXT
#            --guides TXT [--svg FILE] [--drc ITERATION=RPT ...] > EXCERPT
#        congestion_classes.py --congestion RPT --max-overflow TRACKS
#
# RPT is the router's congestion report, TXT the outlines and guides that
# scripts/congestion_geometry.tcl writes from the same database. Each
# overflowing gcell is put in the first class that holds it, in the order
# of CLASS_ORDER. The detailed router's reports of single iterations, if
# given, are put in the same classes. With --max-overflow the report's
# total alone is checked against the bound.

import argparse
import collections
import math
import os
import re
import sys

GCELL_REACH = 14.0
MOUTH_DEPTH = 100.0
MOUTH_WIDEN = 30.0
EDGE_DEPTH = 20.0

CLASS_ORDER = [
    "die edge, pin row",
    "outer strip",
    "gap between SRAMs",
    "west clearance",
    "east corridor",
    "gap mouth",
    "feed stage registers",
    "channel along an SRAM row",
    "channel middle",
]

LAYERS = {"H": ("met1", "met3"), "V": ("met2", "met4")}


class InputError(Exception):
    pass


# ================================================================
# Readers
# ================================================================

def read_report(name, with_usage):
    """Entries of a DRC-style report: kind, nets, box, layer, figures."""
    with open(name) as handle:
        text = handle.read()
    if with_usage and text.split("violation type:")[0].strip():
        raise InputError(f"{name}: text ahead of the first entry")
    entries = []
    for chunk in text.split("violation type:")[1:]:
        kind = chunk.split("\n", 1)[0].strip()
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", chunk)
        if not box:
            raise InputError(f"{name}: entry '{kind}' has no bbox line")
        entry = {"kind": kind, "nets": re.findall(r"net:(\S+)", chunk),
                 "box": tuple(float(value) for value in box.groups()[:4]), "layer": box.group(5)}
        if with_usage:
            figures = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", chunk)
            if not figures:
                raise InputError(f"{name}: entry at {entry['box']} has no capacity, usage and congestion")
            entry["capacity"], entry["usage"], entry["overflow"] = (int(value) for value in figures.groups())
            entry["direction"] = kind[0]
            if entry["direction"] not in LAYERS:
                raise InputError(f"{name}: unknown congestion type '{kind}'")
        entries.append(entry)
    return entries


def read_geometry(name):
    geometry = {"macros": {}, "stages": collections.defaultdict(list), "ndr": set(), "rules": {}, "pins": []}
    with open(name) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("die", "core"):
                geometry[fields[0]] = tuple(float(value) for value in fields[1:5])
            elif fields[0] == "macro":
                geometry["macros"][fields[1]] = tuple(float(value) for value in fields[2:6])
            elif fields[0] == "pin":
                geometry["pins"].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
            elif fields[0] == "stage":
                geometry["stages"][int(fields[1])].append((float(fields[2]), float(fields[3])))
            elif fields[0] == "ndr":
                geometry["ndr"].add(fields[1])
            elif fields[0] == "rule":
                width, spacing, default_width, pitch = (float(value) for value in fields[3:7])
                reach = width / 2 + spacing + default_width / 2
                geometry["rules"][fields[2]] = {"pitch": pitch, "tracks": 2 * math.ceil(reach / pitch) - 1,
                                               "width": width, "spacing": spacing}
            else:
                raise InputError(f"{name}: unknown line '{line.strip()}'")
    for key in ("die", "core"):
        if key not in geometry:
            raise InputError(f"{name}: no {key} line")
    if len(geometry["macros"]) != 12 or not geometry["ndr"] or not geometry["stages"]:
        raise InputError(f"{name}: {len(geometry['macros'])} macros, {len(geometry['ndr'])} rule nets, "
                         f"{len(geometry['stages'])} feed stages")
    return geometry


def read_guides(name, wanted):
    """Guide boxes of the wanted nets, by net."""
    guides = collections.defaultdict(list)
    net = None
    with open(name) as handle:
        for line in handle:
            line = line.strip()
            if line in ("(", ""):
                continue
            if line == ")":
                net = None
            elif net is None:
                net = line
            elif net in wanted:
                fields = line.split()
                guides[net].append((fields[4], *(int(value) / 1000.0 for value in fields[:4])))
    return guides


# ================================================================
# Floorplan parts
# ================================================================

class Floorplan:
    def __init__(self, geometry):
        self.die = geometry["die"]
        self.core = geometry["core"]
        boxes = sorted(geometry["macros"].values())
        self.north = [box for box in boxes if box[1] > (self.core[1] + self.core[3]) / 2]
        self.south = [box for box in boxes if box not in self.north]
        if len(self.north) != 6 or len(self.south) != 6:
            raise InputError("the SRAMs do not stand in two rows of six")
        self.channel = (max(box[3] for box in self.south), min(box[1] for box in self.north))
        self.row_south = (min(box[1] for box in self.south), self.channel[0])
        self.row_north = (self.channel[1], max(box[3] for box in self.north))
        self.west = min(box[0] for box in boxes)
        self.east = max(box[2] for box in boxes)
        columns = sorted({(box[0], box[2]) for box in boxes})
        self.columns = columns
        self.gaps = [(columns[i][1], columns[i + 1][0]) for i in range(len(columns) - 1)]
        self.stage_points = [point for points in geometry["stages"].values() for point in points]

    def column(self, x):
        for index, (left, right) in enumerate(self.columns):
            if x < right + (self.gaps[index][1] - right) / 2 if index < len(self.gaps) else True:
                return index
        return len(self.columns) - 1

    def side(self, y):
        return "north" if y > (self.channel[0] + self.channel[1]) / 2 else "south"

    def gap_of(self, x, widen=0.0):
        for index, (left, right) in enumerate(self.gaps):
            if left - widen <= x <= right + widen:
                return index
        return None

    def classify(self, box):
        """Class and detail of the place at a box's centre."""
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        die = self.die
        edge = min(x - die[0], die[2] - x, y - die[1], die[3] - y)
        if edge < EDGE_DEPTH:
            name = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
            return "die edge, pin row", name
        if y < self.row_south[0] or y > self.row_north[1]:
            return "outer strip", self.side(y)
        in_row = self.row_south[0] <= y <= self.row_south[1] or self.row_north[0] <= y <= self.row_north[1]
        if in_row:
            gap = self.gap_of(x)
            if gap is not None:
                return "gap between SRAMs", f"{gap}-{gap + 1} {self.side(y)}"
            if x < self.west:
                return "west clearance", self.side(y)
            if x > self.east:
                return "east corridor", self.side(y)
            return "channel along an SRAM row", f"beside SRAM {self.side(y)} {self.column(x)}"
        if x > self.east:
            return "east corridor", "channel end"
        if x < self.west:
            return "west clearance", "channel end"
        depth = min(y - self.channel[0], self.channel[1] - y)
        if depth < MOUTH_DEPTH:
            gap = self.gap_of(x, MOUTH_WIDEN)
            if gap is not None:
                return "gap mouth", f"{gap}-{gap + 1} {self.side(y)}"
        if any(abs(px - x) < GCELL_REACH and abs(py - y) < GCELL_REACH for px, py in self.stage_points):
            return "feed stage registers", f"column {self.column(x)}"
        if depth < MOUTH_DEPTH:
            return "channel along an SRAM row", f"{self.side(y)} column {self.column(x)}"
        return "channel middle", f"column {self.column(x)}"


# ================================================================
# Layers of the wires through a gcell
# ================================================================

def crossing_layers(entry, guides):
    """Nets whose guides run through the gcell along its direction, by layer."""
    x0, y0, x1, y1 = entry["box"]
    layers = collections.defaultdict(set)
    for net in entry["nets"]:
        for layer, gx0, gy0, gx1, gy1 in guides.get(net, ()):
            if layer not in LAYERS[entry["direction"]]:
                continue
            if gx1 <= x0 or gx0 >= x1 or gy1 <= y0 or gy0 >= y1:
                continue
            runs = (gx1 - gx0) > (x1 - x0) + 0.01 if entry["direction"] == "H" else (gy1 - gy0) > (y1 - y0) + 0.01
            if runs:
                layers[layer].add(net)
    return layers


# ================================================================
# Picture
# ================================================================

def write_svg(name, title, plan, geometry, entries, guides, drc_first):
    scale = 0.25
    die = plan.die
    width = (die[2] - die[0]) * scale
    height = (die[3] - die[1]) * scale
    legend = 70
    X = lambda x: (x - die[0]) * scale + 10
    Y = lambda y: (die[3] - y) * scale + 30
    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width + 20:.0f}" height="{height + 40 + legend:.0f}">',
             f'<rect width="100%" height="100%" fill="white"/>',
             f'<text x="10" y="20" font-family="DejaVu Sans" font-size="14">{title}</text>',
             f'<rect x="{X(die[0]):.1f}" y="{Y(die[3]):.1f}" width="{width:.1f}" height="{height:.1f}" '
             f'fill="none" stroke="black"/>']
    for macro, box in geometry["macros"].items():
        parts.append(f'<rect x="{X(box[0]):.1f}" y="{Y(box[3]):.1f}" width="{(box[2] - box[0]) * scale:.1f}" '
                     f'height="{(box[3] - box[1]) * scale:.1f}" fill="#d8d8d8" stroke="#888"/>')
    # ImageMagick's SVG reader draws filled rectangles only, so lines and
    # markers are drawn as such
    def square(x, y, size, colour):
        parts.append(f'<rect x="{x - size / 2:.1f}" y="{y - size / 2:.1f}" width="{size:.1f}" '
                     f'height="{size:.1f}" fill="{colour}"/>')

    for net in sorted(geometry["ndr"]):
        for layer, gx0, gy0, gx1, gy1 in guides.get(net, ()):
            if gx1 - gx0 > 20:
                parts.append(f'<rect x="{X(gx0):.1f}" y="{Y((gy0 + gy1) / 2):.1f}" width="{(gx1 - gx0) * scale:.1f}" '
                             f'height="0.8" fill="#8fbbe8"/>')
            elif gy1 - gy0 > 20:
                parts.append(f'<rect x="{X((gx0 + gx1) / 2):.1f}" y="{Y(gy1):.1f}" width="0.8" '
                             f'height="{(gy1 - gy0) * scale:.1f}" fill="#8fbbe8"/>')
    for entry in drc_first:
        box = entry["box"]
        square(X((box[0] + box[2]) / 2), Y((box[1] + box[3]) / 2), 1.6, "#c9a3da")
    for entry in entries:
        box = entry["box"]
        colour = "#d62728" if entry["direction"] == "H" else "#ff8c00"
        square(X((box[0] + box[2]) / 2), Y((box[1] + box[3]) / 2), 3.0 + 2.0 * entry["overflow"], colour)
    base = height + 50
    legend_items = [("#d62728", "overflow on a horizontal edge (met1, met3)", 8),
                    ("#ff8c00", "overflow on a vertical edge (met2, met4)", 8),
                    ("#8fbbe8", "guides of clock nets with the non-default rule", 4),
                    ("#c9a3da", "detailed-route violations after its first iteration", 4)]
    for index, (colour, text, size) in enumerate(legend_items):
        x = 20 + (index % 2) * 560
        y = base + (index // 2) * 22
        square(x, y - 4, size, colour)
        parts.append(f'<text x="{x + 14}" y="{y}" font-family="DejaVu Sans" font-size="13">{text}</text>')
    parts.append("</svg>")
    with open(name, "w") as handle:
        handle.write("\n".join(parts) + "\n")


# ================================================================
# Report
# ================================================================

def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i])
                       for i, cell in enumerate(header))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i])
                               for i, cell in enumerate(row)))
    return lines


def check_overflow(name, bound):
    try:
        entries = read_report(name, True)
    except (OSError, InputError) as error:
        print(f"congestion_classes: FAIL {error}")
        return 1
    total = sum(entry["overflow"] for entry in entries)
    verdict = "PASS" if total <= bound else "FAIL"
    print(f"congestion_classes: {verdict} global-route overflow {total} tracks in {len(entries)} gcells, "
          f"{'within' if total <= bound else 'above'} the bound of {bound} ({name})")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title")
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--geometry")
    parser.add_argument("--guides")
    parser.add_argument("--svg")
    parser.add_argument("--drc", action="append", default=[], help="ITERATION=REPORT")
    parser.add_argument("--max-overflow", type=int, metavar="TRACKS")
    options = parser.parse_args()
    if options.max_overflow is not None:
        return check_overflow(options.congestion, options.max_overflow)
    if not (options.title and options.geometry and options.guides):
        parser.error("--title, --geometry and --guides are needed without --max-overflow")

    try:
        entries = read_report(options.congestion, True)
        if not entries:
            raise InputError(f"{options.congestion}: no congestion entry")
        geometry = read_geometry(options.geometry)
        plan = Floorplan(geometry)
        wanted = {net for entry in entries for net in entry["nets"]} | geometry["ndr"]
        guides = read_guides(options.guides, wanted)
        if not guides:
            raise InputError(f"{options.guides}: no guide of a reported net")
        iterations = []
        for item in options.drc:
            if "=" not in item:
                raise InputError(f"--drc {item}: not ITERATION=REPORT")
            iteration, name = item.split("=", 1)
            iterations.append((int(iteration), name, read_report(name, False)))
    except (OSError, InputError, ValueError) as error:
        print(f"congestion_classes: {error}", file=sys.stderr)
        return 1

    ndr = geometry["ndr"]
    for entry in entries:
        entry["class"], entry["detail"] = plan.classify(entry["box"])
        entry["ndr"] = sorted(net for net in entry["nets"] if net in ndr)
        entry["layers"] = crossing_layers(entry, guides)

    total = sum(entry["overflow"] for entry in entries)
    print(options.title)
    print(f"Written by scripts/congestion_classes.py from {os.path.relpath(options.congestion)}")
    print(f"and from {os.path.relpath(options.geometry)} and {os.path.relpath(options.guides)} (scripts/congestion_geometry.tcl).")
    print()
    print(f"Overflow: {total} tracks in {len(entries)} gcells "
          f"({sum(1 for e in entries if e['direction'] == 'H')} horizontal, "
          f"{sum(1 for e in entries if e['direction'] == 'V')} vertical edges).")
    print("A gcell is counted in the first class that holds its centre, in the order of the table.")
    print(f"Gap mouths reach {MOUTH_DEPTH:.0f} um into the channel and {MOUTH_WIDEN:.0f} um either side of the gap;")
    print(f"feed stage gcells lie within {GCELL_REACH:.0f} um of a feed stage register; die edges are the outer "
          f"{EDGE_DEPTH:.0f} um.")
    print()

    # ---- by class
    rows = []
    for name in CLASS_ORDER:
        group = [entry for entry in entries if entry["class"] == name]
        if not group:
            rows.append((name, 0, 0, 0, 0, 0, 0))
            continue
        rows.append((name, len(group), sum(e["overflow"] for e in group),
                     sum(1 for e in group if e["direction"] == "H"), sum(1 for e in group if e["direction"] == "V"),
                     sum(1 for e in group if e["ndr"]),
                     sum(1 for e in group if e["ndr"] and e["overflow"] <= len(e["ndr"]))))
    print("1 By place")
    print()
    for line in table(rows, ("class", "gcells", "tracks", "H", "V", "with rule nets", "rule nets >= overflow")):
        print(line)
    print()
    print("'with rule nets' counts gcells crossed by at least one clock net with the non-default rule;")
    print("'rule nets >= overflow' those whose overflow is no more than the count of such nets, so that")
    print("one track less for each of them would clear the gcell.")
    print()

    # ---- by detail within the main classes
    details = collections.Counter()
    tracks = collections.Counter()
    for entry in entries:
        details[(entry["class"], entry["detail"])] += 1
        tracks[(entry["class"], entry["detail"])] += entry["overflow"]
    rows = [(f"{name}: {detail}", count, tracks[(name, detail)]) for (name, detail), count in
            sorted(details.items(), key=lambda item: (CLASS_ORDER.index(item[0][0]), -item[1]))]
    print("2 By place in detail")
    print()
    for line in table(rows, ("place", "gcells", "tracks")):
        print(line)
    print()

    # ---- by layer
    print("3 By layer")
    print()
    layer_rows = []
    for direction, layers in LAYERS.items():
        group = [entry for entry in entries if entry["direction"] == direction]
        for layer in layers:
            used = [entry for entry in group if entry["layers"].get(layer)]
            busiest = [entry for entry in group if entry["layers"] and
                       max(entry["layers"], key=lambda key: len(entry["layers"][key])) == layer]
            rule_nets = sum(len(set(entry["ndr"]) & entry["layers"].get(layer, set())) for entry in group)
            layer_rows.append((layer, direction, len(used), len(busiest),
                               sum(e["overflow"] for e in busiest), rule_nets))
        unknown = [entry for entry in group if not entry["layers"]]
        layer_rows.append((f"none found", direction, len(unknown), len(unknown),
                           sum(e["overflow"] for e in unknown), 0))
    for line in table(layer_rows, ("layer", "dir", "gcells crossed", "gcells mostly on it",
                                   "their tracks", "rule net wires")):
        print(line)
    print()
    print("The report gives the edge direction, not the layer. A net counts on a layer when its guide on")
    print("that layer runs through the gcell along the edge's direction; 'mostly on it' takes the layer with")
    print("the most such nets. Each wire of the rule keeps its neighbours off this many default tracks:")
    print("  " + ", ".join(f"{layer} {rule['tracks']} (width {rule['width']:.3f}, spacing {rule['spacing']:.3f} um)"
                           for layer, rule in sorted(geometry["rules"].items()) if layer in ("met1", "met2", "met3", "met4")))
    print()

    # ---- clock nets
    crossings = collections.Counter(net for entry in entries for net in entry["ndr"])
    tracks_by_net = collections.Counter()
    for entry in entries:
        for net in entry["ndr"]:
            tracks_by_net[net] += entry["overflow"]
    print("4 Clock nets with the non-default rule through overflowing gcells")
    print()
    print(f"{len(crossings)} of the {len(ndr)} rule nets cross {sum(1 for e in entries if e['ndr'])} of the "
          f"{len(entries)} gcells; the twenty that cross most:")
    print()
    rows = [(net, count, tracks_by_net[net]) for net, count in crossings.most_common(20)]
    for line in table(rows, ("net", "gcells", "their tracks")):
        print(line)
    print()

    # ---- detailed router
    if iterations:
        print("5 Detailed-route violations by iteration, in the same classes")
        print()
        near = lambda box: any(abs((box[0] + box[2]) / 2 - (e["box"][0] + e["box"][2]) / 2) < GCELL_REACH and
                               abs((box[1] + box[3]) / 2 - (e["box"][1] + e["box"][3]) / 2) < GCELL_REACH
                               for e in entries)
        header = ["class"] + [f"iter {iteration}" for iteration, _, _ in iterations]
        counts = {}
        for iteration, name, violations in iterations:
            for violation in violations:
                violation["class"] = plan.classify(violation["box"])[0]
                violation["near"] = near(violation["box"])
                violation["rule"] = any(net in ndr for net in violation["nets"])
            counts[iteration] = violations
        rows = []
        for name in CLASS_ORDER:
            rows.append([name] + [sum(1 for v in counts[i] if v["class"] == name) for i, _, _ in iterations])
        rows.append(["all"] + [len(counts[i]) for i, _, _ in iterations])
        rows.append([f"within {GCELL_REACH:.0f} um of an overflow"] +
                    [sum(1 for v in counts[i] if v["near"]) for i, _, _ in iterations])
        rows.append(["with a rule net"] + [sum(1 for v in counts[i] if v["rule"]) for i, _, _ in iterations])
        rows.append(["rule net, near an overflow"] +
                    [sum(1 for v in counts[i] if v["rule"] and v["near"]) for i, _, _ in iterations])
        for line in table(rows, header):
            print(line)
        print()
        print("Reports read: " + ", ".join(f"iteration {i}: {os.path.relpath(name)}" for i, name, _ in iterations))
        print()

    # ---- every gcell
    print(f"{6 if iterations else 5} Every overflowing gcell")
    print()
    rows = []
    for entry in sorted(entries, key=lambda e: (CLASS_ORDER.index(e["class"]), e["box"][0], e["box"][1])):
        layers = " ".join(f"{layer}:{len(nets)}" for layer, nets in sorted(entry["layers"].items())) or "-"
        rows.append((f"{entry['box'][0]:.1f},{entry['box'][1]:.1f}", entry["direction"], entry["overflow"],
                     f"{entry['capacity']}/{entry['usage']}", f"{entry['class']}: {entry['detail']}",
                     layers, len(entry["ndr"])))
    for line in table(rows, ("gcell (um)", "dir", "over", "cap/use", "place", "crossing nets by layer",
                             "rule nets")):
        print(line)

    if options.svg:
        first = min(iterations, key=lambda item: item[0])[2] if iterations else []
        write_svg(options.svg, options.title.split("\n")[0], plan, geometry, entries, guides, first)
    return 0


if __name__ == "__main__":
    sys.exit(main())
