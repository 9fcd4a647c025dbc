#!/usr/bin/env python3
# ----------------------------------------------------------------
# drop_output_port.py: turn a netlist's output port into a wire
# ----------------------------------------------------------------
"""Usage: drop_output_port.py PORT IN.v OUT.v

Removes PORT from the port list of the first module and declares it as a
wire, so that a netlist can be compared with a reference that lacks the
port. Exits 1 when the port is not found exactly once.
"""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header_end = text.index(");")
    header = text[:header_end]
    names = re.findall(r"\b" + re.escape(port) + r"\b", header)
    if len(names) != 1:
        sys.exit(f"drop_output_port: {port} stands {len(names)} times in the port list")
    header = re.sub(r",\s*" + re.escape(port) + r"\b", "", header, count=1)
    header = re.sub(r"\b" + re.escape(port) + r"\s*,\s*", "", header, count=1)
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(r"\1wire\2 " + port + ";", text[header_end:], count=1)
    if count != 1:
        sys.exit(f"drop_output_port: no output declaration of {port}")
    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()
