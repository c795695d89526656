#!/usr/bin/env bash
# Partitions 0 and 1 released from reset one cycle before the top.
# Extra arguments go to the simulation as plusargs, and RUN names another bench run.
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tests/reset_skew
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
rtl="rtl/eap_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/eap_pkg.sv$')"
mkdir -p "$build"

verilator --binary --timing -j 4 --top-module reset_skew_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$build" -o reset_skew \
  $rtl models/macro_faults_pkg.sv models/fakeregfile_128x64.sv \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tb/eap_tb_pkg.sv tb/bittern_eap_tb.sv tests/reset_skew_tb.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "reset skew: build failed"
  exit 1
}

log="$build/run.log"
"$build/reset_skew" +test="${RUN:-reset_skew}" +period_ns=1 "$@" > "$log" 2>&1 || true
grep -E "ERROR|BENCH|released" "$log" | head -20 || true

# the simulator's own report follows the bench's last line
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ "$last" != "BENCH PASS" ] || grep -q -E "ERROR|BENCH FAIL" "$log" \
   || [ "$(grep -c 'released one cycle before the top' "$log")" -lt 2 ]; then
  echo "reset skew: FAIL"
  exit 1
fi
echo "reset skew: PASS"
