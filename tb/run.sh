#!/bin/bash
# =============================================================================
# run.sh : build the testbench with Verilator and run its tests
# =============================================================================

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

TESTS_ALL="special random backpressure core_reset ring_reset parity gate_override workload tile_gates feeder_gates"
TESTS="${*:-$TESTS_ALL}"
PERIOD_NS=0.943
THREADS="${THREADS:-2}"
BUILD="${BUILD:-build/bench}"
RTL="${RTL:-rtl}"

mkdir -p "$BUILD"

# The kit's clock-gate model uses a UDP and timing checks, so Verilator gets
# this behavioural copy: a latch open while CLK is low, ANDed with CLK.
CLOCK_GATE=$BUILD/ICGx1_ASAP7_75t_R.sv
cat > "$CLOCK_GATE.new" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
cmp -s "$CLOCK_GATE.new" "$CLOCK_GATE" || mv "$CLOCK_GATE.new" "$CLOCK_GATE"
rm -f "$CLOCK_GATE.new"

# design files: package first, then every other module
SOURCES="$RTL/dfm_pkg.sv"
for file in "$RTL"/*.sv; do
  [ "$file" = "$RTL/dfm_pkg.sv" ] || SOURCES="$SOURCES $file"
done
SOURCES="$SOURCES tb/models/fakeregfile_128x64.sv $CLOCK_GATE"

# The top-level bench runs every test but the gate tests, which have benches
# of the tile and of the feeder alone with one run each.
bench_of() {
  case $1 in
    tile_gates)   echo dfm_tile_tb ;;
    feeder_gates) echo dfm_feeder_tb ;;
    *)            echo dfm_tb ;;
  esac
}

# builds
for bench in dfm_tb dfm_tile_tb dfm_feeder_tb; do
  for test in $TESTS; do
    [ "$(bench_of "$test")" = $bench ] || continue
    start=$(date +%s.%N)
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
           --top-module $bench -Mdir "$BUILD/$bench" -o $bench -j "$THREADS" $SOURCES tb/$bench.sv \
           > "$BUILD/$bench.build.log" 2>&1; then
      grep -m 20 '%Error' "$BUILD/$bench.build.log"
      echo "build $bench: FAIL (see $BUILD/$bench.build.log)"
      exit 1
    fi
    printf "build %s: %.1f s\n" $bench "$(echo "$(date +%s.%N) - $start" | bc)"
    break
  done
done

# runs
failures=0
total=0
for test in $TESTS; do
  log=$BUILD/$test.log
  bench=$(bench_of "$test")
  plusarg=$test
  [ $bench = dfm_tb ] || plusarg=gates
  start=$(date +%s.%N)
  "$BUILD/$bench/$bench" "+test=$plusarg" "+period_ns=$PERIOD_NS" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^FIGURE ' | grep -v '^ *$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf "%-14s %-4s %6.2f s  %s\n" "$test" "$verdict" "$seconds" \
         "$( [ $verdict = PASS ] || grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
  grep '^FIGURE ' "$log" | sed 's/^/               /'
done
printf "total: %.2f s, %d of %d failed\n" "$total" "$failures" "$(echo $TESTS | wc -w)"
[ $failures -eq 0 ]
