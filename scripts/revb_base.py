#!/usr/bin/env python3
# ----------------------------------------------------------------
# revb_base.py: the base's slack at revision B's ports
# ----------------------------------------------------------------
# Usage: revb_base.py REPORT --sample-min NS --profile-min NS
#
# Reads the line of the revision B change's report that times the base
# with revision B's port constraints once the profile pins stand on the
# south edge, before any repair:
#   pins moved: in_ 0.486 ns, out_ 0.183 ns, profile 0.098 ns
# and fails unless in_ and out_ reach the sample bound and the profile
# ports the profile bound. The profile figure is the worst over all
# profile ports, so it also bounds profile_ready.

import argparse
import re
import sys

LINE = re.compile(r"^pins moved: in_ (-?[\d.]+) ns, out_ (-?[\d.]+) ns, profile (-?[\d.]+) ns$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--sample-min", type=float, required=True)
    parser.add_argument("--profile-min", type=float, required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            matches = [LINE.match(line.rstrip("\n")) for line in handle if line.startswith("pins moved:")]
    except OSError as error:
        print(f"revb_base: FAIL cannot read {args.report}: {error}")
        return 1
    if len(matches) != 1 or matches[0] is None:
        print(f"revb_base: FAIL expected one parsable 'pins moved:' line in {args.report}, found {len(matches)}")
        return 1

    sample_in, sample_out, profile = (float(value) for value in matches[0].groups())
    misses = []
    if sample_in < args.sample_min:
        misses.append(f"in_ {sample_in:+.3f} ns")
    if sample_out < args.sample_min:
        misses.append(f"out_ {sample_out:+.3f} ns")
    if profile < args.profile_min:
        misses.append(f"profile {profile:+.3f} ns")
    figures = f"in_ {sample_in:+.3f}, out_ {sample_out:+.3f}, profile {profile:+.3f} ns"
    if misses:
        print(f"revb_base: FAIL {figures}; under the bounds ({args.sample_min:.2f} ns for in_ and out_, "
              f"{args.profile_min:.2f} ns for profile): {', '.join(misses)}")
        return 1
    print(f"revb_base: PASS {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
