#!/usr/bin/env bash
# Usage: tests/reset_x.sh FILES.f ...
set -u
cd "$(dirname "$0")/.."
: "${SIM:?}" "${SIM_TOP:?}" "${SIM_FILES:?}"
build=${TESTS_BUILD:-build/tests}/reset_x

passed=0
failed=0
for files in "$@"; do
  name=$(basename "$files" .f)
  mkdir -p "$build"
  log=$build/$name.log
  start=$SECONDS

  # shellcheck disable=SC2086
  $SIM $SIM_FILES "$files" tests/reset_x_tb.sv $SIM_TOP reset_x_tb > "$log" 2>&1
  status=$?

  results=$(grep -E '^(pass|FAIL) ' "$log")
  run_passed=$(grep -c '^pass ' <<< "$results")
  run_failed=$(grep -c '^FAIL ' <<< "$results")
  if [[ $status -ne 0 || $run_passed -eq 0 ]]; then
    echo "FAIL $name: the simulation did not finish (exit $status)"
    grep -m 10 -iE 'error|fatal' "$log"
    run_failed=$((run_failed + 1))
  fi
  sed "s/^/$name: /" <<< "$results"
  grep -m 10 '^error at' "$log" | sed "s/^/$name: /"
  echo "$name: $((SECONDS - start)) s, log $log"
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
