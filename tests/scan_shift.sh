#!/usr/bin/env bash
# Usage: SCAN_TOP=MODULE tests/scan_shift.sh NETLIST ...
set -u
cd "$(dirname "$0")/.."
: "${SIM:?}" "${SIM_TOP:?}" "${SIM_INCLUDE:?}" "${TESTS_CELLS:?}" "${SCAN_TOP:?}" "${CELL_MODELS:?}"
folder=${TESTS_BUILD:-build/tests}/scan/$SCAN_TOP
mkdir -p "$folder"
start=$SECONDS

# chains from the netlist, with resets released and the clamps open
if ! python3 tests/scan_trace.py --cells "$TESTS_CELLS" --top "$SCAN_TOP" --hold rst_n=1 --hold rrst_n=1 \
    --hold test_mode=1 --out "$folder" "$@" > "$folder/trace.log" 2>&1; then
  cat "$folder/trace.log"
  echo "0 passed, 1 failed"
  exit 1
fi
cat "$folder/trace.log"

models=()
for model in $CELL_MODELS; do
  models+=(-v "$model")
done

# shellcheck disable=SC2086
$SIM "$@" "${models[@]}" ${SIM_INCLUDE}"$folder" tests/scan_shift_tb.sv $SIM_TOP scan_shift_tb > "$folder/sim.log" 2>&1
status=$?

results=$(grep -E '^(pass|FAIL) ' "$folder/sim.log")
passed=$(grep -c '^pass ' <<< "$results")
failed=$(grep -c '^FAIL ' <<< "$results")
echo "$results"
if [[ $status -ne 0 || $passed -eq 0 ]]; then
  echo "FAIL the simulation did not finish (exit $status)"
  grep -m 10 -iE 'error|fatal' "$folder/sim.log"
  failed=$((failed + 1))
fi
echo "$((SECONDS - start)) s, log $folder/sim.log"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
