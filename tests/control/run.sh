#!/bin/bash
# =============================================================================
# run.sh : control unit benches, run from the repository root
# =============================================================================

set -euo pipefail

# Benches to run (all by default), and folders that a bad-input run replaces
benches=${*:-dfm_buffers_tb dfm_ring_tb fakeregfile_128x64_tb}
build=${BUILD:-build/control/tests}
rtl=${RTL:-rtl}
models=${MODELS:-tb/models}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
flags="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN"
failed=0

# SHORT=1 gives the short runs, at a fixed seed
plusargs=""
if [ -n "${SHORT:-}" ]; then
  plusargs="+short +verilator+seed+1"
fi

for tool in verilator iverilog vvp; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -f "$cells" ] || { echo "FAIL: $cells not found"; exit 1; }
mkdir -p $build

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------
buffers="$rtl/dfm_pkg.sv $cells $models/fakeregfile_128x64.sv $rtl/dfm_sync.sv $rtl/dfm_reset_sync.sv
         $rtl/dfm_clock_gate.sv $rtl/dfm_byte_parity.sv $rtl/dfm_reset_ctrl.sv $rtl/dfm_operand_buffer.sv
         $rtl/dfm_result_buffer.sv $rtl/dfm_sram.sv tests/control/dfm_buffers_tb.sv"
ring="$rtl/dfm_pkg.sv $rtl/dfm_sync.sv $rtl/dfm_reset_sync.sv $rtl/dfm_error_report.sv $rtl/dfm_ring_node.sv
      tests/control/dfm_ring_tb.sv"

run_verilator() {
  local top=$1
  shift
  verilator $flags --top-module $top --Mdir $build/$top -o sim "$@" > $build/$top.build.log 2>&1 \
    || { echo "FAIL: $top does not build, see $build/$top.build.log"; failed=1; return; }
  timeout 120 $build/$top/sim $plusargs > $build/$top.log 2>&1 || true
  report $top
}

report() {
  local top=$1
  if tail -n 20 $build/$top.log | grep -q "^BENCH PASS" && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" $build/$top.log; then
    echo "PASS: $top"
  else
    echo "FAIL: $top, see $build/$top.log"
    failed=1
  fi
}

# The SRAM model needs four-state values for its collision check
run_icarus() {
  local top=$1
  shift
  iverilog -g2012 -o $build/$top.vvp "$@" > $build/$top.build.log 2>&1 \
    || { echo "FAIL: $top does not build, see $build/$top.build.log"; failed=1; return; }
  timeout 60 vvp -n $build/$top.vvp > $build/$top.log 2>&1 || true
  report $top
}

for bench in $benches; do
  case $bench in
    dfm_buffers_tb)        run_verilator dfm_buffers_tb $buffers ;;
    dfm_ring_tb)           run_verilator dfm_ring_tb $ring ;;
    fakeregfile_128x64_tb) run_icarus fakeregfile_128x64_tb $models/fakeregfile_128x64.sv tests/control/fakeregfile_128x64_tb.sv ;;
    *)                     echo "FAIL: no bench $bench"; failed=1 ;;
  esac
done

exit $failed
