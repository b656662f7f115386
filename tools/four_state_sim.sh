#!/usr/bin/env bash
# one four-state run of a bench: four_state_sim.sh FILE_LIST TOP [PLUSARGS...]
set -euo pipefail
file_list="$1"
top="$2"
shift 2
exec poppy sim -f "$file_list" --top "$top" --timescale 1ns/1ps --threads 4 --build-threads 4 "$@"
