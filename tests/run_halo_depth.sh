#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_halo_depth.sh  Halo run at both ends of the queue depth range
# ------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
status=0

for depth in 8 24; do
  out=build/tb/halo_depth_$depth
  mkdir -p $out
  verilator --binary --timing -Wno-fatal -j 4 --top-module gre_tb \
    +define+GRE_HALO_QUEUE_DEPTH=$depth -Mdir $out \
    $cells $rtl $bench > $out/build.log 2>&1
  $out/Vgre_tb +test=halo +period_ns=0.909 > $out/run.log 2>&1 || true
  grep '^FIGURE' $out/run.log || true
  if grep -q 'BENCH FAIL' $out/run.log || [ "$(grep -v '^- ' $out/run.log | tail -n 1)" != "BENCH PASS" ]; then
    echo "halo depth $depth: FAIL (see $out/run.log)"
    status=1
  else
    echo "halo depth $depth: PASS"
  fi
done

exit $status
