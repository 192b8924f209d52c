#!/usr/bin/env bash
# Four-state reset check of cte_top in Icarus Verilog, on the RTL or on the netlists
# Usage: scripts/four_state.sh [--patch FILE]
#        scripts/four_state.sh TOP_NETLIST LANE_NETLIST
# A netlist given as .odb is written to Verilog first. NAME=... keeps a run's files apart.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

patch_file=""
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=${2:?--patch needs a file}; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
[ $# -eq 0 ] || [ $# -eq 2 ] || fail "usage: four_state.sh [--patch FILE] | TOP_NETLIST LANE_NETLIST"
[ $# -eq 0 ] || [ -z "$patch_file" ] || fail "--patch applies to the RTL, not to netlists"

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing kit model $model"
done
start=$(date +%s)

if [ $# -eq 0 ]; then
  # RTL in the order design.json gives it, with the kit's cell models for the clock gates
  models+=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
  out=build/checks/four_state/rtl
  source_root=$root
  if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "missing patch $patch_file"
    out=build/checks/four_state/$(basename "$patch_file" .patch)
    rm -rf "$out/source"
    mkdir -p "$out/source"
    cp -r rtl design.json "$out/source/"
    patch -s -p1 -d "$out/source" < "$patch_file" || fail "$patch_file does not apply"
    source_root=$out/source
  fi
  mkdir -p "$out"
  mapfile -t design < <(cd "$source_root" && python3 -c '
import glob, json, os
design = json.load(open("design.json"))
seen = []
for pattern in design["files"]:
    for name in sorted(glob.glob(pattern)):
        if name not in seen:
            seen.append(name)
print("\n".join(os.path.abspath(name) for name in seen))')
  [ ${#design[@]} -gt 0 ] || fail "no RTL found through design.json"
  echo "RTL of design.json${patch_file:+ with $patch_file}"
else
  # Netlists, with cell models that Yosys writes from Liberty. The kit's own models hold
  # their state in UDPs, which in Icarus lose bits behind a clock tree of zero delay.
  command -v yosys > /dev/null || fail "yosys not found"
  out=build/checks/four_state/${NAME:-netlists}
  mkdir -p "$out"
  cells_liberty=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  for file in "$cells_liberty" "$@"; do
    [ -f "$file" ] || fail "missing $file"
  done
  design=()
  for input in "$@"; do
    if [[ $input == *.odb ]]; then
      netlist=$out/$(basename "$(dirname "$(dirname "$input")")")_$(basename "$input" .odb).v
      ODB=$input NETLIST=$netlist openroad -exit -no_init -no_splash -threads 4 scripts/write_netlist.tcl \
        > "$netlist.log" 2>&1 || { tail -5 "$netlist.log"; fail "could not write $netlist from $input"; }
      [ -s "$netlist" ] || fail "no netlist written from $input"
      echo "netlist $netlist from $input"
    else
      netlist=$input
      echo "netlist $netlist"
    fi
    design+=("$netlist")
  done
  yosys -q -p "read_liberty -ignore_miss_func $cells_liberty; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || { tail -5 "$out/cells.log"; fail "read_liberty failed"; }
  models+=("$out/cells.v" scripts/scan_cells.v)
fi

# The kit's specify blocks draw one "sorry" each, so only other messages are shown.
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" \
    "${models[@]}" "${design[@]}" scripts/four_state_tb.sv > "$out/build.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$out/build.log" | head -20
  fail "Icarus build failed, see $out/build.log"
fi
grep -v "sorry: ifnone with an edge-sensitive path" "$out/build.log" | head -20 || true

vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1 || true
grep -E "^(unknown|data|apb read|resets released|[0-9]+ samples)" "$out/sim.log" || true

verdict=$(grep -E "^FOUR-STATE (PASS|FAIL)" "$out/sim.log" | tail -1 || true)
if [ -z "$verdict" ]; then
  tail -20 "$out/sim.log"
  fail "the simulation gave no verdict, see $out/sim.log"
fi
echo "$verdict ($(( $(date +%s) - start )) s)"
[[ $verdict == "FOUR-STATE PASS"* ]]
