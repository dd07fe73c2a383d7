#!/bin/bash
# =============================================================================
# run.sh : four-state reset simulation of the RTL in Icarus
# =============================================================================
set -uo pipefail

rtl=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
# SRAM_MODELS may name the model files of another SRAM option
sram_models=${SRAM_MODELS:-$root/tb/models/fakeregfile_128x64.sv}

for file in "$rtl/dfm_pkg.sv" "$rtl/dfm.sv" $sram_models; do
  if [ ! -s "$file" ]; then
    echo "FAIL  input            missing $file"
    exit 1
  fi
done
mkdir -p "$work"

# The kit's clock-gate model has timing checks, so the simulation takes this
# behavioural one. Its latch starts unknown like every flop.
clock_gate=$work/ICGx1_ASAP7_75t_R.v
cat > "$clock_gate" <<'MODEL'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

sources="$rtl/dfm_pkg.sv"
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/dfm_pkg.sv" ] || sources="$sources $file"
done

if ! iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb \
       $sources $sram_models "$clock_gate" "$here/reset_x_tb.sv" > "$work/build.log" 2>&1; then
  grep -m 10 -i error "$work/build.log"
  echo "FAIL  build            see $work/build.log"
  exit 1
fi

vvp -n "$work/reset_x.vvp" > "$work/reset_x.log" 2>&1
grep -E '^(PASS|FAIL|INFO) |^reset_x:' "$work/reset_x.log"
grep -q '^reset_x: passed' "$work/reset_x.log" && ! grep -q '^FAIL ' "$work/reset_x.log"
