#!/usr/bin/env bash
# ==============================================================================
# xprop_check.sh    Four-state reset check of the design in Icarus
# ==============================================================================
#
# Usage: scripts/xprop_check.sh [RTL_DIR]
#        scripts/xprop_check.sh --netlist NETLIST
# RTL_DIR defaults to rtl/. LANES selects the lane count of the RTL (default:
# das_pkg's). XPROP_OUT sets the work folder (build/xprop, or build/xprop_final
# for a netlist).

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

netlist=""
rtl=$root/rtl
if [ "${1:-}" = "--netlist" ]; then
  [ $# -eq 2 ] || fail "usage: xprop_check.sh --netlist NETLIST"
  netlist=$2
  out=${XPROP_OUT:-$root/build/xprop_final}
else
  rtl=${1:-$root/rtl}
  out=${XPROP_OUT:-$root/build/xprop}
fi
log=$out/xprop.log

# Tools and kit models
tools="iverilog vvp python3"
[ -z "$netlist" ] && tools="yosys $tools"
for tool in $tools; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7
cells=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
seq_lib=$(ls $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_*.lib 2> /dev/null | head -n 1)
for file in "$kit/verilog/fakeram_256x128.v" "$kit/verilog/fakeram_256x64.v" "$cells" "$seq_lib"; do
  [ -f "$file" ] || fail "missing kit file $file"
done
[ -f "$rtl/das_pkg.sv" ] || fail "missing $rtl/das_pkg.sv"
if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || fail "missing netlist $netlist"
  grep -q "^module acrux_das *(" "$netlist" || fail "no module acrux_das in $netlist"
fi

mkdir -p "$out"
rm -f "$log" "$out/xprop.vvp"

# ------------------------------------------------------------------------------
# Memory models
# ------------------------------------------------------------------------------

# Icarus cannot read the edge-sensitive specify paths of the memory models, so
# they are removed. The kit's models also OR each write into the old word,
# which leaves a written word unknown when the array started unknown. The
# copies write plain words, as the macros do.
for ram in fakeram_256x128 fakeram_256x64; do
  sed -E -e '/^ *specify/,/^ *endspecify/d' \
      -e 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' \
      "$kit/verilog/$ram.v" > "$out/$ram.v"
  grep -q '<= wd_in;' "$out/$ram.v" || fail "$ram: write not corrected"
done

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if [ -z "$netlist" ]; then
  defines=""
  [ -n "${LANES:-}" ] && defines="-D DAS_LANES=$LANES"

  # Icarus cannot read several SystemVerilog forms of the RTL (fields of
  # arrays of structs, array assignments). Yosys therefore elaborates the RTL
  # into a flat netlist of its own gates and flip-flops first, which keeps
  # every X of the reset state.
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
  design="$out/acrux_das_elaborated.v $cells"
else
  # The kit ships RVT models only. Each module is copied under its LVT and
  # SLVT names, and the shared primitives are kept once. Flip-flop outputs
  # get 20 ps, so that a zero-delay clock tree cannot race the next flop.
  # Nothing is initialized: every flip-flop, clock-gate latch and SRAM output
  # starts unknown.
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

delayed = 0
with open(target, "w") as handle:
    handle.write("`timescale 1ns/10ps\n")
    for body in primitives.values():
        if re.search(r"^\s*initial\b", body, re.M):
            sys.exit("a primitive of the kit sets an initial value")
        handle.write(body + "\n")
    for body in modules:
        if re.search(r"^\s*initial\b", body, re.M):
            sys.exit("a cell model of the kit sets an initial value")
        if "altos_dff" in body:
            body, count = re.subn(r"^(\s*)buf \((Q|QN),", r"\1buf #0.02 (\2,", body, flags=re.M)
            delayed += count
        for vt in ("R", "L", "SL"):
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", body) + "\n")
if delayed < 10:
    sys.exit(f"only {delayed} flip-flop outputs delayed")
PYTHON
  design="$netlist $out/cells.v"
fi

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

iverilog -g2012 -gno-assertions $( [ -n "${LANES:-}" ] && echo "-DDAS_LANES=$LANES" ) -s xprop_tb -o "$out/xprop.vvp" \
  "$rtl/das_pkg.sv" "$root/tests/xprop/xprop_tb.sv" $design \
  "$out/fakeram_256x128.v" "$out/fakeram_256x64.v" > "$out/compile.log" 2>&1 \
  || fail "compilation failed, see $out/compile.log"

# A port that does not match the bench is only a warning in Icarus
grep -i "warning: port .* expects" "$out/compile.log" \
  && fail "ports do not match the bench, see $out/compile.log"

timeout 900 vvp -n "$out/xprop.vvp" > "$log" 2>&1
status=$?
grep "^XPROP" "$log"
grep -q "^XPROP FAIL" "$log" && fail "see $log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
[ "$(grep -c "^XPROP PASS" "$log")" -eq 1 ] || fail "no result line in $log"
unparsed=$(grep -v "^XPROP \|: \$finish called at " "$log" | head -n 3)
[ -z "$unparsed" ] || fail "unexpected lines in $log: $unparsed"
exit 0
