#!/bin/bash
# usage: model/run.sh [--faults]
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# compile and check one model, result in $work/NAME.log
verify() {
  local name=$1 source=$2
  if ! rumur --threads 2 --output "$work/$name.c" "$source" > "$work/$name.gen" 2>&1; then
    cat "$work/$name.gen"
    return 2
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread; then
    return 2
  fi
  local start=$SECONDS
  timeout 300 "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  echo "$name: $(grep -E '^[[:space:]]+[0-9]+ states' "$work/$name.log" | sed 's/^[[:space:]]*//') ($((SECONDS - start)) s)"
  if [ $status -eq 124 ]; then
    echo "$name: past the five-minute limit"
    return 2
  fi
  if grep -q 'No error found' "$work/$name.log" && [ $status -eq 0 ]; then
    return 0
  fi
  grep -A2 'error trace for the error' "$work/$name.log" | sed -n 3p | sed "s/^[[:space:]]*/$name: /"
  return 1
}

if [ "${1:-}" != "--faults" ]; then
  for model in merge slice_pipe; do
    if verify "$model" "$here/$model.m"; then
      echo "$model: no error found"
      passed=$((passed + 1))
    else
      echo "$model: FAILED"
      failed=$((failed + 1))
    fi
  done
  echo "model: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# every deliberate bug must produce a counterexample
for fault in "$here"/faults/*.patch; do
  name=$(basename "$fault" .patch)
  mkdir -p "$work/$name.src"
  cp "$here"/*.m "$work/$name.src/"
  if ! patch -s -p1 -d "$work/$name.src" < "$fault"; then
    echo "$name: patch does not apply"
    failed=$((failed + 1))
    continue
  fi
  model=${name%%_*}
  [ "$model" = slice ] && model=slice_pipe
  verify "$name" "$work/$name.src/$model.m"
  case $? in
    1)
      echo "$name: counterexample found as required"
      passed=$((passed + 1))
      ;;
    0)
      echo "$name: FAILED, no counterexample"
      failed=$((failed + 1))
      ;;
    *)
      echo "$name: FAILED, did not run to a verdict"
      failed=$((failed + 1))
      ;;
  esac
done
echo "faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
