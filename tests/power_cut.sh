#!/usr/bin/env bash
# Usage: tests/power_cut.sh FILES.f ...
set -u
cd "$(dirname "$0")/.."
: "${SIM:?}" "${SIM_TOP:?}" "${SIM_SEED:?}" "${SIM_INCLUDE:?}" "${SIM_FILES:?}" "${TESTS_CELLS:?}" "${SLICE_NAMES:?}" \
  "${SLICE_SYNTH_REPORT:?}"
build=${TESTS_BUILD:-build/tests}/power_cut
seed=${SEED:-1}
limit=${POWER_CUT_SECONDS:-1800}
bench=${BENCH_DIR:-tb}

passed=0
failed=0
for files in "$@"; do
  name=$(basename "$files" .f)
  folder=$build/$name
  mkdir -p "$folder"
  start=$SECONDS

  # outputs and state of every slice go unknown through a bound module
  if ! python3 tests/slice_cut.py --cells "$TESTS_CELLS" --files "$files" --names "$SLICE_NAMES" \
      --synthesis-report "$SLICE_SYNTH_REPORT" --out "$folder" > "$folder/cut.log" 2>&1; then
    echo "FAIL $name: no cut module"
    tail -5 "$folder/cut.log"
    failed=$((failed + 1))
    continue
  fi

  # a stalled run fails after the limit instead of holding the whole suite
  # shellcheck disable=SC2086
  timeout "$limit" $SIM ${SIM_INCLUDE}$bench $SIM_FILES "$folder/files.f" $bench/amo_ref_pkg.sv $bench/bank_model.sv \
    tests/power_cut_tb.sv "$folder/slice_cut.sv" $SIM_TOP power_cut_tb $SIM_SEED "$seed" +seed="$seed" \
    > "$folder/sim.log" 2>&1
  status=$?
  if [[ $status -eq 124 ]]; then
    echo "$name: stopped after $limit s"
  fi

  results=$(grep -E '^(pass|FAIL) ' "$folder/sim.log")
  run_passed=$(grep -c '^pass ' <<< "$results")
  run_failed=$(grep -c '^FAIL ' <<< "$results")
  if [[ $status -ne 0 || $run_passed -eq 0 ]]; then
    echo "FAIL $name: the simulation did not finish (exit $status)"
    grep -m 10 -iE 'error|fatal' "$folder/sim.log"
    run_failed=$((run_failed + 1))
  fi
  sed "s/^/$name: /" <<< "$results"
  grep -m 20 '^error at' "$folder/sim.log" | sed "s/^/$name: /"
  grep '^power cut:' "$folder/sim.log" | sed "s/^/$name: /"
  echo "$name: $((SECONDS - start)) s, log $folder/sim.log"
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
