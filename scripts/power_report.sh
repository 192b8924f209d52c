#!/usr/bin/env bash
# Power of cte_top by part, from the bench's idle and sustained runs on the final netlists
# Usage: scripts/power_report.sh [--activity DIR] --top-spef FILE --lane-spef FILE TOP_ODB LANE_ODB
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "POWER-REPORT FAIL: $*"
  exit 1
}

activity=""
top_spef=""
lane_spef=""
while [ $# -gt 0 ]; do
  case $1 in
    --activity) activity=${2:?}; shift 2 ;;
    --top-spef) top_spef=${2:?}; shift 2 ;;
    --lane-spef) lane_spef=${2:?}; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] || fail "usage: power_report.sh [--activity DIR] --top-spef FILE --lane-spef FILE TOP_ODB LANE_ODB"
[ -n "$top_spef" ] || fail "no parasitics given for the top"
[ -n "$lane_spef" ] || fail "no parasitics given for the lane"
for tool in sta python3 git md5sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

out=${POWER_OUT:-build/power}
corner=${POWER_CORNER:-slow}
limit_pct=15
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
# Wire capacitance by corner as sign-off scales its extraction
case $corner in
  slow) liberty="${cells}_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib"; cap_scale=1.12; label="slow corner (1.08 V, 125 C)" ;;
  typ) liberty="${cells}_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib"; cap_scale=1.0; label="typical corner (1.20 V, 25 C)" ;;
  fast) liberty="${cells}_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib"; cap_scale=0.88; label="fast corner (1.32 V, -40 C)" ;;
  *) fail "POWER_CORNER is $corner, not slow, typ or fast" ;;
esac
for file in $liberty "$top_spef" "$lane_spef" "$@"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"
start=$(date +%s)

# Netlists and windows come from the idle-power check, run here unless DIR holds one
if [ -z "$activity" ]; then
  activity=$out/activity
  IDLE_POWER_OUT=$activity scripts/idle_power.sh --top-spef "$top_spef" --lane-spef "$lane_spef" "$@" \
    2>&1 | tee "$out/idle_power.log" || true
  grep -q "^activity: idle " "$out/idle_power.log" || fail "the idle-power check gave no activity, see $out/idle_power.log"
  typical=$(grep -E "^IDLE-POWER (PASS|FAIL)" "$out/idle_power.log" | tail -1 || true)
else
  typical=""
fi
# A netlist or SPEF older than its database is of an earlier build
netlists=()
spefs=("$top_spef" "$lane_spef")
inputs=("$@")
for index in 0 1; do
  input=${inputs[$index]}
  netlist=$input
  if [[ $input == *.odb ]]; then
    netlist=$activity/$(basename "$(dirname "$(dirname "$input")")")_$(basename "$input" .odb).v
    [ -s "$netlist" ] || fail "no netlist $netlist for $input"
    for file in "$netlist" "${spefs[$index]}"; do
      if [ "$file" -ot "$input" ]; then
        fail "$file is older than $input"
      fi
    done
  fi
  netlists+=("$netlist")
done
for run in idle load; do
  for file in "$activity/$run.saif" "$activity/$run.log"; do
    [ -s "$file" ] || fail "missing $file"
  done
done

# Parasitics at the corner: the typical extraction, its capacitance scaled
scale_spef() {
  local source=$1 target=$2
  awk -v scale="$cap_scale" '
    !done && /^\*C_UNIT [0-9.]+ [A-Z]+$/ { printf "*C_UNIT %g %s\n", $2 * scale, $3; done = 1; next }
    /^\*D_NET/ && !done { exit 1 }
    { print }
    END { if (!done) exit 1 }' "$source" > "$target" || fail "no *C_UNIT line in the header of $source"
}
if [ "$cap_scale" != 1.0 ]; then
  mkdir -p "$out/parasitics"
  scale_spef "$top_spef" "$out/parasitics/cte_top_$corner.spef"
  scale_spef "$lane_spef" "$out/parasitics/cte_lane_$corner.spef"
  spefs=("$out/parasitics/cte_top_$corner.spef" "$out/parasitics/cte_lane_$corner.spef")
fi

POWER_LIBERTY=$liberty POWER_NETLISTS="${netlists[*]}" POWER_OUT=$out POWER_SCOPE=idle_power_dump/tb/dut \
  POWER_ACTIVITY="idle $activity/idle.saif load $activity/load.saif" \
  POWER_TOP_SPEF=${spefs[0]} POWER_LANE_SPEF=${spefs[1]} \
  sta -no_init -no_splash -exit scripts/power_report.tcl > "$out/sta.log" 2>&1 || true
grep -E "^(parasitics|idle|load): " "$out/sta.log" || true
if grep -q "^POWER-REPORT FAIL" "$out/sta.log"; then
  grep "^POWER-REPORT FAIL" "$out/sta.log"
  exit 1
fi
grep -q "^load: " "$out/sta.log" || { tail -5 "$out/sta.log"; fail "OpenSTA stopped, see $out/sta.log"; }

# Table, and the same table in the integration notes when POWER_DOC names them
described=()
for file in "$@" "$top_spef" "$lane_spef"; do
  described+=(--input "$file")
done
status=0
python3 scripts/power_report.py --figures "$out/figures.csv" --corner "$label" --limit "$limit_pct" \
  --idle-log "$activity/idle.log" --load-log "$activity/load.log" --typical "$typical" "${described[@]}" \
  --table "$out/power_table.rst" ${POWER_DOC:+--doc "$POWER_DOC"} || status=$?
echo "($(( $(date +%s) - start )) s)"
exit $status
