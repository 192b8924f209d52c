#!/usr/bin/env python3
"""Power table of cte_top from the figures of scripts/power_report.tcl, and the idle share."""

import argparse
import csv
import hashlib
import re
import subprocess
import sys
import textwrap

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
SCOPES = LANES + ("top",)
RUNS = (("idle", "idle", "+test=idle"), ("load", "sustained", "+test=workload"))
BEGIN = ".. begin power-report table"
END = ".. end power-report table"

# Files whose changes move the figures, named with the commit when they differ from it
SOURCES = ("scripts/power_report.sh", "scripts/power_report.tcl", "scripts/power_report.py", "scripts/power.mk",
           "scripts/idle_power.sh", "scripts/idle_power.tcl", "scripts/idle_power_session.tcl",
           "scripts/idle_power_dump.sv",
           "scripts/saif_window.py", "scripts/cell_models.py", "scripts/write_netlist.tcl",
           "scripts/scan_cells.v", "scripts/rules.mk", "tb/cte_tb.sv")


class ReportError(Exception):
    pass


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            figures[(row["run"], row["scope"], row["figure"])] = float(row["mW"])
    for run, _, _ in RUNS:
        for scope in SCOPES:
            for figure in ("internal", "switching", "leakage", "clock"):
                if (run, scope, figure) not in figures:
                    raise ReportError(f"no {figure} figure of {scope} for the {run} run")
        for lane in LANES:
            if (run, lane, "sram") not in figures:
                raise ReportError(f"no SRAM figure of {lane} for the {run} run")
    return figures


def read_window(path, run):
    text = open(path).read()
    found = {}
    for edge in ("start", "end"):
        match = re.search(rf"^FIGURE {run}_{edge}_ns (\d+)$", text, re.M)
        if not match:
            raise ReportError(f"no FIGURE {run}_{edge}_ns in {path}")
        found[edge] = int(match.group(1))
    if found["end"] <= found["start"]:
        raise ReportError(f"the {run} window of {path} ends before it starts")
    return found["start"], found["end"]


def commit_of():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", *SOURCES], capture_output=True, text=True,
                                 check=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"git gave no commit: {error}")
    changed = [f"``{name}``" for name in sorted(line[3:] for line in changed if line.strip())]
    if len(changed) > 1:
        return f"``{commit}`` (with uncommitted changes to {', '.join(changed[:-1])} and {changed[-1]})"
    if changed:
        return f"``{commit}`` (with uncommitted changes to {changed[0]})"
    return f"``{commit}``"


def describe(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return f"``{path}`` (md5 ``{digest.hexdigest()[:8]}``)"


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--idle-log", required=True)
    parser.add_argument("--load-log", required=True)
    parser.add_argument("--typical", default="")
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--table", required=True)
    parser.add_argument("--doc")
    args = parser.parse_args()

    try:
        figures = read_figures(args.figures)
        windows = {"idle": read_window(args.idle_log, "idle"), "load": read_window(args.load_log, "load")}
        commit = commit_of()
        inputs = [describe(path) for path in args.input]
    except (ReportError, OSError, ValueError) as error:
        print(f"POWER-REPORT FAIL: {error}")
        return 1

    def value(run, scope, figure):
        return figures[(run, scope, figure)]

    def cells(run, scope):
        return sum(value(run, scope, figure) for figure in ("internal", "switching", "leakage"))

    totals = {}
    for run, _, _ in RUNS:
        part = {figure: sum(value(run, scope, figure) for scope in SCOPES)
                for figure in ("internal", "switching", "leakage", "clock")}
        part["cells"] = part["internal"] + part["switching"] + part["leakage"]
        part["sram"] = sum(value(run, lane, "sram") for lane in LANES)
        part["all"] = part["cells"] + part["sram"]
        totals[run] = part
    share = 100.0 * totals["idle"]["cells"] / totals["load"]["cells"]
    result = "PASS" if share <= args.limit else "FAIL"

    def pair(key):
        return [f"{totals['idle'][key]:.3f}", f"{totals['load'][key]:.3f}"]

    by_kind = [
        ["standard cells, internal"] + pair("internal"),
        ["standard cells, switching"] + pair("switching"),
        ["standard cells, leakage"] + pair("leakage"),
        ["standard cells, all"] + pair("cells"),
        ["of which clock tree"] + pair("clock"),
        ["SRAMs (16)"] + pair("sram"),
        ["total"] + pair("all"),
    ]
    by_instance = []
    for scope in SCOPES:
        name = "top's own logic" if scope == "top" else f"``{scope}``"
        row = [name]
        for run, _, _ in RUNS:
            row += [f"{cells(run, scope):.3f}", f"{value(run, scope, 'clock'):.3f}",
                    "none" if scope == "top" else f"{value(run, scope, 'sram'):.3f}"]
        by_instance.append(row)
    by_instance.append(["all"] + [f"{totals[run][key]:.3f}" for run, _, _ in RUNS for key in ("cells", "clock", "sram")])
    runs = []
    for run, name, plusarg in RUNS:
        start, end = windows[run]
        runs.append([name, f"``{plusarg}``", f"{start:,} to {end:,}", f"{(end - start) / 10:,.0f}",
                     f"{value(run, 'all', 'activity_pct'):.1f}%"])

    lines = [BEGIN, ""]
    lines += list_table(f"Power by kind at the {args.corner}, mW", ["part", "idle", "sustained"], by_kind)
    lines.append("")
    lines += list_table(f"Power by instance at the {args.corner}, mW",
                        ["instance", "idle cells", "of which clock tree", "idle SRAMs",
                         "sustained cells", "of which clock tree", "sustained SRAMs"], by_instance)
    lines.append("")
    lines += list_table("Windows of the bench's runs", ["run", "bench test", "window (ns)", "``clk`` cycles",
                                                          "pins with activity"], runs)
    paragraph = (f"Idle standard-cell power is {share:.1f}% of the sustained figure, against the specification's "
                 f"limit of {args.limit:.0f}%. Every figure above was made by ``make power-report`` at commit "
                 f"{commit}, on the netlists of these databases and the parasitics extracted beside them:")
    lines += [""] + textwrap.wrap(paragraph, 92, break_on_hyphens=False) + [""]
    lines += [f"* {text}" for text in inputs]
    if args.typical:
        lines += [""] + textwrap.wrap(f"The idle-power check of the same run, at the typical corner, printed "
                                      f"``{args.typical}``.", 92, break_on_hyphens=False)
    lines += ["", END]

    with open(args.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if args.doc:
        text = open(args.doc).read().split("\n")
        if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
            print(f"POWER-REPORT FAIL: {args.doc} has no single '{BEGIN}' ... '{END}' block")
            return 1
        text[text.index(BEGIN):text.index(END) + 1] = lines
        with open(args.doc, "w") as stream:
            stream.write("\n".join(text))
        print(f"table written into {args.doc}")

    for row in by_kind + by_instance:
        print("  ".join(f"{cell:>12}" if index else f"{cell:<28}" for index, cell in enumerate(row)))
    print(f"POWER-REPORT {result}: idle standard cells {totals['idle']['cells']:.3f} mW are {share:.1f}% of the "
          f"sustained {totals['load']['cells']:.3f} mW (limit {args.limit:.0f}%, {args.corner})")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
