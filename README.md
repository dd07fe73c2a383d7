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

![Routed top level](runs/dfm_route.png)

The specification is in `doc/spec.rst`, the port and register behaviour in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and
the runs that decided something in `runs/`.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it. Both levels were rebuilt from an
empty build folder by `make signoff` (`runs/rebuild.rst`, whose section 1
gives the commits each stage read: the top's clock stage onward read
commit 062e4cd, its last ECO commit ff05e96), and their figures come from the whole sign-off runs of that
rebuild (`signoff run signoff/<level>.toml --record`, figures in
`runs/signoff.csv`) and the project's own checks (`make checks`) on its
final databases. The RTL is that of commit f598e74. The tile is signed off (SIGNOFF PASS); the top misses hold at FF by 4.7 ps on one input endpoint and passes every other check, as the status below lists.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact to `model/dfm_model.py` | 8 of 8 bench runs pass at both levels | sign-off `bench`; `bash tb/run.sh` |
| Reference model | agrees with IEEE 754-2008 Decimal128 | 238,728 cases, 0 mismatches | `python3 model/check_model.py` |
| Throughput | one result per cycle | 100.00 results per 100 cycles | bench run `workload` |
| Latency | at most 27 edges read to write, 2 per tile | 27; 31 edges port to port, checked exactly | bench run `workload` |
| Setup at SS, 5% OCV | no negative slack | tile +8.6 ps; top +22.1 ps | tile and top sign-off |
| Hold at SS and FF | met | tile +5.2 ps FF, +22.4 ps SS; top -4.7 ps FF and -0.6 ps TT on one endpoint (`res_ready`), +8.2 ps SS | tile and top sign-off |
| Port budgets | 425 ps in, 470 ps out, 2.0 ns ring | met at every corner and mode but the hold of `res_ready` above; port-register skew 37.3 ps at SS | top sign-off |
| Clock insertion | at most 595 ps | 491.9 ps at SS, 328.9 ps at FF, over 20,917 flops | `make check-clock-SS`, `check-clock-FF` |
| Clock skew | 100 ps across the hierarchy, 20 ps between tiles at FF | 66.3 ps at SS, 51.2 ps at FF; neighbouring tiles 2.8 ps at FF | as above |
| Clock slew | 60 ps at TT (sign-off) | tile 22.3 ps; top 52.0 ps | tile and top sign-off |
| SLVT share | at most 25% per level | tile 1.9%, top 0.8% | `make check-cells-tile`, `check-cells-top` |
| Hold buffers | under 8% of cell area | tile 4.71%, top 4.60% | as above |
| Static IR drop | 1.5% tile + 1.5% top | tile 0.53%; top 0.89% | tile and top sign-off |
| Tile outline | ratio 2.3, 56% | 40.93 x 92.34 um, ratio 2.304, 55.8% at floorplan, 66.8% routed | `make check-cells-tile`, tile sign-off |
| Top regions | 54% | 55.0% west, 55.2% east at floorplan; 65.0% and 63.0% routed | `make check-cells-top` |
| Plain channels | at most 10 um | 5.0 um between tiles, 9.79 um south, 2.09 um north | `make check-floorplan-top` |
| Tile size | planned 21,000 cells | 13,781 synthesized, 17,778 routed | tile sign-off |
| Top's own size | planned 17,000 cells | 19,683 synthesized, 23,962 routed | top sign-off |
| Array checks | straight hops, no signal over a tile | pin offsets 0 of 6,524 hops; 0 hops leave their track (14 drawn straight by the final stage); 0 wires over a tile | `make check-array` |
| Flat timing | setup and hold on every tile-to-tile path at SS and FF | every hop met: setup +96.8 ps at SS, hold +47.6 ps at FF at the worst | `make check-flat-*` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 19 of 20; tile 29 of 30, 19 of 20 | sign-off `mutants` |
| DRC, LVS | clean | tile clean; top 0 violations in the 102 of 506 windows that the deck ran, LVS clean | sign-off `drc`, `lvs` |
| Power | (for information) | tile 11.37 mW, top 177.7 mW with its tiles and SRAMs, workload at TT | sign-off `power` |

## Status

The tile is signed off; the top is not, by one hold endpoint.

* Tile: SIGNOFF PASS, 26 checks passed and none open, in the rebuild
  (`runs/excerpts/dfm_tile_signoff_rebuild.txt`): setup +8.6 ps at SS, hold
  +5.2 ps at FF, IR drop 0.53%, DRC and LVS clean.
* Top: SIGNOFF FAIL in the rebuild on slack alone
  (`runs/excerpts/dfm_signoff_rebuild.txt`): hold at FF -4.7 ps and at TT
  -0.6 ps on one endpoint, `res_ready` to `u_result_buffer/skid_valid`,
  listed in `signoff/pending` after that run. Its other 28 checks pass,
  among them clocks (skew 65.0 ps, slew 52.0 ps at TT), IR drop (0.89%),
  electrical, macros, levels, DRC, LVS, gatesim, equivalence and mutants.
* Own checks on the rebuild's final data (`make checks`): reset X
  simulation, SLVT share, hold-buffer area, utilization, clock insertion
  and skew at SS and FF, flat timing of every tile-to-tile hop and the
  array checks pass, and each fails on its bad input (`make test-checks`).
  The scan flush of both levels passes and fails on its broken cases.

Closed:

* Specification, interface, review table (R1 to R21), reference model and
  digit-level array model.
* Full RTL at `PP_PER_TILE` 5, testbench with 100% line and branch coverage
  and mutants above their bars at both levels.
* RTL freeze: the RTL is frozen at commit f598e74. Later RTL changes need a
  reason from a report, a review or a failing test.
* Flow of both levels from synthesis to GDS with scan, clock trees, routing,
  a timing ECO stage on the routed database and, at the top, hops drawn
  straight in the final stage. `make signoff` rebuilds both levels from an
  empty build folder, runs both scan flushes, sign-off of both levels with
  `--record`, the own checks and the hand-off views (GDS, LEF, Liberty at
  SS, TT and FF each from a session of its own, netlist, SPEF, plain SDC
  for both modes, and the slow- and fast-corner paths of each level, in
  `build/handoff`). It ran from an empty folder in this rebuild, restarted
  as `runs/rebuild.rst` section 1 describes.
* Tile: SIGNOFF PASS (`runs/excerpts/dfm_tile_signoff_rebuild.txt`).
* Extraction that reaches the timer, with the kit's via resistances.

Open:

* Top hold at FF on `res_ready`: the port's input delay counts from a
  register at the mean clock arrival, 43 ps before the east registers at
  FF, and the ECO, which loads SS and FF in one session, read every hold
  path above its 10 ps margin. The ECO needs the fast corner's port budgets
  in a session of their own, then one more ECO and sign-off run.
* The top's last ECO came from a run outside `make` with the committed
  scripts of commit ff05e96 at 8 threads, taken into the build folder
  before `make top-gds` (`runs/rebuild.rst` section 1); `make signoff` has
  not yet run end to end on these scripts without a restart.

Known weaknesses, found by reasoning or in the runs and not yet settled:

* The kit's SRAM views give no polarity for `ren_in` and `wen_in`; both are
  taken as active high, as their names and the kit's behavioural model
  suggest.
* The result port's third slot relies on the SRAM holding its read data
  while `ren_in` is low, which the kit's Liberty does not state.
* The flow judges SS and FF in one session and read input-to-register hold
  at the tile 4.8 ps better than sign-off, one corner a session; the tile's
  ECO repairs hold to 10 ps for that reason, the top's to 4 ps.
* The top's chains 4 to 7 cross the die in the south channel with 20
  repeaters; the floorplan check allows channel cells below the tiles and
  counts them.
* The timing ECO re-estimates a net from placement when it resizes one of
  its loads, so on long nets its own figure is optimistic; it now repairs
  setup with no margin, so it resizes only failing paths.
* The final stage draws the hops that the router took off their track
  without the router; sign-off's routing and DRC checks judge them.
* The static drop estimates that chose the top's M5 pitch came from
  OpenROAD with an assumed activity, not from sign-off's analysis.
* The flow's scan-enable bound at the tile holds the scan-enable tree to one
  functional period, stricter than the shift mode needs.
* A change of the tile's views makes every stage of the top out of date,
  even where the tile's LEF is unchanged.

## Build

The tools below must be installed; `.ci/run` checks for them.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only `SIGNOFF PASS` is signed off |
| yosys (with `read_slang`), OpenROAD, OpenSTA | synthesis, floorplan, placement, routing, timing |
| Verilator, Icarus Verilog | testbench, unit benches and scan shift simulations |
| KLayout | GDS streaming |
| Python 3.11 | reference model, vector generators, layout pictures |
| OpenROAD-flow-scripts' ASAP7 platform (`$FLOW_HOME/platforms/asap7`) | libraries, LEF, GDS, SRAM views |

The main make targets are listed below. Every stage writes
`build/<level>/<stage>.odb` and can be restarted from there.

| Target | Result |
|---|---|
| `make ci` | the landing checks (the test command; `.ci/run` calls it) |
| `make signoff` | both levels from the checkout to GDS, the scan shift simulations, sign-off of both levels, the own checks and the hand-off views |
| `make tile-final`, `make tile-abstract` | the tile to its final database and GDS, and its views for the top |
| `make top-gds` | the top to its final database and GDS on the tile's views |
| `make tile-scan-shift`, `make top-scan-shift` | the scan flush of each level's chains (with `test-` the broken cases) |
| `make checks`, `make test-checks` | the project's own checks, and each seen failing on its bad input |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make check-floorplan-tile`, `make check-floorplan-top` | floorplan and scan targets of a placed level |
| `bash tb/run.sh` | the top-level testbench, all eight runs |
| `python3 model/check_model.py` | the reference model against Python's decimal module |
