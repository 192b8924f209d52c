"""Worst flat timing paths by context and by instance, from the reports of make flat-timing."""

import argparse
import csv
import re
import sys
import time
from pathlib import Path

CONTEXTS = ["func-slow", "func-fast", "shift-slow", "shift-fast"]
INSTANCES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "top"]
GENERATOR = "scripts/flat_summary.py"


def fail(message):
    sys.exit(f"flat_summary: FAIL {message}")


def totals(log):
    """Worst slack, TNS and failing endpoints of setup and hold, and the verdict, from the log."""
    found = {}
    verdict = None
    for line in log.read_text().splitlines():
        match = re.match(r"flat_timing: \S+ (setup|hold) +worst +(\S+) ns +TNS +(\S+) ns +failing endpoints (\d+)", line)
        if match:
            check, worst, tns, count = match.groups()
            found[check] = (worst, tns, int(count))
        match = re.match(r"flat_timing: (PASS|FAIL) ", line)
        if match:
            verdict = line.split(": ", 1)[1]
    if set(found) != {"setup", "hold"} or verdict is None:
        fail(f"{log} lacks the setup, hold or verdict line")
    return found, verdict


def paths(report):
    """Every path of a report_checks report as (slack, group, startpoint, endpoint)."""
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            if block.strip():
                fail(f"{report} has text outside any path")
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            fail(f"{report} has a path without startpoint, endpoint, group or slack")
        found.append((float(slack.group(1)), group.group(1).strip(), start.group(1), end.group(1)))
    if not found:
        fail(f"{report} holds no path")
    return found


def instance(name):
    match = re.match(r"(u_lane\d)/", name)
    return match.group(1) if match else "top"


def by_instance(report, group_size):
    """Worst reported path ending in each instance; else a floor that every unreported endpoint meets.

    The report keeps the worst group_size endpoints of each path group, so an endpoint left
    out of a full group has at least that group's largest reported slack.
    """
    found = paths(report)
    groups = {}
    for slack, group, _, _ in found:
        groups.setdefault(group, []).append(slack)
    floors = [max(slacks) for slacks in groups.values() if len(slacks) >= group_size]
    floor = min(floors) if floors else None
    worst = {}
    for slack, group, start, end in found:
        owner = instance(end)
        if owner not in worst or slack < worst[owner][0]:
            worst[owner] = (slack, start, end)
    return worst, floor, len(found)


def pin_slacks(table):
    """Worst setup and hold slack at any pin of each lane instance, from lane_pins.csv."""
    worst = {}
    with open(table, newline="") as stream:
        for row in csv.DictReader(stream):
            for column in ["setup_ns", "hold_ns"]:
                if row[column] == "":
                    continue
                value = float(row[column])
                key = (row["instance"], column)
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, row["pin"])
    return worst


def cell(worst, floor, owner):
    """The instance's worst slack, exact where the reports bound it, and its worst reported path."""
    if owner in worst:
        slack, start, end = worst[owner]
        path = f"{slack:.3f}, ``{start}`` to ``{end}``"
        if floor is None or slack <= floor:
            return f"{slack:.3f}", path
        return f"{floor:.3f} to {slack:.3f}", path
    if floor is None:
        return "no path", "none"
    return f"at least {floor:.3f}", "none"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default="build/timing/flat")
    parser.add_argument("--group-paths", type=int, default=20,
                        help="paths per group in setup.rpt and hold.rpt (flat_timing.tcl)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flat = Path(args.flat)
    for context in CONTEXTS:
        for name in ["flat_timing.log", "setup.rpt", "hold.rpt", "lane_pins.csv"]:
            if not (flat / context / name).is_file():
                fail(f"{flat / context / name} is missing")

    logs = [flat / context / "flat_timing.log" for context in CONTEXTS]
    heads = [log.read_text().splitlines()[:2] for log in logs]
    sources = {head[0].split("netlists: ", 1)[-1] for head in heads if head}
    clocks = {head[1].split("clocks ", 1)[-1] for head in heads if len(head) > 1}
    if len(sources) != 1 or len(clocks) != 1:
        fail(f"the contexts were timed on different inputs: {sorted(sources)}, clocks {sorted(clocks)}")
    written = time.gmtime(max(log.stat().st_mtime for log in logs))

    text = ["Flat timing summary", "===================", "",
            f".. Generated by {GENERATOR} (make flat-summary) from the reports of make flat-timing.", "",
            f"The top and its four lanes were timed flat on {sources.pop()}, with {clocks.pop()} clocks,",
            f"in reports written {time.strftime('%Y-%m-%d %H:%M UTC', written)} under ``{flat}``.",
            "A context fails on any negative setup or hold slack.", ""]

    rows = []
    for context in CONTEXTS:
        found, verdict = totals(flat / context / "flat_timing.log")
        setup, hold = found["setup"], found["hold"]
        rows.append([context, setup[0], setup[1], str(setup[2]), hold[0], hold[1], str(hold[2]),
                     "PASS" if verdict.startswith("PASS") else "FAIL"])
    text += ["Contexts", "--------", ""]
    text += table(["context", "setup WNS (ns)", "setup TNS (ns)", "failing", "hold WNS (ns)",
                   "hold TNS (ns)", "failing", "result"], rows)

    text += ["Worst path by instance", "----------------------", "",
             "Each path is counted in the instance of its endpoint, and ``top`` is the top's own logic.",
             f"The reports keep the worst {args.group_paths} endpoints of each path group, so an endpoint",
             "left out has at least the largest slack reported in its group. Where an instance's worst",
             "reported path lies above that floor, its worst slack is only known to lie in a range.",
             "The lane pin columns give the worst slack of any path through a pin of the instance,",
             "taken over every pin (``lane_pins.csv``).", ""]
    for check, report in [("Setup", "setup.rpt"), ("Hold", "hold.rpt")]:
        rows = []
        for context in CONTEXTS:
            worst, floor, _ = by_instance(flat / context / report, args.group_paths)
            pins = pin_slacks(flat / context / "lane_pins.csv")
            column = "setup_ns" if check == "Setup" else "hold_ns"
            for owner in INSTANCES:
                slack, path = cell(worst, floor, owner)
                if (owner, column) in pins:
                    pin_slack, pin = pins[(owner, column)]
                    pin_text = [f"{pin_slack:.3f}", f"``{pin}``"]
                else:
                    pin_text = ["", ""]
                rows.append([context, f"``{owner}``", slack, path] + pin_text)
        text += [check, "~" * len(check), ""]
        text += table(["context", "instance", "worst (ns)", "worst reported path (ns)", "lane pin (ns)", "pin"], rows)

    Path(args.out).write_text("\n".join(text).rstrip() + "\n")
    print(f"flat_summary: wrote {args.out}")


if __name__ == "__main__":
    main()
