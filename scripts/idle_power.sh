#!/usr/bin/env bash
# ==============================================================================
# idle_power.sh    Idle against sustained standard-cell power
# ==============================================================================
#
# Usage: scripts/idle_power.sh [DESIGN [SPEF]]
# DESIGN is a netlist (.v) or a database (.odb) of acrux_das, by default
# build/flow/6_final.v, else build/flow/6_final.odb. Work files go to
# POWER_DIR (default build/power). LANES must match the netlist when the
# flow was run at another lane count. POWER_BREAKDOWN names a file for the
# power of both windows by clock-tree part.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${POWER_DIR:-$root/build/power}
threads=4
started=$(date +%s)

fail() {
  echo "IDLE POWER FAIL: $*"
  exit 1
}

step() {
  echo "idle power: $* ($(( $(date +%s) - started )) s)"
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in verilator openroad python3 make sha256sum; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7
lib_dir=${FLOW_LIB_DIR:-$root/build/flow/lib}
[ -f "$lib_dir/done" ] || fail "no Liberty in $lib_dir, which the flow unpacks (make synth)"

if [ $# -ge 1 ]; then
  design=$(realpath -m "$1")
elif [ -f "$root/build/flow/6_final.v" ]; then
  design=$root/build/flow/6_final.v
elif [ -f "$root/build/flow/6_final.odb" ]; then
  design=$root/build/flow/6_final.odb
else
  fail "neither build/flow/6_final.v nor build/flow/6_final.odb exists; give a netlist or database"
fi
spef=""
[ $# -ge 2 ] && spef=$(realpath -m "$2")

for file in "$design" ${spef:+"$spef"} "$kit/verilog/fakeram_256x128.v" "$kit/verilog/fakeram_256x64.v" \
  "$root/sdc/acrux_das_func.sdc" "$root/tests/power/window_trace.cpp" "$root/scripts/idle_power.tcl"; do
  [ -f "$file" ] || fail "missing $file"
done
case "$design" in
  *.v | *.odb) ;;
  *) fail "$design is neither a netlist (.v) nor a database (.odb)" ;;
esac
mkdir -p "$out"
step "design $design"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# A database is written out without its cells that have no logic
netlist=$design
if [[ $design == *.odb ]]; then
  netlist=$out/netlist.v
  cat > "$out/write_netlist.tcl" <<TCL
read_db $design
source $root/scripts/net_names.tcl
rename_nets_apart_from_instances
set physical {TAPCELL_ASAP7_75t_R}
foreach vt {L R SL} {
  lappend physical FILLER_ASAP7_75t_\$vt FILLERxp5_ASAP7_75t_\$vt
}
write_verilog -remove_cells \$physical $netlist
TCL
  openroad -no_init -exit -threads $threads "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "netlist not written, see $out/write_netlist.log"
fi
grep -q "^module acrux_das\b" "$netlist" || fail "$netlist holds no module acrux_das"

# ------------------------------------------------------------------------------
# Cell and memory models
# ------------------------------------------------------------------------------

# The kit ships RVT models only. Each module is copied under its LVT and
# SLVT names, and the shared primitives are kept once. Ports are traced and
# the models' inner nets are not, since the power tool reads pin activity.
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
    for body in primitives.values():
        handle.write(body + "\n")
    for body in modules:
        lines = body.split("\n")
        ports = [i for i, line in enumerate(lines) if re.match(r"\s*(input|output)\b", line)]
        lines.insert(ports[-1] + 1, "/*verilator tracing_off*/")
        lines.insert(len(lines) - 1, "/*verilator tracing_on*/")
        body = "\n".join(lines)
        for vt in ("R", "L", "SL"):
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", body) + "\n")
PYTHON

# The kit's fakeram models OR each write into the old word, so the run uses
# copies with a plain write. The memory array is left out of the trace.
for ram in fakeram_256x128 fakeram_256x64; do
  sed -E -e 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' \
    -e 's#^( *reg +\[BITS-1:0\] +mem\b)#/*verilator tracing_off*/\n\1#' \
    "$kit/verilog/$ram.v" > "$out/$ram.v"
  grep -q '<= wd_in;' "$out/$ram.v" || fail "$ram: write not corrected"
  grep -q 'tracing_off' "$out/$ram.v" || fail "$ram: memory array not found"
done

# ------------------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------------------

design_files=$(cd "$root" && python3 -c 'import json; d = json.load(open("design.json")); print(d["bench"]["top"], *d["bench"]["files"])') \
  || fail "design.json not read"
bench_top=${design_files%% *}
bench_files=$(for file in ${design_files#* }; do echo "$root/$file"; done)
defines=""
[ -n "${LANES:-}" ] && defines="+define+DAS_LANES=$LANES"

# The build takes several minutes, so it is kept while its inputs stay the same
sources="$root/rtl/das_pkg.sv $bench_files $netlist $out/cells.v $out/fakeram_256x128.v $out/fakeram_256x64.v"
stamp=$( (echo "$defines"; sha256sum $sources "$root/tests/power/window_trace.cpp" | cut -d' ' -f1) | sha256sum)
simulator=$out/obj/simulator
if [ -x "$simulator" ] && [ "$(cat "$out/simulator.stamp" 2> /dev/null)" = "$stamp" ]; then
  step "simulator up to date"
else
  step "building the simulator"
  rm -rf "$out/obj" "$out/simulator.stamp"
  verilator --cc --exe --build -j $threads --timing --trace-vcd --trace-underscore \
    --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    $defines --top-module "$bench_top" --Mdir "$out/obj" -o simulator \
    $sources "$root/tests/power/window_trace.cpp" > "$out/build.log" 2>&1 \
    || fail "simulator not built, see $out/build.log"
  echo "$stamp" > "$out/simulator.stamp"
fi

# ------------------------------------------------------------------------------
# Workload runs
# ------------------------------------------------------------------------------

# The bench reads its cases relative to the project root
bench_passed() {
  local last
  last=$(sed -n '/^- .*Verilog \$finish/q;p' "$1" | grep -v '^FIGURE \|^ *$\|^warning: ce_in' | tail -n 1)
  [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$1"
}

run_args="+verilator+seed+1 +test=workload +period_ns=0.938"
step "workload run for the windows"
(cd "$root" && "$simulator" $run_args) > "$out/windows.log" 2>&1
status=$?
bench_passed "$out/windows.log" || fail "workload run failed on the netlist, see $out/windows.log"
[ $status -eq 0 ] || fail "workload run ended with status $status, see $out/windows.log"

declare -A window
for name in busy_start_ns busy_end_ns idle_start_ns idle_end_ns; do
  window[$name]=$(awk -v name=$name '$1 == "FIGURE" && $2 == name { print $3 }' "$out/windows.log")
  [ -n "${window[$name]}" ] || fail "the workload run prints no FIGURE $name"
done
python3 -c "import sys; t = [float(x) for x in sys.argv[1:]]; sys.exit(not (t[0] < t[1] <= t[2] < t[3]))" \
  ${window[busy_start_ns]} ${window[busy_end_ns]} ${window[idle_start_ns]} ${window[idle_end_ns]} \
  || fail "windows out of order: busy ${window[busy_start_ns]} to ${window[busy_end_ns]} ns, idle ${window[idle_start_ns]} to ${window[idle_end_ns]} ns"
echo "busy window ${window[busy_start_ns]} to ${window[busy_end_ns]} ns, idle window ${window[idle_start_ns]} to ${window[idle_end_ns]} ns"

# Same run again, traced inside the two windows
step "traced workload run"
rm -f "$out/busy.vcd" "$out/idle.vcd"
(cd "$root" && "$simulator" $run_args \
  +vcd_window=${window[busy_start_ns]},${window[busy_end_ns]},$out/busy.vcd \
  +vcd_window=${window[idle_start_ns]},${window[idle_end_ns]},$out/idle.vcd) > "$out/trace.log" 2>&1
status=$?
bench_passed "$out/trace.log" || fail "traced workload run failed, see $out/trace.log"
[ $status -eq 0 ] || fail "traced run ended with status $status, see $out/trace.log"
diff <(grep '^FIGURE' "$out/windows.log") <(grep '^FIGURE' "$out/trace.log") > /dev/null \
  || fail "the traced run differs from the first run"
for vcd in busy idle; do
  [ -s "$out/$vcd.vcd" ] || fail "no trace of the $vcd window"
done

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The breakdown appends one table for each window to its own file
breakdown=""
if [ -n "${POWER_BREAKDOWN:-}" ]; then
  breakdown=$(realpath -m "$POWER_BREAKDOWN")
  rm -f "$breakdown"
fi

step "power analysis"
(cd "$root" && POWER_DESIGN=$design POWER_SPEF=$spef POWER_SCOPE=TOP/$bench_top/dut POWER_WORK=$out \
  POWER_BUSY_VCD=$out/busy.vcd POWER_IDLE_VCD=$out/idle.vcd POWER_SDC=$root/sdc/acrux_das_func.sdc \
  POWER_BREAKDOWN=$breakdown FLOW_PLATFORM=$kit FLOW_LIB_DIR=$lib_dir FLOW_THREADS=$threads \
  openroad -no_init -exit -threads $threads scripts/idle_power.tcl) > "$out/power.log" 2>&1
status=$?
grep '^POWER\|^BREAKDOWN' "$out/power.log"
step "done"
grep -q '^POWER FAIL' "$out/power.log" && fail "see $out/power.log"
[ $status -eq 0 ] || fail "power analysis ended with status $status, see $out/power.log"
grep -q '^POWER PASS' "$out/power.log" || fail "no verdict in $out/power.log"
if [ -n "$breakdown" ]; then
  grep -q '^BREAKDOWN FAIL' "$out/power.log" && fail "breakdown does not add up, see $out/power.log and $breakdown"
  [ "$(grep -c '^BREAKDOWN \(busy\|idle\):' "$out/power.log")" -eq 2 ] || fail "no breakdown of both windows in $out/power.log"
  [ -s "$breakdown" ] || fail "no breakdown in $breakdown"
fi
echo "IDLE POWER PASS"
exit 0
