=====================================
DFM Decimal128 Multiplier Integration
=====================================

1. Design
=========

DFM is the Decimal128 multiplier of one CPU core, delivered as an ASAP7 hard
macro that runs at 1.06 GHz (943 ps) at the SS corner. The chip holds eight
copies, one in each core. Operands enter on the west edge from the register
file, results leave on the east edge toward the completion bus, the register
ring runs along the north edge, and the core clock enters on the south edge
next to the southeast corner, where the core's clock spine ends. Results
leave in operand order, in an idle unit 31 edges of ``clk`` after their
operands are accepted. The
macro contains eight instances of the hardened tile ``dfm_tile``, the top's
own logic and eight ``fakeregfile_128x64`` SRAMs. Its function, ports and
registers are specified in ``doc/interface.rst`` and its implementation in
``doc/spec.rst``. These notes give what the chip needs to place, connect,
time and test it. They describe release 1.1, and section 13 lists where it
differs from release 1.0.

1.1 Hand-off
------------

``make handoff`` writes the views of both levels into ``build/handoff``. The
files of the top are listed below, and ``dfm_tile`` has the same set under
its own name. ``build/handoff/MANIFEST`` names the commit that made them,
marked ``-dirty`` where the checkout had changes other than the sign-off
record ``runs/signoff.csv``, and gives the size and SHA-256 of every file.

=========================== ===================================================
File                        Content
=========================== ===================================================
``dfm.gds``                 layout, with the SRAMs as empty cells (section 10)
``dfm.lef``                 abstract with pins, supply straps and obstructions
``dfm_CORNER.lib``          timing model at SS, TT and FF (``ss``, ``tt``,
                            ``ff``), each from a session with its corner alone
``dfm.v``                   final netlist, with scan and the clock tree
``dfm_functional.v``        synthesized netlist, without scan
``dfm.spef``                extracted parasitics, one set for every corner
``dfm_MODE.sdc``            constraints of each mode (``func``, ``shift``) as
                            the timer wrote them, every value written out
``dfm_MODE_ss.rpt``         setup and hold at SS by interface, each mode
``dfm_MODE_ff.rpt``         hold at FF by interface, each mode
``dfm_pins.rst``            outline and pin tables, every pin with its offset
=========================== ===================================================

Beside the two level folders, ``views/`` holds the top's LEF, Liberty and
SDC marked for a commit (section 12), and ``logs/`` the sessions that wrote
the constraints and reports. The committed views of release 1.0 are in
``views/`` and those of release 1.1 in ``views/eco1/`` (section 13).

The functional netlist is the netlist that sign-off's equivalence check
proves against the final one with ``scan_en`` held at 0. In the top's, the
tile and the SRAMs are black boxes, and in both ``scan_out`` is tied low.

The SRAM's cell derates of section 10 stand in each SDC on the eight SRAM
instances, so that a timer with the kit's ``fakeregfile_128x64`` library
applies them. ``make handoff`` reads every SDC of the hand-off against its
netlist with the kit's cell and SRAM libraries and the tile's hand-off
Liberty, and fails on any message of the timer, such as a line that names
no object or library of that set.

1.2 Runs Behind the Figures
---------------------------

Every figure in these notes that names run e688d39 is a figure of release
1.0, from its release run: ``make signoff`` at 8 threads from a fresh clone
of commit e688d39 with an empty build folder. It built both levels to GDS
with their ECOs, ran the scan shift simulations, the hand-off, the sign-off
of the tile and the top (SIGNOFF PASS at each) and the own checks, every one
of which passed, and sign-off's ``--release`` runs of both levels passed on
its build afterwards.

Run e688d39 reproduced the earlier clean rebuild at commit 5b45510: every
figure of every stage
and of sign-off is equal, and of the 48 files of the hand-off only the two
GDS and two SPEF files and the session logs differ, by their dates and
paths. The two GDS files hold the same cells and shapes (KLayout's layout
comparison). The ``MANIFEST`` of run e688d39 names commit
``e688d399c2e7096f90505739027d211422bbadfb``.

The top of that run breaks the kit's rules V1.M1.EN.1 and V1.S.1 in its
south channel, where its clock stage draws the rails of the clock buffer
rows; sign-off's DRC windows did not reach them. The top that this commit
builds from the same RTL keeps both rules (run 866b11d, ``make signoff``
at 8 threads from an empty build folder), with the same tile, outline,
pins and pin order; the committed views come from that run (section 12).
Its figures differ little from those of run e688d39: setup +10.2 ps
against +11.6 ps at SS, hold +3.7 ps at FF in both, 23,179 cells against
23,178, the same power to 0.01 mW and the same IR drop.

Release 1.1 keeps release 1.0's tile, outline and pins. The figures that
ECO 1 changes are given for release 1.1 in section 13, from run 866b11d;
release 1.1 has had no release run. The other figures of release 1.0 that depend on the top's layout, such
as clock, IR drop and the ports' other slacks, have not been measured on
release 1.1 in these notes.

2. Outline and Pins
===================

2.1 Outline
-----------

The macro is 454.194 x 104.22 um (LEF class BLOCK, run e688d39), with its
origin at the southwest corner, and every figure in these notes is for
orientation R0. Signal pins are rectangles at the outline, 0.24 um deep.
The pins on M6 are 0.032 um wide and those on M5 0.024 um.

2.2 Signal Pins
---------------

The table below gives each bus with its edge, layer and the offsets of its
first and last bit. The step is the least distance between two bits of a
bus. The table is generated by
``python3 tools/pin_table.py build/handoff/dfm/dfm.lef`` from the LEF of run
e688d39, and ``build/handoff/dfm/dfm_pins.rst`` holds the same tables with
one row for every pin.

Macro ``dfm``, 454.194 x 104.22 um. Offsets are pin centres in um,
along the west and east edges from the south edge, and along the south and
north edges from the west edge.

======================= ========= ==== ===== ===== =================== =========
Pin                     Direction Bits Layer Edge  Offset, bit 0 first Step
======================= ========= ==== ===== ===== =================== =========
``clk``                 input     1    M5    south 452.172
``op_a[127:0]``         input     128  M6    west  1.232 to 47.952     0.256 min
``op_b[127:0]``         input     128  M6    west  48.272 to 94.224    0.256 min
``op_ready``            output    1    M6    west  95.44
``op_rm[2:0]``          input     3    M6    west  95.696 to 96.336    0.32
``op_tag[7:0]``         input     8    M6    west  96.656 to 98.768    0.256 min
``op_valid``            input     1    M6    west  99.088
``res_flags[3:0]``      output    4    M6    east  1.36 to 3.92        0.576 min
``res_ready``           input     1    M6    east  4.496
``res_tag[7:0]``        output    8    M6    east  5.072 to 9.936      0.512 min
``res_valid``           output    1    M6    east  10.512
``res_value[127:0]``    output    128  M6    east  11.088 to 97.488    0.512 min
``ring_clk``            input     1    M5    north 15.612
``ring_in_data[47:0]``  input     48   M5    north 15.9 to 30.444      0.288 min
``ring_in_valid``       input     1    M5    north 30.732
``ring_out_data[47:0]`` output    48   M5    north 31.068 to 45.564    0.288 min
``ring_out_valid``      output    1    M5    north 45.9
``ring_rst_n``          input     1    M5    north 46.188
``rst_n``               input     1    M6    west  99.408
``scan_en``             input     1    M6    west  99.728
``scan_in[7:0]``        input     8    M6    west  100.88 to 102.992   0.256 min
``scan_out[7:0]``       output    8    M6    east  98.064 to 102.864   0.512 min
======================= ========= ==== ===== ===== =================== =========

3. Clocks
=========

3.1 Core Clock
--------------

``clk`` enters on M5 on the south edge, 2.0 um from the southeast corner. It
drives one trunk buffer beside the pin (``BUFx12f``), which starts the
macro's own trunk and balanced tree to the tiles and the two end regions
(specification, section 6.2). The table below gives what the pin presents
and what the tree does with the clock at each corner. The transition is that
at the trunk buffer with the pin driven by a ``BUFx4_ASAP7_75t_R``, as the
constraints assume. Flop arrivals count from the edge at the pin, without
derates.

============================================== ======= ======= ======= ===============
Figure                                         SS      TT      FF      Run
============================================== ======= ======= ======= ===============
pin capacitance, Liberty (fF)                  6.99    7.17    7.45    e688d39
transition at the trunk buffer (ps)            41.1    30.2    25.2    e688d39
mean arrival at the port registers (ps)        429.9   334.5   280.9   e688d39
earliest flop of either level (ps)             418.1   324.3   271.4   e688d39
latest flop of either level, insertion (ps)    476.4   365.2   303.8   e688d39
skew over 20,917 flops of both levels (ps)     58.3    40.9    32.5    e688d39
============================================== ======= ======= ======= ===============

The figures of both levels come from the clock check of ``make checks``
(``tools/flat/clock_check.tcl``), which times the tiles through their own
netlists, one corner a session, and passed at SS, TT and FF in run
e688d39. The transition is the larger of rise and fall at the trunk
buffer's input. The mean arrivals are sign-off's figures of the top. The
insertion limit is 595 ps and the skew limit 100 ps.

The core's clock spine must deliver at ``clk`` the following.

* A period of 943 ps, or a longer one within the ratio to ``ring_clk`` that
  section 2 of the interface specification gives, with a transition no
  slower than that of a ``BUFx4_ASAP7_75t_R`` driving the pin, which the
  constraints assume.
* Jitter within the uncertainty that the constraints reserve on ``clk``:
  28 ps for setup and 8 ps for hold.
* An edge that leads the clock of the chip's registers that exchange data
  with the macro by the mean arrival at the port registers (429.9 ps at SS,
  334.5 ps at TT, 280.9 ps at FF). The port budgets of section 6 count from
  that arrival, so a smaller lead takes the difference from them.

The Liberty views carry the macro's insertion in their arcs, so the chip's
timer accounts for it from the clock pin. They are written without a
driving cell on the clock pins, which the chip's own tree replaces. Their
``min_clock_tree_path`` and ``max_clock_tree_path`` values are the earliest
and latest flop arrivals of both levels, which the view writer
(``flow/dfm/abstract.tcl``) measures in the session of each corner as the
clock check does: on ``clk`` for a rising edge 417.9 and 477.2 ps at SS,
324.2 and 365.7 ps at TT, 271.3 and 304.1 ps at FF, and on ``ring_clk``
70.1 and 73.2, 51.1 and 54.2, 40.5 and 43.5 ps (run 866b11d, on the top
that this commit builds from release 1.0's RTL). The clock check of ``make checks`` compares the rising-edge
values with its own arrivals and allows 2 ps, since it times each tile
through its netlist where the view writer interpolates the tile's measured
arrivals by the transition at its clock pin; the falling-edge values are
not checked. The cell's ``area`` is the die area, 47,336.099 um2. The views
of run e688d39 gave ``write_timing_model``'s values in their place (352.8
and 233.6 ps at SS, a minimum above the maximum, and an area of 24,672.6
um2, the standard cells'), and the committed views were rebuilt from the
same layout with the corrected values (section 12).

3.2 Ring Clock
--------------

``ring_clk`` enters on M5 on the north edge at x = 15.612 um. It runs at
5.0 ns (200 MHz), asynchronous to ``clk``, and drives only the ring domain,
66 scan flops and the ring side of the synchronizers, placed next to the
ring pins. The constraints reserve 150 ps of
setup and 8 ps of hold uncertainty on it. The mean arrival at its port
registers is 69.4 ps at SS, 51.0 ps at TT and 40.8 ps at FF (run e688d39).
The transition at its first buffer (``BUFx12``) with the pin driven by a
``BUFx4_ASAP7_75t_R`` is 21.7, 14.5 and 10.9 ps at SS, TT and FF (clock
check, run e688d39). In the scan shift mode both clocks run
at 10 ns.

4. Supplies and Power
=====================

4.1 Supply Pins
---------------

The supply pins are vertical straps on M7 over the full height of the
macro, as the table below gives. It is generated by
``python3 tools/pin_table.py build/handoff/dfm/dfm.lef`` from the LEF of run
e688d39.

======= ====== ===== ======== ===== ===== ===== ========== ====================
Pin     Use    Layer Straps   Count Width Pitch First edge Extent
======= ====== ===== ======== ===== ===== ===== ========== ====================
``VSS`` ground M7    vertical 42    0.544 10.8  x = 5.668  y = 0.261 to 103.959
``VDD`` power  M7    vertical 42    0.544 10.8  x = 6.724  y = 0.261 to 103.959
======= ====== ===== ======== ===== ===== ===== ========== ====================

The chip's grid must connect to every one of the 84 straps, with horizontal
M8 straps that cross them along their length. Inside the macro the M7 mesh
lands on the tiles' M6 supply pins and on the top's M6 straps, which feed
M5 straps and the M1 rails (specification, section 9.1).

The static IR-drop limit is 3% of the supply on each rail, from the M7 pins
to any cell. It is shared between the two levels of the macro, 1.5% each,
because their drops add. Sign-off fed each net over its 42 M7 shapes at the
supply, at TT (0.7 V) with the workload's power, and measured the drops
below.

========================= ================ ================ ===========
Level                     VDD              VSS              Run
========================= ================ ================ ===========
top, to the tile pins     0.88% (6.14 mV)  0.80% (5.60 mV)  e688d39
tile, to its cells        0.57% (3.99 mV)  0.59% (4.11 mV)  e688d39
========================= ================ ================ ===========

The macro may therefore take up to 3% of the supply. Its measured drops add
up to at most 1.45%, even where the worst points of both levels coincide.
The drop of the chip's grid from its
bumps to the M7 straps, including the drop along a strap between two M8
crossings, comes on top of it. The chip's share is what its own IR budget
leaves after the macro's 3%.

4.2 Power
---------

Sign-off computed the power of the sustained workload (the bench run
``workload``, one multiply per cycle, at TT, ``clk`` at 943 ps and
``ring_clk`` at 5.0 ns). The parts are given below. The SRAM figures rest on
the kit's typical view and an assumed addition, so the total is an estimate.

====================================== ========== ===========
Part                                   Power (mW) Run
====================================== ========== ===========
top's own cells                        15.75      e688d39
eight tiles, 11.28 mW each             90.26      e688d39
eight SRAMs, kit's view, 5.85 mW each  46.82      e688d39
eight SRAMs, 3 mW each added           24.00      e688d39
total                                  176.83     e688d39
====================================== ========== ===========

The 3 mW for each SRAM is the least that the IR analysis must assume, and
the sign-off configuration adds it to the figure of the kit's view.

5. Layers and Blockages
=======================

The macro uses the layers below. Its LEF obstructs M1 to M7 over the whole
outline, so the chip may route over the macro only on M8 and M9.

====== ============================================================ ==========
Layer  Use inside the macro                                         Chip above
====== ============================================================ ==========
M1     cell rails                                                   blocked
M2-M4  signals of both levels                                       blocked
M5     signals, supply straps, ``clk`` and ring pins                blocked
M6     signals, supply straps, operand, result and scan pins        blocked
M7     the top's signals outside the tiles, supply mesh and pins    blocked
M8, M9 none                                                         free
====== ============================================================ ==========

Over each tile the top has an M7 signal blockage, so M7 there carries only
the supply mesh. The pins are reached from outside the outline on their own
layer, M6 on the west and east edges and M5 on the north and south edges.

6. Port Budgets and Timing
==========================

6.1 Budgets
-----------

The port budgets are the delays that the constraints leave outside the
macro. They count from the mean clock arrival at the port registers of the
interface (section 3.1), not from the clock pin. A maximum input delay of
425 ps leaves the chip 425 ps after that edge to bring an operand to its
pin, and a minimum of 0 means that the data must not change before it. The
budgets of each interface are given below.

=================== ================================= ============ ============ ============
Interface           Ports                             Clock        Input (ps)   Output (ps)
=================== ================================= ============ ============ ============
operands            ``op_valid``, ``op_a``, ``op_b``, ``clk``      0 to 425     0 to 425
                    ``op_rm``, ``op_tag`` in;
                    ``op_ready`` out
results             ``res_valid``, ``res_value``,     ``clk``      0 to 470     0 to 470
                    ``res_flags``, ``res_tag`` out;
                    ``res_ready`` in
ring                ``ring_in_*`` in,                 ``ring_clk`` 0 to 2,000   0 to 2,000
                    ``ring_out_*`` out
scan, functional    ``scan_in``, ``scan_out``         ``clk``      0 to 425     0 to 470
scan, shift         ``scan_in``, ``scan_out``,        ``clk``      0 to 2,000   0 to 2,000
                    ``scan_en``
=================== ================================= ============ ============ ============

Chain 7 of the scan ports (``scan_in[7]``, ``scan_out[7]``) takes the same
budgets against ``ring_clk``. In the functional mode ``scan_en`` is held at
0 by case analysis, so no path from it is timed. ``rst_n`` is bounded at one core period (943 ps) to
every reset synchronizer and ``ring_rst_n`` at one ring period, with no hold
check on either, since both are released through synchronizers.

Every input, the clocks included, is driven by a ``BUFx4_ASAP7_75t_R``, and
every output drives 5 fF. The port registers of each interface share one
leaf tree, and lie within 12.4 ps of their mean arrival at SS in the
functional mode and within 20.4 ps in every mode and corner (run e688d39).

6.2 Timing at the Ports
-----------------------

The hand-off reports give, for each mode, setup and hold at SS and hold at
FF, with the worst slack of each interface and its three worst paths. The
worst slacks of the functional mode of release 1.0 are given below (run
e688d39). The worst path of each check equals sign-off's figure of the same
run. Section 13 gives release 1.1's slacks at the result port.

==================== ============== ============= =============
Interface            Setup, SS (ps) Hold, SS (ps) Hold, FF (ps)
==================== ============== ============= =============
operand inputs       +120.5         +39.8         +6.5
``op_ready``         +291.0         +124.7        +63.1
result outputs       +173.2         +98.9         +50.1
``res_ready``        +11.7          +32.2         +15.3
ring inputs          +2,360.8       +25.8         +6.9
ring outputs         +2,709.3       +88.1         +41.8
resets               +456.9         no path       no path
``scan_en``          no path        no path       no path
scan inputs          +179.8         +46.7         +12.9
scan outputs         +197.1         +93.0         +46.3
top to tile row      +138.3         +120.8        +58.0
tile row to top      +229.2         +88.0         +30.3
tile hops            +139.4         +146.2        +62.2
SRAM inputs          +390.3         +57.1         +6.0
SRAM outputs         +305.0         +103.1        +135.9
top registers        +11.6          +18.8         +3.7
==================== ============== ============= =============

The resets are timed against the bounds of section 6.1, which have no hold
check. ``scan_en`` is held at 0 in this mode, so it has no path.

The tile hops are timed here through the tile's Liberty view. The project's
flat timing check (``make check-flat-*``) times them through the tiles'
netlists and measured every hop within its budget: setup +98.7 ps at SS and
hold +43.6 ps at FF at the worst, both from ``u_tile3`` to ``u_tile4`` (run
e688d39).

7. Resets
=========

The macro has one reset for each clock domain. Each is asserted
asynchronously and released through a two-flop synchronizer, so neither
needs a timing relation to its clock. What each reset does is given below,
and section 7 of the interface specification gives it in full.

============== =================================== ===================================
Reset          While asserted and after release    Ports ready
============== =================================== ===================================
``rst_n``      ``op_ready`` and ``res_valid`` fall ``op_ready`` rises after the 34th
               at once. Both buffers are emptied   rising edge of ``clk`` that follows
               and every operation in flight is    the rise of ``rst_n``, and an
               dropped. CTRL and STATUS are kept.  operand is accepted at the 35th.
``ring_rst_n`` CTRL and STATUS return to their     A packet sampled at the third rising
               reset values. The datapath runs on. edge of ``ring_clk`` after
               The node forwards packets without   ``ring_rst_n`` rises, or later, is
               executing them.                     executed.
============== =================================== ===================================

The following sequencing is required.

* At power-up both resets must be asserted while both clocks run, for at
  least 3 rising edges of ``clk`` and at least as many rising edges of
  ``ring_clk`` as the ring has nodes, with the ring's master sending nothing
  and discarding what it receives. The resets may then be released in either
  order and at any time relative to each other.
* ``clk`` must run after ``rst_n`` rises. The core's registers reset
  synchronously while the reset synchronizer's output is low and for 30
  more edges (the stretch), so a short pulse clears the whole pipeline
  once those edges have come.
* ``ring_clk`` must run after ``ring_rst_n`` rises.
* ``scan_en`` must be low in functional operation.

Either reset may be asserted alone at any time. No port accepts a transfer
while the logic behind it is in reset.

8. Register Ring
================

Each copy of the macro holds one node of the chip's register ring. The chip
joins the eight copies, with any other nodes, in one ring on ``ring_clk``:
``ring_out_valid`` and ``ring_out_data`` of a node drive ``ring_in_valid``
and ``ring_in_data`` of the next. A node samples its input at every edge of
``ring_clk`` and drives its output from registers one cycle later.

A node is addressed by hop count. A packet carries in bits 45 to 40 the
number of nodes that it must pass before its target. Each node forwards a
request with the count decremented by one, executes it when the count is
zero, and forwards a response unchanged (interface specification, section
6). The copies are therefore identical. They have no address straps and no
configuration pins, and a copy's address is its position on the ring
counted from the ring's master. Every copy answers a read of ID (address
0x00) with 0x44464D01. For example, where the master's output feeds the
copy of core 0 and the copies follow in core order, the copy of core k is
reached with hop count k.

A node in reset forwards every request with its count decremented, so the
nodes beyond it stay correctly addressed and a request for it returns
unanswered.

The ring pins have 2.0 ns of budget outside the macro on each side. From
the ring slacks of section 6.2, an output reaches its pin about 140 ps after
the mean arrival at its registers at SS, and an input path takes about
490 ps, setup included. Two copies joined directly therefore leave over
4 ns of the 5.0 ns period for the wire between them and the skew of
``ring_clk``. For hold, such a link keeps the sum of the output's and the
input's slack at FF (+41.8 and +6.9 ps) less that skew. The chip's timer
judges each link with the Liberty views.

9. Scan and Clock-Gate Override
===============================

9.1 Chains
----------

Every flop is a scan flop except those of the synchronizers. The macro has
eight chains, from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on the
east edge, as given below for release 1.0 (``build/dfm/scan.chains`` of run
e688d39). Each flop is an ``SDFHx1``, which has only an inverted output, so
every chain inverts at each flop.

===== ============ ====== =========================================
Chain Shift clock  Flops  Content
===== ============ ====== =========================================
0     ``clk``      4,981  feeder and head, the eight tiles, the tail
1     ``clk``      4,990  as chain 0
2     ``clk``      4,982  as chain 0
3     ``clk``      4,991  as chain 0
4     ``clk``      318    the other core-domain flops of the top
5     ``clk``      318    as chain 4
6     ``clk``      319    as chain 4
7     ``ring_clk`` 66     the ring domain
===== ============ ====== =========================================

Release 1.1 adds the 140 flops of the result buffer's spill register to
chains 4 to 6, 46 to one chain and 47 to each of the other two, and the 16
flops of the parity reports' held errors to the chains of the core domain.
Its chain lengths are in ``build/dfm_eco1/scan.chains`` of its release run,
and its patterns must be generated on its own ``dfm.v``.

In the shift mode both clocks run at 10 ns. ``scan_en``, ``scan_in`` and
``scan_out`` have 2.0 ns of budget each, and ``scan_en`` reaches every
scan-enable pin within the 10 ns period, through the tiles' feed-throughs
to the east end. ``scan_en`` may therefore change up to 2.0 ns after a
``clk`` edge, and the next edge, shift or capture, must follow at least
10 ns after that edge. The functional mode times every capture path with
``scan_en`` at 0. The scan shift simulation of both levels
(``make tile-scan-shift``, ``make top-scan-shift``) passes a pattern through
every chain of the final netlists, and passed in run e688d39.
Since the chains run through the tiles, patterns for the macro are
generated on ``dfm.v`` with each tile taken from ``dfm_tile.v``.

9.2 Clock Gates
---------------

The clock gates of the core domain are the kit's ICG cells, with
``scan_en`` as their test enable, so every gate is open while ``scan_en`` is
high. GATEOVR (CTRL bit 4, written over the ring) holds every gate of the
core domain open, and reaches the tiles on their ``gate_force`` chain. The
gates are also held open during reset. GATEOVR changes power only, never
results.

10. SRAMs
=========

The macro holds eight ``fakeregfile_128x64`` SRAMs of the kit, 8.36 x
33.6 um each, with all pins on M4 on one edge and obstructions on M1 to M4.
The operand buffer uses ``u_ob_sram0`` to ``u_ob_sram4`` at the west end and
the result buffer ``u_rb_sram0`` to ``u_rb_sram2`` at the east end. Their 64
write-mask inputs are tied off, and their clock pins hang on a branch of
each region's tree that arrives 5 to 50 ps before the registers. The kit
ships no layout for this SRAM, so ``dfm.gds`` holds each instance as an
empty cell ``fakeregfile_128x64``. The chip's assembly must place the
SRAM's layout under that name, matching its LEF.

The design relies on the assumptions below, which the kit's views do not
settle. Integration must confirm each of them for the SRAM that the chip
uses.

========== ============================================ =========================================
Item       Assumed                                      To confirm
========== ============================================ =========================================
enables    ``ren_in`` and ``wen_in`` active high, as    the polarity of the chip's SRAM
           the names and the kit's behavioural model
           suggest; the Liberty view gives none
read data  release 1.1 uses ``rdata_out`` only in the   for release 1.0 only, that the SRAM
           cycle after the read edge, so any            holds its read data, since the result
           synchronous SRAM serves; release 1.0 needs   port's third slot depends on it
           it to hold the last read while ``ren_in``
           is low
timing     the kit's typical view at every corner, with SS and FF views against the slack at the
           cell derates of 0.90 early and 1.10 late;    SRAM pins (section 6.2)
           read access 218 ps, setup and hold 50 ps
power      5.85 mW each from the kit's view, with 3 mW  the power at one read and one write in
           each added (section 4.2)                     every cycle, against the IR analysis
layout     an empty cell                                the layout that replaces it
========== ============================================ =========================================

11. Known Weaknesses and Departures
===================================

The following weaknesses are known, from reasoning or from the runs named,
and are not settled.

* The SRAM assumptions of section 10 rest on the kit's typical view and its
  names. Timing at the SRAM pins, power and IR drop are estimates.
* Sign-off's DRC deck ran on 102 of the top's 506 windows and on 36 of the
  tile's 50, and passed there (run e688d39). It does not judge the markers
  of rules that stock blocks break too, of which there are 55,197 in 18
  rules at the top and 10,803 in 14 rules at the tile. The chip's DRC must
  cover the whole macro. The router itself left no marker at either level,
  in routing or in the ECO's routing, and routed every one of the 6,524 tile
  hops straight across its channel (run e688d39).
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. At the top it stopped at the tiles'
  pins, and the tile's own sign-off traced the tile.
* The Liberty view of ``dfm`` gives clock-tree-path values that do not bound
  the flop arrivals (section 3.1).
* One mutant of sign-off's draw survives at the top (run e688d39). It holds
  one force term of the feeder's F3 clock gate at 1, so it changes only when
  that gate opens, which the macro's bench does not observe. The feeder's
  gate bench fails on the same change (``make test-check-gates``) but does
  not run in sign-off. At the tile, sign-off also runs the tile's gate bench,
  which caught the two mutants of this kind in its draw; at ``--release``
  sign-off leaves that bench out, and the two survive there (tile mutants
  29 of 30 and 19 of 20, bars 26 and 14).

The built macro departs from the plan in the following points, each
recorded in the specification.

* The die is 454.194 x 104.22 um, against about 495 x 116 um in the plan,
  and the tile 40.932 x 92.34 um, against 47.0 x 108.0 um (run e688d39).
* The tail adds the product and then rounds, in place of the planned
  injection rounding, with the same function and stage count.

12. Rebuilding the Views
========================

Every view is rebuilt from the checkout by ``make``. The targets are listed
below.

============================ ==================================================
Target                       Result
============================ ==================================================
``make signoff``             both levels from an empty build folder to GDS,
                             the scan shift simulations, the hand-off,
                             sign-off of both levels and the own checks
``make tile-gds``            the tile's final database, netlist, SPEF and GDS
``make top-gds``             the same for the top, on the tile's views
``make tile-abstract``       the tile's LEF and Liberty at SS, TT and FF, one
                             corner a session
``make top-abstract``        the same for the top
``make handoff``             ``build/handoff`` with both levels' views, plain
                             SDC, timing reports, pin tables and ``MANIFEST``
``make views``               the top's marked views copied into ``views/``,
                             once the hand-off matches its manifest
``make test-handoff``        each check of the hand-off seen failing on its
                             bad input
============================ ==================================================

``views/`` holds the top's LEF, Liberty at SS, TT and FF, and SDC of both
modes, the text views that integration reads. Each begins with a comment
line that names ``make views`` as its maker, a ``#`` line in LEF and SDC
and a ``/* */`` comment in Liberty. ``make handoff`` writes the same marked
copies into ``build/handoff/views``, so a committed view equals the one
that a rebuild of the same layout writes, and sign-off's check ``rebuilt``
compares the two. The views of run e688d39 were equal to those of run
5b45510. The committed views in ``views/`` now come from run 866b11d
(``make signoff`` at 8 threads on this machine from an empty build
folder), whose top has release 1.0's RTL, tile, outline and pins, with the
channel rails of the top's clock stage redrawn so that they keep the
kit's V1 rules. Their LEF equals that of run e688d39; their Liberty views
differ from run e688d39's in the clock tree paths and the area (section
3.1) and from run d7041ab's by at most 2.0 ps in an arc and 0.02 fF in a
pin capacitance; their SDC differs from run e688d39's only in the SRAM
derates, which stand on the SRAM instances (section 1.1). The views of release 1.1 in ``views/eco1/`` come
from the same run and are compared in the same way by the ECO's sign-off
configuration, ``signoff/dfm_eco1.toml``.

The hand-off's own checks stop ``make handoff`` or ``make views`` on a
fault, as listed below, and ``make test-handoff`` shows each of them
failing on its bad input.

============================ ==================================================
Check                        Fails on
============================ ==================================================
``tools/plain_sdc.py``       a command other than a constraint, a variable, or
                             a substitution other than an object query
``tools/pin_table.py``       a signal pin off the outline, or a LEF without
                             supply pins or obstructions
``tools/manifest.py verify`` a file that is missing, unlisted or changed since
                             the manifest was written
``tools/check_handoff_sdc``  any message of the timer while an SDC is read
``.tcl``                     against the hand-off netlist, the kit's libraries
                             and the tile's hand-off Liberty
============================ ==================================================

13. Changes from Release 1.0
============================

Release 1.1 is made by ECO 1 on the routed top of release 1.0, which adds a
140-bit spill register to the result buffer and a held error to each parity
report (specification, sections 1.4, 1.5 and 7.2), and the table below
gives what changes for integration.

========================== ============================ ===================================
Item                       Release 1.0                  Release 1.1 (run 866b11d)
========================== ============================ ===================================
views                      ``views/``, the same names   ``views/eco1/``: LEF ``dfm.lef``,
                                                        Liberty ``dfm_ss.lib``,
                                                        ``dfm_tt.lib`` and ``dfm_ff.lib``,
                                                        SDC ``dfm_func.sdc`` and
                                                        ``dfm_shift.sdc``
pins                       section 2                    unchanged: same outline, pins
                                                        and pin order (sign-off
                                                        ``frozen``)
cells added by ECO 1       none                         539: 140 spill flops with their
                                                        inverters and slot-3 selects, the
                                                        spill gate and its enable, 2
                                                        select drivers, 21 clock buffers
                                                        and 12 load cells, 38 cells of
                                                        each report's held error, 6 repair
                                                        buffers; no cell moved
setup at SS, result        +173.2 ps outputs, +11.7 ps  +149.7 ps outputs, +15.6 ps
port                       ``res_ready``                ``res_ready``
hold at FF, result port    +50.1 ps outputs, +15.3 ps   +51.0 ps outputs, +16.5 ps
                           ``res_ready``                ``res_ready``
mean clock arrival at the  429.9 ps at SS               435.1 ps at SS
port registers
power, sustained workload  176.83 mW (section 4.2)      177.45 mW
SRAM read data             held while ``ren_in`` is low used only in the cycle after
                                                        the read edge (section 10)
parity error during a      discarded                    held and reported once the
report of its buffer                                    handshake is idle (interface
                                                        specification, section 6.4)
scan chains 4 to 6         318, 318 and 319 flops       364, 365 and 382 flops
========================== ============================ ===================================

The slacks of release 1.0 are those of the hand-off's timing reports of
run e688d39, and those of release 1.1 of run 866b11d, where release 1.0's
RTL gave +174.6 ps outputs and +10.2 ps ``res_ready`` for setup at SS and
+50.2 ps and +15.3 ps for hold at FF. The power and the mean arrivals are
sign-off's, and the chain lengths come from the scan flush. The port
budgets of section 6 count from the mean arrival at the port registers,
which is 5.2 ps later at SS in release 1.1 than in release 1.0's release
run (5.4 ps later than release 1.0's RTL in run 866b11d, 429.7 ps); its
views carry the new arrivals.
