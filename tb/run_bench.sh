#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  Build the testbench and run every bench run
# ============================================================================
set -u

build=${1:-build/tb/default}
shift || true
defines=("$@")

kit=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog

# BENCH_PATCH names a fault to plant in a copy of the RTL
. tb/plant_fault.sh
plant_fault "${BENCH_PATCH:-}" "$build" || exit 1
rtl=("$rtl_dir/cad_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v '/cad_pkg.sv$' | sort))

# ---- build ----
# TB_NO_BUILD=1 runs the bench already built in the folder
mkdir -p "$build"
if [ -z "${TB_NO_BUILD:-}" ]; then
  if ! verilator --binary --timing -j ${TB_JOBS:-4} -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --timescale 1ns/1ps \
      --top-module cad_tb -Mdir "$build/obj" -o Vcad_tb "${defines[@]}" \
      "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
      tb/macros/fakeregfile_64x64.sv \
      tb/macros/fakeram_256x128.sv \
      tb/macros/fakeram7_256x32.sv \
      "${rtl[@]}" \
      tb/cad_tb_pkg.sv tb/cad_tb_axi.sv tb/cad_tb.sv > "$build/build.log" 2>&1; then
    grep -m 20 '%Error' "$build/build.log"
    echo "bench build FAILED, see $build/build.log"
    exit 1
  fi
fi

# ---- runs ----
# BENCH_ONLY names one line of tb/bench_runs.txt to run alone
failed=0
ran=0
total=0
while read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  if [ -n "${BENCH_ONLY:-}" ] && [ "$line" != "$BENCH_ONLY" ]; then
    continue
  fi
  ran=$((ran + 1))
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,]/_}.log"
  start=$(date +%s.%N)
  timeout 120 "$build/obj/Vcad_tb" $line +period_ns=1.0 > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # Verilator closes every run with report lines that start with '- '
  if [ "$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-48s %s %7.2f s  %s\n' "$line" "$result" "$seconds" "$(grep -m 1 -E 'BENCH FAIL|FIGURE hit' "$log")"
done < tb/bench_runs.txt
printf 'total simulation time %.2f s, %d runs failed\n' "$total" "$failed"
if [ "$ran" -eq 0 ]; then
  echo "bench: no run ${BENCH_ONLY:-} in tb/bench_runs.txt"
  exit 1
fi
[ "$failed" -eq 0 ]
