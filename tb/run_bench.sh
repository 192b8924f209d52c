#!/usr/bin/env bash
# Builds the testbench on the RTL with Verilator under build/bench and runs it.
# Usage: tb/run_bench.sh [-n ITERATIONS] [-b] [-k] [-r RTL_COPY] [-o OUT] [-x CASES] ["+test=stalls +seed=3" ...]
# -r builds a copy of rtl/ (same file names) instead, for example a mutated one under build/
# -k keeps a build that is already there
# -x runs the bad inputs listed in CASES, each of which must fail with its own error line
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

iterations=12
build_only=0
keep=0
rtl_dir=rtl
out=
cases=
while getopts "n:bkr:o:x:" option; do
  case $option in
    n) iterations=$OPTARG ;;
    b) build_only=1 ;;
    k) keep=1 ;;
    r) rtl_dir=${OPTARG%/} ;;
    o) out=$OPTARG ;;
    x) cases=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

out=${out:-build/bench/n$iterations}
mkdir -p "$out"

# Bad inputs: one build of rtl/ and one of each patched copy, then every run must fail
if [ -n "$cases" ]; then
  status=0
  keep_flag=
  [ "$keep" = 1 ] && keep_flag=-k
  "$0" -b $keep_flag -n "$iterations" -o "$out" < /dev/null || exit 1
  while IFS='|' read -r script plusargs expected; do
    script=$(echo "$script" | xargs)
    plusargs=$(echo "$plusargs" | xargs)
    expected=$(echo "$expected" | sed 's/^ *//; s/ *$//')
    case $script in
      ''|'#'*) continue ;;
    esac
    binary=$out/obj/cte_tb
    if [ "$script" != - ]; then
      copy=$out/cases/${script%.sed}
      if [ ! -x "$copy/obj/cte_tb" ] || [ "$keep" != 1 ]; then
        rm -rf "$copy"
        mkdir -p "$copy/rtl"
        cp rtl/*.sv "$copy/rtl/"
        sed -i -f "tests/cases/$script" "$copy"/rtl/*.sv
        if diff -q -r rtl "$copy/rtl" > /dev/null; then
          echo "$script changed nothing"
          exit 1
        fi
        "$0" -b -n "$iterations" -r "$copy/rtl" -o "$copy" < /dev/null || exit 1
      fi
      binary=$copy/obj/cte_tb
    fi
    name=$(echo "$script $plusargs" | sed 's/^- //; s/\.sed//; s/+//g; s/ /,/g')
    log=$out/cases/$name.log
    mkdir -p "$out/cases"
    # shellcheck disable=SC2086
    "$binary" $plusargs +period_ns=10 < /dev/null > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log"; then
      echo "CASE FAIL: $name passed on a bad input"
      status=1
    elif ! grep "^ERROR" "$log" | grep -q -F -- "$expected"; then
      echo "CASE FAIL: $name failed, but not with '$expected'"
      status=1
    else
      echo "CASE PASS: $name: $(grep "^ERROR" "$log" | grep -m1 -F -- "$expected" | sed 's/^ERROR [^:]*: //')"
    fi
  done < "$cases"
  exit $status
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Behavioral clock gate for these runs only; sign-off brings the kit's cell models
cat > "$out/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch <= GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# RTL in the order design.json gives it
mapfile -t rtl < <(python3 -c '
import glob, json, sys
design = json.load(open("design.json"))
seen = []
for pattern in design["files"]:
    for name in sorted(glob.glob(pattern.replace("rtl/", sys.argv[1] + "/", 1))):
        if name not in seen:
            seen.append(name)
print("\n".join(seen))' "$rtl_dir")

if [ "$keep" = 1 ] && [ -x "$out/obj/cte_tb" ]; then
  echo "kept: $out/obj/cte_tb"
else
  start=$(date +%s)
  # Uninitialised state is zero unless a run adds +verilator+rand+reset+1 (ones) or +2 (random)
  verilator --binary --timing -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    -DFUNCTIONAL -DCTE_CORDIC_ITERATIONS="$iterations" --top-module cte_tb \
    -Mdir "$out/obj" -o cte_tb \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
    "$out/sg13g2_slgcp_1.v" "${rtl[@]}" tb/cte_tb.sv > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    echo "build failed"
    exit 1
  }
  echo "built in $(( $(date +%s) - start )) s: $out/obj/cte_tb"
fi
[ "$build_only" = 1 ] && exit 0

if [ $# -eq 0 ]; then
  set -- "+test=workload" "+test=idle" "+test=stalls +seed=1 +doppler_latency=1 +doppler_jitter=30" \
    "+test=stalls +seed=2 +doppler_latency=0" "+test=stalls +seed=3 +doppler_latency=1000" "+test=apb +seed=4" \
    "+test=reset_core +seed=5" "+test=reset_apb +seed=6 +doppler_latency=0" \
    "+test=reset_both +seed=7 +doppler_latency=40" "+test=review +seed=8 +doppler_latency=40" \
    "+test=review +seed=9 +doppler_latency=0"
fi

status=0
total=0
for plusargs in "$@"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/cte_tb" $plusargs +period_ns=10 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  if [ "$verdict" != "BENCH PASS" ]; then
    status=1
    verdict="${verdict:-no verdict}: $(grep -m1 -E "^ERROR|%Error" "$log" || true)"
  fi
  printf "%-45s %6.2f s  %s\n" "$name" "$seconds" "$verdict"
  grep -h "^FIGURE" "$log" | sed 's/^/    /' || true
done
printf "%-45s %6.2f s\n" "total" "$total"
exit $status
