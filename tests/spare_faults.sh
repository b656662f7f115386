#!/usr/bin/env bash
# usage: tests/spare_faults.sh [TOP_DEF] [SLICE_DEF] [OUT_FOLDER]
set -u
cd "$(dirname "$0")/.."
top=${1:-build/top/final.def}
slice=${2:-build/amo_slice/final.def}
out=${3:-build/tests/spare_faults}
lefs=${SPARE_LEFS:?SPARE_LEFS must list the technology, cell, slice and SRAM LEFs}
mkdir -p "$out"

# drop NAME DEF PATTERN: a copy of DEF without the components whose names match PATTERN
drop() {
  awk -v pattern="$3" '
    /^COMPONENTS / { inside = 1 }  /^END COMPONENTS/ { inside = 0 }
    inside && $1 == "-" && $2 ~ pattern { dropped++; next }
    { print }
    END { exit dropped ? 0 : 1 }' "$2" > "$out/$1.def" || { echo "no component dropped for $1"; exit 1; }
}

# loosen NAME DEF INSTANCE PIN: a copy of DEF with that pin taken off its net
loosen() {
  awk -v pin="( $3 $4 )" '
    /^NETS / { inside = 1 }  /^END NETS/ { inside = 0 }
    inside && (at = index($0, pin)) { $0 = substr($0, 1, at - 1) substr($0, at + length(pin) + 1); changed++ }
    { print }
    END { exit changed ? 0 : 1 }' "$2" > "$out/$1.def" || { echo "no pin taken off for $1"; exit 1; }
}

# each fault and the failure that it must give
edit() {
  case $1 in
    top_without_spares) drop "$1" "$top" '^spare_' ;;
    top_one_cluster) drop "$1" "$top" '^spare_(0[1-9]|[1-9][0-9]+)_' ;;
    slice_one_cluster) drop "$1" "$slice" '^spare_01_' ;;
    slice_without_xor) drop "$1" "$slice" '^spare_00_xor2_0$' ;;
    slice_loose_input) loosen "$1" "$slice" spare_00_nand2_0 B ;;
  esac
}
faults=(
  "top_without_spares;top: no spare cluster"
  "top_one_cluster;top: [0-9]+ of [0-9]+ cells lie over"
  "slice_one_cluster;slice: 1 cluster, at least 2 wanted"
  "slice_without_xor;slice: cluster 00 lacks spares \\(xor2 0 of 1\\)"
  "slice_loose_input;slice: spare_00_nand2_0 has an input that is not tied"
)

missed=0
for fault in "${faults[@]}"; do
  name=${fault%%;*}
  line=${fault#*;}
  edit "$name"
  top_def=$top
  slice_def=$slice
  case $name in
    top_*) top_def=$out/$name.def ;;
    *) slice_def=$out/$name.def ;;
  esac
  python3 flow/spares/spare_cells.py check --top-def "$top_def" --slice-def "$slice_def" --lef $lefs > "$out/$name.log" 2>&1
  status=$?
  echo "== $name: check exits $status"
  grep '^FAIL' "$out/$name.log"
  if [ "$status" -eq 0 ] || ! grep -q -E "^FAIL $line" "$out/$name.log"; then
    echo "MISSED $name: no failure '$line'"
    missed=$((missed + 1))
  fi
done
echo "$(( ${#faults[@]} - missed )) of ${#faults[@]} faults caught"
[ "$missed" -eq 0 ]
