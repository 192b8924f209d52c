"""Lane port budgets set again from flat timing, and the budget table before and after."""

import argparse
import csv
import itertools
import json
import math
import re
import sys
import textwrap
from pathlib import Path

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
SIDE_COLUMNS = ["reference_ns", "period_ns", "setup_arrival_ns", "setup_required_ns",
                "hold_arrival_ns", "hold_required_ns"]
DELAY = re.compile(r"^\s*set_(input|output)_delay\s.*?-(max|min)\s+(-?[\d.]+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]")
CHECKS = {"setup": "max", "hold": "min"}


def fail(message):
    sys.exit(f"rebudget: FAIL {message}")


def port_name(name):
    return re.sub(r"\[.*$", "", name)


def pairs(items, what):
    found = {}
    for item in items:
        if "=" not in item:
            fail(f"{what} '{item}' is not NAME=FILE")
        name, path = item.split("=", 1)
        found[name] = path
    return found


def read_budgets(path):
    """{group: {direction, ports, max, min, lines}} from the port delays of a lane SDC."""
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    groups = {}
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        match = DELAY.match(text)
        if not match:
            continue
        way, side, value, names = match.groups()
        ports = tuple(port_name(name) for name in names.strip("{}").split())
        group = " ".join(ports)
        entry = groups.setdefault(group, {"direction": way, "ports": ports, "lines": {}})
        if side in entry:
            fail(f"{path}:{number} sets -{side} of {group} a second time")
        entry[side] = float(value)
        entry["lines"][side] = (number, text)
    for group, entry in groups.items():
        for side in ("max", "min"):
            if side not in entry:
                fail(f"{path} gives {group} no -{side} delay")
    return groups


def read_pins(path):
    """Rows of a pin file of flat_timing.tcl, which must carry the boundary columns."""
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        absent = [column for column in SIDE_COLUMNS if column not in (reader.fieldnames or [])]
        if absent:
            fail(f"{path} has no column {', '.join(absent)}, so the two sides of a lane pin cannot be told apart")
        for number, row in enumerate(reader, 2):
            try:
                for column in ("reference_ns", "period_ns"):
                    row[column] = float(row[column])
                for column in ("setup_ns", "hold_ns", *SIDE_COLUMNS[2:]):
                    row[column] = float(row[column]) if row[column] != "" else None
            except (TypeError, ValueError) as error:
                fail(f"{path}:{number} cannot be read: {error}")
            rows.append(row)
    if not rows:
        fail(f"{path} holds no lane pin")
    return rows


def read_joins(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}, which flat_timing.tcl writes beside its pin file")
    try:
        records = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} cannot be read: {error}")
    for record in records:
        if record.get("check") not in CHECKS or record.get("kind") not in ("join", "alone"):
            fail(f"{path} holds a record that is neither a join nor a path of its own")
    return records


def arrival_at(check, cells, path):
    """Arrival in ns at the first of the cell pins that the timer's path passes."""
    for point in check["source_path"]:
        if point["pin"] in cells:
            return point["arrival"] * 1e9
    fail(f"the path from {check['startpoint']} to {check['endpoint']} passes none of {', '.join(cells[:2])} ({path})")


def sides(direction, check, reference, period, budget, arrival, required):
    """(outside, inside) slack at a lane pin against its budget.

    The clock uncertainty stays inside the lane, as the first budget set counts it."""
    if check == "setup":
        if direction == "input":
            boundary = reference + budget["max"]
            return boundary - arrival, required - boundary
        boundary = reference + period - budget["max"]
        return required - boundary, boundary - arrival
    if direction == "input":
        boundary = reference + budget["min"]
        return arrival - boundary, boundary - required
    boundary = reference - budget["min"]
    return boundary - required, arrival - boundary


class Terms:
    """Slacks that a budget move changes, each as base + sum of coefficient x move, kept at the worst."""

    def __init__(self):
        self.found = {}

    def add(self, check, base, coefficients, label):
        key = (check, tuple(sorted(coefficients.items())))
        if key not in self.found or base < self.found[key][0]:
            self.found[key] = (base, label)

    def of(self, check):
        return [(base, dict(key[1]), label) for key, (base, label) in self.found.items() if key[0] == check]


def collect(contexts, budgets, groups_of, setup_mode):
    """Terms of every context. A longer -max moves setup slack from the lane's side to the top's,
    and a longer -min moves hold slack from the top's side to the lane's."""
    terms = Terms()
    ports = {}
    for context, (pin_path, join_path) in contexts.items():
        mode = context.split("-")[0]
        checks = [check for check in CHECKS if check == "hold" or mode == setup_mode]
        rows = read_pins(pin_path)
        records = read_joins(join_path)
        references = {row["instance"]: row["reference_ns"] for row in rows}
        period = rows[0]["period_ns"]
        joined = set()
        for record in records:
            if record["kind"] == "join":
                joined.add((record["from_lane"], record["from_pin"]))
                joined.add((record["to_lane"], record["to_pin"]))

        def budget_of(port):
            group = groups_of.get(port_name(port))
            if group is not None and group not in budgets[mode]:
                fail(f"the lane SDC of {mode} does not group {group} as the main mode's does")
            return group, None if group is None else budgets[mode][group]

        for row in rows:
            group, budget = budget_of(row["pin"])
            if group is None or (row["instance"], row["pin"]) in joined:
                continue
            for check in checks:
                arrival, required = row[f"{check}_arrival_ns"], row[f"{check}_required_ns"]
                if arrival is None or required is None:
                    continue
                outside, inside = sides(budget["direction"], check, row["reference_ns"], period, budget,
                                        arrival, required)
                sign = 1 if check == "setup" else -1
                where = (row["instance"], context, port_name(row["pin"]))
                terms.add(check, outside, {group: sign}, ("outside", *where))
                terms.add(check, inside, {group: -sign}, ("inside", *where))
                ports.setdefault((group, port_name(row["pin"]), check), Terms()).add(
                    check, outside, {group: sign}, ("outside", *where))
                ports[(group, port_name(row["pin"]), check)].add(check, inside, {group: -sign}, ("inside", *where))

        for record in records:
            check = record["check"]
            if check not in checks:
                continue
            sign = 1 if check == "setup" else -1
            paths = record["report"].get("checks", [])
            if not paths:
                continue
            path = paths[0]
            slack = path["slack"] * 1e9
            if record["kind"] == "alone":
                group, budget = budget_of(record["pin"])
                if group is None:
                    continue
                arrival = arrival_at(path, record["cells"], join_path)
                required = arrival + slack if check == "setup" else arrival - slack
                outside, inside = sides(budget["direction"], check, references[record["lane"]], period, budget,
                                        arrival, required)
                where = (record["lane"], context, port_name(record["pin"]))
                terms.add(check, outside, {group: sign}, ("outside", *where))
                terms.add(check, inside, {group: -sign}, ("inside", *where))
                continue
            source, source_budget = budget_of(record["from_pin"])
            target, target_budget = budget_of(record["to_pin"])
            if source is None or target is None:
                continue
            leaving = arrival_at(path, record["from_cells"], join_path)
            entering = arrival_at(path, record["to_cells"], join_path)
            side = CHECKS[check]
            reference_from = references[record["from_lane"]]
            reference_to = references[record["to_lane"]]
            if check == "setup":
                inside_from = reference_from + period - source_budget["max"] - leaving
                inside_to = entering + slack - (reference_to + target_budget["max"])
            else:
                inside_from = leaving - (reference_from - source_budget["min"])
                inside_to = reference_to + target_budget["min"] - (entering - slack)
            top = slack - inside_from - inside_to
            pair = f"{record['from_lane']} {record['from_pin']} to {record['to_lane']} {record['to_pin']}"
            terms.add(check, inside_from, {source: -sign}, ("inside", record["from_lane"], context,
                                                            port_name(record["from_pin"])))
            terms.add(check, inside_to, {target: -sign}, ("inside", record["to_lane"], context,
                                                          port_name(record["to_pin"])))
            coefficients = {source: sign, target: sign} if source != target else {source: 2 * sign}
            terms.add(check, top, coefficients, ("between", pair, context, side))
    return terms, ports


def components(groups, terms):
    """Groups that share a term, so their moves are chosen together."""
    parent = {group: group for group in groups}

    def root(group):
        while parent[group] != group:
            parent[group] = parent[parent[group]]
            group = parent[group]
        return group

    for _, coefficients, _ in terms:
        linked = list(coefficients)
        for other in linked[1:]:
            parent[root(other)] = root(linked[0])
    found = {}
    for group in groups:
        found.setdefault(root(group), []).append(group)
    return list(found.values())


def balance(members, terms, bounds, step):
    """Moves on the step grid that make the worst of the terms as large as it can be,
    and of those the smallest moves."""
    relevant = [term for term in terms if set(term[1]) & set(members)]
    if len(members) > 2:
        fail(f"{len(members)} port groups are joined through the top ({', '.join(members)}); "
             "the search covers two at most")
    grids = []
    for group in members:
        low, high = bounds[group]
        grids.append([round(index * step, 6) for index in range(math.ceil(low / step - 1e-9),
                                                                 math.floor(high / step + 1e-9) + 1)])
    best = None
    for moves in itertools.product(*grids):
        shift = dict(zip(members, moves))
        worst = min(base + sum(coefficient * shift[group] for group, coefficient in coefficients.items())
                    for base, coefficients, _ in relevant)
        key = (round(worst, 6), -sum(abs(move) for move in moves))
        if best is None or key > best[0]:
            best = (key, shift)
    return best[1]


def after(terms, shift):
    return [(base + sum(coefficient * shift.get(group, 0.0) for group, coefficient in coefficients.items()),
             coefficients, label) for base, coefficients, label in terms]


def worst_of(terms, group, kind):
    chosen = [term for term in terms if group in term[1] and term[2][0] == kind]
    return min(chosen, key=lambda term: term[0]) if chosen else None


def ns(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def describe(term):
    if term is None:
        return "no path"
    label = term[2]
    if label[0] == "between":
        return f"{term[0]:.3f} ({label[1]}, {label[2]})"
    return f"{term[0]:.3f} ({label[1]}, {label[2]})"


def propose(arguments):
    sdcs = pairs(arguments.sdc, "--sdc")
    contexts = {}
    for context, path in pairs(arguments.context, "--context").items():
        if context.split("-")[0] not in sdcs:
            fail(f"context {context} has no lane SDC for its mode")
        contexts[context] = (path, str(Path(path).with_name(Path(path).stem + "_joins.json")))
    budgets = {mode: read_budgets(path) for mode, path in sdcs.items()}
    if arguments.main_mode not in budgets:
        fail(f"no lane SDC for the mode {arguments.main_mode}")
    main = budgets[arguments.main_mode]
    groups_of = {port: group for group, entry in main.items() for port in entry["ports"]}
    terms, ports = collect(contexts, budgets, groups_of, arguments.main_mode)
    timed = {group for check in CHECKS for _, coefficients, _ in terms.of(check) for group in coefficients}
    for mode, groups in budgets.items():
        for group in timed:
            if group not in groups:
                fail(f"{sdcs[mode]} does not group {group} as {sdcs[arguments.main_mode]} does")
            for side in ("max", "min"):
                if groups[group][side] != main[group][side]:
                    fail(f"{group} has -{side} {groups[group][side]:g} in {sdcs[mode]} "
                         f"but {main[group][side]:g} in {sdcs[arguments.main_mode]}, and one budget serves all modes")

    rows = []
    edits = []
    for check, side in CHECKS.items():
        present = sorted({group for _, coefficients, _ in terms.of(check) for group in coefficients},
                         key=list(main).index)
        bounds = {}
        for group in present:
            low, high = -arguments.reach, arguments.reach
            if side == "min":
                high = min(high, arguments.hold_ceiling - main[group]["min"])
            bounds[group] = (low, high)
        shift = {}
        for members in components(present, terms.of(check)):
            shift.update(balance(members, terms.of(check), bounds, arguments.step))
        before_terms = terms.of(check)
        after_terms = after(before_terms, shift)
        for group in present:
            entry = main[group]
            move = shift[group]
            value = round(entry[side] + move, 3)
            outside = worst_of(before_terms, group, "outside")
            inside = worst_of(before_terms, group, "inside")
            between = worst_of(before_terms, group, "between")
            outside_after = worst_of(after_terms, group, "outside")
            inside_after = worst_of(after_terms, group, "inside")
            between_after = worst_of(after_terms, group, "between")
            worst_after = min(term[0] for term in (outside_after, inside_after, between_after) if term)
            if abs(move) < 1e-9:
                reason = "no move, the slack is already shared"
            elif move > 0:
                reason = f"{move:.2f} ns from the lane's side to the top's" if side == "max" else \
                    f"{move:.2f} ns from the top's side to the lane's"
            else:
                reason = f"{-move:.2f} ns from the top's side to the lane's" if side == "max" else \
                    f"{-move:.2f} ns from the lane's side to the top's"
            if side == "min" and value >= arguments.hold_ceiling - 1e-9 and move > 0:
                reason += f", held at the -min ceiling of {ns(arguments.hold_ceiling)} ns"
            if worst_after < 0:
                reason += (f"; no one budget keeps every side non-negative, the worst is {-worst_after:.3f} ns short "
                           "after the move and needs repair")
                apart = []
                for port in entry["ports"]:
                    if (group, port, check) not in ports or between is not None:
                        continue
                    alone = ports[(group, port, check)].of(check)
                    best = balance([group], alone, bounds, arguments.step)
                    if min(term[0] for term in after(alone, best)) >= 0:
                        apart.append(f"{port} at {ns(entry[side] + best[group])}")
                if apart and len(apart) < len(entry["ports"]):
                    reason += f"; budgeted apart, {', '.join(apart)} would keep both sides non-negative"
            rows.append({"group": group, "direction": entry["direction"], "check": check, "before": entry[side],
                         "after": value, "move": move, "outside": outside, "inside": inside, "between": between,
                         "outside_after": outside_after, "inside_after": inside_after,
                         "between_after": between_after, "reason": reason})
            if abs(move) > 1e-9:
                for mode, path in sdcs.items():
                    if group not in budgets[mode]:
                        continue
                    number, text = budgets[mode][group]["lines"][side]
                    new = re.sub(rf"-{side}\s+-?[\d.]+", f"-{side} {ns(value)}", text, count=1)
                    edits.append((path, number, text.strip(), new.strip()))
    rows.sort(key=lambda row: (list(main).index(row["group"]), row["check"] != "setup"))
    return rows, edits


def write_proposal(arguments, rows, edits):
    columns = ["outside", "inside", "between", "outside_after", "inside_after", "between_after"]
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "direction", "check", "budget_before_ns", "budget_after_ns", "move_ns",
                         *[f"{column}_ns" for column in columns], *[f"{column}_where" for column in columns],
                         "reason"])
        for row in rows:
            terms = [row[column] for column in columns]
            writer.writerow([row["group"], row["direction"], row["check"], ns(row["before"]), ns(row["after"]),
                             f"{row['move']:.3f}",
                             *["" if term is None else f"{term[0]:.4f}" for term in terms],
                             *["" if term is None else " ".join(str(part) for part in term[2][1:3]) for term in terms],
                             row["reason"]])
    lines = [
        "Lane port budgets from flat timing",
        "==================================",
        "",
        *textwrap.wrap(
            "Each port group of the lane's constraint set has a setup budget (-max) and a hold budget "
            "(-min), the delay outside the lane counted from the mean clock arrival at the lane's "
            "registers. Every path through a lane pin is split at the pin into the top's side (outside) "
            "and the lane's side (inside), each against the budget, with the clock uncertainty inside. "
            "A path that leaves one lane and enters another is split three ways, and its top part "
            "(between) has both budgets. A figure is the worst over the bits of the group, the four "
            "instances and the contexts read, with the instance or pair and the context that gave it. "
            "Each group moves so that the worst of its sides becomes as large as it can, on a "
            f"{arguments.step:g} ns grid, with -min at most {ns(arguments.hold_ceiling)} ns. Setup is "
            f"read in the {arguments.main_mode} mode only, because the other modes keep its budgets at "
            "their own periods, and hold in every mode.", 92),
        "",
        *textwrap.wrap(f"Flat timing: {arguments.label}. Written by ``scripts/rebudget.py propose`` from the "
                       f"pin files of flat timing ({', '.join(arguments.context)}).", 92,
                       break_on_hyphens=False, break_long_words=False),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - ports",
        "     - check",
        "     - budget before (ns)",
        "     - budget after (ns)",
        "     - outside before (ns)",
        "     - inside before (ns)",
        "     - between before (ns)",
        "     - outside after (ns)",
        "     - inside after (ns)",
        "     - between after (ns)",
        "     - reason",
    ]
    for row in rows:
        lines += [
            f"   * - ``{row['group']}`` ({row['direction']})",
            f"     - {row['check']}",
            f"     - {ns(row['before'])}",
            f"     - {ns(row['after'])}",
            *[f"     - {describe(row[column])}" for column in columns[:3]],
            *[f"     - {'no path' if row[column] is None else format(row[column][0], '.3f')}" for column in columns[3:]],
            f"     - {row['reason']}",
        ]
    lines += ["", "Constraint edits", "----------------", ""]
    if edits:
        lines += [".. code-block:: text", ""]
        for path, number, old, new in edits:
            lines += [f"   {path}:{number}", f"   - {old}", f"   + {new}", ""]
    else:
        lines += ["None.", ""]
    Path(arguments.rst).write_text("\n".join(lines))
    print(f"rebudget: wrote {arguments.rst} and {arguments.csv}")
    for path, number, old, new in edits:
        print(f"rebudget: {path}:{number}\n  - {old}\n  + {new}")
    if arguments.write_sdc:
        folder = Path(arguments.write_sdc)
        folder.mkdir(parents=True, exist_ok=True)
        for path in sorted({edit[0] for edit in edits}):
            text = Path(path).read_text().splitlines(keepends=True)
            for edited, number, old, new in edits:
                if edited == path:
                    text[number - 1] = text[number - 1].replace(old, new)
            (folder / Path(path).name).write_text("".join(text))
            print(f"rebudget: wrote {folder / Path(path).name}")


def worst_slacks(run, groups):
    """{(group, check, instance): worst slack} over the pin files of one run."""
    groups_of = {port: group for group, entry in groups.items() for port in entry["ports"]}
    found = {}
    for context, path in run.items():
        if not Path(path).is_file():
            fail(f"cannot read {path}")
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                group = groups_of.get(port_name(row["pin"]))
                if group is None:
                    continue
                for check in CHECKS:
                    if row[f"{check}_ns"] in ("", None):
                        continue
                    key = (group, check, row["instance"])
                    found[key] = min(found.get(key, math.inf), float(row[f"{check}_ns"]))
    if not found:
        fail(f"the pin files {', '.join(run.values())} hold no lane pin")
    return found


def table(arguments):
    before_sdc = read_budgets(arguments.before_sdc)
    after_sdc = read_budgets(arguments.after_sdc) if arguments.after_sdc else None
    if after_sdc and set(after_sdc) != set(before_sdc):
        fail(f"{arguments.after_sdc} groups the ports differently from {arguments.before_sdc}")
    before = worst_slacks(pairs(arguments.before_run, "--before-run"), before_sdc)
    after_run = pairs(arguments.after_run, "--after-run")
    after = worst_slacks(after_run, after_sdc or before_sdc) if after_run else {}
    groups = [group for group in before_sdc if any(key[0] == group for key in before)]

    def cell(found, key):
        if not found:
            return "not run"
        return "no path" if key not in found else f"{found[key]:.3f}"

    header = ["ports", f"budget {arguments.before_name} (ns)", f"budget {arguments.after_name} (ns)"]
    for check in CHECKS:
        for name in (arguments.before_name, arguments.after_name):
            header += [f"{check} {lane} {name} (ns)" for lane in LANES]
    records = []
    for group in groups:
        entry = before_sdc[group]
        later = after_sdc[group] if after_sdc else None
        record = [f"``{group}`` ({entry['direction']})", f"{ns(entry['max'])} / {ns(entry['min'])}",
                  "not set" if later is None else f"{ns(later['max'])} / {ns(later['min'])}"]
        for check in CHECKS:
            for found in (before, after):
                record += [cell(found, (group, check, lane)) for lane in LANES]
        records.append(record)

    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        for record in records:
            writer.writerow([value.replace("``", "") for value in record])
    lines = [
        "Lane port budgets before and after the rebudget",
        "===============================================",
        "",
        *textwrap.wrap(
            "A budget is given as -max / -min in ns, the delay outside the lane from the mean clock "
            "arrival at the lane's registers. A slack is the worst flat slack through any bit of the "
            "group in the instance, over the contexts of the run.", 92),
        "",
        f"* {arguments.before_name}: {arguments.before_label}",
        f"* {arguments.after_name}: {arguments.after_label}",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for record in [header, *records]:
        lines += [f"   {'*' if index == 0 else ' '} - {value}" for index, value in enumerate(record)]
    lines.append("")
    Path(arguments.rst).write_text("\n".join(lines))
    print(f"rebudget: wrote {arguments.rst} and {arguments.csv}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    proposal = commands.add_parser("propose", help="new lane budgets from the pin files of flat timing")
    proposal.add_argument("--context", action="append", required=True, metavar="MODE-CORNER=PINS",
                          help="pin file of flat_timing.tcl for one context; its _joins.json must lie beside it")
    proposal.add_argument("--sdc", action="append", required=True, metavar="MODE=SDC",
                          help="lane constraint set of a mode")
    proposal.add_argument("--main-mode", default="func", help="the mode whose SDC groups the ports")
    proposal.add_argument("--step", type=float, default=0.05, help="grid of the moves (ns)")
    proposal.add_argument("--reach", type=float, default=6.0, help="largest move searched (ns)")
    proposal.add_argument("--hold-ceiling", type=float, default=0.0,
                          help="largest -min that the lane's sign-off configuration accepts (ns)")
    proposal.add_argument("--label", required=True, help="commit and run of the flat timing read")
    proposal.add_argument("--write-sdc", metavar="FOLDER", help="write the lane SDCs with the edits into FOLDER")
    proposal.add_argument("--rst", required=True)
    proposal.add_argument("--csv", required=True)

    before_after = commands.add_parser("table", help="budget table with before and after columns")
    before_after.add_argument("--before-sdc", required=True)
    before_after.add_argument("--before-run", action="append", required=True, metavar="MODE-CORNER=PINS")
    before_after.add_argument("--before-name", default="before")
    before_after.add_argument("--before-label", required=True, help="commit and run of the before columns")
    before_after.add_argument("--after-sdc", help="lane SDC after the rebudget")
    before_after.add_argument("--after-run", action="append", default=[], metavar="MODE-CORNER=PINS")
    before_after.add_argument("--after-name", default="after")
    before_after.add_argument("--after-label", default="not run yet", help="commit and run of the after columns")
    before_after.add_argument("--rst", required=True)
    before_after.add_argument("--csv", required=True)

    arguments = parser.parse_args()
    if arguments.command == "propose":
        write_proposal(arguments, *propose(arguments))
    else:
        table(arguments)


if __name__ == "__main__":
    main()
