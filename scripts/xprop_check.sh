#!/usr/bin/env bash
# ==============================================================================
# xprop_check.sh    Four-state reset check of the design in Icarus
# ==============================================================================
#
# Usage: scripts/xprop_check.sh [RTL_DIR]
# RTL_DIR defaults to rtl/. LANES selects the lane count (default: das_pkg's).

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
out=$root/build/xprop
log=$out/xprop.log

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

# Tools and kit models
for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7
cells=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
seq_lib=$(ls $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_*.lib 2> /dev/null | head -n 1)
for file in "$kit/verilog/fakeram_256x128.v" "$kit/verilog/fakeram_256x64.v" "$cells" "$seq_lib"; do
  [ -f "$file" ] || fail "missing kit file $file"
done

mkdir -p "$out"
defines=""
[ -n "${LANES:-}" ] && defines="-D DAS_LANES=$LANES"

# Icarus cannot read the memory models' edge-sensitive specify paths, and
# several SystemVerilog forms of the RTL (fields of arrays of structs, array
# assignments). Yosys therefore elaborates the RTL into a flat netlist of its
# own gates and flip-flops first, which keeps every X of the reset state.
for ram in fakeram_256x128 fakeram_256x64; do
  sed '/^ *specify/,/^ *endspecify/d' "$kit/verilog/$ram.v" > "$out/$ram.v"
done
sources=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
sources=$(for file in $sources; do echo "$rtl/$(basename $file)"; done)
cat > "$out/elaborate.ys" <<YOSYS
read_verilog -lib $out/fakeram_256x128.v $out/fakeram_256x64.v
read_liberty -lib $seq_lib
read_slang $defines --ignore-assertions --top acrux_das $(echo $sources)
hierarchy -top acrux_das
proc
flatten
opt_clean
bwmuxmap
bmuxmap
demuxmap
write_verilog -noattr $out/acrux_das_elaborated.v
YOSYS
yosys -q -s "$out/elaborate.ys" > "$out/elaborate.log" 2>&1 || fail "elaboration failed, see $out/elaborate.log"

iverilog -g2012 -gno-assertions $( [ -n "${LANES:-}" ] && echo "-DDAS_LANES=$LANES" ) -s xprop_tb -o "$out/xprop.vvp" \
  "$rtl/das_pkg.sv" "$root/tests/xprop/xprop_tb.sv" "$out/acrux_das_elaborated.v" \
  "$out/fakeram_256x128.v" "$out/fakeram_256x64.v" "$cells" > "$out/compile.log" 2>&1 \
  || fail "compilation failed, see $out/compile.log"

timeout 900 vvp -n "$out/xprop.vvp" > "$log" 2>&1
status=$?
grep "^XPROP" "$log"
grep -q "^XPROP FAIL" "$log" && fail "see $log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^XPROP PASS" "$log" || fail "no result line in $log"
exit 0
