#!/usr/bin/env bash
# Idle standard-cell power of cte_top against the workload's, from the bench's own runs on the netlists
# Usage: scripts/idle_power.sh [--idle-saif FILE] [--load-saif FILE] [--top-spef FILE] [--lane-spef FILE]
#                              TOP_NETLIST LANE_NETLIST
# A netlist given as .odb is written to Verilog first. NAME=... keeps a run's files apart, and
# IDLE_POWER_OUT=DIR puts them in DIR instead. NUM_CORES sets the threads of each tool (4).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "IDLE-POWER FAIL: $*"
  exit 1
}

limit_pct=15
idle_saif=""
load_saif=""
top_spef=""
lane_spef=""
while [ $# -gt 0 ]; do
  case $1 in
    --idle-saif) idle_saif=${2:?}; shift 2 ;;
    --load-saif) load_saif=${2:?}; shift 2 ;;
    --top-spef) top_spef=${2:?}; shift 2 ;;
    --lane-spef) lane_spef=${2:?}; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] || fail "usage: idle_power.sh [--idle-saif FILE] [--load-saif FILE] [--top-spef FILE] [--lane-spef FILE] TOP_NETLIST LANE_NETLIST"
for tool in openroad sta yosys verilator python3 sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

out=${IDLE_POWER_OUT:-build/checks/idle_power/${NAME:-current}}
threads=${NUM_CORES:-4}
mkdir -p "$out"
cells_liberty=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram
sram_liberty=$sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
sram_models=("$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
             "$sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v")
for file in "$cells_liberty" "$sram_liberty" "${sram_models[@]}" tb/cte_tb.sv "$@" $idle_saif $load_saif $top_spef $lane_spef; do
  [ -f "$file" ] || fail "missing $file"
done
start=$(date +%s)

# Parasitics must come from the database that gives the netlist, or a later extraction of it
spefs=("$top_spef" "$lane_spef")
inputs=("$@")
for index in 0 1; do
  if [ -n "${spefs[$index]}" ] && [[ ${inputs[$index]} == *.odb ]] && [ "${spefs[$index]}" -ot "${inputs[$index]}" ]; then
    fail "${spefs[$index]} is older than ${inputs[$index]}"
  fi
done

# Netlists, from the database where one is given
netlists=()
stages=()
for input in "$@"; do
  if [[ $input == *.odb ]]; then
    netlist=$out/$(basename "$(dirname "$(dirname "$input")")")_$(basename "$input" .odb).v
    ODB=$input NETLIST=$netlist openroad -exit -no_init -no_splash -threads "$threads" scripts/write_netlist.tcl \
      > "$netlist.log" 2>&1 || { tail -5 "$netlist.log"; fail "could not write $netlist from $input"; }
    [ -s "$netlist" ] || fail "no netlist written from $input"
  else
    netlist=$input
  fi
  case $(basename "$input") in
    6_final*) stages+=("final") ;;
    5_*) stages+=("routed") ;;
    4_cts*) stages+=("clock-tree") ;;
    3_place*) stages+=("placed") ;;
    *) stages+=("$(basename "${input%.*}")") ;;
  esac
  echo "netlist $input (${stages[-1]})"
  netlists+=("$netlist")
done

# Bench on the netlists, rebuilt only when an input changed
build_bench() {
  local iterations sources stamp
  # The bench's CORDIC depth must be the one the lane netlist was built with. The lane flow
  # takes the RTL's default unless CORDIC_ITERATIONS is given, as it must be here too then.
  iterations=${CORDIC_ITERATIONS:-$(sed -n 's/^`define CTE_CORDIC_ITERATIONS \([0-9]*\).*/\1/p' rtl/cte_lane.sv)}
  [ -n "$iterations" ] || fail "no CTE_CORDIC_ITERATIONS default in rtl/cte_lane.sv"
  python3 scripts/cell_models.py "$cells_liberty" "$out/cells.v" > "$out/cells.log" 2>&1 ||
    { cat "$out/cells.log"; fail "no cell models"; }
  sources=("${sram_models[@]}" "$out/cells.v" scripts/scan_cells.v "${netlists[@]}" tb/cte_tb.sv scripts/idle_power_dump.sv)
  stamp=$( (echo "$iterations"; sha256sum "${sources[@]}" | cut -d' ' -f1) | sha256sum | cut -d' ' -f1)
  if [ -x "$out/obj/idle_power_dump" ] && [ "$(cat "$out/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
    return
  fi
  rm -rf "$out/obj"
  # Runs are short, so the C++ is compiled without optimization to save most of the build.
  verilator --binary --timing -j "$threads" --trace-saif --trace-underscore --trace-max-width 1024 \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DCTE_CORDIC_ITERATIONS="$iterations" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module idle_power_dump -Mdir "$out/obj" -o idle_power_dump "${sources[@]}" > "$out/build.log" 2>&1 ||
    { grep -m5 "%Error" "$out/build.log" || tail -5 "$out/build.log"; fail "Verilator build failed"; }
  echo "$stamp" > "$out/obj/stamp"
  echo "bench built on the netlists with CORDIC_ITERATIONS=$iterations in $(( $(date +%s) - start )) s"
}

# Window of a run from the FIGURE lines of a plain run, which must pass
window() {
  local name=$1 plusargs=$2 from_figure=$3 to_figure=$4 log
  log=$out/$name.log
  # shellcheck disable=SC2086
  "$out/obj/idle_power_dump" $plusargs +period_ns=10 > "$log" 2>&1 || true
  grep -q "^BENCH PASS" "$log" || { grep -m3 -E "^ERROR|BENCH FAIL|%Error" "$log" || tail -3 "$log";
    fail "the bench's $plusargs run does not pass on the netlists"; }
  from_ns=$(sed -n "s/^FIGURE $from_figure \([0-9]*\)$/\1/p" "$log")
  to_ns=$(sed -n "s/^FIGURE $to_figure \([0-9]*\)$/\1/p" "$log")
  [ -n "$from_ns" ] && [ -n "$to_ns" ] && [ "$to_ns" -gt "$from_ns" ] ||
    fail "no FIGURE $from_figure and $to_figure window in the $plusargs run"
  echo "$name window $from_ns to $to_ns ns of the bench's $plusargs run"
}

# Activity of the window: two dumps from time 0, one to each end, and their difference
activity() {
  local name=$1 plusargs=$2 end
  for end in "$from_ns" "$to_ns"; do
    # shellcheck disable=SC2086
    "$out/obj/idle_power_dump" $plusargs +period_ns=10 +dump_file="$out/$name.$end.saif" \
      +dump_from_ns=0 +dump_to_ns="$end" > "$out/$name.$end.log" 2>&1 || true
    grep -q "^DUMP" "$out/$name.$end.log" || { tail -3 "$out/$name.$end.log"; fail "no activity dumped for $name"; }
  done
  python3 scripts/saif_window.py "$out/$name.$to_ns.saif" "$out/$name.$from_ns.saif" "$out/$name.saif" ||
    fail "no activity for the $name window"
  rm -f "$out/$name.$to_ns.saif" "$out/$name.$from_ns.saif"
}

if [ -z "$idle_saif" ] || [ -z "$load_saif" ]; then
  build_bench
fi
if [ -z "$idle_saif" ]; then
  window idle "+test=idle" idle_start_ns idle_end_ns
  activity idle "+test=idle"
  idle_saif=$out/idle.saif
fi
if [ -z "$load_saif" ]; then
  window load "+test=workload" load_start_ns load_end_ns
  activity load "+test=workload"
  load_saif=$out/load.saif
fi
echo "activity: idle $idle_saif, load $load_saif"

echo "parasitics: top ${top_spef:-none}, lane ${lane_spef:-none}"

# Power at the typical corner, with the lanes' cells in the flat top
POWER_LIBERTY="$cells_liberty $sram_liberty" POWER_NETLISTS="${netlists[*]}" POWER_OUT=$out \
  POWER_SCOPE=idle_power_dump/tb/dut POWER_ACTIVITY="idle $idle_saif load $load_saif" \
  POWER_TOP_SPEF=$top_spef POWER_LANE_SPEF=$lane_spef \
  sta -no_init -no_splash -exit scripts/idle_power.tcl > "$out/sta.log" 2>&1 ||
  { tail -5 "$out/sta.log"; fail "OpenSTA failed, see $out/sta.log"; }

verdict=$(OUT=$out LIMIT=$limit_pct STAGES="${stages[*]}" TOP_SPEF=$top_spef LANE_SPEF=$lane_spef python3 - 2>&1 <<'EOF'
import json, os, re
out = os.environ["OUT"]
limit = float(os.environ["LIMIT"])

# Drivers with parasitics, by scope. The lanes' port nets stay partly unannotated until the
# top has its own parasitics, and clock-tree dummy loads and unused SRAM outputs drive nothing.
drivers = dict((scope, int(count)) for scope, count in
               (line.split() for line in open(f"{out}/drivers.txt") if line.strip()))
missing = dict.fromkeys(drivers, 0)
section = None
for line in open(f"{out}/parasitics.txt"):
    if line.startswith("Found"):
        section = "partial" if "partially" in line else "none"
        continue
    if section is None or not line.startswith(" ") or line.startswith("  "):
        continue
    pin = line.strip()
    scope = pin.split("/")[0]
    missing[scope if scope in drivers and scope != "top" else "top"] += 1
given = {"top": bool(os.environ["TOP_SPEF"])}
given.update((scope, bool(os.environ["LANE_SPEF"])) for scope in drivers if scope != "top")
for scope in sorted(drivers):
    if not given[scope]:
        print(f"parasitics {scope}: none read")
        continue
    share = 100.0 * (drivers[scope] - missing[scope]) / max(drivers[scope], 1)
    print(f"parasitics {scope}: {drivers[scope] - missing[scope]} of {drivers[scope]} drivers "
          f"fully annotated ({share:.1f}%)")
    if share < 95.0:
        raise SystemExit(f"IDLE-POWER FAIL: parasitics of {scope} cover only {share:.1f}% of its drivers")

figures = {}
for name in ("idle", "load"):
    text = open(f"{out}/{name}.annotation.txt").read()
    counts = dict((key, int(value)) for key, value in re.findall(r"^(\w+)\s+(\d+)$", text, re.M))
    if "unannotated" not in counts or len(counts) < 2:
        raise SystemExit(f"IDLE-POWER FAIL: unreadable annotation report for {name}")
    annotated = sum(value for key, value in counts.items() if key != "unannotated")
    share = 100.0 * annotated / (annotated + counts["unannotated"])
    groups = json.load(open(f"{out}/{name}.power.json"))
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups or "total" not in groups[group]:
            raise SystemExit(f"IDLE-POWER FAIL: no {group} power for {name}")
    cells = 1e3 * (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"])
    macros = 1e3 * groups["Macro"]["total"]
    figures[name] = (share, cells, macros)
    print(f"{name}: standard cells {cells:.3f} mW (sequential {1e3 * groups['Sequential']['total']:.3f}, "
          f"combinational {1e3 * groups['Combinational']['total']:.3f}, clock {1e3 * groups['Clock']['total']:.3f}), "
          f"SRAM macros {macros:.3f} mW (not judged), {share:.1f}% of pins annotated")
for name, (share, cells, macros) in figures.items():
    if share < 95.0:
        raise SystemExit(f"IDLE-POWER FAIL: only {share:.1f}% of the pins have {name} activity")
    if cells <= 0:
        raise SystemExit(f"IDLE-POWER FAIL: no standard-cell power for {name}")
top, lane = os.environ["STAGES"].split()
ratio = 100.0 * figures["idle"][1] / figures["load"][1]
result = "PASS" if ratio <= limit else "FAIL"
print(f"IDLE-POWER {result}: idle {figures['idle'][1]:.3f} mW is {ratio:.1f}% of the workload's "
      f"{figures['load'][1]:.3f} mW (limit {limit:.0f}%, typical corner, {top} top and {lane} lane netlists, "
      f"parasitics: {'top' if given['top'] else 'no top'}, {'lanes' if os.environ['LANE_SPEF'] else 'no lanes'})")
EOF
) || true
echo "$verdict"
echo "($(( $(date +%s) - start )) s)"
[[ $(echo "$verdict" | tail -1) == "IDLE-POWER PASS"* ]]
