#!/bin/sh
# =============================================================================
# run_tail_bench.sh : tail unit bench for one PP_PER_TILE value
# =============================================================================
# usage: run_tail_bench.sh [PP_PER_TILE] [CASES] [SEED]
# WORK names the output folder, and EDIT a sed script for the vectors.

set -eu

PP_PER_TILE=${1:-4}
CASES=${2:-60000}
SEED=${3:-1}

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${WORK:-$ROOT/build/tail/pp$PP_PER_TILE}
mkdir -p "$WORK"
export TMPDIR=/tmp

# Package with the sizing under test
sed -e "s/\(localparam int PP_PER_TILE *= *\)[0-9]*;/\1$PP_PER_TILE;/" "$ROOT/rtl/dfm_pkg.sv" > "$WORK/dfm_pkg.sv"
grep -q "PP_PER_TILE *= *$PP_PER_TILE;" "$WORK/dfm_pkg.sv"

# Behavioural clock gate in place of the kit cell
cat > "$WORK/ICGx1_ASAP7_75t_R.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

# The generator's status is kept out of a pipe, because it fails where the
# model and the decimal module disagree
python3 "$ROOT/tests/tail/tail_vectors.py" --pp-per-tile "$PP_PER_TILE" --cases "$CASES" \
    --seed "$SEED" --output "$WORK/vectors.hex" > "$WORK/vectors.log" 2>&1 \
    || { cat "$WORK/vectors.log"; echo "FAIL  vector generation"; exit 1; }
cat "$WORK/vectors.log"
WIDTH=$(sed -n 's/^vectors .* cases, \([0-9]*\) bits.*/\1/p' "$WORK/vectors.log")
[ -n "$WIDTH" ] || { echo "FAIL  no vector width in $WORK/vectors.log"; exit 1; }

# Broken copy of the vectors for a bad-input run
VECTORS=$WORK/vectors.hex
if [ -n "${EDIT:-}" ]; then
    VECTORS=$WORK/vectors_edited.hex
    sed -f "$EDIT" "$WORK/vectors.hex" > "$VECTORS"
    if cmp -s "$WORK/vectors.hex" "$VECTORS"; then
        echo "FAIL  $EDIT leaves the vectors unchanged"
        exit 1
    fi
fi

verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
    --top-module tail_bench --Mdir "$WORK/obj" -o tail_bench \
    "$WORK/dfm_pkg.sv" "$WORK/ICGx1_ASAP7_75t_R.sv" "$ROOT/rtl/dfm_clock_gate.sv" \
    "$ROOT/rtl/dfm_dpd_encode.sv" "$ROOT"/rtl/dfm_tail*.sv "$ROOT/tests/tail/tail_bench.sv" \
    > "$WORK/verilator.log" 2>&1 || { cat "$WORK/verilator.log"; exit 1; }

"$WORK/obj/tail_bench" +vectors="$VECTORS" +cases="$CASES" +width="$WIDTH" +seed="$SEED" +verilator+rand+reset+2 +verilator+seed+"$SEED" \
    | tee "$WORK/bench.log"
grep -q '^PASS$' "$WORK/bench.log"
