#!/usr/bin/env bash
# ==============================================================================
# check_tools.sh    Every tool that make signoff calls, checked before it starts
# ==============================================================================
#
# Usage: scripts/check_tools.sh
# make signoff runs this ahead of its first stage, so that a missing tool
# stops the build at once with its name, not hours later at the stage that
# calls it (xvfb-run, first called by the final stage's layout picture).
# Exit status 1 names every missing tool and file; 0 lists what was found.

set -uo pipefail

missing=()

# Commands that the stages, the views, the sign-off and the own checks call
tools=(
  bash make sed awk md5sum sha256sum zcat tee date
  python3         # klayout technology file, view comparison, power table
  yosys           # synthesis and the four-state reset check
  openroad        # every physical stage, -python and -gui
  xvfb-run        # X display for the layout pictures of the stages
  klayout         # GDS stream-out
  verilator       # idle-power workload run
  iverilog vvp    # four-state reset check and scan shift
  signoff         # the project's sign-off
)
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null 2>&1 || missing+=("$tool")
done

# The kit and the flow's utilities that the stages read
if [ -z "${FLOW_HOME:-}" ]; then
  missing+=("FLOW_HOME (not set)")
else
  for file in "$FLOW_HOME/platforms/asap7/lib/NLDM" "$FLOW_HOME/platforms/asap7/lef" \
    "$FLOW_HOME/util/generate_klayout_tech.py" "$FLOW_HOME/util/def2stream.py"; do
    [ -e "$file" ] || missing+=("$file")
  done
fi

# yosys must have read_slang built in
if command -v yosys > /dev/null 2>&1; then
  yosys -p 'help read_slang' > /dev/null 2>&1 || missing+=("yosys with read_slang")
fi

if [ ${#missing[@]} -gt 0 ]; then
  for item in "${missing[@]}"; do
    echo "check_tools: missing: $item"
  done
  echo "TOOLS FAIL: ${#missing[@]} missing; make signoff stops before its first stage"
  exit 1
fi
echo "TOOLS PASS: ${#tools[@]} commands, the ASAP7 platform and read_slang found"
exit 0
