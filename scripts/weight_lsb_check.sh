#!/usr/bin/env bash
# ==============================================================================
# weight_lsb_check.sh    Weight significand bit 0 is never set
# ==============================================================================
# Usage: scripts/weight_lsb_check.sh [WORK_DIR]   (WEIGHT_RTL: another RTL folder)
# Proves with Yosys's SAT solver that bit 0 of every s4_weight significand is 0
# once a token has loaded it, from free s2 registers. The same proof on bit 1
# must fail, which shows the constraints leave the solver a choice.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${WEIGHT_RTL:-$root/rtl}
out=${1:-$root/build/weight_lsb}
mkdir -p "$out"

fail() {
  echo "WEIGHT_LSB FAIL: $*"
  exit 1
}

command -v yosys > /dev/null || fail "yosys not found"

# Bits 0, 39, 78 and 117 of s4_weight are significand bit 0 of its four terms
prove() {
  local name=$1 first=$2
  cat > "$out/$name.ys" <<YOSYS
read_slang --top das_weight --ignore-assertions $rtl/das_pkg.sv $rtl/das_weight.sv
proc
flatten
memory
opt_clean
opt -fast
sat -seq 4 -prove-skip 3 -set rst 0 \
    -set-at 1 s2_valid 1 -set-at 1 miss_weight 0 \
    -set-at 2 s3_valid 1 -set-at 2 miss_weight 0 \
    -set-at 3 product_valid 1 -set-at 3 miss_weight 0 \
    -prove s4_weight[$first] 0 -prove s4_weight[39] 0 -prove s4_weight[78] 0 -prove s4_weight[117] 0 \
    -verify -timeout 300
YOSYS
  yosys -q -l "$out/$name.log" -s "$out/$name.ys" > /dev/null 2>&1
}

prove bit0 0
grep -q "SAT proof finished - no model found: SUCCESS" "$out/bit0.log" \
  || fail "bit 0 not proved, see $out/bit0.log"

prove bit1 1
grep -q "proof did fail" "$out/bit1.log" \
  || fail "the proof on bit 1 did not fail, see $out/bit1.log"

echo "WEIGHT_LSB PASS: significand bit 0 of every loaded weight is 0; bit 1 can be 1"
