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
measured figure and the run that made it. `make signoff` rebuilt both
levels from an empty build folder at commit 6f99ce4, end to end without a
restart (`runs/hold.rst` section 5). The top's ECO then ran again on that
build's routed top, with commit 25fb801 and then with commit 9ca9550,
outside `make` at 8 threads, and each was taken into the build folder,
followed by `make top-gds`, the top's scan flush, its sign-off,
`make checks test-checks` and `make handoff` (`runs/hold.rst` sections 6
and 7). The tile's figures come from its whole sign-off run in the
`make signoff` run, the top's from the whole sign-off run after the ECO of
9ca9550 (`signoff run signoff/<level>.toml --record`, figures in
`runs/signoff.csv`), and the own checks (`make checks`) from the final
databases after that ECO. The RTL is that of commit f598e74. Both levels
are signed off (SIGNOFF PASS).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact to `model/dfm_model.py` | 8 of 8 bench runs pass at both levels | sign-off `bench`; `bash tb/run.sh` |
| Reference model | agrees with IEEE 754-2008 Decimal128 | 238,728 cases, 0 mismatches | `python3 model/check_model.py` |
| Throughput | one result per cycle | 100.00 results per 100 cycles | bench run `workload` |
| Latency | at most 27 edges read to write, 2 per tile | 27; 31 edges port to port, checked exactly | bench run `workload` |
| Setup at SS, 5% OCV | no negative slack | tile +8.6 ps; top +15.7 ps | tile and top sign-off |
| Hold at SS and FF | met | tile +9.1 ps FF, +22.4 ps SS; top +9.6 ps FF, +17.3 ps TT, +29.2 ps SS | tile and top sign-off |
| Port budgets | 425 ps in, 470 ps out, 2.0 ns ring | met at every corner and mode; port-register skew 20.0 ps | top sign-off |
| Clock insertion | at most 595 ps | 472.2 ps at SS, 299.5 ps at FF, over 20,917 flops | `make check-clock-SS`, `check-clock-FF` |
| Clock skew | 100 ps across the hierarchy, 20 ps between tiles at FF | 57.3 ps at SS, 29.5 ps at FF; neighbouring tiles 2.1 ps at FF | as above |
| Clock slew | 60 ps at TT (sign-off) | tile 22.3 ps; top 52.2 ps | tile and top sign-off |
| Signal slew | the kit's 0.32 ns | met at both levels; top worst 0.2928 ns at FF | tile and top sign-off `electrical` |
| SLVT share | at most 25% per level | tile 1.9%, top 1.0% | `make check-cells-tile`, `check-cells-top` |
| Hold buffers | under 8% of cell area | tile 5.00%, top 4.46% | as above |
| Static IR drop | 1.5% tile + 1.5% top | tile 0.53%; top 0.96% | tile and top sign-off |
| Tile outline | ratio 2.3, 56% | 40.93 x 92.34 um, ratio 2.304, 55.8% at floorplan, 67.0% routed | `make check-cells-tile`, tile sign-off |
| Top regions | 54% | 55.0% west, 55.2% east at floorplan; 65.0% and 63.4% routed | `make check-cells-top` |
| Plain channels | at most 10 um | 5.0 um between tiles, 9.79 um south, 2.09 um north | `make check-floorplan-top` |
| Tile size | planned 21,000 cells | 13,781 synthesized, 17,880 routed | tile sign-off |
| Top's own size | planned 17,000 cells | 19,683 synthesized, 24,107 routed | top sign-off |
| Array checks | straight hops, no signal over a tile | pin offsets 0 of 6,524 hops; 0 hops leave their track (14 drawn straight by the final stage); 0 wires over a tile | `make check-array` |
| Flat timing | setup and hold on every tile-to-tile path at SS and FF | every hop met: setup +100.0 ps at SS, hold +49.3 ps at FF at the worst | `make check-flat-*` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 19 of 20; tile 29 of 30, 19 of 20 | sign-off `mutants` |
| DRC, LVS | clean | tile clean in 36 of 50 windows; top 0 violations in the 102 of 506 windows that the deck ran; LVS clean at both | sign-off `drc`, `lvs` |
| Power | (for information) | tile 11.38 mW, top 177.8 mW with its tiles and SRAMs, workload at TT | sign-off `power` |

## Status

Both levels are signed off.

* Tile: SIGNOFF PASS, 26 checks passed and none open, in the `make signoff`
  run at 6f99ce4 (`runs/excerpts/dfm_tile_signoff_hold.txt`): setup +8.6 ps
  at SS, hold +9.1 ps at FF, IR drop 0.53%, DRC and LVS clean.
* Top, ECO of 9ca9550: SIGNOFF PASS, 29 checks passed and none open
  (`runs/excerpts/dfm_signoff_fanout_eco.txt`): setup +15.7 ps at SS, hold
  +9.6 ps at FF, clocks (skew 37.4 ps, slew 52.2 ps at TT), IR drop 0.96%,
  electrical (worst slew 0.2928 ns at FF), DRC, LVS, gatesim, equivalence,
  mutants and levels.
* Top in the `make signoff` run at 6f99ce4
  (`runs/excerpts/dfm_signoff_hold.txt`): every check but electrical passed
  (setup +6.9 ps, hold +9.4 ps, the old hold row on `res_ready` found
  clear); electrical failed on the `scan_en` port, which met six flops'
  scan enables with no buffer between. The ECO of 25fb801 buffered it
  (`runs/excerpts/dfm_signoff_port_eco.txt`), and its sign-off failed only
  the slew at FF on one net of 117 loads (0.3379 ns), which the ECO of
  9ca9550 splits.
* Own checks on the final data (`make checks`): reset X simulation, SLVT
  share, hold-buffer area, utilization, clock insertion and skew at SS and
  FF, flat timing of every tile-to-tile hop and the array checks pass, and
  each fails on its bad input (`make test-checks`), as does the flow's
  SPEF read (`make test-check-spef`). The scan flush of both levels passes
  and fails on its broken cases.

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
  `build/handoff`). It ran end to end from an empty folder at 6f99ce4.
* Tile: SIGNOFF PASS (`runs/excerpts/dfm_tile_signoff_hold.txt`).
* Top: SIGNOFF PASS (`runs/excerpts/dfm_signoff_fanout_eco.txt`);
  `signoff/pending` holds no row.
* Top hold on `res_ready`: the flow chose its port budgets' reference
  register before reading parasitics, and its ECO read 83 nets, clock nets
  among them, without wires; both are mended and the stages now time as
  sign-off does (`runs/hold.rst`). Hold passes at every corner.
* Extraction that reaches the timer, with the kit's via resistances; every
  read of the flow's SPEF stops on a name that the design lacks.

Open:

* The top's final ECO came from a run outside `make` with the committed
  scripts of 9ca9550 at 8 threads on the routed top of the `make signoff`
  run at 6f99ce4 (`runs/hold.rst` sections 6 and 7); a `make signoff` on
  9ca9550 has not run end to end.

Known weaknesses, found by reasoning or in the runs and not yet settled:

* The kit's SRAM views give no polarity for `ren_in` and `wen_in`; both are
  taken as active high, as their names and the kit's behavioural model
  suggest.
* The result port's third slot relies on the SRAM holding its read data
  while `ren_in` is low, which the kit's Liberty does not state.
* The flow loads SS and FF, not TT; its ECOs repair hold to 10 ps at both
  levels for TT and for the gap between its extraction and sign-off's.
* The ECO's detailed routing left 75 router markers in the tile (spacing,
  shorts and end-of-line rules on M1 to M3), as earlier builds left 70 in
  the tile and 259 at the top; sign-off's DRC, in the windows that it ran,
  and LVS passed on those layouts.
* Mutants that survive sign-off's draw: at the tile, the clock gate's test
  enable inverted (`rtl/dfm_clock_gate.sv:12`) and the `enable_second`
  force term stuck at 1 (`rtl/dfm_tile.sv:90`); at the top, the feeder's
  `u_gate_f3` force term stuck at 1 (`rtl/dfm_feeder.sv:60`). Each changes
  only when a clock gate opens, which the bench does not observe.
* Placement repair at the top sets no fanout bound; the ECO sizes and
  splits the 14 buffered nets of over 64 loads that it leaves, where the
  tile bounds fanout at 16 before its placement repair.
* The ECO's fanout split gathers a net's loads with the same six lines as
  the clock stage's leaf split (`duplicates`); sharing them means a change
  to the clock stage, left for the next rebuild of the top.
* The top's chains 4 to 7 cross the die in the south channel with 20
  repeaters; the floorplan check allows channel cells below the tiles and
  counts them.
* The timing ECO re-estimates a net from placement when it resizes one of
  its loads, so on long nets its own figure is optimistic; it repairs
  setup with 5 ps of margin at the top and none at the tile.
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
| `make unit`, `make test-unit` | short runs of the unit benches (tail, array, buffers, ring node, SRAM model), and each seen failing on its bad input |
| `make handoff` | GDS, LEF, Liberty for each corner, netlists with and without scan, SPEF, plain SDC for each mode, pin tables and timing reports by interface of both levels, with a manifest, in `build/handoff` |
| `make views`, `make test-handoff` | the top's marked LEF, Liberty and SDC copied into `views/` for a commit, and each hand-off check seen failing on its bad input |
| `make check-floorplan-tile`, `make check-floorplan-top` | floorplan and scan targets of a placed level |
| `bash tb/run.sh` | the top-level testbench, all eight runs |
| `python3 model/check_model.py` | the reference model against Python's decimal module |
