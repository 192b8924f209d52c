#!/usr/bin/env bash
# Four-state reset check of cte_top in Icarus Verilog
# Usage: scripts/four_state.sh [--patch FILE]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

patch_file=""
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=${2:?--patch needs a file}; shift 2 ;;
    *) echo "four_state.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "FOUR-STATE FAIL: $tool not found"; exit 1; }
done
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || { echo "FOUR-STATE FAIL: missing kit model $model"; exit 1; }
done

out=build/checks/four_state
source_root=$root
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || { echo "FOUR-STATE FAIL: missing patch $patch_file"; exit 1; }
  out=build/checks/four_state/$(basename "$patch_file" .patch)
  rm -rf "$out/source"
  mkdir -p "$out/source"
  cp -r rtl design.json "$out/source/"
  patch -s -p1 -d "$out/source" < "$patch_file" || { echo "FOUR-STATE FAIL: $patch_file does not apply"; exit 1; }
  source_root=$out/source
fi
mkdir -p "$out"

# RTL in the order design.json gives it
mapfile -t rtl < <(cd "$source_root" && python3 -c '
import glob, json, os
design = json.load(open("design.json"))
seen = []
for pattern in design["files"]:
    for name in sorted(glob.glob(pattern)):
        if name not in seen:
            seen.append(name)
print("\n".join(os.path.abspath(name) for name in seen))')
[ ${#rtl[@]} -gt 0 ] || { echo "FOUR-STATE FAIL: no RTL found through design.json"; exit 1; }

# The cell models' specify blocks draw one "sorry" each, so only other messages are shown.
start=$(date +%s)
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" \
    "${models[@]}" "${rtl[@]}" scripts/four_state_tb.sv > "$out/build.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$out/build.log" | head -20
  echo "FOUR-STATE FAIL: Icarus build failed, see $out/build.log"
  exit 1
fi
grep -v "sorry: ifnone with an edge-sensitive path" "$out/build.log" | head -20 || true

vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1 || true
grep -E "^(unknown|data|apb read|resets released|[0-9]+ samples)" "$out/sim.log" || true

verdict=$(grep -E "^FOUR-STATE (PASS|FAIL)" "$out/sim.log" | tail -1 || true)
if [ -z "$verdict" ]; then
  tail -20 "$out/sim.log"
  echo "FOUR-STATE FAIL: the simulation gave no verdict, see $out/sim.log"
  exit 1
fi
echo "$verdict ($(( $(date +%s) - start )) s${patch_file:+, with $patch_file})"
[[ $verdict == "FOUR-STATE PASS"* ]]
