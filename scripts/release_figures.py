#!/usr/bin/env python3
# ----------------------------------------------------------------
# release_figures.py: main figures of both revisions' release runs
# ----------------------------------------------------------------
# Usage: release_figures.py BUILD TITLE > EXCERPT
#        release_figures.py --port-hold REFERENCE REVISION PORT_HOLD
#
# BUILD is the build folder of the release checkout after make release.
# Every figure is read from a file of that build, and a missing file,
# row or line ends the script with exit 1. With --port-hold, each port
# group's hold at the fast corner in PORT_HOLD, the table that
# scripts/port_hold.tcl writes from a sign-off run, must be no lower than
# the REFERENCE file's row of that revision and group.
#
# Port groups' setup comes from the sign-off run's slack table, which
# holds each endpoint's worst path only, so that a group reads as the
# worst of the paths there that start or end at its ports. Their hold
# comes from port_hold.tcl's table, over every path: a port whose hold
# paths all end where another start is worse has no hold row in the
# run's table (profile_ready in revision B of plan 1.1, run B131).

import glob
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
PORT_GROUPS = ("in_", "out_", "profile_", "cfg_")


class ReleaseError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ReleaseError(f"{path}: missing")
    with open(path) as handle:
        return handle.read()


def read_report(path):
    report = json.loads(read_text(path))
    for key in ("verdict", "release", "figures", "checks", "version"):
        if key not in report:
            raise ReleaseError(f"{path}: no '{key}'")
    return report


def figure(report, name, path):
    if name not in report["figures"]:
        raise ReleaseError(f"{path}: no figure {name}")
    return report["figures"][name]


def one_line(text, pattern, path):
    found = [line for line in text.splitlines() if re.search(pattern, line)]
    if len(found) != 1:
        raise ReleaseError(f"{path}: {len(found)} lines match '{pattern}', expected 1")
    return found[0]


# ================================================================
# Port groups from the sign-off's slack rows
# ================================================================

def port_slacks(run, corner, kind):
    path = os.path.join(run, "timing", "func", corner, "sta.tsv")
    worst = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise ReleaseError(f"{path}:{number}: slack row of {len(fields)} fields")
        _, _, check, _, value, end, start = fields
        if check != kind:
            continue
        try:
            slack = float(value)
        except ValueError:
            raise ReleaseError(f"{path}:{number}: slack '{value}'")
        for port, direction in ((start, "in"), (end, "out")):
            if "/" in port:
                continue
            group = next((g for g in PORT_GROUPS if port.startswith(g)), None)
            if group is None:
                continue
            key = (group, direction)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, port)
    return worst


def port_holds(path):
    """Each group's worst hold at ff from port_hold.tcl's table."""
    hold = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] != "port_hold" or fields[2] not in ("in", "out"):
            raise ReleaseError(f"{path}:{number}: not port_hold GROUP DIRECTION SLACK PORT")
        try:
            slack = float(fields[3])
        except ValueError:
            raise ReleaseError(f"{path}:{number}: slack '{fields[3]}'")
        key = (fields[1], fields[2])
        if key in hold:
            raise ReleaseError(f"{path}:{number}: second row of {key[0]} {key[1]}puts")
        hold[key] = (slack, fields[4])
    require_groups(hold, f"{path} hold at ff_n40C_1v95")
    return hold


def require_groups(worst, what):
    for group in PORT_GROUPS:
        for direction in ("in", "out"):
            if (group, direction) not in worst and (group, direction) not in (("in_", "out"), ("out_", "in")):
                raise ReleaseError(f"{what}: no row for {group} {direction}puts")


# ================================================================
# One revision
# ================================================================

def revision(build, label, name, checks, views):
    record_path = os.path.join(build, "signoff", name, "report.json")
    release_path = os.path.join(build, "signoff_release", name, "report.json")
    record = read_report(record_path)
    release = read_report(release_path)
    lines = [f"{label}", ""]

    lines.append(f"Recorded run   {os.path.relpath(record_path, build)}: SIGNOFF {record['verdict']}, "
                 f"release bars {'on' if record['release'] else 'off'}")
    lines.append(f"Release run    {os.path.relpath(release_path, build)}: SIGNOFF {release['verdict']}, "
                 f"release bars {'on' if release['release'] else 'off'}")
    record_check = release["checks"].get("record")
    if record_check is None:
        raise ReleaseError(f"{release_path}: no record check")
    lines.append(f"Release run's record check: {record_check['status']}, "
                 + "; ".join(f"{item['name']} {item['status']}" for item in record_check.get("items", [])[:3]))
    failed = [key for key, check in release["checks"].items() if check.get("status") == "fail"]
    lines.append(f"Checks failed in the release run: {', '.join(failed) if failed else 'none'}")
    lines.append("")

    lines.append("Slack (ns) of the recorded run    " + "  ".join(f"{c:>14}" for c in CORNERS))
    for mode in MODES:
        for kind in ("setup", "hold"):
            values = [figure(record, f"{kind}_slack_{mode}_{corner}_ns", record_path) for corner in CORNERS]
            lines.append(f"  {kind:5} {mode:5}                     " + "  ".join(f"{v:+14.3f}" for v in values))
    lines.append("")

    run = os.path.dirname(record_path)
    setup = port_slacks(run, "ss_100C_1v60", "setup")
    setup.update({key: value for key, value in port_slacks(run, "ss_100C_1v60", "output setup").items()
                  if key not in setup or value[0] < setup[key][0]})
    hold = port_holds(os.path.join(checks, "checks", "targets", "port_hold.tsv"))
    require_groups(setup, f"{run} setup at ss_100C_1v60")
    lines.append("Port paths at the configuration's budgets (ns)   setup ss                 hold ff")
    for key in sorted(setup):
        group, direction = key
        s_slack, s_port = setup[key]
        h_slack, h_port = hold.get(key, (float("nan"), "-"))
        lines.append(f"  {group:9} {direction:3}   {s_slack:+8.3f} {s_port:22} {h_slack:+8.3f} {h_port}")
    lines.append("")

    for key, unit in (("power_mw", "mW"), ("ir_drop_pct", "%"), ("ir_drop_mv", "mV"), ("drc_violations", ""),
                      ("router_violations", ""), ("placed_cells", ""), ("cell_area_um2", "um2"),
                      ("clock_skew_ns", "ns"), ("port_skew_ns", "ns"), ("die_area_um2", "um2")):
        lines.append(f"  {key:22} {figure(record, key, record_path):14.3f} {unit}")
    for key in ("lvs", "antenna", "drc"):
        check = record["checks"][key]
        lines.append(f"  {key:22} {check['status']}, {len(check.get('items', []))} items")
    frozen = record["checks"]["frozen"]
    if frozen.get("status") != "n/a":
        counts = {k: v["value"] for k, v in frozen.get("figures", {}).items()}
        lines.append(f"  frozen                 {frozen['status']}: " +
                     ", ".join(f"{k} {int(v)}" for k, v in counts.items()))
    lines.append("")

    latency_log = os.path.join(checks, "pass_latency", "sim.log")
    latency = read_text(latency_log)
    one_line(latency, r"^PASS LATENCY PASS$", latency_log)
    lines.append("Pass-through latency: " + one_line(latency, r"^pass_latency:", latency_log))

    worst_slew = None
    slew_logs = sorted(glob.glob(os.path.join(checks, "checks", "clock_slew_*_*.log")))
    slew_logs = [path for path in slew_logs if not path.endswith("_fault.log")]
    if len(slew_logs) != 6:
        raise ReleaseError(f"{checks}/checks: {len(slew_logs)} clock slew logs, expected 6")
    failed = []
    for path in slew_logs:
        line = one_line(read_text(path), r"^check clock_slew ", path)
        match = re.search(r": (PASS|FAIL) .* worst ([0-9.]+) ns at \S+, (\d+) over", line)
        if not match:
            raise ReleaseError(f"{path}: clock slew line not read: {line}")
        value = float(match.group(2))
        if match.group(1) == "FAIL":
            failed.append(f"{os.path.basename(path)} {value:.3f} ns, {match.group(3)} pins over")
        if worst_slew is None or value > worst_slew[0]:
            worst_slew = (value, os.path.basename(path))
    lines.append(f"Clock tree slew: worst {worst_slew[0]:.3f} ns ({worst_slew[1]}), "
                 f"{6 - len(failed)} of six corners and modes passed")
    lines.extend(f"  failed: {item}" for item in failed)
    lines.append("")

    sums_path = os.path.join(views, "SHA256SUMS")
    sums = read_text(sums_path).strip().splitlines()
    if len(sums) != 12:
        raise ReleaseError(f"{sums_path}: {len(sums)} views, expected 12")
    lines.append(f"Views, {os.path.relpath(sums_path, build)}:")
    lines.extend("  " + line for line in sums)
    return lines


# ================================================================
# Port group hold against a reference
# ================================================================

def read_reference(path, wanted):
    rows = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "revision":
            continue
        if len(fields) != 5 or fields[2] not in ("in", "out"):
            raise ReleaseError(f"{path}:{number}: not REVISION GROUP DIRECTION SLACK PORT")
        try:
            slack = float(fields[3])
        except ValueError:
            raise ReleaseError(f"{path}:{number}: slack '{fields[3]}'")
        if fields[0] == wanted:
            rows[(fields[1], fields[2])] = (slack, fields[4])
    if not rows:
        raise ReleaseError(f"{path}: no row of revision {wanted}")
    return rows


def check_port_hold(reference_path, revision, table):
    reference = read_reference(reference_path, revision)
    hold = port_holds(table)
    missing = sorted(set(hold) - set(reference))
    if missing:
        raise ReleaseError(f"{reference_path}: no row of revision {revision} for " +
                           ", ".join(f"{group} {direction}puts" for group, direction in missing))
    lower = []
    for key in sorted(reference):
        if key not in hold:
            raise ReleaseError(f"{table}: no hold row of {key[0]} {key[1]}puts at ff_n40C_1v95")
        slack, port = hold[key]
        bound, bound_port = reference[key]
        # Compared at the ps, the resolution of the reference figures
        ok = round(slack * 1000) >= round(bound * 1000)
        if not ok:
            lower.append(key)
        print(f"port_hold {revision} {key[0]:9} {key[1]:3}  {slack:+.3f} ns at {port:20} "
              f"reference {bound:+.3f} ns at {bound_port:20} {'PASS' if ok else 'FAIL'}")
    if lower:
        print(f"release_figures: FAIL hold at ff_n40C_1v95 below the reference for revision {revision}: " +
              ", ".join(f"{group} {direction}puts {hold[(group, direction)][0]:+.3f} ns "
                        f"(reference {reference[(group, direction)][0]:+.3f})" for group, direction in lower))
        return 1
    print(f"release_figures: PASS hold at ff_n40C_1v95 of {len(reference)} port groups no lower than the "
          f"reference, revision {revision}")
    return 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--port-hold":
        try:
            return check_port_hold(*sys.argv[2:])
        except ReleaseError as error:
            print(f"release_figures: FAIL {error}")
            return 1
    if len(sys.argv) != 3:
        print("usage: release_figures.py BUILD TITLE\n"
              "       release_figures.py --port-hold REFERENCE REVISION PORT_HOLD", file=sys.stderr)
        return 2
    build = sys.argv[1]
    try:
        text = [sys.argv[2], f"Written by scripts/release_figures.py from the release checkout's build folder.", ""]
        text += revision(build, "Revision A", "fold_engine", build, os.path.join(build, "views"))
        text += [""]
        text += revision(build, "Revision B", "fold_engine_revb", os.path.join(build, "revb"),
                         os.path.join(build, "revb", "views"))
    except ReleaseError as error:
        print(f"release_figures: FAIL {error}", file=sys.stderr)
        return 1
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
