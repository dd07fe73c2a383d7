==========
DFM Runs
==========

1. Runs Table
=============

Each run that decided something is listed below, with the commit of its RTL
and scripts. Setup figures are at SS with 5% OCV and 28 ps uncertainty, hold
figures at FF. Before the clock tree, clocks are ideal and hold is not yet
repaired. Figures of the top rest on the tile's placed views and are
estimates.

========================= ======== ========= ============= ========= ========= ========= ========== ======= ============ =========== =======
Run                       Level    Commit    Stage         WNS (ps)  TNS (ps)  Hold (ps) Overflow   Markers Sign-off DRC Area (um2)  Cells
========================= ======== ========= ============= ========= ========= ========= ========== ======= ============ =========== =======
``tile_pp4``              tile     62d3fa8   placed        -1.6      -6.4      -9.3      not routed n/a     n/a          1,844.9     13,233
``tile_pp5``              tile     da8e322   placed        -3.7      -3.9      -11.2     not routed n/a     n/a          2,205.8     15,833
``top_pp5``               top      da8e322   placed        +0.5      0.0       -16.0     not routed n/a     n/a          3,050.2     20,555
``tile_route``            tile     670405d   routed        -19.9     -143      +3.0      0          n/r     0            2,407.5     17,589
``top_cts``               top      landing   clock tree    +11.1     0.0       +0.2      not routed n/a     n/a          3,308.8     22,433
``top_groute``            top      landing   global route  +0.2      0.0       +3.2      0          n/a     n/a          n/a         n/a
``top_route``             top      landing   fill failed   n/a       n/a       n/a       0          n/r     0            n/a         n/a
``tile_eco``              tile     landing   routed, ECO   -13.8     -27.0     +3.0      0          n/r     0            2,404.0     17,565
``tile_fanout_trial``     tile     trial     global route  +1.3      0.0       +0.1      0          n/a     n/a          n/a         n/a
``top_eco``               top      landing   routed, ECO   +26.8     0.0       +3.4      0          n/r     0            3,330.7     22,645
``top_final``             top      landing   routed, ECO   +23.8     0.0       -26.0     0          n/r     0            3,382.0     23,348
``tile_rebuild``          tile     06473b9   routed, ECO   +8.6      0.0       +5.2      0          70      0            2,419.9     17,778
``top_first_pass``        top      d8610ea   routed, ECO   +7.7      0.0       +3.7      0          n/r     0            3,351.7     23,379
``top_rebuild``           top      062e4cd   routed, ECO   +22.2     0.0       -4.6      0          259     0            3,357.9     23,355
``top_rebuild_eco``       top      ff05e96   routed, ECO   +22.1     0.0       -4.7      0          n/r     0            3,404.6     23,962
``tile_hold``             tile     6f99ce4   routed, ECO   +8.6      0.0       +9.1      0          75      0            2,427.4     17,880
``top_hold``              top      6f99ce4   routed, ECO   +6.9      0.0       +9.4      0          0       0            3,407.7     24,088
``top_port_eco``          top      25fb801   routed, ECO   +16.4     0.0       +9.7      0          0       0            3,408.1     24,093
``top_fanout_eco``        top      9ca9550   routed, ECO   +15.7     0.0       +9.6      0          0       0            3,412.6     24,107
``tile_clean_rebuild``    tile     5b45510   routed, ECO   +1.4      0.0       +2.8      0          0       0 (36/50)    2,391.4     17,391
``top_clean_rebuild``     top      5b45510   routed, ECO   +11.6     0.0       +3.7      0          0       0 (102/506)  3,340.3     23,178
``tile_release``          tile     e688d39   routed, ECO   +1.4      0.0       +2.8      0          0       0 (36/50)    2,391.4     17,391
``top_release``           top      e688d39   routed, ECO   +11.6     0.0       +3.7      0          0       0 (102/506)  3,340.3     23,178
``top_eco1``              top      1d924f6   routed, ECO 1 +10.5     0.0       +3.4      0          0       0 (102/506)  3,423.9     23,641
``top_eco1_held``         top      d7041ab   routed, ECO 1 +8.8      0.0       +3.6      0          0       0 (102/506)  3,435.6     23,717
``top_v1_rails``          top      866b11d   routed, ECO   +10.2     0.0       +3.7      0          0       0 (102/506)  3,340.3     23,179
``top_eco1_v1_rails``     top      866b11d   routed, ECO 1 +10.9     0.0       +3.7      0          0       0 (102/506)  3,435.7     23,718
========================= ======== ========= ============= ========= ========= ========= ========== ======= ============ =========== =======

``top_eco1`` is release 1.1's top, ECO 1 on the top's routed database
of run 1d924f6 (``make signoff`` at 8 threads from an empty build folder),
with sign-off's figures; its markers are those of both of the ECO's
routings, and ``eco1.rst`` describes it. ``top_eco1_held`` is ECO 1 with
the held errors of the parity reports added, on release 1.0's top rebuilt
in run d7041ab (both levels' layouts by ``make`` at 8 threads from an empty
build folder), with sign-off's figures. In the same run the tile and
release 1.0's top gave the figures of ``tile_release`` and ``top_release``
again. Area and cells count standard cells without taps, fill or macros. The
``tile_route``, ``tile_eco``, ``top_eco`` and ``top_final`` figures are
sign-off's, with extracted parasitics; a TNS is the sum of the missing
endpoints. ``top_eco`` is the top's second ECO and ``top_final`` its third,
with the SRAM clock step. The ECO runs are described in ``closure.rst`` with
the commits of each stage, and ``tile_fanout_trial`` is the flow's
estimate for the tile with ``set_max_fanout 16`` before placement repair, a
change not yet in the flow. The ``top_cts``, ``top_groute`` and
``top_route`` figures are the flow's, on tile views written from the tile's
globally routed database, and are estimates; ``landing`` is the commit that adds their scripts. The
``tile_pp4`` run used the flow scripts before their first commit, and its
figures decided only the choice of ``PP_PER_TILE``. The rows from
``tile_rebuild`` to ``top_rebuild_eco`` come from the rebuild from an
empty build folder (``rebuild.rst``), with sign-off's figures.
``tile_hold`` and ``top_hold`` are the ``make signoff`` run at 6f99ce4
from an empty build folder, ``top_port_eco`` its top with the ECO of
25fb801 and ``top_fanout_eco`` with the ECO of 9ca9550, the top's first
SIGNOFF PASS, also with sign-off's figures; ``hold.rst`` describes them and the
cause of the earlier hold miss at the top. ``tile_clean_rebuild`` and
``top_clean_rebuild`` are the ``make signoff`` run from a clean clone at
5b45510 (``clean_rebuild.rst``), both SIGNOFF PASS, with sign-off's figures. ``tile_release`` and
``top_release`` are the release run of release 1.0, ``make signoff`` from
a clean clone at e688d39, and the ``--release`` runs of both levels on its
build (``release.rst``), all SIGNOFF PASS; they reproduced the clean
rebuild's figures exactly. ``top_v1_rails`` (release 1.0's RTL) and
``top_eco1_v1_rails`` (release 1.1) are run 866b11d, ``make signoff`` at 8
threads from an empty build folder, whose top clock stage draws the south
channel's rails to the kit's V1 rules, with sign-off's figures; the tile
gave the figures of ``tile_release`` again (SIGNOFF PASS), and
``tools/v1_rules.py`` found no V1.M1.EN.1 or V1.S.1 fault in the whole GDS
of either top or of the tile.

Markers counts the router's violations after the last detailed routing of
the run (``route_drc_markers``, or ``eco_route_drc_markers`` after an ECO),
and n/r stands where the run's log was not kept. Sign-off DRC counts the
deck's violations in the windows that it ran, given in brackets for the
clean rebuild: the deck runs on a draw of the die's windows, so a 0 there
does not show that the rest of the layout is clean.

2. Records
==========

* ``pp_per_tile.rst``: the choice of five partial products per tile.
* ``placement.rst``: both levels placed at 943 ps.
* ``tile_backend.rst``: the tile's scan, clock tree, routing and whole
  sign-off run.
* ``top_backend.rst``: the top's scan, clock tree and routing attempt.
* ``closure.rst``: extraction, tile views, output budget, the timing ECO,
  and the whole sign-off runs of both routed levels.
* ``rebuild.rst``: both levels rebuilt by ``make signoff`` from an empty
  build folder, with the fixes that its runs called for.
* ``hold.rst``: the top's hold miss at FF and the ECOs of 25fb801 and
  9ca9550.
* ``clean_rebuild.rst``: router markers, the typical corner, fanout at the
  top, hops off their track, and both levels signed off in one
  ``make signoff`` run from a clean clone.
* ``eco1.rst``: ECO 1 (release 1.1), the spill register and the held
  errors of the parity reports, its stages, figures and rerouted nets.
* ``release.rst``: the release run of release 1.0 at e688d39, its
  verdicts with ``--release``, its reproduction of the clean rebuild, and
  the hand-off's manifest.

The pictures ``dfm_tile_place.png`` and ``dfm_place.png`` show the placed
levels, ``dfm_tile_route.png`` the routed tile of the clean rebuild at
5b45510, ``dfm_route.png`` the routed top of run 866b11d,
``dfm_eco1_route.png``, ``dfm_eco1_east.png`` and ``dfm_eco1_west.png``
release 1.1's top of run 866b11d with the ECO's cells marked, and
``excerpts/`` holds the worst paths of the placed runs, short excerpts of
the sign-off reports of the run records, and the whole-die V1 measurement
of run 866b11d (``dfm_v1_rules.txt``).
