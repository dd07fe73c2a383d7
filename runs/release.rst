=============
Release 1.0
=============

1. The Release Run
==================

Release 1.0 is commit e688d39 (``e688d399c2e7096f90505739027d211422bbadfb``).
Its release run was ``make signoff`` from a fresh clone of that commit with
an empty build folder, at the Makefile's 8 threads (the tile's sign-off
beside the top's build at 4), on this machine, without a restart.
``signoff run signoff/dfm_tile.toml --release`` and
``signoff run signoff/dfm.toml --release`` then ran on its build, side by
side, at 4 and 8 threads.

================================ ========== ========== ===================
Step                             Start      End        Wall time
================================ ========== ========== ===================
tile, synthesis to GDS and views 02:48      03:20      32 min
tile scan flush and sign-off     03:21      03:37      16 min
top, synthesis to GDS            03:21      04:31      70 min
top scan flush and hand-off      04:31      04:52      21 min
top sign-off                     04:52      05:13      21 min
own checks and their bad inputs  05:13      05:29      16 min
``make signoff`` in all          02:48      05:29      2 h 41 min
tile ``--release``               05:37      05:52      14 min
top ``--release``                05:37      05:57      20 min
================================ ========== ========== ===================

The times are those of the build's files and of the commands' logs. The
top's detailed routing took 30 min and its ECO's routing 21 min in one
session each, the tile's 14 min and 8 min.

2. Verdicts
===========

============================ ====================================================
Run                          Verdict
============================ ====================================================
tile, sign-off with          SIGNOFF PASS, 27 checks passed; not applicable:
``--record``                 frozen, macros, antenna, rebuilt, levels, faults,
                             record
tile, ``--release``          SIGNOFF PASS, 28 checks passed, ``record`` among
                             them (16 of 16 figures within 2% of
                             ``runs/signoff.csv``); not applicable: frozen,
                             macros, antenna, rebuilt, levels, faults
top, sign-off with           SIGNOFF PASS, 30 checks passed, ``rebuilt`` (6 of
``--record``                 6 views equal) and ``levels`` among them; not
                             applicable: frozen, antenna, faults, record
top, ``--release``           SIGNOFF PASS, 31 checks passed, ``record`` among
                             them (16 of 16); not applicable: frozen,
                             antenna, faults
scan flushes                 passed at both levels, and each failed on its
                             broken chain
``make test-handoff``        every hand-off check failed on its bad input
``make checks``              every check passed
``make test-checks``         every check failed on its bad input
============================ ====================================================

Not applicable, as sign-off gave the reasons: no configuration freezes
anything, the kit has no antenna rules, the tile holds no macro and no
hardened block and lists no ``[[rebuilt]]`` view, no ``[[fault]]`` is
listed, and a run with ``--record`` writes the figures instead of
comparing them. The sign-off runs with
``--record`` wrote ``runs/signoff.csv`` and left it equal to the committed
file, so the ``record`` checks of the ``--release`` runs compared the
committed figures.

At ``--release`` sign-off leaves out the tile's extra bench (its gate
bench), and the tile's mutants came out at 29 of 30 and 19 of 20 (bars 26
and 14), with two survivors that open a clock gate: ``u_gate_first``'s
test enable inverted (``rtl/dfm_clock_gate.sv:12``) and the second gate's
force term stuck at 1 (``rtl/dfm_tile.sv:90``). With its gate bench, in the
run, they were 30 of 30 and 20 of 20. The top's mutants were 30 of 30 and
19 of 20 in both runs; the survivor is the feeder's ``u_gate_f3`` force
term (``rtl/dfm_feeder.sv:60``).

A first pair of ``--release`` runs had also passed on the same build before
``make signoff`` had ended: the tile's from 03:48 to 04:03, once its
sign-off in the run had passed, and the top's from 05:14 to 05:34, once
the top's sign-off had passed. The pair of the table above ran after the
run had ended.

The excerpts are ``excerpts/dfm_tile_signoff_release.txt`` and
``excerpts/dfm_signoff_release.txt``.

3. Figures
==========

=================== ====================== ================================
Figure              Tile                   Top
=================== ====================== ================================
setup, SS           +1.4 ps                +11.6 ps
hold, FF / TT / SS  +2.8 / +9.2 / +20.0 ps +3.7 / +9.9 / +18.8 ps
clock slew, TT      21.4 ps                56.5 ps (limit 60 ps)
port-register skew  13.3 ps                20.4 ps
static IR drop      0.59%                  0.88%
cells               13,781 synthesized,    19,683 synthesized, 23,178
                    17,391 placed          placed
die                 3,779.7 um2 (goal      47,336.1 um2 (goal 47,400 um2)
                    3,785 um2)
power, workload, TT 11.28 mW               176.8 mW with tiles and SRAMs
router markers      0 after routing and    0 after routing and after the
                    after the ECO          ECO
DRC                 0 in 36 of 50 windows  0 in 102 of 506 windows
=================== ====================== ================================

=========================== ============================================
Own check                   Result
=========================== ============================================
clock insertion             476.4 ps at SS, 365.2 ps at TT, 303.8 ps at
                            FF, 20,917 flops
clock skew                  58.3 ps at SS, 40.9 ps at TT, 32.5 ps at FF
neighbouring tiles          6.2 ps at FF (``u_tile3`` to ``u_tile4``)
flat timing of the hops     setup +98.7 ps at SS, hold +43.6 ps at FF
array                       0 pin offsets, 0 hops off track, 0 wires
                            over a tile
SLVT share                  tile 2.0%, top 1.2%
hold-buffer area            tile 3.59%, top 3.02%
utilization at floorplan    tile 55.8%, top 55.0% west and 55.2% east
reset with unknown state    passed
=========================== ============================================

4. Reproduction of Run 5b45510
==============================

The release run reproduced the clean rebuild at 5b45510
(``clean_rebuild.rst``). The two commits differ in documents and records,
the committed views and the ``[[rebuilt]]`` entries that name them, the
manifest tool, the clock check's TT corner, the special vectors and the CI
script, and not in the RTL, the constraints or the flow's stages.

* Every ``figure`` line of every stage log of both levels, from synthesis
  to the final database, is equal in the two runs.
* Sign-off's figures of both levels are equal, but for the simulation's
  run time, and the ``--record`` runs left ``runs/signoff.csv`` unchanged.
* Of the hand-off's 48 files, the LEF, Liberty, netlists, SDC, pin tables
  and timing reports of both levels and the six marked views are equal byte
  for byte; the six marked views equal those in ``views/``. The two GDS and
  two SPEF files differ only in their dates (same size; KLayout's layout
  comparison found the GDS files equal in cells and shapes), and the
  session logs in their paths and run times.

The routed pictures ``dfm_tile_route.png`` and ``dfm_route.png`` come from
run 5b45510 and show the same layouts.

5. Hand-Off Manifest
====================

``build/handoff/MANIFEST`` of the release run, with each file's size in
bytes, SHA-256 and path under ``build/handoff``:

.. code-block:: text

   commit e688d399c2e7096f90505739027d211422bbadfb
   files  48, each with its size in bytes, SHA-256 and path under build/handoff
   61489012  571ffa731f88c1c012c5e1991131cf8654c8339617a4dc8d8abf90e72ac0ed20  dfm/dfm.gds
      84131  8d58d77c6ab950d7c87c19bf2a33131a117affd682f208a922a4809080b80bc4  dfm/dfm.lef
   38755189  6b05c889e06a8da387286f7f5c51b4f0016d30d6654655a108b78293170bb7f6  dfm/dfm.spef
    4331015  0beb928543cf25e03a77d94ac0c08634772a69312ce804144be4d3760142d92a  dfm/dfm.v
     405237  5707d33b75b750cc3ea4652825b8a547f10345b6e7494e3a8569f957b5d8fab0  dfm/dfm_ff.lib
     225028  ddf588fad3d6f4feb56768d00d31b8d54d0fe66dc346f17c0c9b7e3013378282  dfm/dfm_func.sdc
      79440  6f23b0387476142496b2a6aeae03892cbf83be180db7a6d1f0394c4b4d9629ab  dfm/dfm_func_ff.rpt
     181064  b462bf7e94615ccb6f0ab9e7f916cd61519b041d46938d13e599926c8f593090  dfm/dfm_func_ss.rpt
    2945153  fc0fabf4c1878a42a550ca886994e5188488d4169d722957b6e9ccb9e4125be1  dfm/dfm_functional.v
      27658  e16fd21234b572bc814acf310fe18732734a303b520f12ec8eac20d1bdd8de71  dfm/dfm_pins.rst
     224852  49561a03b67079b3a9bc5181bf2fb0b02e1ff67dc8dbc3ae6a922a2f8f239be6  dfm/dfm_shift.sdc
      84049  0a96af5ef90d6c60535cae1899dd1c6d895855101b06377306a06aecd8ada4ed  dfm/dfm_shift_ff.rpt
     200602  d3f3e2c4b5803c5e8c39937a7a4cad1fc1e369fb9bfd7277d3d390bbb4b3445a  dfm/dfm_shift_ss.rpt
     406278  609c20bc03d072daf34e80f2e4a02918705c5c2644cacb296782e3d3b569a316  dfm/dfm_ss.lib
     405747  c345baaf8f9cb54d71ae72d6b08ff83bda7ad8e36cea6ef88ba52ff2d1681288  dfm/dfm_tt.lib
   24138464  301f1048282d9e5ba7b43ab7ebce554c82d5b6a216b42776c668847e7bd189a3  dfm_tile/dfm_tile.gds
     289620  f1ace96b6dab593f81974abab5f58324c3ea9266769b689a15b491181ef6aa41  dfm_tile/dfm_tile.lef
   25784854  231c89101a4e51767b64b8c8134dce4669bfa31beb16dd19d58fa3ffbf325d00  dfm_tile/dfm_tile.spef
    1898051  070407d95ce798f295483a58a77ae9b39e36889890dfda00c9284c554daa5d01  dfm_tile/dfm_tile.v
    1530979  bacb8a8cea16bc156d3a769d1190dce437042ab460b715b73b30af0171b17d6b  dfm_tile/dfm_tile_ff.lib
     753234  effae2bfb45a1e680913be94677b61d6206d6b796a537c6a4d944be9e85a7886  dfm_tile/dfm_tile_func.sdc
      26706  6ba24bbe1d637371fac515d25fb05ef3a4d3657693bb818261f5c4efa7a56a4a  dfm_tile/dfm_tile_func_ff.rpt
      60216  ef7e7da7b9ce29b7f5bc18ca1881031842ead506ad5d5d2300d3ad4393912ff5  dfm_tile/dfm_tile_func_ss.rpt
    1666186  3cb2fd8fcaed7d3a2b030da858521ec14b0864c867108a32dd7bc2144383fd6c  dfm_tile/dfm_tile_functional.v
      88743  b6e050774e614becbee002ef6c0d544ee7ec2651d91f4db48bb6e1904f292512  dfm_tile/dfm_tile_pins.rst
     753792  915c03d15fc28343ff62218b21c276668ae6ab29175f5386561f1af27dc1ca6a  dfm_tile/dfm_tile_shift.sdc
      31545  9279646a9bac1e0d05f0b8fc55f2604b564fdb9c2b95b7afb69d49ea55d1845d  dfm_tile/dfm_tile_shift_ff.rpt
      70281  9ec00ca83e292ec4d2ae1aa6609cb9f2ec81e6d9661810aa4ae46b88dc90c3ac  dfm_tile/dfm_tile_shift_ss.rpt
    1535526  cea8c737e1c897ba68eacfe1f7b7b0e488708e4a5e651e8214fa0e49301f6da4  dfm_tile/dfm_tile_ss.lib
    1532210  6132060746b79adb5893c6e53db01376573c391047b5213bfca4b46e01dccf81  dfm_tile/dfm_tile_tt.lib
       1284  fa404bb89d5ab0f3dd160f89e73ec7855981fc1ec804c617c54e598633e12b73  logs/dfm_func_ff.log
       1246  46eaa6eb061f1ee540a6c6ac9623246e5a915a0da5af6984de127565e91fec90  logs/dfm_func_sdc.log
       1325  f13ce8ac327e81cf537fd7a57c52a70ef6d1f8747107c125fb50dcf40305cdd2  logs/dfm_func_ss.log
       1284  bd0c5d60a2f30f2e5d8998bc0e8876e496ecada0fb2b3197c6e6b28e4d820743  logs/dfm_shift_ff.log
       1246  3e0e3ac0f88da685a7e02bbac4a8ff00c5b609de52caf98743ee8afa9db00e2f  logs/dfm_shift_sdc.log
       1327  06261cfc5cda246eb412eec0f56a7a21dda5b3366a9df64597a5fce1aa44696b  logs/dfm_shift_ss.log
       1073  e9744b5c514f1803191681f689585c05fa378cbbff24b670b1d89ec1db4bc1b7  logs/dfm_tile_func_ff.log
       1035  368dd1b86b0f230d9447279c36824dd584e13bbdc769aed3f40423f5691c4c31  logs/dfm_tile_func_sdc.log
       1113  4f4a91ea02fee0557a56fc7caac0e4a82507cd01327d3f35a859fd857c50986d  logs/dfm_tile_func_ss.log
       1073  548cae04cbcc315769c4696412d374b7ae40989d7fdc1fff0fead61667b138ab  logs/dfm_tile_shift_ff.log
       1035  5e01fdadd9317b5b46f7d77fca74f9b0144520a6795219869eeac40a18bacaad  logs/dfm_tile_shift_sdc.log
       1114  a2a598ac920a9ca74f0d335e7519cf0d9407ab3a2bd499117da2e84830ad8a37  logs/dfm_tile_shift_ss.log
      84202  01fafc2a90e2ddb3bb891c73bd12104daabec4bf79bb4c48eaea7cd2162dfb54  views/dfm.lef
     405315  53c224e182fa1acc84e40af6bc4dd38d90a50c07035ae39464df6e4cbe846b96  views/dfm_ff.lib
     225104  6e261a3a726724578b8514f9881cad25c1236a0e7257253296f246acf66ce022  views/dfm_func.sdc
     224929  a5f01537ff583850c4affe139e6a263d16ad5449b4e7d6bf84d55f112bbb7a95  views/dfm_shift.sdc
     406356  143cbd4e471b3e69859c4700def0cf7178b860d17999bfd9f37f7ffe89c26c56  views/dfm_ss.lib
     405825  948208066edcbb085d07f64e340db0f6fd9ac0cc03a960a022affe3d4de00c02  views/dfm_tt.lib

6. Further DRC Draws of the Tile
================================

Sign-off's ``drc`` alone ran on the release run's tile with four more
draws (``signoff run signoff/dfm_tile.toml --only drc --seed N``, N = 7 to
10, 2 threads each, about 12 min each). Each ran on 36 of the 50 windows
and found no violation. Read from the clipped GDS of each draw (the extent
of its M3 shapes across and of its M2 shapes up the tile), the run's draw
and these four covered 49 of the 50 windows. The window in the fourth of
five columns and the lowest of ten rows (x 24.6 to 32.7 um, y 0 to 9.2 um)
was again in none of them, and so in none of the eleven draws on the two
equal layouts (``clean_rebuild.rst`` section 6). No DRC of that window has
run.

7. CI
=====

``.ci/run``, with an empty HOME and calling ``make ci``, passed in a fresh
clone of e688d39 in 702 s, and in a fresh clone of 12a869e, which adds
these records, in 809 s.
