#!/bin/bash
set -euo pipefail

work=$1
shift
mkdir -p "$work"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
sources=(scripts/xprop_tb.sv "$@" "${models[@]}")

for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
for file in "${sources[@]}"; do
  test -f "$file" || { echo "FAIL missing $file"; exit 1; }
done

# Icarus has no concurrent assertions. They are left out of the run, and the lines are listed.
iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$work/probe.vvp" "${sources[@]}" > "$work/probe.log" 2>&1 || true
grep "concurrent_assertion_item not supported" "$work/probe.log" | cut -d: -f1,2 | sort -u -t: -k1,1 -k2,2n \
  | sed 's/^/note: Icarus leaves out the concurrent assertion at /' || true

if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s xprop_tb -o "$work/xprop.vvp" "${sources[@]}" \
    > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone\|sorry: constant selects" "$work/compile.log" | head -20
  echo "FAIL Icarus did not compile the design, see $work/compile.log"
  exit 1
fi

status=0
timeout 600 vvp -n "$work/xprop.vvp" > "$work/sim.log" 2>&1 || status=$?
grep "^FAIL" "$work/sim.log" | head -20 || true
grep "^xprop:" "$work/sim.log" || true
if [ $status -ne 0 ] || grep -q "^FAIL" "$work/sim.log" || ! grep -qx "PASS" "$work/sim.log"; then
  echo "FAIL check-xprop: an output is unknown after reset, or the run did not finish (exit $status)"
  exit 1
fi
echo "PASS check-xprop: no control output unknown after either reset has acted"
