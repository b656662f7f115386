#!/usr/bin/env bash
# usage: tests/top_floorplan_faults.sh [PLACED_DEF] [OUT_FOLDER]
set -u
cd "$(dirname "$0")/.."
def=${1:-build/top/placed.def}
out=${2:-build/tests/top_floorplan_faults}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$out"

# edit NAME comp INSTANCE DX DY [ORIENT] | edit NAME pin PIN X Y [LAYER]
# A component moves by DX, DY (database units) and takes ORIENT; a pin goes to
# X, Y (empty keeps it) and onto LAYER.
edit() {
  local name=$1 kind=$2 target=$3 a=$4 b=$5 c=${6:-}
  awk -v kind="$kind" -v target="$target" -v a="$a" -v b="$b" -v c="$c" '
    /^COMPONENTS / { section = "comp" }  /^PINS / { section = "pin" }  /^END / { section = "" }
    section == "pin" && $1 == "-" { pin = $2 }
    kind == "comp" && section == "comp" && $1 == "-" && $2 == target {
      $7 += a; $8 += b; if (c != "") $10 = c; changed++
    }
    kind == "pin" && section == "pin" && pin == target && $1 == "+" {
      if ($2 == "LAYER" && c != "") { $3 = c; changed++ }
      if (($2 == "FIXED" || $2 == "PLACED") && a != "") { $4 = a; $5 = b; changed++ }
    }
    { print }
    END { exit changed ? 0 : 1 }' "$def" > "$out/$name.def" || { echo "no edit made for $name"; exit 1; }
}

# name, the check line that must fail, and the edit
faults=(
  "south_slice_r0     slices         comp u_slice4 0 0 N"
  "bank_pin_outside   pins_bank_0    pin bk0_rd_en 120000 180858"
  "clk_northeast      pin_clk        pin clk 361758 175000"
  "sram_r90           SRAM           comp u_translation.u_segment_ram.u_ram 0 0 W"
  "channel_wide       channels       comp u_slice3 5000 0"
  "signal_pin_m8      signal_layers  pin ls_req_valid '' '' M8"
)

missed=0
for fault in "${faults[@]}"; do
  eval "set -- $fault"
  name=$1 line=${2//_/ }
  shift 2
  edit "$name" "$@"
  TOP_DEF=$out/$name.def OUTLINE_MK=${OUTLINE_MK:-build/top/orfs/outline.mk} \
    FLOW_CONFIG=flow/pincoya_amo/config.mk SLICE_LEF=${SLICE_LEF:-build/amo_slice/views/amo_slice.lef} \
    PLATFORM_DIR=$platform openroad -no_splash -exit flow/check_floorplan_top.tcl > "$out/$name.log" 2>&1
  status=$?
  echo "== $name: check exits $status"
  grep -E ' FAIL$|^    ' "$out/$name.log"
  if [ "$status" -eq 0 ] || ! grep -q -E "^$line: .* FAIL$" "$out/$name.log"; then
    echo "MISSED $name: the line '$line' does not fail"
    missed=$((missed + 1))
  fi
done
echo "$(( ${#faults[@]} - missed )) of ${#faults[@]} faults caught on their line"
[ "$missed" -eq 0 ]
