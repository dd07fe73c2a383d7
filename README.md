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
measured figure and the run that made it (`runs/runs.rst`). The tile's
figures come from its whole sign-off run on commit 670405d. The top's come
from its placement (commit da8e322) and from its clock tree and global
route, whose scripts land with this README, on tile views written from the
tile's globally routed database; they are estimates. Function figures come
from commit b49fd3b, and the RTL is unchanged since then. Nothing is signed
off yet: the tile misses setup at SS by 19.9 ps, and the top has no routed
database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact to `model/dfm_model.py` | 8 of 8 bench runs pass | `bash tb/run.sh`; `signoff --only bench` 12 of 12 |
| Reference model | agrees with IEEE 754-2008 Decimal128 | 238,728 cases, 0 mismatches | `python3 model/check_model.py` |
| Throughput | one result per cycle | 100.00 results per 100 cycles | bench run `workload` |
| Latency | at most 27 edges read to write, 2 per tile | 27; 31 edges port to port, checked exactly | bench run `workload` |
| Setup at SS, 5% OCV | no negative slack | tile -19.9 ps routed (15 endpoints); top +11.1 ps after the clock tree (estimate) | tile sign-off run; `make top-cts` |
| Hold at SS and FF | met | tile +3.0 ps FF, +19.2 ps SS routed; top +0.2 ps at FF after the tree (estimate) | as above |
| Port budgets | 425 ps in, 470 ps out, 2.0 ns ring | in the SDC; the top's port paths met after its clock tree (estimate) | `make top-cts` |
| Clock insertion | at most 595 ps | top 533 ps at SS, the flow's figure after the top's tree (estimate); tile's own tree 222 ps | `make top-cts`; tile sign-off run |
| Clock skew | 100 ps across the hierarchy, 20 ps between tiles at FF | 57.7 ps at SS, 56.2 ps at FF; neighbouring tiles 0.9 ps at FF; inside the tile 18 ps | `make top-cts`; tile sign-off run |
| SLVT share | at most 25% per level | tile 5.0% routed, top 0.8% after the clock tree | `make check-cells-tile`; `make top-cts` |
| Hold buffers | under 8% of cell area | tile 3.58% routed; top not yet measured | `make check-cells-tile` |
| Static IR drop | 1.5% tile + 1.5% top | tile 0.59%; top not yet measured | tile sign-off run |
| Tile outline | ratio 2.3, 56% | 40.93 x 92.34 um, ratio 2.304, 55.8% at floorplan, 66.5% routed | `make check-floorplan-tile` |
| Top regions | 54% | 55.0% west, 55.2% east at floorplan | `make check-floorplan-top` |
| Plain channels | at most 10 um | 5.0 um between tiles, 9.79 um south, 2.09 um north | as above |
| Tile size | planned 21,000 cells | 13,781 synthesized, 17,589 routed | `make tile-synth`, `make tile-final` |
| Top's own size | planned 17,000 cells | 19,683 synthesized, 20,555 placed | `make top-synth`, `make top-place` |
| Array checks | straight hops, no signal over a tile | pin offsets 0 of 6,524 hops off; routing not yet measured | `make checks` on the placed top |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 19 of 20; tile 29 of 30, 19 of 20 | `signoff --only mutants` |
| DRC, LVS | clean | tile clean (0 markers beyond the stock ones); top not yet routed | tile sign-off run |

## Status

The design is not signed off. The tile's whole sign-off run
(`signoff run signoff/dfm_tile.toml`, figures in `runs/signoff.csv`) ends
SIGNOFF OPEN: 25 checks pass, among them gatesim, equivalence, crossings,
DRC, LVS, IR drop and the clock checks, and only setup at SS is short
(-19.9 ps on the multiplier-digit select, `runs/tile_backend.rst`). The top
has not been run whole.

Closed:

* Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`, findings R1 to R20).
* Reference model and its check, and the digit-level array model with its
  range and width proofs.
* Full RTL at `PP_PER_TILE` 5 (chosen from the first synthesis,
  `runs/pp_per_tile.rst`): eight tiles, feeder, head, tail, both buffers on
  eight SRAMs, ring node, resets and parity reporting. A ring node in reset
  decrements the hop count of unanswered packets, and a core reset spares
  the parity-report indices (review rows R15 and R16).
* Top-level testbench (eight runs), with coverage (100% of lines and
  branches) and mutants above their bars; gate-level simulation passes on
  both synthesized levels.
* Constraints for both levels in func and shift mode, sign-off
  configurations with the locked limits, and CI (`make ci`, 14.5 minutes
  in a clean clone with an empty HOME, before the model check was added).
* Flow through detailed placement for both levels at 943 ps, with the
  floorplan check (`runs/placement.rst`).
* The tile's scan chains, clock tree, routing and GDS, with the scan shift
  simulation of its four chains (`make tile-scan-shift`).
* The project's own checks (`make checks`, `make test-checks`): the
  four-state reset simulation and the tile's SLVT share, hold-buffer area
  and utilization pass on final data.

Open (each with its figure in `signoff/pending`):

* Tile setup at SS: -19.9 ps on 15 endpoints behind the multiplier-digit
  select, and -0.35 ps on one output against its clock-to-pin budget.
* Top: scan and clock tree are built and global routing meets timing
  (estimates on the tile's globally routed views); the detailed route
  reached 0 markers but stopped at fill, so the top has no final database,
  GDS or sign-off run yet (`runs/top_backend.rst`). The tile's views must be
  rewritten from its routed database first.
* Clock insertion and skew, flat timing and the array checks on final data,
  and the top's scan shift simulation.
* `make signoff` (the whole rebuild to GDS with sign-off and the checks),
  the hand-off views, and RTL freeze.

Known weaknesses, found by reasoning or in the runs and not yet settled:

* The kit's SRAM views give no polarity for `ren_in` and `wen_in`; both are
  taken as active high, as their names and the kit's behavioural model
  suggest.
* The result port's third slot relies on the SRAM holding its read data
  while `ren_in` is low, which the kit's Liberty does not state.
* The tile's hold margin at FF is thin (+3.0 ps), and its 130 ps
  clock-to-pin output budget does not count the inverter behind the QN-only
  scan flop.
* The top's chains 4 to 7 cross the die in the south channel with 20
  repeaters, where the plan keeps only the clock trunk, and the floorplan
  check's row keep-out item does not yet allow those channel cells.
* An ECO round of `repair_timing` on the routed tile stopped with RSZ-0074
  while building buffered nets from global routes, so the tile's setup miss
  is left to an RTL change of the digit select.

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
| `make tile-final`, `make top-groute` | the tile to its final database and GDS; the top through global routing |
| `make checks`, `make test-checks` | the project's own checks, and each seen failing on its bad input |
| `bash tb/run.sh` | the top-level testbench, all eight runs |
| `python3 model/check_model.py` | the reference model against Python's decimal module |
