#!/usr/bin/env bash
# Scan flush of the lane or top netlist in Verilator
# Usage: scripts/scan_flush.sh lane LANE_NETLIST
#        scripts/scan_flush.sh top TOP_NETLIST LANE_NETLIST
# A netlist given as .odb is written to Verilog first. NAME=... keeps a run's files apart.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "SCAN-FLUSH FAIL: $*"
  exit 1
}

level=${1:-}
case $level in
  lane) [ $# -eq 2 ] || fail "usage: scan_flush.sh lane LANE_NETLIST" ;;
  top) [ $# -eq 3 ] || fail "usage: scan_flush.sh top TOP_NETLIST LANE_NETLIST" ;;
  *) fail "usage: scan_flush.sh lane|top NETLIST..." ;;
esac
shift
for tool in openroad yosys verilator python3 make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

out=build/checks/scan_flush/${NAME:-$level}
mkdir -p "$out"
cells_liberty=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram
sram_liberty=$sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
sram_models=("$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
             "$sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v")
for file in "$cells_liberty" "$sram_liberty" "${sram_models[@]}" "$@"; do
  [ -f "$file" ] || fail "missing $file"
done
start=$(date +%s)

# Netlists, from the database where one is given
netlists=()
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
  netlists+=("$netlist")
done

# Cell models from the Liberty file; the clock gates come from scan_cells.v
yosys -q -p "read_liberty -ignore_miss_func $cells_liberty; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || { tail -5 "$out/cells.log"; fail "read_liberty failed"; }

# Chains and their lengths from the netlist
trace_status=0
python3 scripts/scan_chains.py --liberty "$cells_liberty" --liberty "$sram_liberty" --top "cte_$level" \
  --plusargs "$out/chains.args" "${netlists[@]}" || trace_status=1
[ -s "$out/chains.args" ] || fail "no chains traced"

defines=()
[ "$level" = top ] && defines=(-DSCAN_FLUSH_TOP)
verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "${defines[@]}" \
  --top-module scan_flush_tb -Mdir "$out/obj" -o scan_flush_tb \
  "${sram_models[@]}" "$out/cells.v" scripts/scan_cells.v "${netlists[@]}" scripts/scan_flush_tb.sv \
  > "$out/build.log" 2>&1 || { grep -m5 "%Error" "$out/build.log" || tail -5 "$out/build.log"; fail "Verilator build failed"; }
echo "netlists traced and built in $(( $(date +%s) - start )) s"

# Random start state, so that no chain passes on flops that happen to hold the pattern
# shellcheck disable=SC2046
"$out/obj/scan_flush_tb" $(cat "$out/chains.args") +verilator+rand+reset+2 +verilator+seed+11 \
  > "$out/sim.log" 2>&1 || true
grep -E "^chain " "$out/sim.log" || true
verdict=$(grep -E "^SCAN-FLUSH (PASS|FAIL)" "$out/sim.log" | tail -1 || true)
[ -n "$verdict" ] || { tail -5 "$out/sim.log"; fail "the simulation gave no verdict, see $out/sim.log"; }
if [ $trace_status -ne 0 ] && [[ $verdict == "SCAN-FLUSH PASS"* ]]; then
  verdict="SCAN-FLUSH FAIL: the flush passed, but the trace found broken chains"
fi
echo "$verdict ($level, $(( $(date +%s) - start )) s)"
[[ $verdict == "SCAN-FLUSH PASS"* ]]
