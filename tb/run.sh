#!/usr/bin/env bash
# Usage: tb/run.sh                 build, then every run
#        tb/run.sh +test=sleep ... build, then one run with these plusargs
#        tb/run.sh --four-state +test=sleep +seed=7
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/tb
mkdir -p "$build"

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
period=0.941

# rtl/amo_pkg.sv must come first
{
  echo rtl/amo_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/amo_pkg.sv$'
  echo models/fakeram_256x128.v
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  echo tb/amo_ref_pkg.sv
  echo tb/bank_model.sv
  echo tb/pincoya_tb.sv
  echo +incdir+tb
} > "$build/files.f"

runs=(
  "+test=workload +seed=1"
  "+test=same_address +seed=2"
  "+test=latency +seed=3"
  "+test=contention +seed=4"
  "+test=contention +seed=5"
  "+test=resets +seed=6"
  "+test=sleep +seed=7"
  "+test=regport +seed=8"
  "+test=translation +seed=9"
  "+case=two_ports_one_word +seed=10"
  "+test=ordering +seed=11"
  "+test=forwarding +seed=12"
)

if [[ ${1:-} == --four-state ]]; then
  shift
  exec tools/four_state_sim.sh "$build/files.f" pincoya_tb "$@" +period_ns=$period
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module pincoya_tb -O2 -j 4 \
  --Mdir "$build/obj" -o pincoya_tb -f "$build/files.f" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

if [[ $# -gt 0 ]]; then
  runs=("$*")
fi

failed=0
start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/pincoya_tb" $plusargs +period_ns=$period > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  # the simulator's own closing notes start with "- "
  last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | tail -n 1)
  if [[ $last == "BENCH PASS" ]] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-36s %-5s %6.2f s  %s\n' "$name" "$result" "$seconds" "$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | tr '\n' ' ')"
done
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[[ $failed -eq 0 ]]
