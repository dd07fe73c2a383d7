===================================
Tile Scan, Clock Tree and Routing
===================================

1. Run
======

The placed tile was taken on by ``make tile-final`` (``flow/backend.mk``):
scan stitching, clock tree with hold repair, global and detailed routing,
fill, the final database and GDS. ``signoff run signoff/dfm_tile.toml``
then judged it whole. The RTL and flow are those of commit 670405d, except
that ``scan.tcl`` lost an unused procedure and ``clock.tcl`` a reworded
comment after the routed database was written.

2. Causes and Fixes
===================

Three problems of the first build were found in its reports and fixed in
the scripts before the run recorded here.

* Hold repair with BUFx2 at 12 ps of margin added 2,826 buffers and took
  the tile to 68.5% utilization. Each input needs about 30 ps at FF (the
  -11 ps port budget, the 8 ps uncertainty and OCV), which a few delay cells
  give. With the HB delay cells freed for hold repair alone and 6 ps of
  margin, 767 cells were added at the clock tree and 876 remained at the
  end (3.6% of cell area).
* Legalizing after hold repair moved cells up to 12 um and lengthened the
  wires by 24%. ``improve_placement`` after legalization took global-route
  timing from -49.3 ps (TNS -1,773 ps) to -8.7 ps (TNS -37.5 ps).
* The first stitch hung ``scan_en_out`` at the end of the scan-enable tree,
  which gave -493 ps of output setup in shift mode. The feed-through now
  bypasses that tree, and shift setup is +0.004 ps.

3. Figures
==========

The flow's own figures by stage are given below (setup at SS, hold at FF;
OpenRCX parasitics in the last row).

=========== ======= ====== ================ ========= =========================
Stage       Cells   Util.  WNS / TNS (ps)   Hold (ps) Other
=========== ======= ====== ================ ========= =========================
place       15,833  60.3%  -3.7 / -3.9      -11.2     ideal clock
scan        15,875  60.7%  -44.3 / -336.9   -11.2     ideal clock
cts         17,222  65.0%  -3.1 / -4.9      +0.7      767 hold cells
groute      17,589  65.8%  -8.1 / -40.2     -0.2      overflow 0
route                                                 0 DRC markers
final       17,589  65.8%  -3.6 / -14.9     -3.7      876 hold cells
=========== ======= ====== ================ ========= =========================

Sign-off on the routed tile gave the figures below.

========================== ========================= ==========================
Figure                     Measured                  Limit
========================== ========================= ==========================
setup slack, func, SS      -19.9 ps (15 endpoints)   0
setup slack, func, TT, FF  +18.5 ps, +26.6 ps        0
hold slack, FF, SS         +3.0 ps, +19.2 ps         0
clock latency, SS          222 ps                    595 ps with the top
clock skew                 18 ps                     100 ps
clock slew                 22.8 ps                   60 ps
IR drop                    0.59%                     1.5%
DRC, router violations     0, 0                      0
utilization                66.5%
power (workload, TT)       11.3 mW
========================== ========================= ==========================

Every other check passed, among them gatesim, equiv, rtl, crossings,
structure, grid, LVS, electrical and the constraint checks. The worst
setup path runs from ``mplier_in[1]`` through the digit select, a BUFx10
net with 48 loads spread over the tile's height, into the first carry-save
bank. Its cause is in the design, so it stays open in ``signoff/pending``.
One output misses its 130 ps clock-to-pin budget by 0.35 ps, because the
QN-only scan flop needs an inverter that the budget does not count.

4. Scan Shift
=============

``make tile-scan-shift`` flushes 256 bits through each of the four chains
of the routed netlist and prints SCAN PASS. ``make test-scan-shift`` ties
the first scan input low (``tests/cases/scan_broken_chain.sed``) and sees
it fail with 130 of 1,024 bits wrong.

5. Not Done
===========

Routing used M2 to M6, with M1 for cell pins and rails only. The hold
margin at FF is thin (+3.0 ps). The top's views were not yet written from
the routed tile.
