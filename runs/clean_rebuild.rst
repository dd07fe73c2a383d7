===============================
Clean Rebuild for Closure
===============================

1. The Rebuild
==============

``make signoff`` ran from a fresh clone of commit 5b45510 with an empty
build folder, at the Makefile's 8 threads (the tile's sign-off beside the
top's build at 4), from 22:27 to 00:54 on this machine, without a restart.
Both sign-off runs used ``--record``, and ``runs/signoff.csv`` holds their
figures. The figures of the flow are setup at SS and hold at FF, with hold
at TT in brackets; the last rows are sign-off's.

============== ================================ ================================
Stage          Tile                             Top
============== ================================ ================================
placement      -5.5 ps setup, 16,080 cells      -0.5 ps setup, 16 nets split,
                                                21,545 cells
clock tree     +4.1 / -0.4 (+3.1) ps            +4.5 / +1.1 (+11.8) ps
global route   +3.5 / +3.3 (+9.7) ps,           -7.5 / +3.3 (+10.8) ps,
               overflow 0                       overflow 0
route          +5.4 / +2.8 ps, 0 markers,       +7.0 / -0.6 ps, 0 markers,
               15 min                           24 min, 82 nets renamed
ECO            8 nets, +1.7 / +3.0 (+8.5) ps    58 nets, +9.7 / +3.0 (+9.1) ps
ECO routing    one session, 0 markers, 10 min   one session, 0 markers, 17 min
final          +1.5 / +3.0 ps, 17,391 cells     +9.9 / +3.1 ps, 23,178 cells
sign-off       PASS, 27 checks                  PASS, 29 checks
setup, SS      +1.4 ps                          +11.6 ps
hold, FF / TT  +2.8 / +9.2 ps                   +3.7 / +9.9 ps
============== ================================ ================================

Neither ECO met DRT-1231 in this run, so each routed in one session. The
top's ECO found the ``scan_en`` port driving buffers only, so it added no
port buffer, and it moved no SRAM clock pin. The hop tracks were left alone by the router: the array check found 0
of 6,524 hops off their track and 0 wires over a tile.

The sign-off excerpts are ``excerpts/dfm_tile_signoff_clean_rebuild.txt``
and ``excerpts/dfm_signoff_clean_rebuild.txt``. The lines below are from
the top's report.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 68 s
   PASS  clocks       16 of 16 items passed, 289 s
   PASS  ir           2 of 2 items passed, 342 s
   PASS  mutants      2 of 2 items passed, 1025 s
           note: survivor 93 (control): rtl/dfm_feeder.sv:60: 'valid_f2 | gate_force' stuck at 1
   PASS  drc          3 of 3 items passed, 1177 s
   SIGNOFF PASS dfm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks of ``make checks`` passed on the final databases, and
``make test-checks`` saw each fail on its bad input, the new gate benches
among them. Their figures are below.

=========================== ============================================
Check                       Result
=========================== ============================================
clock insertion             476.4 ps at SS, 303.8 ps at FF, 20,917 flops
clock skew                  58.3 ps at SS, 32.5 ps at FF
neighbouring tiles          6.2 ps at FF (``u_tile3`` to ``u_tile4``)
flat timing of the hops     setup +98.7 ps at SS, hold +43.6 ps at FF
array                       0 pin offsets, 0 hops off track, 0 wires
                            over a tile
SLVT share                  tile 2.0%, top 1.2%
hold-buffer area            tile 3.59%, top 3.02%
utilization at floorplan    tile 55.8%, top 55.0% west and 55.2% east
reset with unknown state    passed
scan flush                  passed at both levels, each failing on its
                            broken case
=========================== ============================================

The hand-off ran ahead of the top's sign-off and its checks failed on
their bad inputs. Its manifest names ``5b45510-dirty``, since the tile's
sign-off had written ``runs/signoff.csv`` before it; the manifest now
leaves that file out. The top's views in ``views/`` are copies of this
run's ``build/handoff/views``, and sign-off's check ``rebuilt`` (run alone,
``--only rebuilt``) found the six equal.

2. Router Markers After the ECO
===============================

The tile's ECO in the make signoff run at 6f99ce4 left 75 router markers
(40 metal spacing, 27 shorts, 7 end-of-line keep-out and one cut spacing,
on M1 to M3, most between a clock net and a supply rail). Its router had
stopped in iteration 2 with DRT-1231 on ``mcand3_first[82]$_DFF_P_/SE``, a
pin of a net that the ECO had not changed, and the flow had unrouted that
net and called the router again in the same session. The second call fell
to 75 violations by iteration 4 and held there through iteration 64. The
logs of the earlier builds show the same pattern, and no ECO without the
stop left a marker.

============================= ========= =============== ============
ECO                           DRT-1231  Router calls    Markers left
============================= ========= =============== ============
tile, rebuild at 06473b9      yes       2, one session  70
top, rebuild at 062e4cd       yes       2, one session  259
tile, make signoff at 6f99ce4 yes       2, one session  75
top, make signoff at 6f99ce4  no        1               0
top, ECO of 25fb801           no        1               0
top, ECO of 9ca9550           no        1               0
============================= ========= =============== ============

The router's own pin access step reported no pin without an access point
(``#stdCellPinNoAp = 0``) in the session that then stopped on DRT-1231, so
the stop comes from the router and not from the layout. The ECO now writes
its repaired database with global routes (``eco_groute.odb``), and its
detailed routing runs as a stage of its own. A session that stops on
DRT-1231 unroutes that pin's net, writes ``eco_retry.odb`` and names its
round in ``eco_route.retry``, and make starts a new session from there, up
to four. Detailed routing and the ECO's routing fail on any marker.

On the tile's routed database of 6f99ce4, at 4 threads and with the hold
margin of section 3, the ECO changed 70 nets. Its first session stopped on
the same pin after 713 s, and the second, a new session, reached 0
violations in iteration 3 and ended with 0 markers after 882 s. A trial of
the top, placed, clock-built and routed with the new flow from the last
build's global placement (4 threads to global routing, 8 after) and with
the router rows of section 5 in its ECO only, changed 62 nets in the ECO.
Its first session stopped on ``u_front/u_feeder.side_f3[21]$_DFF_P_/SE``,
again a scan enable pin of a net the ECO had not changed, and the second
ended with 0 markers.

3. Typical Corner and Hold Margin
=================================

The clock tree, global-route repair and ECO stages of both levels now load
SS, TT and FF, where they loaded SS and FF, and report hold at TT
(``hold_tt_wns_ps``). The ECO's hold margin was 10 ps, kept for TT and for
the gap between the flow's extraction and sign-off's. Its hold figure after
repair and sign-off's hold at FF on the same layout differed as follows.

============================== ================= ================ ======
Layout                         ECO, after repair Sign-off, FF     Gap
============================== ================= ================ ======
tile, make signoff at 6f99ce4  +10.0 ps          +9.1 ps (shift)  0.9 ps
top, make signoff at 6f99ce4   +10.0 ps          +9.4 ps          0.6 ps
top, ECO of 9ca9550            +10.0 ps          +9.6 ps          0.4 ps
============================== ================= ================ ======

Sign-off's hold at TT on those layouts was +15.1 ps at the tile and
+17.2 ps and +17.3 ps at the top, so FF decided. The ECO's hold margin is
now 3 ps at both levels, over three times the largest gap, and TT is
repaired directly. On the tile's routed database of 6f99ce4 the ECO with
this margin changed 70 nets, where the 10 ps margin had changed 970.

4. Fanout at the Top
====================

Placement repair at the top left 14 buffered nets of over 64 loads (up to
118), one of which reached 0.3379 ns slew at FF, and the ECO sized and
split them after routing. Two changes at placement repair were tried at 4
threads from the last build's global placement, each through global
routing.

=================================== =============== ===========================
Placement repair                    Global route    Worst path from res_ready
=================================== =============== ===========================
as built at 6f99ce4 (8 threads)     -1.1 / +4.0 ps  +6.1 ps, skid gate +7.3 ps
fanout bound of 32                  -10.7 / +3.9 ps -10.7 ps, skid gate
split of nets over 64 loads         +3.6 / +4.0 ps  +5.8 ps
=================================== =============== ===========================

The figures are setup at SS and hold at FF. The bound made a buffer tree
below ``u_result_buffer/place1109``, and its second level
(``fanout3090``, 18 ps) fell on the path from ``res_ready`` to the skid
buffer's clock gate. The split puts the second half of the loads on a copy
of the buffer on the same input net, so no path gains a stage. It split 15
nets, and the ECO no longer sizes or splits any.

5. Hops off Their Track
=======================

The last build's router took 14 of 6,524 hops off their track, which the
final stage then redrew. They were one M6 pin pair at y = 22.800 um and one
M4 pair at y = 94.620 um, repeated in the seven channels. Both tracks lie on
gcell boundaries (rows 40 and 166 of a 570 nm grid from the die's lower
edge), as do 42 hops in all, and every hop that left its track is among
those 42. Guides and pin access were alike for the hops that stayed on a
boundary track and those that left it. The router cuts its work areas
along gcell rows, and in its first iterations the areas start at rows
7k - 2, which holds for rows 40 and 166. The detour of each hop stayed
within one such area and jogged up into the row above. A reduced design of
the tiles and the hop nets alone, on the same guides, routed every hop
straight in iteration 0. The mechanism is inferred from these coordinates
and the router's schedule; it was not traced in the router.

The top's routing stages now start the router's rows half a gcell below
the die, at -0.285 um, so that no row edge falls on an M4 or M6 track. The
final stage no longer redraws hops, and ``make check-array`` counts any
hop off its track.

============================== ===================== =====================
Detailed routing of the top    As built (8 threads)  Rows shifted (4 threads)
============================== ===================== =====================
violations after iteration 0   6,445                 13,006
iterations to 0 violations     5                     7
router markers                 0                     0
hops off their track           14                    0
wire length                    185,852 um            185,944 um
setup / hold (flow, SS / FF)   +16.4 / +0.8 ps       +9.3 / +0.4 ps
run time                       1,564 s               3,050 s
============================== ===================== =====================

Both columns start from the global routes of the make signoff run at
6f99ce4, routed again with the shift on a copy of the flow outside make;
the ECO and final stages were not run on it.

6. Further DRC and Mutant Draws
===============================

Sign-off's ``drc`` and ``mutants`` were run again on the final layouts of
the rebuild with other draws (``signoff run signoff/<level>.toml --only
drc,mutants --seed N``, at 3 threads for the tile and 4 for the top), and
the tile's ``drc`` alone with four more. The deck found no violation in
any draw.

========== ======= ============================ ===============================
Level      Draw    DRC                          Mutants
========== ======= ============================ ===============================
tile       make    0 in 36 of 50 windows        30 of 30, 20 of 20
tile       seed 1  0 in 36 of 50 windows        29 of 30, 20 of 20
tile       seed 2  0 in 36 of 50 windows        30 of 30, 20 of 20
tile       seeds   0 in 36 of 50 windows each   not run
           3 to 6
top        make    0 in 102 of 506 windows      30 of 30, 19 of 20
top        seed 1  0 in 102 of 506 windows      28 of 30, 16 of 20
top        seed 2  0 in 102 of 506 windows      29 of 30, 17 of 20
========== ======= ============================ ===============================

The tile's windows form a grid of 5 columns and 10 rows. Read from the
clipped GDS of each draw, the make draw and seeds 1 and 2 together ran 48
of the 50, and all seven draws 49. The window at x 24.6 to 32.7 um and y 0
to 9.2 um, at the tile's south edge, was in none of them. The top's clips
hold whole tile and SRAM instances, so their extents do not name a window,
and the union of the top's draws was not counted.

Every draw passed its bars. The survivors were these.

======== ======= =========================================================
Level    Draw    Survivor
======== ======= =========================================================
tile     seed 1  ``rtl/dfm_bcd_from_8421.sv:14``, a bit of the quintuple
                 multiple's digit 34 stuck at 0
top      make    ``rtl/dfm_feeder.sv:60``, the F3 gate's force term stuck
                 at 1
top      seed 1  ``rtl/dfm_tail_round.sv:76``, a bit of an incremented
                 digit stuck at 0; ``rtl/dfm_feeder_triple_finish.sv:31``,
                 a propagate term of the 3X carry network inverted; four
                 in the tiles' gate enables and ``gate_force`` copies
                 (``rtl/dfm_tile.sv`` lines 73, 89 and 90)
top      seed 2  ``rtl/dfm_tile.sv:65``, tile 3's ``reset_out`` stuck at
                 0; ``rtl/dfm_tile.sv`` lines 72 and 73 (``gate_force``
                 copies); ``rtl/dfm_tail.sv:72``, the T1 gate's enable
                 stuck at 1
======== ======= =========================================================

The survivors in gate enables and ``gate_force`` copies open a clock gate
on idle cycles, which changes no port of ``dfm``. The tile's gate bench
judges the tile's gates but runs in the tile's sign-off only.

Two survivors of the top's seed 1 reach the ports only through rare
operands. The tail's increment bit changes a result only when a round-up
carries through ten nines into a digit of 3 to 6, and the 3X propagate
term only the carry into digit 34 of 3X, after a run of 16 or 32
propagating digits over a generating one. The special vectors now hold 305
round-ups carrying through runs of nines at every kept digit and 276
multiplicands with long carry runs in the 3X adder
(``tests/cases/gen_vectors.py``), and the bench of that draw, run again
with the new vectors, failed on each mutant (vectors 2759 and 2971) and
passed without one. Of the other two, reading the RTL gave no path to a
port, which is an argument and not a proof. Tile 3's ``reset_out`` stuck
at 0 leaves tiles 4 to 7 and the tail unreset, but the reset travels with
the data at two edges per tile, the result buffer drops every write while
its own reset lasts (33 edges, longer than the 27-edge pipeline), and the
east end sends only zeros to the west in that time. The quintuple digit's
bit is set only when digit 34 of the multiplicand is odd, and the feeder
ties that digit to 0.

Sign-off's ``bench``, ``coverage``, ``gatesim`` and ``mutants`` ran again
at commit 9fe2fa5, which adds these vectors, on the layouts of the
rebuild, with the top's ``rebuilt`` check beside them, and the top's
``mutants`` once more with seed 1. Every check passed.

========== ======== ================= =================== ====================
Level      Draw     Bench, gatesim    Coverage            Mutants
========== ======== ================= =================== ====================
tile       make     11 and 16 items   100%, 100%          30 of 30, 20 of 20
top        make     12 and 16 items   100%, 100%          30 of 30, 19 of 20
top        seed 1   not run           not run             30 of 30, 16 of 20
========== ======== ================= =================== ====================

Seed 1 of the top now leaves only the four survivors in the tiles' gate
enables and ``gate_force`` copies.

7. Not Done
===========

The trials of sections 2, 4 and 5 ran outside make, at the thread counts
given, and decided the changes only; every figure of section 1 comes from
the make run. The top's ECO with the shifted router rows was tried on a
routed top whose own routing had not been shifted, so that trial did not
show the hops. The mechanism of section 5 was inferred, not traced in the
router. The tile's setup slack of +1.4 ps was not widened.
