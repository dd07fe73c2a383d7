===========================================================
ECO 1: Spill Register and Held Errors of the Parity Reports
===========================================================

1. The Change
=============

Release 1.0 takes the result port's third slot from the result SRAMs'
outputs, which must then hold the last read while ``ren_in`` is low. ECO 1
adds a 140-bit spill register to the result buffer, which copies the SRAM
outputs at the end of the cycle after each read edge (``credit_return``),
and the port and skid registers take the third slot from it in later cycles
(specification, sections 1.4 and 1.5).

Release 1.0's parity reports discard an error that arrives while a report
of its buffer is in progress. The handshake takes about three ``ring_clk``
cycles after the ring records an error to return to idle, so an error in
that time is lost, also after a W1C of its sticky bit (review row R36).
ECO 1 gives each report a held flag and a held index: the first error that
arrives during a report is held and reported once the handshake is idle
(interface specification, section 6.4). The RTL and bench change of both
parts is ``eco/dfm_eco1.patch``, which ``make`` applies to a copy in
``build/eco1``.

The ECO's netlist change is written by script (``flow/dfm_eco1/eco.tcl``,
``STEP=netlist``), not resynthesized. For each of the 140 bits it adds a
scan flop ``spill_word[i]$_DFF_P_``, its output inverter and an ``AO22``
that selects the SRAM output in the ``credit_return`` cycle and the spill
flop otherwise. The two loads of each SRAM output bit that reach the port
and skid registers move onto the select's output, and the parity check
keeps the SRAM output. A clock gate ``u_spill_gate.u_icg`` beside the skid
bank's gate takes ``credit_return``, the override and the reset, and the
spill bank's clock tree repeats the skid bank's cell by cell (33 buffers
and load cells).

Each report gets 38 cells: the held flag ``held$_SDFF_PP0_`` (the majority
of busy, held and error, cleared by the reset), seven held-index flops
``held_index[i]$_DFFE_PP_`` with their inverters and load selects, the busy,
load and error-or-held gates, and seven selects that give the report's own
start and index logic the held index while an error is held. The
report's loads of the error and index nets move onto these gates. The 16
flops hang on the leaf of the report's request flop and go into scan chain
6 ahead of it. Sign-off's ``equiv`` proves the final netlist against the
resynthesized patched RTL (``build/eco1/synth.v``).

2. Stages
=========

Every stage is a ``make`` target of ``flow/eco1.mk`` at the Makefile's 8
threads, on the top's routed database, parasitics and scan chains as
``make signoff`` builds them (``build/dfm/final.odb``, ``final.spef``,
``scan.chains``). Nothing is written into the top's folder, and the tile is
not rebuilt.

=================================== ===============================================================
Stage                               Work
=================================== ===============================================================
``change/eco_groute.odb``           netlist change; new cells placed at their models' places and
                                    legalized with every start cell locked; scan stitching; clock
                                    from the skid tree's twin and the request flops' leaves; repair
                                    confined to the change (every other cell and net
                                    do-not-touch); incremental global route, which fails on any
                                    overflow
``change/eco.odb``                  detailed route, which fails on any router marker
``change/route.spef``               extraction of the first routing
``eco_groute.odb``                  setup and hold repair on the extracted wires, confined to the
                                    cells and nets of the change
``eco.odb``                         detailed route again, failing on any marker, where the repair
                                    changed a cell or net; otherwise the first routing
``final.odb``, ``final.gds``        fill, final reports, GDS with the tile's GDS
``scan.chains``                     the chains with the new flops
=================================== ===============================================================

The repair on the extracted wires has this reason. The placement estimate
of the spill bank's clock subtree is faster than its routed wires, and
each run so far has met a hold miss of about -4 ps at FF into
``spill_word[87]/SI`` after the first routing, which the repair on
estimated wires had not seen.

3. Figures
==========

The run is run d7041ab: ``make`` of both levels' layouts at 8 threads on
this machine from an empty build folder (not a fresh clone), then the
ECO's stages with the scripts of commit eac787c, which commit d7041ab holds
unchanged, and the hand-off and sign-off at d7041ab. Release 1.0's layout
came out with the figures of its release run (23,178 cells, 3,340.3 um2,
setup +9.9 ps and hold +3.1 ps in the flow's final stage), and its
tile's sign-off gave SIGNOFF PASS with ``runs/signoff.csv`` unchanged. The
flow's own figures of each stage, at SS for setup and FF for hold with 5%
OCV, from the stage logs, are below.

=============================== ======= ======= ======= ===================================
Stage                           Setup   Hold FF Hold TT Other figures
                                (ps)    (ps)    (ps)
=============================== ======= ======= ======= ===================================
start, release 1.0's SPEF       +9.9    +3.1    +9.2    23,178 cells, 3,340.3 um2
change placed and repaired      +9.9    +2.2    +9.2    533 cells added, worst displacement
                                                        14.26 um; 711 nets changed; repair
                                                        2 resized, 4 slew buffers, 1 hold
                                                        buffer; 716 nets to route,
                                                        overflow 0
after the incremental global    +9.9    -3.9    -1.4    placement estimate again, worst
route                                                   ``spill_word[0]`` to
                                                        ``res_value[38]/SI``
first detailed routing          n/a     n/a     n/a     0 markers, 1,184 s
repair on extracted wires       +4.7    -4.2    +0.6    before: ``spill_word[87]/SI``
                                +5.5    +3.1    +9.1    after: 6 threshold swaps, 1 hold
                                                        buffer, 2 nets to route, overflow 0
second detailed routing         n/a     n/a     n/a     0 markers, 1,280 s
final                           +7.3    +3.1    n/a     23,717 cells, 3,435.6 um2, 76.5%
                                                        utilization, 773 hold buffers (2.3%
                                                        of cell area), SLVT 1.2%
=============================== ======= ======= ======= ===================================

The pictures ``dfm_eco1_route.png`` (the die), ``dfm_eco1_east.png`` (the
east end with the result SRAMs) and ``dfm_eco1_west.png`` (the west end with
the parity reports) show the routed layout of this run with the cells that
the change made or touched in red (``make eco1-pictures``).

The stages took 127 s (change), 1,184 s (routing), 22 s (extraction), 131 s
(repair), 1,280 s (routing), 60 s (final) and 9 s (GDS). The second
routing worked through the whole die for the two nets of the hold buffer.
The hold figures after the global route come from the placement estimate
after the repair's last legalization. Whether that legalization moved
spill flops has not been traced. The miss there was not the one that the
extracted wires showed, and both were met by the repair on the extracted
wires. The flow's worst setup path of the final stage is ``res_ready`` to
``skid_word[13]`` (+7.3 ps), through the skid bank's load select.

Sign-off of the ECO's top in the same run (``signoff run
signoff/dfm_eco1.toml --record``, 7 threads, beside release 1.0's top at 8)
gave SIGNOFF OPEN: 30 checks passed and ``goals`` open on one item,
``nets_rerouted``. Release 1.0's top gave SIGNOFF PASS with 30 checks,
``rebuilt`` included, with the views of this run committed, and its rows
of ``runs/signoff.csv`` unchanged. The ECO's figures against release 1.0's
and against run 1d924f6, which had the spill register alone, are below.

======================================= =========== =========== ===========
Figure                                  Release 1.0 1d924f6     d7041ab
======================================= =========== =========== ===========
setup, func, SS (ps)                    +11.6       +10.5       +8.8
hold, func, FF / TT / SS (ps)           +3.7 /      +3.4 /      +3.6 /
                                        +9.9 /      +9.8 /      +9.8 /
                                        +18.8       +18.8       +18.8
result outputs, setup at SS (ps)        +173.2      +147.3      +146.4
``res_ready``, setup at SS (ps)         +11.7       +12.8       +8.8
port-register skew (ps)                 20.4        21.3        21.3
clock slew at TT (ps)                   56.5        56.5        56.6
cells, standard (routed)                23,178      23,641      23,717
cell area (um2)                         3,340.3     3,423.9     3,435.6
synthesized cells                       19,683      20,181      20,286
cells added, resized, moved             n/a         463, 0, 0   539, 6, 0
nets rerouted                           n/a         851         988
power, workload at TT (mW)              176.83      177.42      177.46
static IR drop (%)                      0.88        0.88        0.88
======================================= =========== =========== ===========

The worst setup path at SS is ``res_ready`` into the skid bank's load
select, whose slack fell from +12.8 to +8.8 ps. The six resized cells are
threshold swaps of the repair on the extracted wires, on cells whose pins
the change had moved. The result port's slacks are those of the hand-off's
timing reports (``build/handoff/dfm_eco1/dfm_func_ss.rpt``).

4. Rerouted Nets
================

The goal ``nets_rerouted`` is at most 820, from the change's 711 nets with
15% for repair and the router's rip-up, the rule that set 700 for the
spill register alone. Sign-off counted 988. The routing
statements of the DEF files of the start, of the first routing and of the
final layout were compared net by net, by a one-off script outside the
repository. The first routing changed the wires of all 716 nets of the
change and of 260 more that the change did not touch, 37 of them clock
nets: 213 lie within the east end, around the spill bank, and 47 within
the west end, around the reports. The second routing, for the two nets of
one hold buffer, changed the wires of 48 nets, 34 at the east end and 14
at the west end. The router thus rips up neighbours of the change in the
two end regions, which are 65.5% and 63.9% filled after the ECO, and the
second routing adds more. Neither routing can be held to the change's
nets with the router's options that the flow uses.

A trial after the run, with a copy of the script whose netlist-stage
repair took a hold margin of 10 ps instead of 3 ps, was routed once and
repaired on its extracted wires. Its netlist-stage repair inserted 3 hold
buffers and reported that it could not meet the margin, and the same miss
came back after the routing (-3.7 ps at FF at ``spill_word[87]/SI``). A
larger margin before routing therefore does not spare the second routing.

5. The Tools' Own Lines
=======================

From the stage logs of run d7041ab::

  spill gate enable terms beside credit_return: {row_gate_force\[0\]} east_reset
  chain 4: 46 spill flops before u_result_buffer/res_value\[38\]$_DFFE_PP_, detour 6.7 um
  chain 5: 47 spill flops before u_result_buffer/res_value\[47\]$_DFFE_PP_, detour 7.5 um
  chain 6: 47 spill flops before u_result_buffer/skid_word\[97\]$_DFFE_PP_, detour 19.8 um
  chain 6: 8 u_ob_report flops before u_ob_report/request$_SDFFE_PP0P_, 9 loads moved
  chain 6: 8 u_rb_report flops before u_rb_report/request$_SDFFE_PP0P_, 9 loads moved
  figure  eco_cells_added            533
  figure  eco_nets_changed           711
  [INFO RSZ-0032] Inserted 1 hold buffers.
  figure  eco_groute_overflow        0
  figure  eco_route_drc_markers      0
  (repair on the extracted wires)
          0 |       0 |       0 |            0 |    +0.0% |  -4.248 |  -4.248 | u_result_buffer/spill_word[87]$_DFF_P_/SI
      final |       0 |       1 |            0 |    +0.0% |   3.077 |   0.000 | u_front/u_feeder.slots_f3[35]$_DFF_P_/SI
  figure  eco_repair_changed         1
  figure  eco_route_drc_markers      0

From sign-off::

  PASS  frozen       7 of 7 items passed, 120 s
        note: clock_tree: frozen.except allows 178 changes
  PASS  equiv        6 of 6 items passed, 191 s
  PASS  bench        16 of 16 items passed, 317 s
  PASS  mutants      2 of 2 items passed, 1130 s
        note: survivor 93 (control): .../eco1/rtl/dfm_feeder.sv:60: 'valid_f2 | gate_force' stuck at 1 ...
  PASS  drc          3 of 3 items passed, 1291 s
        note: the deck ran on 102 of the die's 506 windows; --seed draws others
  OPEN  goals        4 of 5 items passed, 0 s
        fail nets_rerouted: 988 (at most 820) [open: ...]
  SIGNOFF OPEN dfm_eco1 (not signed off): 30 passed; open: goals; not applicable: antenna, faults, record

6. Not Checked, Failed or Open
==============================

* ``nets_rerouted`` is 988 against the goal of at most 820 (section 4).
  This run is the second attempt: its second routing was to be left out
  where the repair on extracted wires changed nothing, but the same hold
  miss at ``spill_word[87]/SI`` called for it. A third attempt would have
  to keep the first routing from ripping up nets beside the change.
* The release run of release 1.1 has not run: this run is from an empty
  build folder on this machine, not a fresh clone of the release commit,
  and no ``--release`` run has been made.
* The hold figures after the netlist stage's global route (-3.9 ps at FF,
  placement estimate) were not traced to a cause.
* The two detailed routings took 20 and 21 minutes, each working through
  the whole die.
* The falling-edge clock tree paths in the Liberty views are written from
  the view writer's own measurement and checked by nothing.
