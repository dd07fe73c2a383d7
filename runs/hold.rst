===================================
Top Hold at FF: Flow Against Sign-off
===================================

1. Cause of the Top's Hold Miss at FF
=====================================

The final top of the rebuild (``runs/rebuild.rst``, ECO from commit
ff05e96) missed hold at FF by 4.7 ps, and at TT by 0.6 ps, from
``res_ready`` to ``u_result_buffer/skid_valid``, while its own ECO, with a
10 ps hold margin, read every hold path above the margin.

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival`` in ``flow/sdc/dfm_common.sdc``), and that register is
chosen when the constraints are read. Sign-off reads the SPEF first and the
constraints after it. Every stage of the flow read the constraints as it
loaded its database, before any parasitics, so that its choice rested on
clock arrivals without wires.

OpenROAD sessions on sign-off's layout and parasitics of that run
(``final.odb``, ``FF.spef`` and ``SS.spef`` from its sign-off folder) gave:

========================================= ============================ =============== ======================
Session                                   Reference register           Hold at FF (ps) res_ready hold (ps)
========================================= ============================ =============== ======================
FF only, constraints before the SPEF      ``u_tail/tail_value[48]``    +1.7            +9.95
SS and FF, constraints before the SPEFs   ``u_tail/tail_value[48]``    +1.7            +9.95
FF only, constraints after the SPEF       ``u_ob_inject_sync/q``       -4.7            -4.71
SS and FF, constraints after the SPEFs    ``u_ob_inject_sync/q``       -4.7            -4.71
sign-off (FF, one corner)                 ``u_ob_inject_sync/q``       -4.7            -4.7
========================================= ============================ =============== ======================

With the constraints read after the parasitics, the SS setup slack of the
two-corner session was +22.09 ps, sign-off's +22.1 ps. The reference
register of sign-off arrives at 277.0 ps at FF, in the west region; the one
that the flow chose sits in the tail, and its clock arrives 14.7 ps later at
FF, the difference between the two readings of the path. The number of
corners loaded made no difference here: the earlier reading that the
two-corner sessions caused the gap (``runs/rebuild.rst`` 2.9) is replaced
by this one. The hand-off SDC of that run named ``u_tail/tail_value[48]``
as its reference pin too.

2. Change
=========

``load_stage`` (``flow/lib/session.tcl``) now reads the constraints with
ideal clocks, puts the stage's parasitics in place (placement estimates,
with a SPEF read over them where the stage has one) and then reads the
constraints again with the tree built. The routing and ECO stages, the
final stage, the timing views and the hand-off SDC name their parasitics;
a stage after the tree that names none stops with an error. The clock
stages of both levels estimate the new tree's parasitics before reading
the constraints again. The ECO margins (setup 5 ps, hold 10 ps at the top;
setup 0, hold 10 ps in the tile) stay, since the flow does not load the TT
corner and its extraction is not sign-off's.

3. Nets Without Parasitics in the Top's ECO
============================================

With the constraints read after the SPEF, the ECO of the rebuild's routed
top (run again on its ``route.odb`` at 8 threads, at commit f93650b) still
read the same figures as before: setup +22.2 ps, hold -3.7 ps at FF before
repair, on a scan input of the feeder, and it left
``res_ready`` to ``skid_valid`` unrepaired, so sign-off's timing of its
final database read -4.71 ps there again. Its log held 1,000 STA-1652
warnings (the message limit) from reading ``route.spef``: 83 nets shared
their name with an instance (the trunk, tap, balance and SRAM clock
buffers, the split leaf buffers and the scan links), and the reader took
each node ``name:N`` of such a net for a pin of the instance. Those nets,
most of them clock nets, kept no wires, so the ECO timed the clock tree
about 150 ps early at FF (``skid_valid`` required at 181.6 ps against
326.6 ps on the final stage's own extraction). The final stage renamed the
nets before its extraction, so the figures that it reported were sound,
and the tile has no such nets.

The routing stage of both levels now renames such nets before it writes
the routed database and its SPEF, and every read of the flow's SPEF
(``read_parasitics`` in ``flow/lib/parasitics.tcl``) stops on a node, pin
or instance that the design lacks. On the rebuild's routed top the read of
the old ``route.spef`` stopped with 1,000 unmatched nodes; after renaming
(83 nets) and extracting again it passed, and read setup +47.3 ps and hold
-13.7 ps at FF with the budgets' register chosen before the parasitics.
``make test-check-spef`` sees the read pass the tile's routed SPEF and stop
on a copy whose first net takes a name that the design lacks.

The ECO run again on that renamed database (6 threads) read setup
+22.2 ps and hold -8.9 ps at FF before repair.

4. Trial on the Rebuild's Routed Top
====================================

The rebuild's routed top (its ``route.odb``, nets renamed and extracted
again as above) took the ECO of commit 6f99ce4 at 6 threads and the final
stage at 4 threads (the trial of f93650b: 8 and 4 threads, on the
database as routed), outside ``make``, with the rebuild's tile views; its
timing alone was then signed off (``signoff run --only timing``).

=================== ================== ====================== ======================
Figure              Rebuild (ff05e96)  Trial of f93650b       Trial of 6f99ce4
=================== ================== ====================== ======================
ECO hold before     n/a                -3.7 ps                -8.9 ps
ECO changed nets    n/a                1,294                  1,618
ECO overflow        n/a                n/a                    1 (M3)
ECO router markers  n/a                n/a                    261
final stage, flow   +12.9 / +1.7 ps    +6.8 / +1.7 ps         +22.2 / +8.8 ps
hold buffers        1,298 (3.4%)       1,290 (3.4%)           1,313 (3.5%)
sign-off setup, SS  +22.1 ps           +22.2 ps               +22.2 ps
sign-off hold       -4.7 FF, -0.6 TT   -4.7 FF, -0.6 TT       +7.8 ps
sign-off slack      FAIL               FAIL                   PASS, 42 of 42 items
=================== ================== ====================== ======================

The flow's figures are setup at SS and hold at FF. The trial of f93650b
read ``route.spef`` with the 83 nets unmatched (section 3), and the trial
of 6f99ce4 started from the renamed database. The final stage's hold
figure now lies within 1 ps of sign-off's. The trials are no sign-off:
each is one check group on a database that no ``make`` run produced, at
thread counts other than the flow's 8.

5. Rebuild by make signoff at 6f99ce4
=====================================

``make signoff`` ran from an empty build folder at commit 6f99ce4, at 8
threads, end to end without a restart, from 16:40 to 19:10 on this
machine. Figures of the flow are setup at SS and hold at FF; the last
row is sign-off's.

============ ============================== ==============================
Stage        Tile                           Top
============ ============================== ==============================
clock tree   -3.7 / +1.7 ps, 17,384 cells   -0.1 / +1.2 ps, 23,025 cells
global route +5.0 / +1.8 ps, overflow 0     -1.1 / +4.0 ps, overflow 0
route        +10.0 / +3.5 ps, 0 markers,    +16.4 / +0.8 ps, 0 markers,
             13 min                         26 min, 83 nets renamed
ECO          970 nets, one DRT-1231 retry,  1,884 nets, no retry,
             75 router markers left, 14 min 0 router markers, 22 min
final        +8.2 / +9.0 ps, 17,880 cells   +6.0 / +8.1 ps, 24,088 cells
sign-off     PASS, 26 checks: setup +8.6,   FAIL on electrical: setup +6.9,
             hold +9.1 FF (+15.1 TT)        hold +9.4 FF (+17.2 TT)
============ ============================== ==============================

The top's sign-off found nothing under the pending row on ``res_ready``,
and failed one electrical item: the ``scan_en`` port met logic with no
buffer between. The functional constraints hold ``scan_en`` by case
analysis, so ``buffer_ports`` leaves it unbuffered; in the previous
rebuild the clock stage's hold repair had put a delay cell at the port,
and in this one it split the port's loads between a hold buffer, a slew
buffer and six ring flops' scan enables. Its other checks passed: clock
skew 37.4 ps, slew 52.3 ps at TT, port skew 20.1 ps, IR drop 0.96%, DRC 0
in 102 of 506 windows, LVS, gatesim, equivalence, mutants 30 of 30 and 19
of 20. The tile's ECO router left 75 markers (Metal Spacing, Short, EOL
keep-out, cut spacing on M1 to M3), and the previous rebuild's logs held
70 at the tile and 259 at the top; the tile's sign-off DRC (36 of 50
windows) and LVS passed on both.

6. Port Buffer ECO at 25fb801
=============================

The top's ECO now gives an input port that reaches logic directly a
BUFx4f beside its pin (``buffer_input_ports`` in ``flow/dfm/route.tcl``).
It ran with commit 25fb801 at 8 threads outside ``make`` on the routed top
of section 5, with that build's tile views, and was taken into the build
folder (its ``groute.odb`` and ``route.odb`` touched, their scripts
unchanged in content); ``make top-gds``, the top's scan flush,
``signoff run signoff/dfm.toml --record``, ``make checks test-checks`` and
``make handoff`` followed.

==================== ====================================================
Figure               Top, ECO of 25fb801
==================== ====================================================
ECO                  1 port buffered (``scan_en``), 1,894 nets, no retry,
                     0 router markers, 23 min
final, flow          +16.4 / +8.8 ps, 24,093 cells, 1,423 hold buffers
sign-off             FAIL on electrical alone, 28 checks pass
setup, hold          +16.4 ps SS; +9.7 ps FF, +16.8 ps TT, +29.3 ps SS
clocks               latency 424.7 ps SS, skew 37.4 ps, slew 52.2 ps TT,
                     port skew 20.1 ps
IR drop, DRC, LVS    0.96%; 0 in 102 of 506 windows; clean
==================== ====================================================

The electrical miss is slew at FF: 0.3379 ns against 0.32 ns on 25 of
the 117 loads of ``u_front/net1120``, driven by the BUFx16f that the ECO
sizes up from placement repair's BUFx10. In section 5 the same net,
routed otherwise, read 0.3038 ns at its worst load. The scan-enable port
passes.

7. Fanout Split ECO at 9ca9550
==============================

The top's ECO now also splits each net of over 64 loads that a buffer
drives, after sizing, in two halves along the longer side of the loads'
spread, the second half on a copy of the buffer on the same input net
(``split_fanout_nets`` in ``flow/dfm/route.tcl``, 14 nets of 65 to 117
loads). It ran with commit 9ca9550 at 8 threads outside ``make`` on the
same routed top as section 6 and was taken into the build folder the same
way; ``make top-gds``, the top's scan flush, ``signoff run
signoff/dfm.toml --record``, ``make checks test-checks`` and ``make
handoff`` followed. The pending row on slew was taken out before that
sign-off run, so that the run judges the item afresh.

==================== ====================================================
Figure               Top, ECO of 9ca9550
==================== ====================================================
ECO                  14 nets split, 1 port buffered, 1,908 nets, no
                     retry, 0 router markers, 24 min
final, flow          +15.7 / +8.8 ps, 24,107 cells, 1,423 hold buffers
sign-off             PASS, 29 checks, none open
setup, hold          +15.7 ps SS; +9.6 ps FF, +17.3 ps TT, +29.2 ps SS
signal slew          worst 0.2928 ns at FF (``u_tail/_08529_/C2``)
clocks               latency 424.7 ps SS, skew 37.4 ps, slew 52.2 ps TT,
                     port skew 20.0 ps
IR drop, DRC, LVS    0.96%; 0 in 102 of 506 windows; clean
==================== ====================================================
