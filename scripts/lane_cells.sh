#!/usr/bin/env bash
# Logic cells of a synthesized netlist, without buffers and ties
set -euo pipefail

netlist=${1:?usage: lane_cells.sh NETLIST [LIBERTY]}
liberty=${2:-$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib}

# cell areas from the Liberty file
areas=$(awk '
  /^[ \t]*cell[ \t]*\(/ { gsub(/[(){}" \t]|cell/, ""); name = $0 }
  /^[ \t]*area[ \t]*:/ && name != "" { gsub(/[;: \t]|area/, ""); print name, $0; name = "" }
' "$liberty")

# instances by master
awk -v areas="$areas" '
  BEGIN {
    n = split(areas, lines, "\n")
    for (i = 1; i <= n; i++) { split(lines[i], f, " "); area[f[1]] = f[2] }
  }
  /^[ \t]*(sg13g2_|RM_IHPSG13_)[A-Za-z0-9_]+[ \t]+[^ \t(]+[ \t]*\(/ {
    master = $1
    if (master ~ /^RM_IHPSG13_/) { macros++; next }
    if (master ~ /^sg13g2_buf_/) { buffers++; next }
    if (master ~ /^sg13g2_tie(hi|lo)$/) { ties++; next }
    cells++
    cell_area += area[master]
    if (master ~ /^sg13g2_s?df/) { flops++ }
  }
  END {
    printf "logic_cells %d\nlogic_area_um2 %.0f\nflops %d\nbuffers %d\nties %d\nmacros %d\n", \
      cells, cell_area, flops, buffers, ties, macros
  }
' "$netlist"
