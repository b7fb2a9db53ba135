#!/usr/bin/env bash
# ==============================================================================
# xprop_check.sh    Four-state reset check of the RTL in Icarus
# ==============================================================================
#
# Usage: scripts/xprop_check.sh [RTL_DIR]
# RTL_DIR defaults to rtl/. LANES selects the lane count (default 4).

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
lanes=${LANES:-4}
out=$root/build/xprop
log=$out/xprop.log

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

# Tools and kit models
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog
models=(
  "$kit/fakeram_256x128.v"
  "$kit/fakeram_256x64.v"
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing model $model"
done

# The package goes first, the rest of the RTL in name order
[ -f "$rtl/das_pkg.sv" ] || fail "no das_pkg.sv in $rtl"
sources=("$rtl/das_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/das_pkg.sv" ] || sources+=("$file")
done

mkdir -p "$out"

# Icarus cannot parse the edge-sensitive full path in the memory models'
# specify blocks, so the models are read without them. Their timing checks
# carry zero limits and take no part in this check.
for model in "${models[@]:0:2}"; do
  sed '/^ *specify/,/^ *endspecify/d' "$model" > "$out/$(basename "$model")"
done
models=("$out/fakeram_256x128.v" "$out/fakeram_256x64.v" "${models[2]}")

# The bench is compiled first, so its timescale also covers the RTL
iverilog -g2012 -gsupported-assertions -DDAS_LANES="$lanes" -s xprop_tb -o "$out/xprop.vvp" \
  "$rtl/das_pkg.sv" "$root/tests/xprop/xprop_tb.sv" "${sources[@]:1}" "${models[@]}" \
  > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "sorry: ifnone\|sorry: constant selects\|unique0 qualities" "$out/compile.log"
  fail "compilation failed, see $out/compile.log"
fi

timeout 900 vvp -n "$out/xprop.vvp" > "$log" 2>&1
status=$?
grep "^XPROP" "$log"
grep -q "^XPROP FAIL" "$log" && fail "see $log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^XPROP PASS" "$log" || fail "no result line in $log"
exit 0
