#!/bin/bash
set -euo pipefail

dir=$1
mkdir -p "$dir/reports" "$dir/logs"
command -v sta > /dev/null || { echo "FAIL sta not found"; exit 1; }
for level in grd_top grd_lane; do
  for file in final.v slow.spef fast.spef; do
    test -s "$dir/$level/$file" || { echo "FAIL missing $dir/$level/$file"; exit 1; }
  done
done

# flat and the lane alone, both in both modes, one corner a session
run() {
  local level=$1 mode=$2 corner=$3 sdc=$4 libs=LIBS_$3
  local name=${level#grd_}_${mode}_${corner}
  rm -f "$dir/reports/$name.txt"
  env LEVEL=$level MODE=$mode CORNER=$corner LIBS="${!libs}" SDC=$sdc REPORT=$dir/reports/$name.txt \
    TOP_NETLIST=$dir/grd_top/final.v LANE_NETLIST=$dir/grd_lane/final.v \
    TOP_SPEF=$dir/grd_top/$corner.spef LANE_SPEF=$dir/grd_lane/$corner.spef \
    timeout 3600 sta -no_init -exit scripts/flat_timing.tcl > "$dir/logs/$name.log" 2>&1
}

# at most FLAT_JOBS sessions at once, four by default
start() {
  while [ "$(jobs -rp | wc -l)" -ge "${FLAT_JOBS:-4}" ]; do
    wait -n || true
  done
  run "$@" &
  pids+=($!)
}

pids=()
for corner in slow fast; do
  start grd_top func $corner "$TOP_SDC_func"
  start grd_top scan_shift $corner "$TOP_SDC_scan_shift"
  start grd_lane func $corner "$LANE_SDC_func"
  start grd_lane scan_shift $corner "$LANE_SDC_scan_shift"
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
  for log in "$dir"/logs/*.log; do
    report=$dir/reports/$(basename "$log" .log).txt
    if ! tail -1 "$report" 2> /dev/null | grep -qx end; then
      echo "== $log"
      grep -v "^Warning" "$log" | tail -5
    fi
  done
  echo "FAIL a timing session stopped, see $dir/logs"
  exit 1
fi
