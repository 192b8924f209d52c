#!/usr/bin/env python3
"""Verilog models of the standard cells from Liberty, for netlist simulation in Verilator."""

import re
import subprocess
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: cell_models.py LIBERTY OUTPUT")
        return 2
    liberty, output = sys.argv[1:]

    # Yosys has no function for the clock gates, so they come from scan_cells.v.
    raw = output + ".raw"
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                             f"write_verilog -noattr {raw}"], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print(f"read_liberty failed on {liberty}")
        return 1

    # The models' own nodes are hidden from tracing, so that a trace holds the cell pins alone.
    lines = []
    ports = set()
    hidden = False
    modules = 0
    with open(raw) as stream:
        for line in stream:
            header = re.match(r"\s*module\s+\S+\s*\((.*)\);", line)
            if header:
                ports = {name.strip() for name in header.group(1).split(",")}
                hidden = False
                modules += 1
            declaration = re.match(r"\s*(wire|reg)\s+(\[[^]]*\]\s+)?(\S+);", line)
            if declaration and declaration.group(3) not in ports and not hidden:
                lines.append("  /*verilator tracing_off*/\n")
                hidden = True
            if re.match(r"\s*endmodule", line) and hidden:
                lines.append("  /*verilator tracing_on*/\n")
                hidden = False
            lines.append(line)
    if modules == 0:
        print(f"no cell models from {liberty}")
        return 1
    with open(output, "w") as stream:
        stream.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
