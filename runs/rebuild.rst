=====================================
Rebuild from an Empty Build Folder
=====================================

1. Run
======

``make signoff`` started at commit 871b542 in a checkout with an empty
build folder (8 threads; the tile's scan flush and sign-off beside the
top's build on 4). Its tile ECO stage stopped with DRT-1231, a pin without
an access point on a net that the ECO had not touched (section 2.4), and
then once more in the retry that commit 49ba86d added, which looked for
the pin without its escapes; commit 6cb9a82 mended that. These commits
change ``flow/lib/eco.tcl`` alone, and each time ``make signoff`` was
started again in the same folder with the earlier stages' outputs kept,
since their inputs had not changed in content. The top's stages started
after commit d8610ea and read its scripts, the final stage those of commit
18f5ccc. The top's clock stage and grid were first tried on a copy of the
top placed on views of the placed tile (``trial`` below), whose figures
decided the scripts and are not results.

Sign-off of the tile in that run (``build/signoff_tile.log``) failed on
hold at FF by 0.8 ps at four input-to-register endpoints (section 2.5) and
on its record. The tile's ECO was then run again with a hold margin of
10 ps (commit 06473b9), with its final database, GDS and views, at
8 threads while the top was at its routing stage, and the tile's whole
sign-off ran again with ``--record``. The tile's LEF came out unchanged, so
the top, placed and routed on the first views, kept its layout; its ECO
and final stages read the new views.

The top's sign-off on that first pass failed on clock slew (section 2.8).
While it ran, a later ``make`` step found the tile's new views newer than
the top's floorplan and rebuilt the top from its floorplan on them; the
first pass's final files were kept in ``build/dfm_v1`` for its sign-off.
``make signoff`` was then stopped and started again at commit 062e4cd
(leaf splitting in the clock stage), which rebuilt the top from its clock
stage onward, ran the top's scan flush, both sign-off runs with
``--record``, the own checks and the hand-off views. Its top sign-off
failed on hold at FF on one endpoint and on slew at FF on two pins
(section 2.9). The top's ECO stage of commit ff05e96 was run on that
routed database outside ``make``, with the same scripts and environment at
8 threads, and its database was taken into the build folder; ``make
top-gds``, the top's scan flush, ``signoff run signoff/dfm.toml --record``,
``make checks test-checks`` and ``make handoff`` then ran by hand, as the
last steps of ``make signoff`` do.

2. Causes and Fixes
===================

2.1 Multiplier-Digit Select
---------------------------

``set_max_fanout 16`` ahead of placement repair (``flow/dfm_tile/place.tcl``)
splits the digit selects, and the ECO now repairs setup with no margin, so
it touches only failing paths. The routed tile read +10.0 ps at SS in the
flow against +2.3 ps in the previous run, and the ECO left setup alone.

2.2 SRAM Clocks
---------------

Each SRAM clock pin takes 25 fF. The clock stage now gives each SRAM a
BUFx16f beside its pins and each column of SRAMs a BUFx12f feed, hung on a
net of its region's tree ahead of every clock gate
(``flow/dfm/clock.tcl``). Each try measures the delay from that net to the
pins and ranks the next candidates by it. In the trial, BUFx8 and BUFx4
buffers gave 104 to 129 ps of delay and 87 ps of slew at SS on the SRAM
buffers' outputs; BUFx16f and BUFx12f gave 68 to 87 ps and 52 ps. The ECO's
move of gated SRAM clock pins stays as a guard.

2.3 Grid at Row Ends and the North Row
--------------------------------------

A static drop estimate in OpenROAD (``analyze_power_grid`` at TT, the SRAMs
at 3 mW and the tiles at 11.3 mW each, input activity 0.2; not sign-off's
analysis) found two weak places in the top's grid. The row at the core's
north edge had a VSS rail that no M5 strap reached, since the straps stop
short of the north pins: 21.3 mV at placement, and 7.0 mV once that row
was left out (``flow/dfm/floorplan.tcl``). Rows that end at an SRAM halo or
at the tile row ran up to 5 um of rail to the next strap: after the clock
tree, 26.7 mV on VSS at a repair buffer beside the tile row and 9.5 mV
beside the SRAM clock buffers. With M5 straps every 2.7 um in place of
5.4 um the same trial read 7.0 mV on VSS and 6.1 mV on VDD, the SRAMs' own
drop being about 5.4 mV. Global routing of the trial then used 13.5% of
M5 against 13.0%, with no overflow either way.

2.4 ECO Routing and Pin Access
------------------------------

The tile ECO's router stopped with DRT-1231 on ``mcand3_first[82]``'s scan
enable pin, whose access a moved neighbour had taken. The ECO now reads
the router's log for such pins, destroys their nets' wires and routes
again, up to three times (``route_with_pin_retries`` in
``flow/lib/eco.tcl``). Both tile ECOs needed one retry.

2.5 Tile Input Hold
-------------------

Sign-off of the first tile found hold at FF -0.8 ps from ``retired_in`` to
the ``retired_first`` registers, where the flow had read +4.0 ps. Those
inputs are budgeted against a register behind the other clock gate, 30 ps
earlier than the capturing register, and the flow judged both corners in
one session. The tile's ECO now repairs hold to 10 ps.

2.6 Tie Cells
-------------

The top's placement repair now runs ``repair_tie_fanout`` on the tie-low
and tie-high cells that synthesis gives each module once
(``flow/dfm/place.tcl``), in place of one tie-low cell with 430 loads.

2.7 Hops off Their Track
------------------------

The routed top had 14 of its 6,524 hops off their track again: bit 124 of
``retired`` at each of the seven tile boundaries jogged one M6 track, and
one bit of ``sum_s`` jogged on M4. On the routed database, no shape of
another net lay on those tracks between the pins. The final stage now draws
such a hop again as one straight wire on its pins' layer
(``flow/dfm/hops.tcl``), after checking that no other net has a shape on
that layer within one spacing of the track; ``make test-check-hops`` sees
the check stop on a track that a wire of another net takes. On the routed
database of this run the redrawing left 0 of the 6,524 hops off their
track in the array check.

2.8 Top Clock Slew at Leaf Nets
-------------------------------

Sign-off of the first pass of the top (section 3) failed only on clock
slew at TT: 74.8 ps against 60 ps on 57 clock pins of
``u_operand_buffer/sram_write_data``, whose leaf net ran one BUFx8 to 28
flops over 90 um between the two west SRAM columns. A smaller sink
clustering diameter (30 um against 60 um) left that net as it was. The
clock stage now splits a leaf net whose sinks spread over more than 30 um
among copies of its buffer on the same parent net (28 copies), and takes
every leaf buffer to BUFx12 (108 buffers), since a BUFx8 with 40 flops in
17 by 20 um still gave 64 ps at SS. On placement estimates at SS the worst
register clock slew fell from 80.9 ps (195 pins over 60 ps) to 50.7 ps
(none over), with skew 48.1 ps against 49.3 ps and insertion 494.3 ps
against 495.1 ps.

2.9 Top Hold and Slew at FF
---------------------------

Sign-off of the rebuilt top (section 3.3) found hold at FF -4.6 ps from
``res_ready`` to ``u_result_buffer/skid_valid``, where the final stage,
with both corners in one session, read +2.0 ps as the worst hold of the
whole top, and slew at FF 0.3227 ns against 0.32 ns on two loads of a
BUFx10 from placement repair with 118 loads in ``u_front``. The top's ECO
now repairs hold to 10 ps, as the tile's does, and sizes every buffer with
more than 64 loads to BUFx16f (``size_fanout_drivers`` in
``flow/dfm/route.tcl``, 10 buffers of 66 to 118 loads).

3. Results
==========

3.1 Tile
--------

The tile's flow figures by stage (setup at SS, hold at FF; from ``route``
on extracted parasitics) are given below.

============ ===============================================
Stage        Tile
============ ===============================================
placement    -5.5 / -11.2 ps, 16,080 cells
clock tree   -3.7 / +1.7 ps, 17,384 cells
global route +5.0 / +1.8 ps, overflow 0, 17,395 cells
route        0 markers, 14 min; +10.0 / +3.5 ps
ECO          hold margin 10 ps: 766 nets, one retry after DRT-1231,
             19 min
final        +10.0 / +9.0 ps, 17,778 cells, hold buffers 4.7% of area
============ ===============================================

Its whole sign-off run (``signoff run signoff/dfm_tile.toml --record``,
``runs/excerpts/dfm_tile_signoff_rebuild.txt``) ended SIGNOFF PASS with 26
checks passed and none open: setup +8.6 ps at SS, hold +5.2 ps at FF,
clock latency 219.7 ps at SS, skew 24.1 ps, clock slew 22.3 ps, port skew
13.9 ps, IR drop 0.53%, DRC and router violations 0, 17,778 cells in
2,419.9 um2 (66.8%), 11.37 mW in the workload at TT, mutants 96.7% and
95.0% in control.

3.2 Top, First Pass
-------------------

The top's first pass was placed, clocked and routed on the tile views of
the first tile ECO, and its ECO and final stage read the views of the
second (section 1). Its sign-off (a copy of ``signoff/dfm.toml`` that names
its files, ``runs/excerpts/dfm_signoff_first_pass.txt``) passed 28 checks:
setup +7.7 ps at SS, hold +3.7 ps at FF, IR drop 0.93%, DRC 0 violations,
LVS, macros, electrical, levels and goals among them. It failed clock slew
(section 2.8) and its record, which that copy's name lacks. Its flow
figures: clock skew 49.3 ps and insertion 495.1 ps at SS; global route
-8.0 / +3.7 ps; route 0 markers in 34 min, +7.7 / -2.5 ps; ECO to a 4 ps
hold margin, 60 nets; 14 hops redrawn straight in the final stage; final
+7.7 / +0.8 ps, 23,379 cells, 177.3 mW.

3.3 Top, Rebuilt
----------------

The top rebuilt on the second tile views with leaf splitting (commit
062e4cd) read, in the flow: clock skew 48.1 ps and insertion 494.3 ps at
SS, SRAM clock leads 10.8 to 39.9 ps; global route +4.7 / +4.0 ps; route
0 markers in 26 min, +22.2 / -3.7 ps; ECO to a 4 ps hold margin, 68 nets;
14 hops redrawn; final +13.1 / +2.0 ps, 23,355 cells. Its sign-off in
``make signoff`` (``runs/excerpts/dfm_signoff_rebuild_interim.txt``) passed
27 checks, clock slew among them (51.9 ps at TT), and failed slack (hold
-4.6 ps at FF from ``res_ready``) and electrical (slew 0.3227 ns at FF on
two pins), section 2.9. The own checks on it passed every item.

3.4 Top, Final
--------------

The ECO of commit ff05e96 on the same routed database sized 10 buffers,
repaired hold to 10 ps on its estimates (1,310 nets, one retry after
DRT-1231, 37 min) and read setup +19.1 ps; the final stage redrew 14 hops
and read +12.9 / +1.7 ps, 23,962 cells, hold buffers 3.4% of cell area.

Its whole sign-off (``signoff run signoff/dfm.toml --record``,
``runs/excerpts/dfm_signoff_rebuild.txt``) ended SIGNOFF FAIL on slack
alone, with 28 checks passed: hold at FF -4.7 ps and at TT -0.6 ps on one
endpoint, ``res_ready`` to ``u_result_buffer/skid_valid``, whose input delay
counts from a register at the mean clock arrival (277.0 ps at FF), 43 ps
before the capturing east register (320.2 ps); the ECO, with both corners
in one session, read every hold path above 10 ps. Setup +22.1 ps at SS,
hold +8.2 ps at SS; clock latency 445.5 ps, skew 65.0 ps, port skew
37.3 ps, clock slew 52.0 ps at TT; IR drop 0.89% (6.2 mV); electrical,
macros and levels pass; DRC 0 violations in the 102 of 506 windows that
the deck ran, LVS clean; mutants 30 of 30 and 19 of 20; 23,962 cells in
3,404.6 um2, 187,885 um of wire, 177.7 mW in the workload at TT.

The project's own checks on it (``make checks test-checks``): clock
insertion 491.9 ps at SS and 328.9 ps at FF, skew 66.3 ps and 51.2 ps,
neighbouring tiles 2.8 ps at FF; flat timing met on every hop, at worst
+96.8 ps setup at SS and +47.6 ps hold at FF; array checks pass with 0 of
6,524 hops off their track; SLVT 1.9% and 0.8%; hold-buffer area 4.71%
and 4.60%; utilization 55.0% and 55.2% at floorplan; reset X simulation
passes. Each check failed on its bad input, the new hop case among them.
Scan flush of the final top passed its 8 chains and failed on the crossed
chains (240 of 2,048 bits wrong). ``make handoff`` wrote the views of both
final levels.
