#!/usr/bin/env bash
# ==============================================================================
# stage_repeat.sh    One flow stage run again and compared with the build
# ==============================================================================

# Usage: stage_repeat.sh STAGE BUILD SCRATCH
# Runs the stage's script once more in SCRATCH, on links to the files that
# the stage read in BUILD and at the thread count that make gives it, and
# compares the database it writes with BUILD's byte for byte. A stage that
# repeats writes an equal database. A difference, a missing input, a failed
# run or a missing output fails. Make exports the flow's settings.
set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: stage_repeat.sh STAGE BUILD SCRATCH" >&2
  exit 1
fi
stage=$1
build=$(realpath "$2")
scratch=$3

case $stage in
  3_place) script=flow/place.tcl;        inputs="3_stitch.odb";                threads=${FLOW_THREADS:?} ;;
  4_cts)   script=flow/cts.tcl;          inputs="3_place.odb";                 threads=${FLOW_THREADS:?} ;;
  5_1_grt) script=flow/global_route.tcl; inputs="4_cts.odb";                   threads=${FLOW_THREADS:?} ;;
  5_route) script=flow/route.tcl;        inputs="5_1_grt.odb";                 threads=${FLOW_ROUTE_THREADS:?} ;;
  5_eco)   script=flow/eco.tcl;          inputs="5_route.odb 5_route.spef 5_route.figures"; threads=${FLOW_ROUTE_THREADS:?} ;;
  5_leak)  script=flow/leakage.tcl;      inputs="5_eco.odb 5_eco.spef";        threads=${FLOW_THREADS:?} ;;
  6_final) script=flow/final.tcl;        inputs="${FLOW_FINAL_SOURCE:?}.odb 5_eco.figures 5_route.figures 5_1_grt.rpt"; threads=${FLOW_THREADS:?} ;;
  *) echo "stage_repeat.sh: no stage $stage" >&2; exit 1 ;;
esac

for file in $inputs $stage.odb lib/done; do
  if [[ ! -f $build/$file ]]; then
    echo "stage_repeat.sh: missing $build/$file" >&2
    exit 1
  fi
done

rm -rf "$scratch"
mkdir -p "$scratch"
for file in $inputs; do
  ln -s "$build/$file" "$scratch/$file"
done

echo "stage_repeat.sh: $stage from $build at $threads threads in $scratch"
if ! FLOW_OUT=$scratch FLOW_LIB_DIR=$build/lib \
     openroad -no_init -exit -threads "$threads" "$script" > "$scratch/$stage.log" 2>&1; then
  echo "stage_repeat.sh: FAIL, $script ended with an error (see $scratch/$stage.log)"
  exit 1
fi
if [[ ! -f $scratch/$stage.odb ]]; then
  echo "stage_repeat.sh: FAIL, $script wrote no $stage.odb"
  exit 1
fi

built=$(md5sum < "$build/$stage.odb" | cut -d' ' -f1)
again=$(md5sum < "$scratch/$stage.odb" | cut -d' ' -f1)
if [[ $built != "$again" ]]; then
  echo "stage_repeat.sh: FAIL, $stage.odb differs (build $built, again $again)"
  exit 1
fi
echo "stage_repeat.sh: PASS, $stage.odb equal ($built)"
