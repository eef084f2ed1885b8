#!/bin/bash
set -euo pipefail

flat=$1
out=$2
jobs=${JOBS:-2}
paths=${PATHS:-3}
mkdir -p "$out" "$out/../logs"
command -v sta > /dev/null || { echo "FAIL sta not found"; exit 1; }
for level in grd_top grd_lane; do
  for file in final.v slow.spef fast.spef; do
    test -s "$flat/$level/$file" || { echo "FAIL missing $flat/$level/$file"; exit 1; }
  done
done

# setup at slow and hold at fast, in each mode, on the flat design of flat_inputs.sh
session() {
  local mode=$1 corner=$2 side=$3 check=$4 sdc=TOP_SDC_$1 libs=LIBS_$2
  local name=${mode}_${corner}_${check}
  local log=$out/../logs/timing_$name.log
  rm -f "$out/$name.txt"
  env LIBS="${!libs}" SDC="${!sdc}" MODE=$mode CORNER=$corner SIDE=$side PATHS=$paths REPORT=$out/$name.txt \
    TOP_NETLIST=$(readlink -f $flat/grd_top/final.v) LANE_NETLIST=$(readlink -f $flat/grd_lane/final.v) \
    TOP_SPEF=$(readlink -f $flat/grd_top/$corner.spef) LANE_SPEF=$(readlink -f $flat/grd_lane/$corner.spef) \
    timeout 3600 sta -no_init -exit -threads 1 scripts/flat_paths.tcl > "$log" 2>&1 || {
    grep -v "^Warning" "$log" | tail -5
    echo "FAIL flat $check session $mode at $corner stopped, see $log"
    rm -f "$out/$name.txt"
    return 1
  }
  echo "$name: $(sed -n 4p "$out/$name.txt")"
}

pids=()
for spec in "func slow max setup" "func fast min hold" "scan_shift slow max setup" "scan_shift fast min hold"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  session $spec &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
exit $status
