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
