#!/usr/bin/env bash
# ==============================================================================
# scan_shift_check.sh    Scan shift simulation of the final netlist
# ==============================================================================
#
# Usage: scripts/scan_shift_check.sh [NETLIST [CHAINS.tsv [WORK_DIR]]]
# Defaults: build/flow/6_final.v, build/flow/6_final.scan.tsv and
# build/flow/scan_shift. The chain table gives each chain's length and
# inversion as traced in the final database.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/6_final.v}
chains=${2:-$root/build/flow/6_final.scan.tsv}
out=${3:-$root/build/flow/scan_shift}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7
for file in "$netlist" "$chains" "$kit/verilog/fakeram_256x128.v" "$kit/verilog/fakeram_256x64.v"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit ships RVT models only. Each module is copied under its LVT and
# SLVT names, and the shared primitives are kept once. Flip-flop outputs get
# 20 ps, so that a zero-delay clock tree cannot race the next flop's SI.
python3 - "$kit/verilog/stdcell" "$out/cells.v" <<'PYTHON' || fail "cell models not built"
import glob
import re
import sys

source, target = sys.argv[1], sys.argv[2]
primitives = {}
modules = []
for path in sorted(glob.glob(f"{source}/asap7sc7p5t_*_RVT_TT_*.v")):
    text = open(path).read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
        modules.append(match.group(0))
if not primitives or len(modules) < 150:
    sys.exit(f"only {len(primitives)} primitives and {len(modules)} modules found")

with open(target, "w") as handle:
    handle.write("`timescale 1ns/10ps\n")
    for body in primitives.values():
        handle.write(body + "\n")
    for body in modules:
        if "altos_dff" in body:
            body = re.sub(r"^(\s*)buf \((Q|QN),", r"\1buf #0.02 (\2,", body, flags=re.M)
        for vt in ("R", "L", "SL"):
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", body) + "\n")
PYTHON

# Memory models without their specify blocks, which Icarus cannot read
for ram in fakeram_256x128 fakeram_256x64; do
  sed '/^ *specify/,/^ *endspecify/d' "$kit/verilog/$ram.v" > "$out/$ram.v"
done

# ------------------------------------------------------------------------------
# Chain table
# ------------------------------------------------------------------------------

# length and inversion per chain, in chain order, as hex for the bench
awk -F'\t' 'NR > 1 { printf "%04x%01x\n", $3, $4 }' "$chains" > "$out/chains.hex"
[ "$(wc -l < "$out/chains.hex")" -eq 16 ] || fail "$chains does not list 16 chains"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" \
  "$root/tests/scan/scan_shift_tb.sv" "$netlist" "$out/cells.v" \
  "$out/fakeram_256x128.v" "$out/fakeram_256x64.v" > "$out/compile.log" 2>&1 \
  || fail "compilation failed, see $out/compile.log"

timeout 1800 vvp -n "$out/scan_shift.vvp" +chains="$out/chains.hex" > "$out/scan_shift.log" 2>&1
status=$?
grep "^SCAN" "$out/scan_shift.log"
grep -q "^SCAN FAIL" "$out/scan_shift.log" && fail "see $out/scan_shift.log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^SCAN PASS" "$out/scan_shift.log" || fail "no result line in $out/scan_shift.log"
exit 0
