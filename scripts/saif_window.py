#!/usr/bin/env python3
"""Activity of a window of a run as the difference of two SAIF files dumped from time 0."""

import re
import sys

ENTRY = re.compile(r"^(\s*)\((\S+)((?:\s*\([A-Z0-9]+ \d+\))+)\)\s*$")
FIELD = re.compile(r"\(([A-Z0-9]+) (\d+)\)")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")


class SaifError(Exception):
    pass


def read(path):
    """Duration and the fields of every entry, keyed by its scope and name"""
    entries = {}
    duration = None
    scope = []
    depth = []
    with open(path) as stream:
        for line in stream:
            match = DURATION.match(line)
            if match:
                duration = int(match.group(1))
                continue
            match = INSTANCE.match(line)
            if match:
                scope.append(match.group(1))
                depth.append(0)
                continue
            match = ENTRY.match(line)
            if match and scope:
                fields = {name: int(value) for name, value in FIELD.findall(match.group(3))}
                entries["/".join(scope) + "/" + match.group(2)] = fields
                continue
            stripped = line.strip()
            if stripped.startswith("(") and depth:
                depth[-1] += stripped.count("(") - stripped.count(")")
            elif stripped == ")" and depth:
                if depth[-1] > 0:
                    depth[-1] -= 1
                else:
                    scope.pop()
                    depth.pop()
    if duration is None:
        raise SaifError(f"{path} has no DURATION")
    if not entries:
        raise SaifError(f"{path} has no signals")
    return duration, entries


def main():
    if len(sys.argv) != 4:
        print("usage: saif_window.py TO_END.saif TO_START.saif OUTPUT.saif")
        return 2
    end_path, start_path, output = sys.argv[1:]
    try:
        end_duration, end_entries = read(end_path)
        start_duration, start_entries = read(start_path)
    except (SaifError, OSError) as error:
        print(f"saif_window: {error}")
        return 1

    window = end_duration - start_duration
    if window <= 0:
        print(f"saif_window: {end_path} does not end after {start_path}")
        return 1
    missing = [key for key in end_entries if key not in start_entries]
    if missing:
        print(f"saif_window: {len(missing)} signals of {end_path} not in {start_path}, first {missing[0]}")
        return 1

    # Each signal's difference must fill the window exactly.
    with open(end_path) as source, open(output, "w") as target:
        scope = []
        depth = []
        for line in source:
            match = DURATION.match(line)
            if match:
                target.write(line.replace(match.group(1), str(window)))
                continue
            match = INSTANCE.match(line)
            if match:
                scope.append(match.group(1))
                depth.append(0)
                target.write(line)
                continue
            match = ENTRY.match(line)
            if match and scope:
                key = "/".join(scope) + "/" + match.group(2)
                end = end_entries[key]
                start = start_entries[key]
                fields = {name: end[name] - start.get(name, 0) for name in end}
                states = sum(fields.get(name, 0) for name in ("T0", "T1", "TX", "TZ"))
                if min(fields.values()) < 0 or states != window:
                    print(f"saif_window: {key} does not fill the window ({fields})")
                    return 1
                text = " ".join(f"({name} {value})" for name, value in fields.items())
                target.write(f"{match.group(1)}({match.group(2)} {text})\n")
                continue
            stripped = line.strip()
            if stripped.startswith("(") and depth:
                depth[-1] += stripped.count("(") - stripped.count(")")
            elif stripped == ")" and depth:
                if depth[-1] > 0:
                    depth[-1] -= 1
                else:
                    scope.pop()
                    depth.pop()
            target.write(line)
    print(f"saif_window: {len(end_entries)} signals over {window} time units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
