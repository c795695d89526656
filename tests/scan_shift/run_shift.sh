#!/usr/bin/env bash
# One scan shift simulation in Icarus Verilog, which has four states.
# usage: run_shift.sh FOLDER EXPECT CHAINS GROUPS NETLIST... [-- PLUSARG...]
# FOLDER holds harness.svh and sequential.v and receives the build and logs.
set -uo pipefail

folder=$1
expect=$2
chains=$3
groups=$4
shift 4
netlists=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  netlists+=("$1")
  shift
done
[ $# -gt 0 ] && shift
here=$(dirname "$0")
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
margin=${SCAN_SHIFT_MARGIN:-100}
timeout=${SCAN_SHIFT_TIMEOUT:-3600}

start=$(date +%s)
iverilog -g2012 -o "$folder/shift.vvp" -I "$folder" \
  -DSCAN_CHAINS="$chains" -DSCAN_GROUPS="$groups" -DSCAN_MARGIN="$margin" -DSCAN_EXPECT="\"$expect\"" \
  "$here/scan_shift_tb.sv" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$folder/sequential.v" "$here/regfile_model.v" "${netlists[@]}" > "$folder/compile.log" 2>&1
status=$?
compiled=$(date +%s)
# The kit's timing blocks use a form that the simulator skips; nothing else may be reported.
grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$folder/compile.log" > "$folder/compile_other.log"
if [ $status -ne 0 ] || [ -s "$folder/compile_other.log" ]; then
  head -20 "$folder/compile_other.log"
  echo "scan shift: compile failed ($folder/compile.log)"
  exit 1
fi

timeout "$timeout" vvp -n "$folder/shift.vvp" "$@" > "$folder/run.log" 2>&1
status=$?
finished=$(date +%s)
echo "scan shift: compile $((compiled - start)) s, run $((finished - compiled)) s, exit $status ($folder/run.log)"
rm -f "$folder/shift.vvp"
if [ $status -ne 0 ]; then
  tail -5 "$folder/run.log"
  echo "scan shift: the simulation ended with status $status"
  exit 1
fi
