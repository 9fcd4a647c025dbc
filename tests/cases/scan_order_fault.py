#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_order_fault.py: deliberate fault for the scan order check
# ----------------------------------------------------------------
# Usage: scan_order_fault.py NETLIST.v > FAULTY.v
#
# Swaps the second and third flops of chain 0 in a copy of the netlist
# (a -> b -> c -> d becomes a -> c -> b -> d) by moving the scan inputs
# of b, c and d to one another's nets, so that the chain stays whole and
# only its order changes.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_order  # noqa: E402


def main():
    path = sys.argv[1]
    chains = scan_order.read(path)
    b, c, d = chains[0][1], chains[0][2], chains[0][3]
    with open(path) as handle:
        text = handle.read()
    scd = {}
    spans = {}
    for match in scan_order.INSTANCE.finditer(text):
        if match.group(2) in (b, c, d):
            body = match.group(0)
            pin = re.search(r"\.SCD\(\s*([^()]*?)\s*\)", body)
            scd[match.group(2)] = pin.group(1)
            spans[match.group(2)] = (match.start(), match.end())
    wanted = {c: scd[b], b: scd[d], d: scd[c]}
    for name in sorted(spans, key=lambda n: spans[n][0], reverse=True):
        start, end = spans[name]
        body = re.sub(r"\.SCD\(\s*[^()]*?\s*\)", lambda _: f".SCD({wanted[name]})", text[start:end], count=1)
        text = text[:start] + body + text[end:]
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
