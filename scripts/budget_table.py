"""Lane port budgets against the worst flat slack through each port, per lane instance."""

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


def budgets(sdc):
    """Port name to (direction, -max delay outside the lane) from set_input_delay and set_output_delay."""
    found = {}
    text = Path(sdc).read_text()
    pattern = r"^\s*set_(input|output)_delay\s.*-max\s+([\d.]+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]"
    for way, value, names in re.findall(pattern, text, re.M):
        for name in names.strip("{}").split():
            port = re.sub(r"\[.*$", "", name)
            found[port] = (way, float(value))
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="pin file of the func/slow session")
    parser.add_argument("--hold", required=True, help="pin file of the func/fast session")
    parser.add_argument("--lane-sdc", required=True)
    parser.add_argument("--label", required=True, help="what the netlists and parasitics are")
    parser.add_argument("--input", action="append", default=[], help="a file the figures were made from")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    for path in [arguments.setup, arguments.hold, arguments.lane_sdc, *arguments.input]:
        if not Path(path).is_file():
            sys.exit(f"budget_table: FAIL cannot read {path}")
    budget = budgets(arguments.lane_sdc)
    missing = [port for port in PORTS if port not in budget]
    if missing:
        sys.exit(f"budget_table: FAIL {arguments.lane_sdc} gives no budget for {', '.join(missing)}")
    setup = worst_by_port(arguments.setup, "setup_ns")
    hold = worst_by_port(arguments.hold, "hold_ns")
    absent = [f"{lane}/{port}" for lane in LANES for port in PORTS if (lane, port) not in setup or (lane, port) not in hold]
    if absent:
        sys.exit(f"budget_table: FAIL no pins in the pin files for {', '.join(absent[:5])}")

    rows = []
    for port in PORTS:
        way, delay = budget[port]
        bits = setup[(LANES[0], port)][1]
        rows.append({"port": port, "direction": "input" if way == "input" else "output", "bits": bits,
                     "budget_ns": delay,
                     **{f"setup_{lane}_ns": setup[(lane, port)][0] for lane in LANES},
                     **{f"hold_{lane}_ns": hold[(lane, port)][0] for lane in LANES}})

    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: "" if value is None else value for key, value in row.items()})

    untimed = [(lane, port) for port in PORTS for lane in LANES if setup[(lane, port)][0] is None]
    head, changed = commit()
    lines = [
        "Lane port budgets against flat timing",
        "=====================================",
        "",
        "Every lane port has a budget in the lane constraint set (``constraints/cte_lane_func.sdc``),",
        "the delay allowed outside the lane from the mean clock arrival at the lane's registers.",
        "Against it stands the worst slack of any path through the port, in each of the four",
        "instances, from flat timing of the top with all four lanes in one session",
        "(``scripts/flat_timing.tcl``). Bus bits are grouped by port, so a figure is the worst bit.",
        "Setup is taken in func mode at the slow corner, and hold in func mode at the fast corner,",
        "where the hold column gives the worst of the four instances.",
        *([] if not untimed else textwrap.wrap(
            "\"no path\" marks a pin that no timed path passes ("
            + ", ".join(f"``{lane}/{port}``" for lane, port in untimed) + ").", 92)),
        "",
        "Before rebudget",
        "---------------",
        "",
        *textwrap.wrap(
            f"The figures were made by ``make budget-table`` at commit ``{head}``"
            + (", with these design files changed or new in the working tree: "
               + ", ".join(f"``{name}``" for name in changed) + "." if changed else ".")
            + f" The netlists and parasitics were the {arguments.label}.", 92),
        "The inputs were:",
        "",
    ]
    lines += [f"* ``{path}`` (md5 ``{digest(path)}``)" for path in arguments.input]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - port",
        "     - direction",
        "     - bits",
        "     - budget (ns)",
        *[f"     - setup {lane} (ns)" for lane in LANES],
        "     - worst hold (ns)",
    ]
    for row in rows:
        holds = [row[f"hold_{lane}_ns"] for lane in LANES if row[f"hold_{lane}_ns"] is not None]
        lines += [
            f"   * - ``{row['port']}``",
            f"     - {row['direction']}",
            f"     - {row['bits']}",
            f"     - {row['budget_ns']:.1f}",
            *[f"     - {figure(row[f'setup_{lane}_ns'])}" for lane in LANES],
            f"     - {figure(min(holds) if holds else None)}",
        ]
    lines += ["", f"The same figures, with hold for each instance, are in ``{Path(arguments.csv).name}``.", ""]
    Path(arguments.rst).write_text("\n".join(lines))
    print(f"budget_table: wrote {arguments.rst} and {arguments.csv}")


if __name__ == "__main__":
    main()
