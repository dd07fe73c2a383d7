========================================
Top Scan, Clock Tree and Routing Attempt
========================================

1. Run
======

The placed top was taken on by ``make top-scan top-cts top-groute
top-route`` (``flow/backend_top.mk``). The tile's views in
``build/dfm_tile/abstract`` came from the placed tile and have an ideal
clock, so these runs used views written from the tile's globally routed
database instead. All figures below are therefore estimates.

2. Figures
==========

The figures of each stage are given below (setup at SS, hold at FF).

============ ========== ======================================================
Stage        Run time   Result
============ ========== ======================================================
scan         90 s       chains 0 to 3: 4,981 to 4,991 flops through the feeder,
                        the eight tiles and the tail; chains 4 to 6: 318 to 319;
                        chain 7 (ring domain): 66; no synchronizer on a chain
clock tree   349 s      insertion 533.2 ps at SS, 353.8 ps at FF; skew 57.7 ps
                        at SS, 56.2 ps at FF; neighbouring tiles 0.9 ps at FF;
                        setup +11.1 ps, hold +0.2 ps; 783 hold buffers
global route 257 s      overflow 0 (14.3% usage); setup +0.2 ps, hold +3.2 ps
                        after repair; no route guide over a tile
detail route 56.8 min   0 DRC markers, no signal wire over a tile; the stage
                        then stopped at fill with DPL-0050
============ ========== ======================================================

The clock tree follows the plan: placed trunk buffers in rows of their own in
the south channel, a balanced tree to the ten taps, and leaf trees below
them. The clock gates were resized and 19 delay buffers added ahead of group
roots to balance gated against free registers. The SRAM clock pins hang
5.7 to 49.3 ps ahead of their registers.

3. Cause of the Failure
=======================

``filler_placement`` found no fill cell of the RVT flavour in its list
(DPL-0050), so the routed database was never written. The fill list now
covers all three flavours, and fill runs before the detailed route so that a
failure stops the stage early. That change was checked on the global-route
database (78,783 fill cells, clean ``check_placement``), not in a full rerun.

4. Open
=======

* Rerun from the clock tree on views of the routed tile (about 70 minutes),
  then the final database, GDS, the top's scan shift simulation and a whole
  sign-off run.
* Chains 4 to 7 run from the west edge to the east edge, so four scan nets
  run along the south channel with 20 repeaters, which the plan reserves for
  the clock trunk. ``check_floorplan``'s row keep-out item needs to allow the
  channel's clock and scan cells.
