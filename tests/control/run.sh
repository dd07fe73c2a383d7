#!/bin/bash
# =============================================================================
# run.sh : control unit benches, run from the repository root
# =============================================================================

set -euo pipefail

build=build/control/tests
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
flags="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN"
failed=0

for tool in verilator iverilog vvp; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -f "$cells" ] || { echo "FAIL: $cells not found"; exit 1; }
mkdir -p $build

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------
buffers="rtl/dfm_pkg.sv $cells tb/models/fakeregfile_128x64.sv rtl/dfm_sync.sv rtl/dfm_reset_sync.sv
         rtl/dfm_clock_gate.sv rtl/dfm_byte_parity.sv rtl/dfm_reset_ctrl.sv rtl/dfm_operand_buffer.sv
         rtl/dfm_result_buffer.sv rtl/dfm_sram.sv tests/control/dfm_buffers_tb.sv"
ring="rtl/dfm_pkg.sv rtl/dfm_sync.sv rtl/dfm_reset_sync.sv rtl/dfm_error_report.sv rtl/dfm_ring_node.sv
      tests/control/dfm_ring_tb.sv"

run_verilator() {
  local top=$1
  shift
  verilator $flags --top-module $top --Mdir $build/$top -o sim "$@" > $build/$top.build.log 2>&1 \
    || { echo "FAIL: $top does not build, see $build/$top.build.log"; failed=1; return; }
  timeout 120 $build/$top/sim > $build/$top.log 2>&1 || true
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

run_verilator dfm_buffers_tb $buffers
run_verilator dfm_ring_tb $ring

# The SRAM model needs four-state values for its collision check
iverilog -g2012 -o $build/fakeregfile_128x64_tb.vvp tb/models/fakeregfile_128x64.sv \
  tests/control/fakeregfile_128x64_tb.sv > $build/fakeregfile_128x64_tb.build.log 2>&1 \
  || { echo "FAIL: fakeregfile_128x64_tb does not build"; failed=1; }
timeout 60 vvp -n $build/fakeregfile_128x64_tb.vvp > $build/fakeregfile_128x64_tb.log 2>&1 || true
report fakeregfile_128x64_tb

exit $failed
