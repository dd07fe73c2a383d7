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

## V1 rules over the whole die

Sign-off's `drc` reads sample windows of a large die, and the flow's deck
has lines for V1.M1.EN.1 and V1.S.1 that cannot report every case of them
(end cuts flush with their M1, cuts out of step on neighbouring tracks).
`tools/v1_rules.py` measures both rules over the whole GDS (`make
check-v1-tile check-v1-top`, part of `make checks`, and `check-v1-top` of
`make eco1-checks`; `make test-check-v1` sees it fail on a small bad
layout). In run 866b11d (`make signoff` at 8 threads from an empty build
folder) it found no fault in any of the three layouts:

| Layout | V1 cuts | V1.M1.EN.1 | V1.S.1 |
|---|---|---|---|
| `dfm_tile` | 463,158 | 0 | 0 |
| `dfm`, release 1.0's RTL | 5,219,779 | 0 | 0 |
| `dfm`, release 1.1 (ECO 1) | 5,227,700 | 0 | 0 |

The tops of release 1.0's release run (commit e688d39) and of run d7041ab
break both rules in the south channel, where the top's clock stage draws
the rails of the clock buffer rows: 2 V1.M1.EN.1 faults at (286.965, 4.860)
and (288.369, 4.860) um and 67 V1.S.1 faults at x 139.49 to 140.18 um, y
4.860 and 5.130 um, measured on the top rebuilt from commit 2f512e1, whose
layout scripts are those of e688d39. `flow/dfm/clock.tcl` now draws the
rails of one net and height that overlap or touch as one rail and keeps 5
nm of M1 past each end cut. Sign-off's `drc` with `--seed 3` also passed on
both tops of run 866b11d (0 violations in 102 of 506 windows each); which
of its windows hold these places was not read. The top that this commit
builds from release 1.0's RTL has release 1.0's tile, outline, pins and pin
order, and gives SIGNOFF PASS on run 866b11d's build with the views that
the build wrote (setup +10.2 ps at SS, hold +3.7 ps at FF, 23,179 cells,
3,340.3 um2); the Release 1.0 section below describes the release run of
e688d39, whose top is not free of these faults. The release runs of both
releases at this commit have not run.

## Release 1.1

Release 1.1 is release 1.0's top with ECO 1. It adds a 140-bit spill
register to the result buffer, so that the result port uses the result
SRAMs' outputs only in the cycle after a read edge and no longer relies on
the SRAM holding its read data, and a held error to each parity report, so
that an error that arrives while a report of its buffer is in progress is
recorded once the handshake is idle (specification sections 1.4, 1.5 and
7.2, interface specification section 6.4, `runs/eco1.rst`). The tile, the
outline, the pins and their order are release 1.0's. The ECO is scripted
`make` stages on the top's routed database (`flow/eco1.mk`), with the RTL
and bench change as a patch (`eco/dfm_eco1.patch`) that make applies to a
copy in the build folder; `make signoff` builds release 1.0 and then the
ECO.

Its release run, `make signoff` from a fresh clone of the release commit
with `--release` at all three configurations, has not run yet. Every figure
of this section comes from run 866b11d unless another run is named: `make signoff` at commit 866b11d,
8 threads, on this machine from an empty build folder (both levels, the
ECO's stages, scan flushes, hand-off, sign-off of the three configurations
and the own checks), and the two tops' sign-off repeated at 6 threads each
on the same build once its views were committed (`rebuilt` had failed in
`make signoff` on the views of run d7041ab, 1 Liberty entry of release
1.0's views and 32 to 36 of release 1.1's over sign-off's tolerance, so
that `make signoff` ended in an error; every other check of that run
passed). The repeated sign-offs' `record` check found the figures of
`runs/signoff.csv` that `make signoff` had written again (16 of 16 each).

* ECO's top: SIGNOFF OPEN with 31 checks passed and one open, the ECO's
  own goal `nets_rerouted` (954 against at most 820; `signoff/pending`).
  It is therefore not signed off. `frozen` passed: no start cell moved or
  was removed, ports, pins, pin order and outline are release 1.0's, and
  the clock tree changed only by what the change adds to it. `equiv`
  proved the scripted netlist against the resynthesized patched RTL.
* Release 1.0's RTL in the same run: the tile's layout and figures equal
  those of run e688d39 (SIGNOFF PASS); the top, with the redrawn channel
  rails, has 23,179 cells (release 1.0: 23,178) and gave SIGNOFF PASS with
  setup +10.2 ps at SS (release 1.0: +11.6) and hold +3.7 ps at FF.
  `make checks` passed (clock insertion 476.3 ps at SS, skew 58.3 ps,
  neighbouring tiles 6.2 ps at FF; flat timing of every hop with setup
  +98.7 ps at SS and hold +43.5 ps at FF at the worst; no V1 fault in
  either level's GDS), and `make test-checks` and `make test-handoff` saw
  each check fail on its bad input.
* The bench run `parity_clear` sweeps a W1C over 1 to 3 ring edges after an
  error's record and the next failing read over 1 to 5 `clk` edges after
  the W1C, for both buffers. It passes on release 1.1 and fails on release
  1.0's report (`make test-eco1-bench` at commit aca553a: 40 of 60
  operand-buffer and 11 of 60 result-buffer trials lost).
* Scan flush through every chain with the new flops in it passed (chains 4
  to 6 now 364, 365 and 382 flops) and failed on a copy cut at a spill
  flop; the four-state reset simulation passed with the volatile SRAM model.
* Hand-off: each SDC of both releases sets the SRAM derates on the eight
  SRAM instances, and `make handoff` reads every hand-off SDC against its
  netlist and the kit's libraries and fails on any timer message (the
  earlier views fail it with `Warning 353` on their 4 SRAM derate lines).
* CI (`make ci`) runs `lock`, `design`, `bench`, `coverage` and `mutants`
  for the tile and both tops, side by side at 5 threads each. A local run
  of `make ci` from a fresh clone with an empty HOME, at 2 threads for
  each of these and 3 for the rest beside the ECO's routing, passed in
  16 min 49 s at f68d91b.

### Targets and results of the ECO's top

| Target | Specification | Measured, run 866b11d | Check |
|---|---|---|---|
| Function | bit-exact to `model/dfm_model.py`, SRAM read data valid only after the read edge, no parity error lost after a W1C | every bench run passes, RTL and gate level, with the volatile SRAM model | sign-off `bench`, `gatesim` |
| Throughput | one result per cycle | 100.00 results per 100 cycles | sign-off `bench`, goal met |
| Latency | 27 edges read to write, 31 port to port | unchanged, checked exactly | bench run `workload` |
| Setup at SS, 5% OCV | no negative slack | +10.9 ps (release 1.0's RTL: +10.2) | sign-off `slack` |
| Hold at SS, TT and FF | met | +3.7 ps FF, +9.8 ps TT, +18.8 ps SS | sign-off `slack` |
| Port budgets | 425 ps in, 470 ps out, 2.0 ns ring | met at every corner and mode; port-register skew 21.6 ps | sign-off `slack`, `clocks` |
| Clock slew | 60 ps at TT | 56.6 ps | sign-off `clocks` |
| Signal slew | the kit's 0.32 ns | worst 0.2805 ns at SS | sign-off `electrical` |
| Static IR drop | 1.5% at the top | 0.88% | sign-off `ir` |
| Outline, pins | release 1.0's | unchanged | sign-off `frozen` |
| ECO size | at most 585 cells added, none moved, at most 820 nets rerouted | 539 added, 0 moved, 0 resized, 0 removed, 954 nets rerouted (open) | sign-off `frozen`, `goals` |
| Router | no violations | 0 markers after each of the ECO's two routings | figure `eco_route_drc_markers` |
| Equivalence | final netlist against the resynthesized patched RTL | proved | sign-off `equiv` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off `mutants` |
| DRC, LVS | clean | 0 violations in 102 of 506 windows; LVS clean | sign-off `drc`, `lvs` |
| Power | (for information) | 177.5 mW, workload at TT (release 1.0's RTL: 176.8) | sign-off `power` |
| Own checks | scan flush, reset, clock, flat timing, cells, array, V1 rules | scan flush through all 8 chains passed, and failed on a cut chain; reset simulation, SLVT 1.2%, hold buffers 2.94% of cell area, utilization, array checks passed; clock insertion 480.4 ps SS, 368.0 TT, 305.9 FF over 21,073 flops, skew 58.2, 40.9 and 32.4 ps, neighbouring tiles 6.2 ps at FF, view clock tree paths within 2 ps; flat timing of every hop met in func and shift at SS and FF (worst setup +98.7 ps at SS, hold +43.5 ps at FF); no V1 fault in the whole GDS; all passed (`make eco1-checks`) | `make eco1-checks`, `make eco1-scan-shift` |

### Closed and open

* Closed: the change, reviewed (rows R30 to R36 of `doc/design_review.rst`);
  the SRAM model option whose read data is lost after the read-data cycle,
  on which release 1.0's RTL fails the top bench (`make test-sram-volatile`,
  a known weakness of release 1.0) and release 1.1's passes every bench
  run; the held errors of the parity reports, on which `parity_clear`
  passes and which release 1.0 lacks; the ECO's stages with zero router
  markers; its sign-off configuration `signoff/dfm_eco1.toml` with the
  frozen start and the ECO's goals; views of release 1.1 in `views/eco1/`
  and of release 1.0 in `views/`, with the SRAM derates on the SRAM
  instances; a full sign-off of the top that this commit builds from
  release 1.0's RTL with the committed views (SIGNOFF PASS on run
  866b11d's build); no V1.M1.EN.1 or V1.S.1 fault in either top's whole
  GDS (run 866b11d).
* Open: the goal `nets_rerouted` (954 against 820, from the change's 711
  nets by the same 15% rule that gave 700 for the spill register alone).
  The change created or reconnected 716 nets; its two detailed routings
  changed the wires of the others (in run d7041ab, 260 in the first and,
  for one hold buffer, 48 in the second). Three runs have missed it: run
  1d924f6 (851 against 700), run d7041ab (988) and run 866b11d (954), whose
  second routing, for one cell that the repair on the extracted wires
  changed, would have been left out had that repair changed nothing.
  The release run of release 1.1 and the `--release` runs of all three
  configurations have not run. The control mutant that survives is release
  1.0's feeder gate survivor (`rtl/dfm_feeder.sv:60`), not a line of the
  change.

## Release 1.0

Release 1.0 is commit e688d39. Its release run was `make signoff` from a
fresh clone of that commit with an empty build folder, at 8 threads, 2 h
41 min, followed by `signoff run ... --release` of the tile and the top on
its build (`runs/release.rst`); every figure in this section comes from
that run, except the reference model's (from `make ci`) and the further DRC
draws (`--seed`). The tile gave SIGNOFF PASS with 27 checks and 28 at
`--release`, the top SIGNOFF PASS with 30 and 31 at `--release`; every own
check, both scan flushes and the hand-off checks passed, and the run
reproduced run 5b45510 (`runs/clean_rebuild.rst`). The Liberty views of
that run gave `write_timing_model`'s clock tree paths and the cells' area;
the committed views now carry the measured flop arrivals and the die area
(`doc/integration.rst` section 3.1), from the same layout, and their SDC
sets the SRAM derates on the SRAM instances, which the kit's library
applies (run d7041ab, section 1.1 of the integration notes).

### Targets and results

| Target | Specification | Measured | Check |
|---|---|---|---|
| Function | bit-exact to `model/dfm_model.py` | every bench run passes at both levels | sign-off `bench` |
| Reference model | agrees with IEEE 754-2008 Decimal128 | 238,728 cases, 0 mismatches | `python3 model/check_model.py` |
| Throughput | one result per cycle | 100.00 results per 100 cycles | sign-off `bench`, goal met |
| Latency | at most 27 edges read to write, 2 per tile | 27; 31 edges port to port, checked exactly | bench run `workload` |
| Setup at SS, 5% OCV | no negative slack | tile +1.4 ps; top +11.6 ps | sign-off `slack` |
| Hold at SS, TT and FF | met | tile +2.8 ps FF, +9.2 ps TT, +20.0 ps SS; top +3.7 ps FF, +9.9 ps TT, +18.8 ps SS | sign-off `slack` |
| Port budgets | 425 ps in, 470 ps out, 2.0 ns ring | met at every corner and mode; port-register skew 20.4 ps | top sign-off |
| Clock insertion | at most 595 ps | 476.4 ps at SS, 365.2 ps at TT, 303.8 ps at FF, over 20,917 flops | `make check-clock-SS`, `-TT`, `-FF` |
| Clock skew | 100 ps across the hierarchy, 20 ps between tiles at FF | 58.3 ps at SS, 40.9 ps at TT, 32.5 ps at FF; neighbouring tiles 6.2 ps at FF | as above |
| Clock slew | 60 ps at TT | tile 21.4 ps; top 56.5 ps | sign-off `clocks` |
| Signal slew | the kit's 0.32 ns | tile worst 0.266 ns, top worst 0.2805 ns, at SS | sign-off `electrical` |
| SLVT share | at most 25% per level | tile 2.0%, top 1.2% | `make check-cells-tile`, `check-cells-top` |
| Hold buffers | under 8% of cell area | tile 3.59%, top 3.02% | as above |
| Static IR drop | 1.5% tile + 1.5% top | tile 0.59%; top 0.88% | sign-off `ir` |
| Tile outline | ratio 2.3, 56% | 40.932 x 92.34 um (3,779.7 um2, goal at most 3,785), 55.8% at floorplan, 66.0% routed | sign-off `goals`, `make check-cells-tile` |
| Top outline | 54% for the top's own logic | 454.194 x 104.22 um (47,336.1 um2, goal at most 47,400); 55.0% west, 55.2% east at floorplan | sign-off `goals`, `make check-cells-top` |
| Plain channels | at most 10 um | 5.0 um between tiles, 9.79 um south, 2.09 um north | `make check-floorplan-top` |
| Tile size | planned 21,000 cells | 13,781 synthesized, 17,391 routed | tile sign-off |
| Top's own size | planned 17,000 cells | 19,683 synthesized, 23,178 routed | top sign-off |
| Router | no violations | 0 markers after routing and after the ECO's routing at both levels | figures `route_drc_markers`, `eco_route_drc_markers` |
| Array checks | straight hops, no signal over a tile | 0 of 6,524 hops with pin offsets or off their track, every hop routed by the router; 0 wires over a tile | `make check-array` |
| Flat timing | setup and hold on every tile-to-tile path at SS and FF | every hop met: setup +98.7 ps at SS, hold +43.6 ps at FF at the worst | `make check-flat-*` |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 of 30, 20 of 20 in the run (with its gate bench), 29 of 30, 19 of 20 at `--release` (without it); top 30 of 30, 19 of 20 | sign-off `mutants` |
| DRC, LVS | clean | 0 violations in the windows that the deck ran (tile 36 of 50, top 102 of 506); 0 in ten more draws at the tile (seeds 1 to 6 on run 5b45510's layout, 7 to 10 on the release run's; 49 of its 50 windows in all) and two at the top (5b45510); LVS clean at both | sign-off `drc`, `lvs`; `--seed` draws |
| Power | (for information) | tile 11.28 mW, top 176.8 mW with its tiles and SRAMs, workload at TT | sign-off `power` |

### Closed

* Specification, interface, review table (R1 to R29), reference model and
  digit-level array model.
* Full RTL at `PP_PER_TILE` 5, frozen at commit f598e74; testbench with
  100% line and branch coverage and mutants above their bars at both
  levels; gate benches of the tile and the feeder; short unit benches in
  `make ci`.
* Flow of both levels from synthesis to GDS with scan, clock trees,
  routing and a timing ECO on the routed database, every step a `make`
  stage at 8 threads. The router leaves no violation, and a stage fails on
  any. The repair stages load SS, TT and FF; each timing view is written in
  a session with one corner loaded.
* Closure: both levels signed off, both outline goals and the throughput
  goal met, zero router violations, every own check passing, in run
  5b45510 and again in the release run.
* Hand-off: `make handoff` builds GDS, LEF, Liberty at SS, TT and FF,
  netlists with and without scan, SPEF, plain SDC for each mode, pin tables
  and timing reports by interface for both levels, with a manifest
  (`build/handoff/MANIFEST`); the top's text views are committed in
  `views/` and sign-off's `rebuilt` check holds them equal to the rebuilt
  ones. Integration notes in `doc/integration.rst`.
* Release 1.0: the release run above, both `--release` runs passed.

### Open

* The top's layout of this release breaks V1.M1.EN.1 at 2 cuts and V1.S.1
  at 67 places in the south channel, which its sign-off's `drc` did not
  report (section "V1 rules over the whole die"). The top that this
  commit builds from the same RTL has none of them; its release run has
  not run.
* The top's mutant draw leaves one survivor: the feeder's `u_gate_f3` force
  term stuck at 1 (`rtl/dfm_feeder.sv:60`). It changes only registers that
  no port of `dfm` reads. The feeder's gate bench (`tb/run.sh
  feeder_gates`) fails on it, but sign-off's extra benches must test the
  top as a whole and may not reach inside it, so no bench that sign-off
  runs can see the change, and sign-off did not replace it as proved.
* At `--release`, sign-off leaves the tile's gate bench out, and the tile
  keeps two survivors, both of which only open a clock gate: the first
  gate's test enable inverted (`rtl/dfm_clock_gate.sv:12`) and the second
  gate's force term stuck at 1 (`rtl/dfm_tile.sv:90`). The bars are met.
* Further draws of sign-off's mutants (`--seed`, `runs/clean_rebuild.rst`
  section 6) passed their bars. Two survivors are argued, from the RTL and
  not proved, to reach no port: a bit of the quintuple multiple's digit 34,
  which the feeder ties to 0 (`rtl/dfm_bcd_from_8421.sv:14`), and tile 3's
  `reset_out` stuck at 0 (`rtl/dfm_tile.sv:65`). Eight more open a clock
  gate on idle cycles.

### Departures from the requirements

The requirements name injection rounding for the tail. The tail adds first
and rounds afterwards, detecting the round-up and incrementing the kept
digits, because the retired digits already arrive in plain BCD and the
window is then cut from plain digits. Function, latency and stage count are
unchanged (`doc/spec.rst` section 1.3, review rows R17 and R28).

### Known weaknesses

* The kit's SRAM views give no polarity for `ren_in` and `wen_in`; both are
  taken as active high. Release 1.0's result port takes its third slot from
  the SRAM outputs and so relies on the SRAM holding its read data while
  `ren_in` is low, which the kit's Liberty does not state
  (`doc/integration.rst` section 10). With an SRAM model that loses its
  read data after the read-data cycle, release 1.0's RTL fails the top
  bench (`make test-sram-volatile` keeps that failure as a check); release
  1.1 removes the dependence.
* Release 1.0's parity reports discard an error that arrives while a
  report of its buffer is in progress. The handshake takes about three
  `ring_clk` cycles after a record to return to idle, so an error in that
  time is lost, and after a W1C of its sticky bit nothing records it
  (review row R36). The top bench's run `parity_clear` fails on release
  1.0's report (`make test-eco1-bench`); release 1.1 holds the error.
* The detailed router can stop in an ECO with DRT-1231 on a pin whose
  access its own pin access step had found; the stage then routes again in
  a new session. Neither the release run nor run 5b45510 met it.
* Sign-off's DRC judges a draw of windows; one window of the tile (x 24.6
  to 32.7 um, y 0 to 9.2 um) was in none of eleven draws (the run's, seeds
  1 to 6 on run 5b45510's layout, seeds 7 to 10 on the release run's), so
  the draw seems never to include it, and no DRC of that window has run.
* The setup slack of the tile is +1.4 ps at SS. The tile's ECO repairs
  setup with no margin, since a margin made it resize loads of long nets
  on optimistic estimates.
* The top's chains 4 to 7 cross the die in the south channel with 20
  repeaters; the floorplan check allows channel cells below the tiles and
  counts them.
* The static drop estimates that chose the top's M5 pitch came from
  OpenROAD with an assumed activity, not from sign-off's analysis.
* The flow's scan-enable bound at the tile holds the scan-enable tree to one
  functional period, stricter than the shift mode needs.
* A change of the tile's views makes every stage of the top out of date,
  even where the tile's LEF is unchanged.
* The tile and feeder gate benches share their phase drivers and reporting
  (33 lines in the largest of their runs found by `duplicates`), and the
  unit benches' make rules for the control benches repeat one shape.
* The ECO script's gates of the held error are wired with one repeated
  shape of `add_inst` and `connect` lines (`flow/dfm_eco1/eco.tcl`, found by
  `duplicates`).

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
| `make ci` | the landing checks (the test command; `.ci/run` calls it): the model, the unit benches, sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` of the tile and both tops, the placed tile and the early checks |
| `make signoff` | both levels from the checkout to GDS, ECO 1 on the top, the scan shift simulations, sign-off of both levels and of the ECO's top, the own checks and the hand-off views |
| `make tile-final`, `make tile-abstract` | the tile to its final database and GDS, and its views for the top |
| `make top-gds` | the top to its final database and GDS on the tile's views |
| `make tile-scan-shift`, `make top-scan-shift` | the scan flush of each level's chains (with `test-` the broken cases) |
| `make eco1-gds`, `make eco1-scan-shift`, `make eco1-checks` | release 1.1: ECO 1's stages on the top's routed database to GDS, its scan flush, and the own checks of its layout |
| `make eco1-unit`, `make test-eco1-bench` | the unit benches of the patched copy, and the top bench's new checks seen failing on their bad copies and on release 1.0's parity report |
| `make test-sram-volatile` | release 1.0's RTL seen failing the top bench with the SRAM model that loses its read data |
| `make checks`, `make test-checks` | the project's own checks, and each seen failing on its bad input |
| `make unit`, `make test-unit` | short runs of the unit benches (tail, array, buffers, ring node, SRAM model), and each seen failing on its bad input |
| `make handoff` | GDS, LEF, Liberty for each corner, netlists with and without scan, SPEF, plain SDC for each mode, pin tables and timing reports by interface of both levels and of release 1.1's top, with a manifest, in `build/handoff`, each SDC read against its netlist and the kit's libraries |
| `make views`, `make test-handoff` | the top's marked LEF, Liberty and SDC copied into `views/` for a commit, and each hand-off check seen failing on its bad input |
| `make check-floorplan-tile`, `make check-floorplan-top` | floorplan and scan targets of a placed level |
| `bash tb/run.sh` | the top-level testbench (eight runs) and the tile and feeder gate benches |
| `python3 model/check_model.py` | the reference model against Python's decimal module |
