#!/usr/bin/env bash
# ============================================================================
# test_depths.sh  Bench runs on RTL built at ROB depths 8 and 24
# ============================================================================
set -u
cd "$(dirname "$0")/.."

status=0
for depth in 8 24; do
  echo "ROB_DEPTH $depth"
  tb/run_bench.sh "build/tb/depth$depth" "+define+CAD_ROB_DEPTH=$depth" || status=1
done
exit $status
