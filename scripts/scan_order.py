#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_order.py: the order of the scan chains in two netlist views
# ----------------------------------------------------------------
# Usage: scan_order.py --write ORDER NETLIST.v
#        scan_order.py ORDER NETLIST.v
#
# Reads a flat Verilog netlist as the hand-off views write them, and
# for every scan flop (a cell with an SCD pin) follows its scan input back
# through buffers, inverters and delay cells (cells with the one input A)
# to the flop or port that drives it.
# Each chain then runs from its scan_in port through its flops. With
# --write it writes ORDER: one line per chain with its length, its first
# and last flop and a SHA-256 of its flops' names in order. Otherwise it
# compares the netlist's chains with ORDER, prints each chain's length and
# whether its order is the same, and ends with exit 0 if every chain is
# the same, 1 if one differs, and 2 on a file that it cannot read (no
# chain, a scan input with no driver, a cell with other inputs on the way,
# a loop, an unread line of ORDER).

import hashlib
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\S+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class ReadError(Exception):
    pass


def read(path):
    with open(path) as handle:
        text = handle.read()
    drivers = {}
    passes = {}
    flops = {}
    for master, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        if "SCD" in pins:
            flops[name] = pins["SCD"]
            for output in ("Q", "Q_N"):
                if pins.get(output):
                    drivers[pins[output]] = ("flop", name)
        elif set(pins) in ({"A", "X"}, {"A", "Y"}):
            # A buffer, inverter or delay cell: one input, one output
            drivers[pins.get("X") or pins.get("Y")] = ("pass", pins["A"])
        else:
            for output in ("Y", "X", "Q"):
                if pins.get(output):
                    drivers.setdefault(pins[output], ("other", name))
    if not flops:
        raise ReadError(f"{path}: no scan flop")
    previous = {}
    for flop, net in flops.items():
        seen = set()
        while True:
            if net in seen:
                raise ReadError(f"{path}: loop at {net}")
            seen.add(net)
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match:
                previous[flop] = ("port", int(match.group(1)))
                break
            kind, value = drivers.get(net, (None, None))
            if kind == "flop":
                previous[flop] = ("flop", value)
                break
            if kind == "pass":
                net = value
                continue
            raise ReadError(f"{path}: scan input of {flop} reaches {net}, driven by {kind or 'nothing'} {value or ''}")
    following = {}
    chains = {}
    for flop, (kind, value) in previous.items():
        if kind == "port":
            chains[value] = [flop]
        else:
            if value in following:
                raise ReadError(f"{path}: {value} drives two scan inputs")
            following[value] = flop
    for chain in chains.values():
        while chain[-1] in following:
            chain.append(following[chain[-1]])
    if sum(len(chain) for chain in chains.values()) != len(flops):
        raise ReadError(f"{path}: {len(flops)} scan flops, {sum(len(c) for c in chains.values())} on chains")
    return chains


def summary(chains):
    lines = {}
    for index, chain in chains.items():
        digest = hashlib.sha256("\n".join(chain).encode()).hexdigest()
        lines[index] = (len(chain), chain[0], chain[-1], digest)
    return lines


def read_order(path):
    lines = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ReadError(f"{path}:{number}: not CHAIN LENGTH FIRST LAST SHA256")
            lines[int(fields[0])] = (int(fields[1]), fields[2], fields[3], fields[4])
    if not lines:
        raise ReadError(f"{path}: no chain")
    return lines


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--write":
        try:
            lines = summary(read(sys.argv[3]))
        except (OSError, ReadError) as error:
            print(f"scan_order: {error}")
            return 2
        with open(sys.argv[2], "w") as handle:
            handle.write(f"# Scan chains of {sys.argv[3]}, written by scripts/scan_order.py --write\n")
            handle.write("# chain  flops  first flop  last flop  SHA-256 of the flops' names in order\n")
            for index in sorted(lines):
                handle.write(f"{index} {lines[index][0]} {lines[index][1]} {lines[index][2]} {lines[index][3]}\n")
        return 0
    if len(sys.argv) != 3:
        print("usage: scan_order.py --write ORDER NETLIST.v\n       scan_order.py ORDER NETLIST.v", file=sys.stderr)
        return 2
    try:
        before = read_order(sys.argv[1])
        after = summary(read(sys.argv[2]))
    except (OSError, ReadError) as error:
        print(f"scan_order: {error}")
        return 2
    differ = 0
    for index in sorted(set(before) | set(after)):
        old, new = before.get(index), after.get(index)
        if old == new:
            print(f"chain {index:2}: {old[0]} flops, the same order")
            continue
        differ += 1
        print(f"chain {index:2}: {old[0] if old else 0} and {new[0] if new else 0} flops, another order")
    print(f"scan_order: {'PASS every chain in the order of ' + sys.argv[1] if not differ else f'FAIL {differ} chains differ'}")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
