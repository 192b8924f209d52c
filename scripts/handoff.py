"""Hand-off folder: database snapshots, the manifest and its check."""

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

MANIFEST_FIELDS = ["file", "bytes", "md5", "level", "view", "corner_or_mode",
                   "made_by", "stage", "database", "database_md5", "commit"]


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    status = path.stat()
    return [status.st_size, status.st_mtime_ns]


def shown(path):
    """A path inside the work tree relative to it, as the Makefile names it."""
    absolute = os.path.abspath(path)
    inside = os.path.relpath(absolute)
    return inside if not inside.startswith("..") else absolute


def utc(seconds):
    return time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(seconds))


# Snapshot

def not_ready(database, files, settle):
    """Why the set cannot be copied now, or None."""
    for path in [database] + files:
        if not path.is_file():
            return f"{path} is missing"
        if path.stat().st_size == 0:
            return f"{path} is empty"
    base = database.stat().st_mtime
    for path in files:
        if path.stat().st_mtime < base:
            return f"{path} is older than {database}"
    newest = max(path.stat().st_mtime for path in [database] + files)
    if time.time() - newest < settle:
        return f"a file was written in the last {settle} s"
    return None


def snapshot(args):
    """Copy a database and the files made from it, once none of them is changing.

    A flow may rebuild the level while the hand-off runs, so a missing, empty,
    out-of-order or fresh file is waited for until args.wait seconds have passed.
    """
    into = Path(args.into)
    record = into / "sources.json"
    database = Path(args.database)
    files = [Path(name) for name in args.files]
    names = [path.name for path in [database] + files]
    if len(set(names)) != len(names):
        sys.exit(f"handoff: FAIL snapshot file names repeat: {names}")
    deadline = time.time() + args.wait

    while True:
        reason = not_ready(database, files, args.settle)
        if reason is None:
            before = {str(path): stamp(path) for path in [database] + files}
            if record.is_file():
                kept = json.loads(record.read_text())
                if [entry["stamp"] for entry in kept["files"]] == list(before.values()) and \
                        [entry["path"] for entry in kept["files"]] == [shown(path) for path in before]:
                    print(f"handoff: snapshot of {database} unchanged")
                    return
            staging = into.with_name(into.name + ".new")
            shutil.rmtree(staging, ignore_errors=True)
            staging.mkdir(parents=True)
            for path in [database] + files:
                shutil.copy2(path, staging / path.name)
            after = {str(path): stamp(path) for path in [database] + files}
            if after == before:
                entries = [{"name": path.name, "path": shown(path), "stamp": before[str(path)],
                            "bytes": before[str(path)][0], "mtime": utc(path.stat().st_mtime),
                            "md5": md5(staging / path.name)} for path in [database] + files]
                (staging / "sources.json").write_text(json.dumps(
                    {"database": shown(database), "files": entries}, indent=1) + "\n")
                shutil.rmtree(into, ignore_errors=True)
                staging.rename(into)
                print(f"handoff: snapshot of {database} and {len(files)} files in {into}")
                return
            reason = "a file changed while it was copied"
        if time.time() > deadline:
            sys.exit(f"handoff: FAIL snapshot of {database}: {reason}, waited {args.wait} s")
        print(f"handoff: waiting, {reason}", flush=True)
        time.sleep(args.poll)


# Manifest

def git_commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit("handoff: FAIL git rev-parse: " + head.stderr.strip())
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if status.returncode != 0:
        sys.exit("handoff: FAIL git status: " + status.stderr.strip())
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def load_snapshot(path):
    record = json.loads(Path(path).read_text())
    return {entry["name"]: entry for entry in record["files"]}, record["database"]


def classify(relative, snapshots, flat_source):
    """Level, view, corner or mode, maker, database and its md5 of one hand-off file."""
    parts = relative.split("/")
    if parts[0] == "flat_timing":
        if len(parts) == 2 and parts[1] == "summary.rst":
            return ["both", "flat timing summary", "", "scripts/flat_summary.py"] + flat_source
        context = parts[1]
        return ["both", "flat timing report", context,
                f"copy of build/timing/flat/{context}/{parts[2]} (make flat-timing)"] + flat_source

    level, name = parts
    files, database = snapshots[level]
    database_md5 = files[Path(database).name]["md5"]
    stage = f"{Path(database).stem} ({Path(database).parent.name})"

    def entry(view, corner_or_mode, made_by):
        return [level, view, corner_or_mode, made_by, stage, database, database_md5]

    if name == f"{level}.gds":
        return entry("GDS", "", f"copy of {files['6_final.gds']['path']}")
    if name == f"{level}.v":
        return entry("netlist", "", f"copy of {files['6_final.v']['path']}")
    if name == f"{level}.lef":
        antenna = "with antenna values by scripts/handoff_antenna.tcl"
        if name in files:
            return entry("LEF", "", f"{files[name]['path']} (make lane-abstract) {antenna}")
        return entry("LEF", "", f"write_abstract_lef in scripts/handoff_views.tcl {antenna}")
    match = re.fullmatch(rf"{level}_(slow|typ|fast)\.(lib|spef)", name)
    if match:
        corner, kind = match.groups()
        if kind == "spef":
            return entry("SPEF", corner, "extract_parasitics, scripts/handoff_views.tcl")
        if name in files:
            return entry("Liberty", corner, f"copy of {files[name]['path']} (make lane-abstract)")
        return entry("Liberty", corner, "write_timing_model, scripts/handoff_views.tcl")
    match = re.fullmatch(rf"{level}_(\w+)\.sdc", name)
    if match:
        mode = match.group(1)
        return entry("SDC", mode, f"write_sdc of constraints/{name}, scripts/handoff_sdc.tcl")
    return None


def flat_origin(flat_dir, snapshots):
    """Which databases the flat timing reports were made from, as far as the files tell."""
    logs = sorted(Path(flat_dir).glob("*/flat_timing.log"))
    if not logs:
        sys.exit(f"handoff: FAIL no flat_timing.log under {flat_dir}")
    first = logs[0].read_text().splitlines()[0]
    label = first.split("netlists: ", 1)[-1]
    oldest_report = min(log.stat().st_mtime for log in logs)
    if label != "final views from signoff":
        return [label, "", ""]
    notes = []
    digests = []
    for level in ["cte_lane", "cte_top"]:
        layout = Path(f"build/signoff/{level}/layout/final.odb")
        if not layout.is_file():
            notes.append(f"{layout} is gone")
            continue
        digest = md5(layout)
        digests.append(digest)
        files, database = snapshots[level]
        same = digest == files[Path(database).name]["md5"]
        older = layout.stat().st_mtime < oldest_report
        if same and older:
            notes.append(f"{layout} (same as {database})")
        elif not older:
            notes.append(f"{layout}, written after the reports")
        else:
            notes.append(f"{layout} (not {database})")
    return [label, "; ".join(notes), " ".join(digests)]


def manifest(args):
    folder = Path(args.dir)
    snapshots = {}
    for item in args.snapshot:
        level, path = item.split("=", 1)
        snapshots[level] = load_snapshot(path)
    flat_source = flat_origin(args.flat, snapshots)
    commit = git_commit()

    rows = []
    problems = []
    for path in sorted(folder.rglob("*")):
        if not path.is_file() or path.name == Path(args.out).name:
            continue
        relative = path.relative_to(folder).as_posix()
        described = classify(relative, snapshots, flat_source)
        if described is None:
            problems.append(f"{relative} is no known view")
            continue
        size = path.stat().st_size
        if size == 0:
            problems.append(f"{relative} is empty")
        rows.append([relative, size, md5(path)] + described + [commit])
    if problems:
        for problem in problems:
            print(f"handoff: {problem}")
        sys.exit(f"handoff: FAIL manifest not written, {len(problems)} problems")

    out = Path(args.out)
    with open(out.with_suffix(".tmp"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(MANIFEST_FIELDS)
        writer.writerows(rows)
    out.with_suffix(".tmp").rename(out)
    total = sum(row[1] for row in rows)
    print(f"handoff: {out} lists {len(rows)} files, {total} bytes, commit {commit}")


# Antenna values of a LEF

ANTENNA_NEEDS = {"INPUT": ["ANTENNAGATEAREA"], "OUTPUT": ["ANTENNADIFFAREA"],
                 "INOUT": ["ANTENNAGATEAREA", "ANTENNADIFFAREA"],
                 "FEEDTHRU": ["ANTENNAGATEAREA", "ANTENNADIFFAREA"]}
ANTENNA_MODELS = {"OXIDE1", "OXIDE2", "OXIDE3", "OXIDE4"}


def lef_pins(path):
    """Pins of every macro in a LEF, with their direction, use and antenna statements."""
    pins = []
    macro = pin = None
    in_port = False
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if pin is not None and in_port:
                in_port = words != ["END"]
            elif pin is not None:
                if words[0] == "END":
                    if words[1:] != [pin["name"]]:
                        raise ValueError(f"line {number}: {line.strip()} inside PIN {pin['name']}")
                    pins.append(pin)
                    pin = None
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1]
                elif words[0].startswith("ANTENNA"):
                    pin["antenna"].append((number, words))
            elif macro is not None:
                if words[0] == "PIN":
                    pin = {"macro": macro, "name": words[1], "direction": None, "use": "SIGNAL", "antenna": []}
                elif words == ["END", macro]:
                    macro = None
            elif words[0] == "MACRO":
                macro = words[1]
    if macro is not None or pin is not None:
        raise ValueError(f"MACRO {macro} not closed")
    return pins


def antenna_problems(path, name):
    """What a checker would miss at the signal pins of a hand-off LEF, and a summary line.

    Gate area is what the chip's wire on an input charges, so an input without it
    reads as no gate and its wire goes unchecked. Diffusion area is what drains the
    wire on an output. A missing one reads as no diode, which is safe, but it is
    required all the same, so that a value never written cannot pass for a zero that
    was worked out. An inout needs both. ANTENNAMODEL may be left out, since every
    PIN starts on OXIDE1.
    """
    try:
        pins = lef_pins(path)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        return [f"{name}: unreadable LEF, {error}"], None
    problems = []
    counts = {"signal": 0, "INPUT": 0, "OUTPUT": 0, "INOUT": 0, "FEEDTHRU": 0,
              "ANTENNAGATEAREA": 0, "ANTENNADIFFAREA": 0, "zero ANTENNAGATEAREA": 0, "zero ANTENNADIFFAREA": 0}
    macros = {pin["macro"] for pin in pins}
    if not macros:
        problems.append(f"{name}: no MACRO with pins")
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        label = f"{name}: {pin['macro']} pin {pin['name']}"
        counts["signal"] += 1
        direction = pin["direction"]
        if direction not in ANTENNA_NEEDS:
            problems.append(f"{label}: direction {direction} has no antenna rule")
            continue
        counts[direction] += 1
        found = {}
        for number, words in pin["antenna"]:
            if words[0] == "ANTENNAMODEL":
                if len(words) == 2 and words[1] in ANTENNA_MODELS:
                    continue
                problems.append(f"{label}: line {number}: ANTENNAMODEL {' '.join(words[1:])} unknown")
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                try:
                    value = float(words[1])
                except (IndexError, ValueError):
                    value = -1.0
                if value < 0 or len(words) not in (2, 4) or words[2:3] not in ([], ["LAYER"]):
                    problems.append(f"{label}: line {number}: {' '.join(words)} unreadable")
                    continue
                found[words[0]] = max(found.get(words[0], 0.0), value)
        for keyword in ANTENNA_NEEDS[direction]:
            if keyword not in found:
                problems.append(f"{label} ({direction}): no {keyword}")
        for keyword, value in found.items():
            counts[keyword] += 1
            if value == 0:
                counts["zero " + keyword] += 1
    summary = (f"{name}: {counts['signal']} signal pins ({counts['INPUT']} input, {counts['OUTPUT']} output, "
               f"{counts['INOUT'] + counts['FEEDTHRU']} inout), ANTENNAGATEAREA on {counts['ANTENNAGATEAREA']} "
               f"({counts['zero ANTENNAGATEAREA']} zero), ANTENNADIFFAREA on {counts['ANTENNADIFFAREA']} "
               f"({counts['zero ANTENNADIFFAREA']} zero)")
    return problems, summary


# Check

def check(args):
    manifest_path = Path(args.manifest)
    folder = manifest_path.parent
    problems = []
    listed = set()
    total = 0
    try:
        with open(manifest_path, newline="") as stream:
            reader = csv.DictReader(stream)
            if reader.fieldnames != MANIFEST_FIELDS:
                problems.append(f"header is {reader.fieldnames}, not {MANIFEST_FIELDS}")
                rows = []
            else:
                rows = list(reader)
    except OSError as error:
        print(f"HANDOFF-CHECK FAIL: cannot read {manifest_path}: {error}")
        sys.exit(1)

    for number, row in enumerate(rows, start=2):
        name = row["file"]
        listed.add(name)
        path = folder / name
        if not re.fullmatch(r"\d+", row["bytes"] or "") or not re.fullmatch(r"[0-9a-f]{32}", row["md5"] or ""):
            problems.append(f"line {number}: {name}: size or md5 unreadable")
            continue
        if not path.is_file():
            problems.append(f"{name}: missing")
            continue
        size = path.stat().st_size
        total += size
        if size == 0:
            problems.append(f"{name}: empty")
            continue
        if size != int(row["bytes"]):
            problems.append(f"{name}: {size} bytes, listed {row['bytes']}")
            continue
        if md5(path) != row["md5"]:
            problems.append(f"{name}: md5 differs from the listed one")
        if name.endswith(".lef"):
            found, summary = antenna_problems(path, name)
            problems.extend(found)
            if summary:
                print(f"handoff-check: antenna {summary}")
    for name in args.require:
        if name not in listed:
            problems.append(f"{name}: not listed")
    if not rows:
        problems.append("no files listed")

    for problem in problems:
        print(f"handoff-check: {problem}")
    if problems:
        print(f"HANDOFF-CHECK FAIL: {len(problems)} problem{'' if len(problems) == 1 else 's'} in {manifest_path}")
        sys.exit(1)
    print(f"HANDOFF-CHECK PASS: {len(rows)} files, {total} bytes, as listed in {manifest_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("snapshot")
    command.add_argument("--into", required=True)
    command.add_argument("--database", required=True)
    command.add_argument("--wait", type=int, default=3600)
    command.add_argument("--settle", type=int, default=60)
    command.add_argument("--poll", type=int, default=60)
    command.add_argument("files", nargs="*")
    command.set_defaults(run=snapshot)

    command = commands.add_parser("manifest")
    command.add_argument("--dir", required=True)
    command.add_argument("--snapshot", action="append", required=True, help="LEVEL=sources.json")
    command.add_argument("--flat", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=manifest)

    command = commands.add_parser("check")
    command.add_argument("manifest")
    command.add_argument("--require", nargs="*", default=[])
    command.set_defaults(run=check)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
