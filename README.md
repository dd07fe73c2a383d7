# Bansko-DFM

DFM is the Decimal128 floating-point multiplier of one CPU core, hardened as
an ASAP7 macro for 1.06 GHz (943 ps) at the SS corner. It accepts one pair of
IEEE 754-2008 Decimal128 operands in DPD encoding per cycle on its west edge
and returns the rounded product, its four exception flags and the request
tag on its east edge, 31 cycles later, in order. The pipeline is a feeder,
eight identical array tiles (`dfm_tile`, hardened once and placed eight
times) and a tail, between an operand buffer and a result buffer built from
eight `fakeregfile_128x64` SRAMs. A register ring on its own 200 MHz clock
holds the configuration and the parity-error status.

![Placed top level](runs/dfm_place.png)

The specification is in `doc/spec.rst`, the port and register behaviour in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and
the runs that decided something in `runs/`.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it. Layout figures come from the runs
of commit da8e322 (`runs/runs.rst`) and function figures from commit
b49fd3b; the RTL and flow scripts are unchanged since then. Figures of the
top rest on the tile's placed views and are estimates. Nothing is signed off
yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact to `model/dfm_model.py` | 8 of 8 bench runs pass | `bash tb/run.sh`; `signoff --only bench` 12 of 12 |
| Reference model | agrees with IEEE 754-2008 Decimal128 | 238,728 cases, 0 mismatches | `python3 model/check_model.py` |
| Throughput | one result per cycle | 100.00 results per 100 cycles | bench run `workload` |
| Latency | at most 27 edges read to write, 2 per tile | 27; 31 edges port to port, checked exactly | bench run `workload` |
| Setup at SS, 5% OCV | no negative slack | tile -3.7 ps, top +0.5 ps, placed, ideal clocks | `make tile-place`, `make top-place` |
| Hold at SS and FF | met | not yet measured (tile -11.2 ps, top -16.0 ps at FF before the tree) | as above |
| Port budgets | 425 ps in, 470 ps out, 2.0 ns ring | in the SDC; met at placement within the WNS above | as above |
| Clock insertion | at most 595 ps | not yet measured | |
| Clock skew | 100 ps across the hierarchy, 20 ps between tiles at FF | not yet measured | |
| SLVT share | at most 25% per level | tile 0.0%, top 0.3%, placed | as above |
| Hold buffers | under 8% of cell area | not yet measured | |
| Static IR drop | 1.5% tile + 1.5% top | not yet measured | |
| Tile outline | ratio 2.3, 56% | 40.93 x 92.34 um, ratio 2.304, 55.8% at floorplan, 60.3% placed | `make check-floorplan-tile` |
| Top regions | 54% | 55.0% west, 55.2% east at floorplan | `make check-floorplan-top` |
| Plain channels | at most 10 um | 5.0 um between tiles, 9.79 um south, 2.09 um north | as above |
| Tile size | planned 21,000 cells | 13,781 synthesized, 15,833 placed | `make tile-synth`, `make tile-place` |
| Top's own size | planned 17,000 cells | 19,683 synthesized, 20,555 placed | `make top-synth`, `make top-place` |
| Array checks | straight hops, no signal over a tile | not yet measured (M7 blockage over every tile in place) | |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 19 of 20; tile 29 of 30, 19 of 20 | `signoff --only mutants` |

## Status

Closed:

* Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`, findings R1 to R20).
* Reference model and its check, and the digit-level array model with its
  range and width proofs.
* Full RTL at `PP_PER_TILE` 5 (chosen from the first synthesis,
  `runs/pp_per_tile.rst`): eight tiles, feeder, head, tail, both buffers on
  eight SRAMs, ring node, resets and parity reporting.
* Top-level testbench (eight runs), with coverage and mutants above their
  bars.
* Constraints for both levels in func and shift mode, sign-off
  configurations with the locked limits, and CI (`make ci`, 14.5 minutes
  in a clean clone with an empty HOME, before the model check was added).
* Flow through detailed placement for both levels at 943 ps, with the
  floorplan check (`runs/placement.rst`).
* A ring node in reset decrements the hop count of unanswered packets, and a
  core reset spares the parity-report indices (review rows R15 and R16).

Open:

* Scan stitching, clock trees, routing, GDS and whole sign-off runs of both
  levels; every open sign-off item is listed in `signoff/pending`.
* The project's own scripts for flat timing, insertion and skew, hold-buffer
  area, SLVT share, the array checks, the scan shift simulation and the
  four-state reset simulation.
* RTL freeze.

## Build

The tools below must be installed; `.ci/run` checks for them.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only `SIGNOFF PASS` is signed off |
| yosys (with `read_slang`), OpenROAD, OpenSTA | synthesis, floorplan, placement, timing |
| Verilator, Icarus Verilog | testbench and unit benches |
| Python 3.11 | reference model, vector generators |
| OpenROAD-flow-scripts' ASAP7 platform (`$FLOW_HOME/platforms/asap7`) | libraries, LEF, SRAM views |

The main make targets are listed below. Every stage writes
`build/<level>/<stage>.odb` and can be restarted from there.

| Target | Result |
|---|---|
| `make ci` | the landing checks (the test command; `.ci/run` calls it) |
| `make tile-place`, `make tile-abstract` | the tile through detailed placement, and its views |
| `make top-place` | the top through detailed placement on the tile's views |
| `make check-floorplan-tile`, `make check-floorplan-top` | floorplan and scan targets of a placed level |
| `bash tb/run.sh` | the top-level testbench, all eight runs |
| `python3 model/check_model.py` | the reference model against Python's decimal module |
