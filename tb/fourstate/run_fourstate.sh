#!/usr/bin/env bash
# ============================================================================
# run_fourstate.sh  Four-state reset simulation of cad_top in Icarus
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

build=${1:-build/fourstate}
shift || true
plusargs=("$@")

kit=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7
mkdir -p "$build"

# ---- sources ----
# FOURSTATE_PATCH names a fault to plant in a copy of the RTL
. tb/plant_fault.sh
if ! plant_fault "${FOURSTATE_PATCH:-}" "$build"; then
  echo "FOURSTATE FAIL planted fault"
  exit 1
fi
rtl=$(echo "$rtl_dir/cad_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v '/cad_pkg.sv$' | sort))

# ---- elaboration ----
# Icarus 13 cannot parse two constructs that the RTL uses: a select inside a
# packed array of vectors under a loop index (queue_read[p][i]) and a struct
# pattern with member names ('{start: ...}). The RTL therefore goes through
# the Yosys SystemVerilog front end and proc, and Icarus simulates the Verilog
# that Yosys writes. Every register of it still starts at X.
cat > "$build/elaborate.ys" <<EOF
read_verilog -sv -lib tb/macros/fakeram_256x128.sv tb/macros/fakeram7_256x32.sv tb/macros/fakeregfile_64x64.sv
read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_slang --ignore-assertions --keep-hierarchy --top cad_top $rtl
hierarchy -check -top cad_top
proc
bwmuxmap
opt_clean
write_verilog -noattr $build/cad_top_rtl.v
EOF
if ! yosys -q -l "$build/elaborate.log" -s "$build/elaborate.ys" > /dev/null 2>&1; then
  grep -m 10 -i error "$build/elaborate.log"
  echo "FOURSTATE FAIL elaboration, see $build/elaborate.log"
  exit 1
fi

# ---- build ----
if ! iverilog -g2012 -o "$build/fourstate.vvp" -s cad_fourstate_tb \
    "$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    tb/macros/fakeram_256x128.sv tb/macros/fakeram7_256x32.sv tb/macros/fakeregfile_64x64.sv \
    "$build/cad_top_rtl.v" tb/fourstate/cad_fourstate_tb.sv > "$build/build.log" 2>&1; then
  grep -m 20 -i error "$build/build.log"
  echo "FOURSTATE FAIL build, see $build/build.log"
  exit 1
fi

# ---- run ----
timeout 600 vvp -n "$build/fourstate.vvp" "${plusargs[@]}" > "$build/run.log" 2>&1
grep -E '^(fourstate|FOURSTATE)' "$build/run.log"
[ "$(grep -E '^FOURSTATE (PASS|FAIL)' "$build/run.log" | tail -n 1 | cut -d' ' -f2)" = "PASS" ]
