==========================================
ECO 1: Spill Register of the Result Buffer
==========================================

1. The Change
=============

Release 1.0 takes the result port's third slot from the result SRAMs'
outputs, which must then hold the last read while ``ren_in`` is low. ECO 1
adds a 140-bit spill register to the result buffer, which copies the SRAM
outputs at the end of the cycle after each read edge (``credit_return``),
and the port and skid registers take the third slot from it in later cycles
(specification, sections 1.4 and 1.5). The RTL and bench change is
``eco/dfm_eco1.patch``, which ``make`` applies to a copy in ``build/eco1``.

The ECO's netlist change is written by script (``flow/dfm_eco1/eco.tcl``,
``STEP=netlist``), not resynthesized: for each of the 140 bits a scan flop
``spill_word[i]$_DFF_P_``, its output inverter and an ``AO22`` that selects
the SRAM output in the ``credit_return`` cycle and the spill flop
otherwise; the two loads of each SRAM output bit that reach the port and
skid registers are moved onto the select's output, and the parity check
keeps the SRAM output. A clock gate ``u_spill_gate.u_icg`` beside the skid
bank's gate takes ``credit_return``, the override and the reset (found as
the two nets that the port and skid gates' enables share), and the spill
bank's clock tree repeats the skid bank's cell by cell (33 buffers and load
cells). Sign-off's ``equiv`` proves the final netlist against the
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
                                    legalized with every start cell locked; scan stitching of the
                                    140 flops into chains 4 to 6; clock from the skid tree's twin;
                                    repair confined to the change (every other cell and net
                                    do-not-touch); incremental global route, which fails on any
                                    overflow
``change/eco.odb``                  detailed route, which fails on any router marker
``change/route.spef``               extraction of the first routing
``eco_groute.odb``                  setup and hold repair on the extracted wires, confined to the
                                    cells and nets of the change
``eco.odb``                         detailed route again, failing on any marker
``final.odb``, ``final.gds``        fill, final reports, GDS with the tile's GDS
``scan.chains``                     the chains with the spill flops
=================================== ===============================================================

The second repair has this reason. In a trial of the same stages before
the scripts were committed, whose logs were not kept, the layout ended
with a hold miss of -4.1 ps at FF into a spill flop's scan input
(``spill_word[87]/SI``), which the repair on estimated wires had not seen:
the placement estimate of the new clock subtree was faster than its routed
wires. The run below met the same miss after its first routing and repaired
it there.

3. Figures
==========

The run is run 1d924f6: ``make signoff`` at 8 threads on this machine from
an empty build folder (not a fresh clone), with the scripts of commit
1d924f6, which first rebuilt release 1.0's layout with its figures
unchanged. The flow's own figures of each stage, at SS for setup and FF
for hold with 5% OCV, from the stage logs, are below.

=============================== ======= ======= ======= ===================================
Stage                           Setup   Hold FF Hold TT Other figures
                                (ps)    (ps)    (ps)
=============================== ======= ======= ======= ===================================
start, release 1.0's SPEF       +9.9    +3.1    +9.2    23,178 cells, 3,340.3 um2
change placed and repaired,     +9.9    +3.1    +9.2    457 cells added, worst displacement
placement estimate                                      14.26 um; 608 nets changed; repair 2
                                                        resized, 4 slew buffers, 1 hold
                                                        buffer; 613 nets to route, overflow 0
first detailed routing          n/a     n/a     n/a     0 markers, 2,537 s
repair on extracted wires       +10.4   -4.1    +0.8    before: ``spill_word[87]/SI``
                                +10.4   +3.1    +9.1    after: 1 hold buffer, 2 nets to route,
                                                        overflow 0
second detailed routing         n/a     n/a     n/a     0 markers, 2,331 s
final                           +10.5   +3.1    n/a     23,641 cells, 3,423.9 um2, 76.4%
                                                        utilization, 773 hold buffers (2.3% of
                                                        cell area), SLVT 1.2%
=============================== ======= ======= ======= ===================================

The stages took 206 s (change), 2,537 s (routing), 34 s (extraction), 186 s
(repair), 2,331 s (routing), 83 s (final) and 17 s (GDS). Each detailed
routing works through the whole die, though only the change's nets lack
wires. The scan stage put 46 spill flops into chain 4, 47 into chain 5 and
47 into chain 6, each band between two flops of the result buffer with
detours of 6.7, 7.5 and 19.8 um, and found the override and reset as
``row_gate_force[0]`` and ``east_reset``.

Sign-off of the ECO's top in the same run (``signoff run
signoff/dfm_eco1.toml --record``, 7 threads, beside release 1.0's top at 8)
gave SIGNOFF OPEN: 30 checks passed and ``goals`` open on one item. Its
figures against release 1.0's sign-off of the same run, which equal those
of run e688d39, are below.

======================================= ================= =================
Figure                                  Release 1.0       Release 1.1
======================================= ================= =================
setup, func, SS (ps)                    +11.6             +10.5
hold, func, SS / TT / FF (ps)           +18.8 / +9.9 /    +18.8 / +9.8 /
                                        +3.7              +3.4
result outputs, setup at SS (ps)        +173.2            +147.3
``res_ready``, setup at SS (ps)         +11.7             +12.8
mean clock arrival, port registers,     429.9             434.5
SS (ps)
port-register skew (ps)                 20.4              21.3
clock slew at TT (ps)                   56.5              56.5
cells, standard (routed)                23,178            23,641
cell area (um2)                         3,340.3           3,423.9
synthesized cells                       19,683            20,181
power, workload at TT (mW)              176.83            177.42
static IR drop (%)                      0.88              0.88
======================================= ================= =================

The worst setup path is release 1.0's (``u_tail/t3_long_shift`` to
``u_tail/t4_flags[0]``), 1.1 ps smaller, and the result outputs lost 25.9
ps of their margin. The spill gate's clock pin loads the east tap's leaf
buffer, and the mean clock arrival at the port registers rose by 4.6 ps at
SS; which arrivals on these two paths moved, and by how much, has not been
traced. The result port's slacks are those of the hand-off's timing
reports (``build/handoff/dfm_eco1/dfm_func_ss.rpt`` and ``dfm/dfm_func_ss.rpt``).

``frozen`` counted 463 cells added (the script's 457, 4 slew buffers and 1
hold buffer of the first repair, 1 hold buffer of the second), none
removed, resized or moved, and 851 nets rerouted. Its clock-tree item
passed with the exceptions of ``signoff/dfm_eco1.toml``: the spill gate,
the 21 buffers that repeat the skid bank's subtree and the 140 spill flops,
162 changes; the 12 load cells of that subtree are no part of the tree.
A first form of the exceptions, which named the east tap's leaf buffer,
failed ``frozen`` on both counts (162 changes, and one exception matching
no change).

4. The Tools' Own Lines
=======================

From the stage logs of run 1d924f6::

  spill gate enable terms beside credit_return: {row_gate_force\[0\]} east_reset
  chain 4: 46 spill flops before u_result_buffer/res_value\[38\]$_DFFE_PP_, detour 6.7 um
  chain 5: 47 spill flops before u_result_buffer/res_value\[47\]$_DFFE_PP_, detour 7.5 um
  chain 6: 47 spill flops before u_result_buffer/skid_word\[97\]$_DFFE_PP_, detour 19.8 um
  [INFO RSZ-0034] Found 2 slew violations.
  [INFO RSZ-0039] Resized 2 instances.
  [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  figure  eco_groute_overflow        0
  [INFO DRT-0267] cpu time = 01:51:43, elapsed time = 00:14:51, ...
  figure  eco_route_drc_markers      0
  (repair on the extracted wires)
          0 |       0 |       0 |            0 |    +0.0% |  -4.115 |  -4.115 | u_result_buffer/spill_word[87]$_DFF_P_/SI
      final |       0 |       1 |            0 |    +0.0% |   3.073 |   0.000 | u_front/mcand_f4[90]$_DFF_P_/SI
  [INFO DRT-0198] Complete detail routing.
  figure  eco_route_drc_markers      0

From sign-off::

  PASS  frozen       7 of 7 items passed, 168 s
        note: clock_tree: frozen.except allows 162 changes
  PASS  equiv        6 of 6 items passed, 248 s
  PASS  bench        15 of 15 items passed, 514 s
  PASS  mutants      2 of 2 items passed, 1969 s
        note: survivor 93 (control): .../eco1/rtl/dfm_feeder.sv:60: 'valid_f2 | gate_force' stuck at 1 ...
  PASS  drc          3 of 3 items passed, 2225 s
        note: the deck ran on 102 of the die's 506 windows; --seed draws others
  OPEN  goals        4 of 5 items passed, 0 s
        fail nets_rerouted: 851 (at most 700) [open: ...]
  SIGNOFF OPEN dfm_eco1 (not signed off): 30 passed; open: goals; not applicable: antenna, faults, record

5. Not Checked, Failed or Open
==============================

* ``nets_rerouted`` is 851 against the ECO's goal of at most 700, which was
  set from the change's size before the first run (608 nets, with 15% for
  repair and the router's local rip-up) and stays. The change itself
  created or reconnected 613 nets; the other 238 are nets whose wires the
  detailed router changed beside them. Which routing ripped up which nets
  has not been measured. Routing once, after a repair on extracted wires of
  the first global route, or holding the router to the change's nets, are
  the next steps; neither has been tried.
* The release run of release 1.1 has not run: this run is from an empty
  build folder on this machine, not a fresh clone of the release commit,
  and no ``--release`` run has been made.
* In this run, release 1.0's top sign-off started 24 s before the new views
  were copied into ``views/`` and failed ``rebuilt`` alone; ``signoff run
  signoff/dfm.toml --only rebuilt`` passed afterwards. A clean run of
  release 1.0's sign-off with the new views is still to come.
* The two detailed routings took 42 and 39 minutes, each working through
  the whole die.
* The falling-edge clock tree paths in the Liberty views are written from
  the view writer's own measurement and checked by nothing.
* Sign-off's DRC ran on 102 of the die's 506 windows; no other draw was run
  on the ECO's layout.
