#!/usr/bin/env python3
# ----------------------------------------------------------------
# abstract_reference.py: physical abstract of a routed block, as text
# ----------------------------------------------------------------
# Usage: abstract_reference.py write   --def DEF --lef LEF --source TEXT --output FILE
#        abstract_reference.py compare --def DEF --lef LEF --reference FILE
# compare exits 0 when the abstract is unchanged, 1 when it differs, 2 when
# it can't be read.

import argparse
import difflib
import hashlib
import os
import re
import shlex
import sys
import time
from decimal import Decimal, InvalidOperation

SRAM_PREFIX = "sky130_sram_2kbyte_"
STRAP_LAYERS = ("met4", "met5")
PLACE_STATUS = ("FIXED", "PLACED", "COVER")
DIFF_LINES = 20


class AbstractError(Exception):
    pass


def point(tokens, index, previous, where):
    # ( x y [extension] ), where * repeats the previous point's value
    if tokens[index] != "(":
        raise AbstractError(f"{where}: expected '(' at '{' '.join(tokens[index:index + 4])}'")
    try:
        close = tokens.index(")", index)
    except ValueError:
        raise AbstractError(f"{where}: unclosed point")
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise AbstractError(f"{where}: bad point '( {' '.join(values)} )'")
    coordinates = []
    for axis, value in enumerate(values):
        if value == "*":
            if previous is None or axis >= len(previous):
                raise AbstractError(f"{where}: '*' with no previous point")
            coordinates.append(previous[axis])
        else:
            try:
                coordinates.append(int(value))
            except ValueError:
                raise AbstractError(f"{where}: bad coordinate '{value}'")
    return tuple(coordinates), close + 1


def format_point(coordinates):
    return "( " + " ".join(str(value) for value in coordinates) + " )"


# ================================================================
# DEF
# ================================================================

class DefAbstract:
    def __init__(self):
        self.design = None
        self.units = None
        self.diearea = None
        self.declared = {}
        self.pins = []
        self.pin_count = 0
        self.component_count = 0
        self.srams = []
        self.via_rules = {}
        self.special_headers = []
        self.special_count = 0
        self.straps = []
        self.classes = {}
        self.vias_used = set()
        self.ended = False


def statements(lines, first, where):
    # Statements of a section ('- ... ;'), each as one token list
    tokens = []
    start = 0
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            if tokens:
                raise AbstractError(f"{where} line {number}: section ends inside a statement")
            return
        if not tokens:
            if words[0] != "-":
                raise AbstractError(f"{where} line {number}: unparsed line '{line.strip()}'")
            start = number
        tokens.extend(words)
        if tokens[-1] == ";":
            yield start, tokens[:-1]
            tokens = []
    raise AbstractError(f"{where}: file ends inside section {first}")


def read_pin(number, tokens, abstract):
    where = f"PINS line {number}"
    name = tokens[1]
    fields = {"NET": name, "DIRECTION": "-", "USE": "SIGNAL"}
    special = False
    ports = []
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise AbstractError(f"{where}: pin {name}: unparsed '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in ("NET", "DIRECTION", "USE"):
            fields[key] = tokens[index]
            index += 1
        elif key == "SPECIAL":
            special = True
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif key in ("LAYER", "POLYGON", "VIA") or key in PLACE_STATUS:
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            if key == "LAYER":
                layer = tokens[index]
                index += 1
                extra = []
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    extra += tokens[index:index + 2]
                    index += 2
                low, index = point(tokens, index, None, where)
                high, index = point(tokens, index, low, where)
                port["shapes"].append(" ".join([layer] + extra + [format_point(low), format_point(high)]))
            elif key == "POLYGON":
                layer = tokens[index]
                index += 1
                corners = []
                previous = None
                while index < len(tokens) and tokens[index] == "(":
                    previous, index = point(tokens, index, previous, where)
                    corners.append(format_point(previous))
                port["shapes"].append(" ".join([layer, "POLYGON"] + corners))
            elif key == "VIA":
                via = tokens[index]
                location, index = point(tokens, index + 1, None, where)
                port["shapes"].append(f"VIA {via} {format_point(location)}")
            else:
                location, index = point(tokens, index, None, where)
                port["place"] = f"{key} {format_point(location)} {tokens[index]}"
                index += 1
        else:
            raise AbstractError(f"{where}: pin {name}: unparsed key '+ {key}'")

    if not ports:
        raise AbstractError(f"{where}: pin {name} has no port")
    head = f"PIN {name} {fields['DIRECTION']} {fields['USE']}"
    if special:
        head += " SPECIAL"
    if fields["NET"] != name:
        head += f" NET {fields['NET']}"
    for port in ports:
        if not port["shapes"]:
            raise AbstractError(f"{where}: pin {name} has a port without shapes")
        if port["place"] is None:
            raise AbstractError(f"{where}: pin {name} has a port without a place")
        for shape in port["shapes"]:
            abstract.pins.append(f"{head} {shape} {port['place']}")
    abstract.pin_count += 1


def read_component(number, tokens, abstract):
    abstract.component_count += 1
    if len(tokens) < 3 or not tokens[2].startswith(SRAM_PREFIX):
        return
    where = f"COMPONENTS line {number}"
    for index, token in enumerate(tokens):
        if token in PLACE_STATUS and tokens[index - 1] == "+":
            location, after = point(tokens, index + 1, None, where)
            abstract.srams.append(f"SRAM {tokens[1]} {tokens[2]} {token} {format_point(location)} {tokens[after]}")
            return
    raise AbstractError(f"{where}: SRAM {tokens[1]} has no place")


def read_components(lines, abstract):
    # Only SRAM statements are taken apart; every other line is checked for
    # its form alone, so that 580,000 cells cost one split each.
    inside = False
    tokens = []
    start = 0
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        if text.startswith("END COMPONENTS"):
            if inside:
                raise AbstractError(f"COMPONENTS line {number}: section ends inside a statement")
            return
        if text.startswith("- "):
            if inside:
                raise AbstractError(f"COMPONENTS line {number}: statement before ';'")
            inside = True
            start = number
            words = text.split(None, 3)
            tokens = text.split() if len(words) > 2 and words[2].startswith(SRAM_PREFIX) else None
            if tokens is None:
                abstract.component_count += 1
        elif text.startswith("+") and inside:
            if tokens is not None:
                tokens.extend(text.split())
        else:
            raise AbstractError(f"COMPONENTS line {number}: unparsed line '{text}'")
        if text.endswith(";"):
            if tokens is not None:
                if tokens[-1] != ";":
                    raise AbstractError(f"COMPONENTS line {number}: ';' not separated")
                read_component(start, tokens[:-1], abstract)
            inside = False
            tokens = []
    raise AbstractError("COMPONENTS: file ends inside the section")


def read_vias(lines, abstract):
    for number, tokens in statements(lines, "VIAS", "VIAS"):
        abstract.via_rules[tokens[1]] = " ".join(tokens[2:])


def special_path(tokens, net, number, abstract):
    # layer width [+ SHAPE s] [+ STYLE n] [+ MASK n] then points and vias
    where = f"SPECIALNETS line {number}"
    if len(tokens) < 3:
        raise AbstractError(f"{where}: short wire '{' '.join(tokens)}'")
    layer = tokens[0]
    try:
        width = int(tokens[1])
    except ValueError:
        raise AbstractError(f"{where}: bad width '{tokens[1]}'")
    shape = "-"
    index = 2
    attributes = []
    while index < len(tokens) and tokens[index] == "+":
        key = tokens[index + 1]
        if key not in ("SHAPE", "STYLE", "MASK"):
            raise AbstractError(f"{where}: unparsed wire key '+ {key}'")
        if key == "SHAPE":
            shape = tokens[index + 2]
        else:
            attributes += tokens[index + 1:index + 3]
        index += 3

    steps = []
    points = []
    vias = []
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            previous, index = point(tokens, index, previous, where)
            points.append(previous)
            steps.append(format_point(previous))
        elif token == "MASK":
            steps += tokens[index:index + 2]
            index += 2
        elif token in ("+", "NEW", ")") or token[0].isdigit() or token[0] == "-":
            raise AbstractError(f"{where}: unparsed wire '{' '.join(tokens)}'")
        else:
            vias.append(token)
            steps.append(token)
            abstract.vias_used.add(token)
            index += 1
    if not points:
        raise AbstractError(f"{where}: wire without points")

    text = " ".join([net, layer, str(width), shape] + attributes + steps)
    if vias:
        kind = "via " + ",".join(sorted(set(vias))) if len(points) == 1 else "path"
    else:
        kind = "wire"
    if kind == "wire" and layer in STRAP_LAYERS:
        abstract.straps.append(f"STRAP {text}")
    group = abstract.classes.setdefault((net, layer, shape, kind), [])
    group.append(text)


def read_special_nets(lines, abstract):
    net = None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            if net is not None:
                raise AbstractError(f"SPECIALNETS line {number}: section ends inside net {net}")
            return
        ends = words[-1] == ";"
        if ends:
            words.pop()
        if words and words[0] == "-":
            if net is not None:
                raise AbstractError(f"SPECIALNETS line {number}: net {words[1]} begins inside net {net}")
            net = words[1]
            abstract.special_count += 1
            routing = None
            for position in range(2, len(words)):
                if words[position] == "+" and position + 1 < len(words) and \
                        words[position + 1] in ("ROUTED", "FIXED", "COVER"):
                    routing = words[position + 2:]
                    words = words[:position]
                    break
            header = words[2:]
            abstract.special_headers.append(f"NET {net} " + " ".join(header))
            if routing:
                special_path(routing, net, number, abstract)
        elif net is None:
            raise AbstractError(f"SPECIALNETS line {number}: unparsed line '{line.strip()}'")
        elif words[0] == "NEW":
            special_path(words[1:], net, number, abstract)
        elif words[0] == "+" and len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER"):
            special_path(words[2:], net, number, abstract)
        elif words[0] == "+" and len(words) > 1 and words[1] in ("USE", "SOURCE", "WEIGHT", "PATTERN",
                                                                 "ORIGINAL", "VOLTAGE", "FIXEDBUMP"):
            abstract.special_headers[-1] += " " + " ".join(words)
        elif words[0] == "(" and not any(key.startswith("NEW") for key in words):
            abstract.special_headers[-1] += " " + " ".join(words)
        else:
            raise AbstractError(f"SPECIALNETS line {number}: unparsed line '{line.strip()}'")
        if ends:
            net = None
    raise AbstractError("SPECIALNETS: file ends inside the section")


def skip_section(lines, name):
    end = "END " + name
    for number, line in lines:
        if line.startswith(end):
            return
    raise AbstractError(f"{name}: file ends inside the section")


def numbered(handle):
    for number, line in enumerate(handle, 1):
        yield number, line


def read_def(path):
    if not os.path.exists(path):
        raise AbstractError(f"no DEF at {path}")
    abstract = DefAbstract()
    with open(path, encoding="latin-1") as handle:
        lines = numbered(handle)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NETS", "FILLS", "BLOCKAGES",
                           "NONDEFAULTRULES", "REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES",
                           "STYLES", "PROPERTYDEFINITIONS", "SLOTS"):
                if len(words) >= 2 and words[1].isdigit():
                    abstract.declared[keyword] = int(words[1])
            if keyword == "DESIGN":
                abstract.design = words[1]
            elif keyword == "UNITS":
                abstract.units = " ".join(words[1:]).rstrip(" ;")
            elif keyword == "DIEAREA":
                corners = []
                index = 1
                previous = None
                while index < len(words) and words[index] == "(":
                    previous, index = point(words, index, previous, f"DIEAREA line {number}")
                    corners.append(format_point(previous))
                if not corners or words[index:] != [";"]:
                    raise AbstractError(f"DIEAREA line {number}: unparsed '{line.strip()}'")
                abstract.diearea = " ".join(corners)
            elif keyword == "PINS":
                for start, tokens in statements(lines, "PINS", "PINS"):
                    read_pin(start, tokens, abstract)
            elif keyword == "COMPONENTS":
                read_components(lines, abstract)
            elif keyword == "VIAS":
                read_vias(lines, abstract)
            elif keyword == "SPECIALNETS":
                read_special_nets(lines, abstract)
            elif keyword in ("NETS", "FILLS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                             "SCANCHAINS", "PINPROPERTIES", "STYLES", "PROPERTYDEFINITIONS", "SLOTS"):
                skip_section(lines, keyword)
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                abstract.ended = True
                break
            elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "ROW", "TRACKS", "GCELLGRID",
                             "TECHNOLOGY", "NAMESCASESENSITIVE"):
                continue
            else:
                raise AbstractError(f"DEF line {number}: unparsed line '{line.strip()[:80]}'")
    check_def(abstract, path)
    return abstract


def check_def(abstract, path):
    if not abstract.ended:
        raise AbstractError(f"{path}: no END DESIGN, the file is cut short")
    if abstract.diearea is None:
        raise AbstractError(f"{path}: no DIEAREA")
    if abstract.pin_count == 0:
        raise AbstractError(f"{path}: no pins")
    if not abstract.srams:
        raise AbstractError(f"{path}: no SRAM ({SRAM_PREFIX}...) in COMPONENTS")
    if abstract.special_count == 0:
        raise AbstractError(f"{path}: no special nets")
    if not any(" met5 " in strap for strap in abstract.straps):
        raise AbstractError(f"{path}: no met5 straps in SPECIALNETS")
    if not any(" met4 " in strap for strap in abstract.straps):
        raise AbstractError(f"{path}: no met4 straps in SPECIALNETS")
    counts = {"PINS": abstract.pin_count, "COMPONENTS": abstract.component_count,
              "SPECIALNETS": abstract.special_count, "VIAS": len(abstract.via_rules)}
    for section, count in counts.items():
        if section in abstract.declared and abstract.declared[section] != count:
            raise AbstractError(f"{path}: {section} declares {abstract.declared[section]} "
                                f"statements and {count} were read")
    missing = sorted(abstract.vias_used - set(abstract.via_rules))
    if missing:
        raise AbstractError(f"{path}: special wiring uses vias that VIAS does not define: {', '.join(missing[:5])}")


# ================================================================
# LEF view
# ================================================================

def lef_number(text, scale, where):
    try:
        value = Decimal(text) * scale
    except InvalidOperation:
        raise AbstractError(f"{where}: bad number '{text}'")
    if value != value.to_integral_value():
        raise AbstractError(f"{where}: {text} is off the database grid")
    return str(int(value))


def read_lef(path):
    if not os.path.exists(path):
        raise AbstractError(f"no LEF view at {path}")
    scale = None
    lines_out = []
    macros = 0
    pins = 0
    macro = pin = None
    block = None
    layer = None
    pin_fields = {}
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            where = f"LEF line {number}"
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[-1] == ";":
                words.pop()
            keyword = words[0]

            # Pin and OBS geometry
            if block in ("PORT", "OBS"):
                owner = f"LEF PIN {pin} {pin_fields['DIRECTION']} {pin_fields['USE']}" if block == "PORT" \
                    else f"LEF OBS {macro}"
                if keyword == "LAYER":
                    layer = " ".join(words[1:])
                elif keyword in ("RECT", "POLYGON"):
                    if layer is None:
                        raise AbstractError(f"{where}: {keyword} before LAYER")
                    values = words[1:]
                    if values and values[0] == "MASK":
                        values = values[2:]
                    coordinates = [lef_number(value, scale, where) for value in values]
                    if keyword == "RECT" and len(coordinates) != 4:
                        raise AbstractError(f"{where}: RECT with {len(coordinates)} numbers")
                    lines_out.append(f"{owner} {layer} {keyword} {' '.join(coordinates)}")
                elif keyword == "CLASS" and block == "PORT":
                    lines_out.append(f"{owner} CLASS {' '.join(words[1:])}")
                elif keyword == "END":
                    block = None
                    layer = None
                else:
                    raise AbstractError(f"{where}: unparsed line '{line.strip()}'")
                continue

            if pin is not None:
                if keyword in ("DIRECTION", "USE", "SHAPE"):
                    pin_fields[keyword] = " ".join(words[1:])
                    if keyword == "SHAPE":
                        lines_out.append(f"LEF PIN {pin} SHAPE {pin_fields['SHAPE']}")
                elif keyword.startswith("ANTENNA"):
                    continue
                elif keyword == "PORT":
                    block = "PORT"
                    layer = None
                elif keyword == "END" and words[1:] == [pin]:
                    pin = None
                else:
                    raise AbstractError(f"{where}: unparsed line '{line.strip()}'")
                continue

            if macro is not None:
                if keyword == "PIN":
                    pin = words[1]
                    pin_fields = {"DIRECTION": "-", "USE": "SIGNAL"}
                    pins += 1
                elif keyword == "OBS":
                    block = "OBS"
                    layer = None
                elif keyword == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise AbstractError(f"{where}: unparsed line '{line.strip()}'")
                    lines_out.append(f"LEF MACRO {macro} SIZE {lef_number(words[1], scale, where)} "
                                     f"BY {lef_number(words[3], scale, where)}")
                elif keyword == "ORIGIN":
                    lines_out.append(f"LEF MACRO {macro} ORIGIN " + " ".join(
                        lef_number(value, scale, where) for value in words[1:]))
                elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                    lines_out.append(f"LEF MACRO {macro} {' '.join(words)}")
                elif keyword == "END" and words[1:] == [macro]:
                    macro = None
                else:
                    raise AbstractError(f"{where}: unparsed line '{line.strip()}'")
                continue

            if keyword == "UNITS":
                pass
            elif keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                scale = Decimal(words[2])
            elif keyword == "END" and words[1:] == ["UNITS"]:
                pass
            elif keyword == "MACRO":
                if scale is None:
                    raise AbstractError(f"{where}: MACRO before UNITS DATABASE MICRONS")
                macro = words[1]
                macros += 1
                lines_out.append(f"LEF MACRO {macro}")
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                pass
            elif keyword == "END" and words[1:] == ["LIBRARY"]:
                break
            else:
                raise AbstractError(f"{where}: unparsed line '{line.strip()}'")

    if macro is not None or pin is not None or block is not None:
        raise AbstractError(f"{path}: file ends inside a MACRO")
    if macros == 0:
        raise AbstractError(f"{path}: no MACRO")
    if pins == 0:
        raise AbstractError(f"{path}: no pins")
    if not any(" SIZE " in text for text in lines_out):
        raise AbstractError(f"{path}: no SIZE")
    if not any(" RECT " in text or " POLYGON " in text for text in lines_out if text.startswith("LEF PIN")):
        raise AbstractError(f"{path}: no pin shapes")
    return lines_out


# ================================================================
# Reference text
# ================================================================

def natural(text):
    # Coordinates sort by value, so that straps and pins read in order
    parts = re.split(r"(-?\d+)", text)
    return [int(part) if index % 2 else part for index, part in enumerate(parts)]


def digest(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def abstract_text(def_path, lef_path):
    design = read_def(def_path)
    view = read_lef(lef_path)
    body = []

    body.append("[outline]")
    body.append(f"DESIGN {design.design}")
    body.append(f"UNITS {design.units}")
    body.append(f"DIEAREA {design.diearea}")

    body.append("")
    body.append(f"[pins] {design.pin_count}")
    body += sorted(design.pins, key=natural)

    body.append("")
    body.append(f"[macros] {len(design.srams)}")
    body += sorted(design.srams, key=natural)

    body.append("")
    body.append(f"[power grid] {design.special_count} special nets")
    body += sorted(design.special_headers, key=natural)
    body += sorted((f"VIA {name} {design.via_rules[name]}" for name in design.vias_used), key=natural)
    body += sorted(design.straps, key=natural)
    everything = []
    for key in sorted(design.classes):
        shapes = sorted(design.classes[key])
        everything += shapes
        net, layer, shape, kind = key
        body.append(f"SHAPES {net} {layer} {shape} {kind} count {len(shapes)} sha256 {digest(shapes)[:16]}")
    body.append(f"SPECIALNETS shapes {len(everything)} sha256 {digest(sorted(everything))}")

    body.append("")
    body.append("[lef view]")
    body += sorted(view, key=natural)
    return body


def header(arguments):
    command = "python3 scripts/abstract_reference.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])
    name = os.path.basename(arguments.output)
    return [
        "# " + "-" * 64,
        f"# {name}: physical abstract, {arguments.source}",
        "# " + "-" * 64,
        f"# Generated by scripts/abstract_reference.py from {arguments.source}.",
        "# Do not edit it by hand. It was written from the repository's root by",
        f"#   {command}",
        "# Every met4 and met5 wire of the special nets is listed. The other",
        "# SPECIALNETS shapes are counted and digested (SHA-256) by net, layer and",
        "# kind, with one digest of the whole section. The LEF view's pins, SIZE",
        "# and OBS are listed without their antenna figures.",
        "",
    ]


def body_of(path):
    if not os.path.exists(path):
        raise AbstractError(f"no reference at {path}")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    while lines and not lines[0]:
        lines.pop(0)
    if not lines:
        raise AbstractError(f"{path}: reference is empty")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["write", "compare"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--output")
    parser.add_argument("--source")
    parser.add_argument("--reference")
    arguments = parser.parse_args()

    started = time.time()
    try:
        body = abstract_text(arguments.def_path, arguments.lef)
        if arguments.mode == "write":
            if not arguments.output or not arguments.source:
                raise AbstractError("write needs --output and --source")
            os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
            with open(arguments.output, "w") as handle:
                handle.write("\n".join(header(arguments) + body) + "\n")
            print(f"abstract: wrote {len(body)} lines to {arguments.output} in {time.time() - started:.1f} s")
            return 0
        if not arguments.reference:
            raise AbstractError("compare needs --reference")
        reference = body_of(arguments.reference)
    except AbstractError as error:
        print(f"abstract: ERROR {error}")
        return 2

    elapsed = time.time() - started
    if body == reference:
        print(f"abstract: PASS {len(body)} lines equal {arguments.reference} ({elapsed:.1f} s)")
        return 0
    changes = [line for line in difflib.unified_diff(reference, body, lineterm="", n=0)
               if line[:1] in "+-" and not line.startswith(("---", "+++"))]
    print(f"abstract: FAIL {len(changes)} lines differ from {arguments.reference} ({elapsed:.1f} s)")
    for line in changes[:DIFF_LINES]:
        print("  " + line)
    if len(changes) > DIFF_LINES:
        print(f"  ... {len(changes) - DIFF_LINES} more")
    return 1


if __name__ == "__main__":
    sys.exit(main())
