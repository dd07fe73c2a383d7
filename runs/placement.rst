=======================================
Placement of Both Levels at 943 ps
=======================================

1. Runs
=======

The tile was taken through detailed placement by ``make tile-place`` and
the top by ``make tile-abstract top-place``, on commit da8e322. Each stage
saved its database under ``build/<level>/``. Scan flops (SDFHx1) were swapped
in after the floorplan, and the clock gates are placed. The chains are not
stitched yet, and clocks are ideal. The top was timed on the tile's views
from its placed database, so its figures are estimates.

2. Results
==========

The figures of the two runs are given below.

======================== ================ =========================
Figure                   Tile             Top
======================== ================ =========================
die (um)                 40.93 x 92.34    454.2 x 104.2
utilization              60.3% placed     57.4% / 57.6% by region
cells placed             15,833           20,555
setup WNS at SS          -3.7 ps          +0.5 ps (estimate)
setup TNS at SS          -3.9 ps          0.0 ps (estimate)
hold WNS at FF           -11.2 ps         -16.0 ps
SLVT share               0.0%             0.3%
======================== ================ =========================

Both levels lie within the placement target of -47 ps (5% of the period).
Hold is repaired after the clock tree.

3. Paths
========

The tile's worst setup paths are its own port budgets. The ``arst_n``
feed-through misses its 60 ps bound by 3.7 ps, and the outputs of the
second bank reach their 130 ps clock-to-pin budget with -0.3 ps. Its worst
register-to-register path, from the last carry-save row into the retire
adder, has 194 ps of slack. ::

  Startpoint: arst_n_in (input port)
  Endpoint: arst_n_out (output port)
                                -3.7   slack (VIOLATED)
  Startpoint: sum_s_out[63]$_DFF_P_
  Endpoint: sum_s_out[63] (output port clocked by clk)
                                -0.3   slack (VIOLATED)

The top's worst setup path is in the tail, from the T3 shift select into
the T4 coefficient (+0.5 ps), followed by the T2 exponent unit (+1.5 ps).
Its worst hold paths are the result-buffer write data into the SRAMs at FF
(-16 ps), which the SRAMs' early clock branch and hold repair after the tree
are to cover. The excerpts in ``excerpts/`` give the full paths.

4. Floorplan Check
==================

``make check-floorplan-tile`` and ``make check-floorplan-top`` pass on both
placed levels: aspect ratio, utilization, pin sides, layers, offsets and
spacing, macro orientation and columns, keep-outs and the M7 blockage over
every tile. The chains are reported as not stitched and not checked.
``make test-check-floorplan`` moves one scan input to the north edge and
sees the check fail (``FAIL pin_sides``, ``FAIL no_north_pins``).

5. Not Done
===========

No clock tree, routing or extraction was run in these runs, so no overflow
or DRC figure exists, and hold is unrepaired.
