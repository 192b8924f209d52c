"""Lane port budgets before and after the rebudget, against the worst flat slack per port and lane instance."""

import argparse
import csv
import hashlib
import re
import subprocess
import sys
import textwrap
from pathlib import Path

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
PORTS = ["in_valid", "in_data", "in_ready", "out_valid", "out_data", "out_ready",
         "bin_valid", "bin_data", "mag_valid", "mag_data",
         "ctl_start", "ctl_stop", "ctl_frames", "ctl_busy", "ctl_done", "rst_n"]
CHECKS = ["setup", "hold"]
SETS = ["before", "after"]
DELAY = re.compile(r"^\s*set_(input|output)_delay\s")
SETTING = re.compile(r"\s-(max|min)\s+(-?[\d.]+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]")


def fail(message):
    sys.exit(f"budget_table: FAIL {message}")


def readable(*paths):
    for path in paths:
        if not Path(path).is_file():
            fail(f"cannot read {path}")


def budgets(sdc):
    """Port name to direction, -max and -min delay outside the lane, from the port delays of a lane SDC."""
    found = {}
    for number, text in enumerate(Path(sdc).read_text().splitlines(), 1):
        way = DELAY.match(text)
        if not way:
            continue
        setting = SETTING.search(text)
        if not setting:
            fail(f"{sdc}:{number} sets a port delay without one -max or -min value: {text.strip()}")
        side, value, names = setting.groups()
        for name in names.strip("{}").split():
            entry = found.setdefault(re.sub(r"\[.*$", "", name), {"direction": way.group(1)})
            entry[side] = float(value)
    missing = [f"{port} -{side}" for port in PORTS for side in ("max", "min") if side not in found.get(port, {})]
    if missing:
        fail(f"{sdc} gives no budget for {', '.join(missing)}")
    return found


def recorded(path, budget):
    """{port: {bits, setup: {lane: slack}, hold: {lane: slack}}} from a CSV that this script wrote for one set."""
    slack_columns = [f"{check}_{lane}_ns" for check in CHECKS for lane in LANES]
    found = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        absent = [column for column in ["port", "direction", "bits", "budget_ns", *slack_columns]
                  if column not in (reader.fieldnames or [])]
        if absent:
            fail(f"{path} has no column {', '.join(absent)}")
        for number, row in enumerate(reader, 2):
            port = row["port"]
            if port in found:
                fail(f"{path}:{number} gives {port} a second time")
            try:
                figures = {check: {lane: row[f"{check}_{lane}_ns"] for lane in LANES} for check in CHECKS}
                found[port] = {"direction": row["direction"], "bits": int(row["bits"]), "budget": float(row["budget_ns"]),
                               **{check: {lane: None if value == "" else float(value) for lane, value in by_lane.items()}
                                  for check, by_lane in figures.items()}}
            except (TypeError, ValueError) as error:
                fail(f"{path}:{number} cannot be read: {error}")
    missing = [port for port in PORTS if port not in found]
    if missing:
        fail(f"{path} has no row for {', '.join(missing)}")
    unknown = [port for port in found if port not in PORTS]
    if unknown:
        fail(f"{path} has rows for {', '.join(unknown)}, which are not lane ports")

    # The recorded set must be the one whose SDC stands beside it.
    for port in PORTS:
        if found[port]["direction"] != budget[port]["direction"]:
            fail(f"{path} gives {port} as {found[port]['direction']}, the SDC as {budget[port]['direction']}")
        if abs(found[port]["budget"] - budget[port]["max"]) > 1e-6:
            fail(f"{path} gives {port} a budget of {found[port]['budget']} ns, the SDC -max {budget[port]['max']} ns")
    return found


def worst_by_port(path, column):
    """{(instance, port): (worst slack or None, bits)} from a pin file of flat_timing.tcl."""
    found = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            port = re.sub(r"\[\d+\]$", "", row["pin"])
            key = (row["instance"], port)
            worst, bits = found.get(key, (None, 0))
            if row[column]:
                slack = float(row[column])
                worst = slack if worst is None else min(worst, slack)
            found[key] = (worst, bits + 1)
    return found


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "constraints", "flow"],
                             capture_output=True, text=True, check=True).stdout.split("\n")
    changed = sorted(line[3:] for line in changed if line.strip())
    return head, changed


def digest(path):
    hasher = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def figure(value):
    return "no path" if value is None else f"{value:.3f}"


def delay(value):
    """A budget with at least two decimals and every one that it has."""
    whole, _, fraction = f"{value:.6f}".rstrip("0").partition(".")
    return f"{whole}.{fraction.ljust(2, '0')}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="pin file of the func/slow session")
    parser.add_argument("--hold", required=True, help="pin file of the func/fast session")
    parser.add_argument("--lane-sdc", required=True)
    parser.add_argument("--label", required=True, help="what the netlists and parasitics are")
    parser.add_argument("--input", action="append", default=[], help="a file the figures were made from")
    parser.add_argument("--before-csv", required=True, help="CSV of this script for the first budget set")
    parser.add_argument("--before-sdc", required=True, help="lane SDC of the first budget set")
    parser.add_argument("--before-label", required=True, help="commit and run that made the before CSV")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    readable(arguments.before_sdc, arguments.before_csv, arguments.lane_sdc)
    budget = {"before": budgets(arguments.before_sdc), "after": budgets(arguments.lane_sdc)}
    turned = [port for port in PORTS if budget["before"][port]["direction"] != budget["after"][port]["direction"]]
    if turned:
        fail(f"{arguments.before_sdc} and {arguments.lane_sdc} differ in the direction of {', '.join(turned)}")
    before = recorded(arguments.before_csv, budget["before"])

    readable(arguments.setup, arguments.hold, *arguments.input)
    setup = worst_by_port(arguments.setup, "setup_ns")
    hold = worst_by_port(arguments.hold, "hold_ns")
    absent = [f"{lane}/{port}" for lane in LANES for port in PORTS if (lane, port) not in setup or (lane, port) not in hold]
    if absent:
        fail(f"no pins in the pin files for {', '.join(absent[:5])}")
    resized = [port for port in PORTS if before[port]["bits"] != setup[(LANES[0], port)][1]]
    if resized:
        fail(f"{arguments.before_csv} and the pin files differ in the width of {', '.join(resized)}")

    # One row a port, both sets side by side
    slack = {"before": {port: before[port] for port in PORTS},
             "after": {port: {"setup": {lane: setup[(lane, port)][0] for lane in LANES},
                              "hold": {lane: hold[(lane, port)][0] for lane in LANES}} for port in PORTS}}
    rows = []
    for port in PORTS:
        row = {"port": port, "direction": budget["after"][port]["direction"], "bits": setup[(LANES[0], port)][1]}
        for name in SETS:
            row[f"budget_max_{name}_ns"] = budget[name][port]["max"]
            row[f"budget_min_{name}_ns"] = budget[name][port]["min"]
        for check in CHECKS:
            for name in SETS:
                row.update({f"{check}_{lane}_{name}_ns": slack[name][port][check][lane] for lane in LANES})
        rows.append(row)

    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: "" if value is None else value for key, value in row.items()})

    head, changed = commit()
    untimed = any(value is None for row in rows for value in row.values())
    lines = [
        "Lane port budgets against flat timing",
        "=====================================",
        "",
        "Every lane port has a budget in the lane constraint set (``constraints/cte_lane_func.sdc``),",
        "the delay allowed outside the lane from the mean clock arrival at the lane's registers,",
        "given here as -max / -min in ns. Against it stands the worst slack of any path through the",
        "port, in each of the four instances, from flat timing of the top with all four lanes in one",
        "session (``scripts/flat_timing.tcl``). Bus bits are grouped by port, so a figure is the worst",
        "bit. Setup is taken in func mode at the slow corner, and hold in func mode at the fast corner.",
        "The before columns hold the first budget set and its flat timing, the after columns the set",
        "moved once from that timing.",
        *(['"no path" marks a port of an instance that no timed path passes.'] if untimed else []),
        "",
        "Before rebudget",
        "---------------",
        "",
        *textwrap.wrap(
            f"The before columns were made by {arguments.before_label}. Their budgets were read from "
            f"``{arguments.before_sdc}`` (md5 ``{digest(arguments.before_sdc)}``) and their slacks from "
            f"``{arguments.before_csv}`` (md5 ``{digest(arguments.before_csv)}``).", 92),
        "",
        "After rebudget",
        "--------------",
        "",
        *textwrap.wrap(
            f"The after columns were made by ``make budget-table`` at commit ``{head}``"
            + (", with these design files changed or new in the working tree: "
               + ", ".join(f"``{name}``" for name in changed) + "." if changed else ".")
            + f" The netlists and parasitics were the {arguments.label}.", 92),
        "The inputs were:",
        "",
    ]
    lines += [f"* ``{path}`` (md5 ``{digest(path)}``)" for path in [arguments.setup, arguments.hold, *arguments.input]]
    lines += [
        "",
        "Budgets and slacks",
        "------------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - port",
        "     - direction",
        "     - bits",
        *[f"     - budget {name} (ns)" for name in SETS],
        *[f"     - {check} {lane} {name} (ns)" for check in CHECKS for name in SETS for lane in LANES],
    ]
    for row in rows:
        lines += [
            f"   * - ``{row['port']}``",
            f"     - {row['direction']}",
            f"     - {row['bits']}",
            *[f"     - {delay(row[f'budget_max_{name}_ns'])} / {delay(row[f'budget_min_{name}_ns'])}" for name in SETS],
            *[f"     - {figure(row[f'{check}_{lane}_{name}_ns'])}" for check in CHECKS for name in SETS for lane in LANES],
        ]
    lines += ["", f"The same figures are in ``{Path(arguments.csv).name}``.", ""]
    Path(arguments.rst).write_text("\n".join(lines))
    print(f"budget_table: wrote {arguments.rst} and {arguments.csv}")


if __name__ == "__main__":
    main()
