#!/bin/bash
set -euo pipefail

level=$1
out=$2/$level
build=$3
signoff=$4
odb=$build/6_final.odb
mkdir -p "$out"
test -f "$odb" || { echo "FAIL $odb is missing, so $level has no routed layout"; exit 1; }

# the sign-off run's netlist and parasitics, when that run is newer than the layout
slow=$(ls "$signoff"/parasitics/slow*.spef 2> /dev/null | head -1 || true)
fast=$(ls "$signoff"/parasitics/fast*.spef 2> /dev/null | head -1 || true)
if [ -n "$slow" ] && [ -n "$fast" ] && [ -f "$signoff/layout/final.v" ] && [ "$slow" -nt "$odb" ]; then
  ln -sf "$(realpath "$signoff/layout/final.v")" "$out/final.v"
  ln -sf "$(realpath "$slow")" "$out/slow.spef"
  ln -sf "$(realpath "$fast")" "$out/fast.spef"
  echo "$level: netlist and parasitics of the sign-off run in $signoff"
  exit 0
fi

# otherwise the final stage's extraction, one file a corner, or one of our own, with one set for both corners
if [ "$build/6_final_slow.spef" -nt "$odb" ] && [ "$build/6_final_fast.spef" -nt "$odb" ] \
    && [ -s "$build/6_final.v" ]; then
  ln -sf "$(realpath "$build/6_final.v")" "$out/final.v"
  ln -sf "$(realpath "$build/6_final_slow.spef")" "$out/slow.spef"
  ln -sf "$(realpath "$build/6_final_fast.spef")" "$out/fast.spef"
  echo "note: $level has no sign-off parasitics newer than its layout, so the final stage's in $build are used"
  exit 0
fi
if [ ! "$out/extracted.spef" -nt "$odb" ] || [ ! -s "$out/final.v" ]; then
  rm -f "$out/final.v" "$out/slow.spef" "$out/fast.spef"
  ODB=$odb OUT=$out RULES=$FLOW_HOME/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
    openroad -no_init -no_splash -exit scripts/extract.tcl > "$out/extract.log" 2>&1 \
    || { tail -20 "$out/extract.log"; echo "FAIL extraction of $odb"; exit 1; }
fi
ln -sf extracted.spef "$out/slow.spef"
ln -sf extracted.spef "$out/fast.spef"
echo "note: $level has no parasitics newer than its layout, so both corners use an extraction in $out"
