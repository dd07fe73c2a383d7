=======================================
DFM Decimal128 Multiplier Specification
=======================================

1. Design
=========

1.1 Function and Structure
--------------------------

DFM is the Decimal128 multiplier of one CPU core, hardened as an ASAP7 macro
that runs at 1.06 GHz (period 943 ps) at the SS corner (0.63 V, 100 C). It
accepts one operand pair per cycle on its west edge and delivers one rounded
IEEE 754-2008 Decimal128 product per cycle on its east edge. Its ports,
registers and external behaviour are given in the interface specification
(``doc/interface.rst``), which this document cites and does not repeat.

Operands are written into an operand buffer and issued from it in order into
a fixed pipeline. An operation is issued only when the result buffer has a
free entry for it, so the pipeline never stalls. The pipeline consists of a
feeder, a head, eight identical array tiles in a chain and a tail. The result
buffer holds each result until the east side accepts it. A register ring node
on its own clock holds the configuration and the parity-error status.

The design has two levels. ``dfm_tile`` is hardened once and placed eight
times. The top, ``dfm``, contains the other units and the eight SRAMs, as the
table below shows.

============== ======================= ============ ==========================================
Unit           Module                  Level        Place
============== ======================= ============ ==========================================
operand buffer ``dfm_operand_buffer``  ``dfm``      west region, five SRAMs
feeder, head   ``dfm_front``           ``dfm``      west region, between the SRAMs and tile 0
array tile     ``dfm_tile``            ``dfm_tile`` tile row, eight instances
tail           ``dfm_tail``            ``dfm``      east region
result buffer  ``dfm_result_buffer``   ``dfm``      east region, three SRAMs
ring node      ``dfm_ring_node``       ``dfm``      west region, north part
SRAM wrapper   ``dfm_sram``            ``dfm``      ``fakeregfile_128x64``, eight instances
============== ======================= ============ ==========================================

1.2 Sizing Parameter
--------------------

The number of partial products that each tile adds is the parameter
``PP_PER_TILE`` of ``rtl/dfm_pkg.sv``. It is 4 in this design, and 5 is also
accepted. The throughput is one multiply per cycle at either value. The
values that follow from it are given below.

======================== ================= =================
Quantity                 ``PP_PER_TILE`` 4 ``PP_PER_TILE`` 5
======================== ================= =================
``HEAD_ROWS``            3                 0
``MPLIER_SLOTS``         32                40
``RETIRED_DIGITS``       35                40
======================== ================= =================

2. Pipeline
===========

Edge 0 is the rising edge of ``clk`` at which the operand-buffer SRAM samples
the read address. Every stage below is a bank of registers loaded at the
edge given. The result-buffer write follows the read by 27 edges
(``PIPE_EDGES``), the most that the latency requirement allows, and each tile
takes exactly two. Stages may be merged where placed timing allows, but the
count of 27 stays, because the core's completion logic schedules on it. The
latencies seen at the ports follow from it and are given in section 5 of the
interface specification.

============ ========= ============== ==================================================
Stage        Edge      Unit           Work
============ ========= ============== ==================================================
read         0         operand buffer SRAM samples the read address
F1           1         operand buffer read data captured (``f1_*``), byte parity checked
F2           2         feeder         DPD decode, operand class, exponent sum, NaN
                                      operand moved to the multiplicand
F3           3         feeder         leading-zero counts, recoding of Y, 2X, 4X and 5X,
                                      first half of the 3X add
F4           4         feeder         second half of the 3X add, selection of the
                                      head's rows
H1           5         head           lowest ``HEAD_ROWS`` rows and the hot-one word
                                      added, their digits retired
tile t, 1    6 + 2t    tile t         2X, 4X and 5X built, rows selected, reduction
                                      started
tile t, 2    7 + 2t    tile t         reduction finished, sum shifted, digits retired
T1           22        tail           sign vector subtracted, windows for both product
                                      lengths, subnormal and clamp shifts
T2           23        tail           rounding injection and carry-lookahead add
T3           24        tail           selection on the leading digit, round-up
T4           25        tail           exponent and flags
T5           26        tail           DPD encode and parity, ``tail_*`` outputs
write        27        result buffer  SRAM samples the write
============ ========= ============== ==================================================

The tiles are numbered 0 to 7 from west to east, so the tile stages occupy
edges 6 to 21.

3. Arithmetic
=============

3.1 Recoding of the Multiplier
------------------------------

X is the multiplicand and Y the multiplier, each a coefficient of 34 BCD
digits. Y is recoded into 35 signed digits y(0) to y(34) in the range -5 to
+5, so that every partial product is a small multiple of X (*An IEEE 754-2008
Decimal Parallel and Pipelined FPGA Floating-Point Multiplier*, part 2,
"Decimal Recoding"). With u(i) the BCD digits of Y and u(34) = 0, a transfer
t(i+1) is 1 where u(i) is 5 or more, and::

    y(i) = u(i) - 10 t(i+1) + t(i)        t(0) = 0,  i = 0 .. 34

Each signed digit depends on two neighbouring BCD digits only, so no carry
ripples. The multiplier bus carries each digit in a slot of four bits, a sign
and a 3-bit magnitude, and a digit of magnitude 0 has sign 0. For example,
Y = 10\ :sup:`34` - 1 recodes to y(0) = -1 and y(34) = +1, with zeros between.

3.2 Multiples of the Multiplicand
---------------------------------

Partial product i is y(i) X, selected from 0, X, 2X, 3X, 4X and 5X. Every
multiple is a BCD-4221 word of 35 digits, since 5X < 5 x 10\ :sup:`34`. The
bits of a BCD-4221 digit weigh 4, 2, 2 and 1, and digit k of a bus occupies
bits 4k+3 to 4k. The multiples are formed as follows (same document, part 2,
"Partial Product Generator").

* 2X is X with each digit recoded to BCD-5211 and the word shifted left by
  one bit.
* 4X is 2X doubled in the same way.
* 5X is X shifted left by three bits, which gives BCD-5211 digits, recoded
  digit by digit to BCD-4221.
* 3X is the sum of X and 2X in a decimal carry-propagate adder, spread over
  F3 and F4.

Only 3X carries from digit to digit. The bus carries X and 3X, and each tile
forms 2X, 4X and 5X from X again, which saves 420 pins on each tile edge.

3.3 Biased Rows and the Sign Vector
-----------------------------------

A row with a negative digit is entered as its ten's complement in 35 digits.
The nine's complement of a BCD-4221 word is its bit inversion, because the
four weights add up to 9, and a hot one at the row's lowest digit completes
the ten's complement. Row i therefore enters with the value::

    r(i) = y(i) X + s(i) 10^35        0 <= r(i) < 10^35

where s(i) is 1 for a negative digit and 0 otherwise. Every operand of every
adder in the array is then non-negative. A carry-save sum whose frame holds
its true value loses no carry, and a right shift by whole digits is exact.
That document reduces signed rows by sign extension (part 2, "Improved Sign
Extension"), which suits one tree but not a two-word sum that is shifted
between tiles (finding R3 of the design review, ``doc/design_review.rst``).

The 35 hot ones form one word, with s(i) at digit i, which the head adds
together with its own rows. Where the head has no rows (``PP_PER_TILE`` 5),
this word is the ``sum_w`` input of tile 0.

The biases add up to 10\ :sup:`35` S, where S is the sign vector::

    S = sum over i of s(i) 10^i        i = 0 .. 34

The tail subtracts it (section 3.6). The signs of the head's rows travel on
``side.head_sign``. The signs of the other rows stay in the multiplier bus,
because each tile moves the slots it has used to the top of the bus
(section 4.2). After tile 7 the bus is back in its first order, and bit
4k+3 is the sign of row ``HEAD_ROWS`` + k.

3.4 Frame Widths
----------------

The running sum at every tile edge is the sum of the rows already added,
each below 10\ :sup:`35`, divided by 10\ :sup:`m` after m digits were
retired. It is therefore below 10\ :sup:`35`/9 < 1.12 x 10\ :sup:`34`, which
has 35 digits, and the 36-digit bus has one digit to spare. A tile adds
``PP_PER_TILE`` rows at digit offsets 0 to ``PP_PER_TILE`` - 1 to this sum,
and the head adds its three rows and the hot-one word. The worst values
before the shift are given below.

==================== ====== ===================================== ====== =====
Unit                 Rows   Largest sum before the shift          Digits Frame
==================== ====== ===================================== ====== =====
head                 3      111 x 10\ :sup:`35` + S
                            < 1.12 x 10\ :sup:`37`                38     39
tile, 4 per tile     4      1111 x 10\ :sup:`35` + 1.12 x
                            10\ :sup:`34` < 1.12 x 10\ :sup:`38`  39     40
tile, 5 per tile     5      11111 x 10\ :sup:`35` + 1.12 x
                            10\ :sup:`34` < 1.12 x 10\ :sup:`39`  40     41
==================== ====== ===================================== ====== =====

Each frame is 36 digits plus the number of rows, so that the shift by that
number leaves exactly the 36-digit bus, and it is one digit wider than its
worst case. Review finding R2 showed that a 36-digit frame fails. With
X = Y = 10\ :sup:`34` - 1, tile 7 forms 1000X - 1000, which has 37 digits,
and four rows of plus or minus 5X at offsets 0 to 3 reach
5.56 x 10\ :sup:`37`, which a signed ten's-complement frame holds only with
39 digits. The biased rows remove the sign and raise the worst case to the
values in the table. ``python3 model/array_model.py`` checks that every frame
holds its sum and that every bus value is in range, on extreme and random
operands at both sizes.

3.5 Shift, Retired Digits and Retire Carry
------------------------------------------

In its second stage a tile finishes the reduction to two words. Digits
``PP_PER_TILE`` and up of both words leave east as the running sum. The low
``PP_PER_TILE`` digits of the two words are added in a short decimal adder,
which takes BCD-4221 digits and gives BCD-8421 digits, with
``retire_carry_in`` at its lowest digit. Its digits are shifted into the top
of the retired bus, and its carry leaves east on ``retire_carry_out``. The
carry has the weight of the next tile's lowest retired digit, where it
enters. The head retires its three digits in the same way, with a carry-in of
zero.

The retired digits thus leave the array in plain BCD, and the tail adds only
the 36-digit upper part. This is the iteration of *Performance Analysis of
Double Digit Decimal Multiplier on Various FPGA Logic Families*, section 3,
in which the partial product is shifted by two digits per step and its low
digits are final. Here it is unrolled into eight tiles of ``PP_PER_TILE``
digits, and the carry of the retired digits is passed on instead of being
added into the upper part.

3.6 Product Identity
--------------------

After tile 7 the buses satisfy the identity below, where P is the exact
product X Y of the coefficients, R the value of the retired bus,
D = ``RETIRED_DIGITS``, and c the retire carry::

    P = R + 10^D (sum_s + sum_w + c) - 10^35 S        0 <= P < 10^68

At ``PP_PER_TILE`` 4, D is 35 and R is the low 35 digits of P. The tail forms
the upper part U = ``sum_s`` + ``sum_w`` + c - S, which is digits 35 and up of
P, in its first stage. At ``PP_PER_TILE`` 5, D is 40 and the low five digits
of S fall on digits 35 to 39 of R, so the subtraction crosses from the upper
part into the retired digits. The array model checks the identity for every
operand pair that it runs.

3.7 Product Length and Rounding Window
--------------------------------------

The leading-zero counts of the two coefficients are added in F3 to
``side.lz_sum`` (0 to 68). As in part 3 of *An IEEE 754-2008 Decimal Parallel
and Pipelined FPGA Floating-Point Multiplier* ("Leading Zeros Count / Shift
Left Amount Computation"), they give the shift before the product is known,
but only to within one digit. A nonzero product has 68 - ``lz_sum`` or
67 - ``lz_sum`` digits. For example, X = 10\ :sup:`16` + 1 and
Y = 10\ :sup:`17` + 1 have an exact product of 34 digits where the counts
allow 35 (review finding R1).

The tail therefore forms the rounding window for both lengths, rounds both,
and selects on the actual leading digit of P. For a product of L digits the
window keeps digits L - 34 to L - 1, digit L - 35 is the round digit, and
every lower digit goes into the sticky bit. A product of 34 digits or fewer
is kept whole. The selection also sets the round digit, the sticky bit, the
inexact flag and the exponent.

The lowest kept digit of a normal result is digit 34 or below, so no digit
of the carry-save upper part lies below the window. After a
subnormal shift (section 3.9) the window can start inside the upper part.
The carry that the dropped carry-save digits send into the window is then
computed, not dropped.

3.8 Injection Rounding
----------------------

The tail rounds by adding an injection at the round digit of each window and
adding the upper part in a compound carry-lookahead adder of 36 digits. The
carry into the lowest kept digit is the round-up. The injection depends on
the rounding direction and on the sign of the result, as the table below
shows. Codes 5 to 7 of ``op_rm`` round as code 0 (interface specification,
section 3.2).

========================================= ==========================================
Direction and sign of the result          Injection
========================================= ==========================================
roundTiesToEven, roundTiesToAway          5 at the round digit
roundTowardPositive, positive result      9 at the round digit and every digit below
roundTowardNegative, negative result      9 at the round digit and every digit below
roundTowardPositive, negative result      none
roundTowardNegative, positive result      none
roundTowardZero                           none
========================================= ==========================================

After an exact tie in roundTiesToEven (round digit 5 and a clear sticky bit),
bit 0 of the lowest kept digit is cleared, which returns an odd result to the
even one. The result is inexact when the round digit or the sticky bit is
nonzero. A round-up of 34 nines gives 10\ :sup:`34`, which is delivered as
10\ :sup:`33` with the exponent raised by one.

3.9 Exponent, Subnormal and Clamp Shifts
----------------------------------------

The preferred exponent is q = ``exp_sum`` - 12352, since ``side.exp_sum`` is
the sum of the two biased exponents with a bias of 6176 each. Dropped digits
raise it to e = q + max(0, L - 34). Two cases shift the window further, and
the tail handles both in the window that it forms in T1.

* If e is below -6176, the result is subnormal. The window drops
  -6176 - e more digits and the exponent becomes -6176. A shift beyond the
  length of the product leaves every digit in the sticky bit.
* If e is above 6111 and L is at most 34, the coefficient is shifted left by
  e - 6111 digits and padded with zeros, with the exponent 6111 (clamping).
  This is possible only where e - 6111 is at most 34 - L, so the left shift
  is at most 33 digits. Otherwise the result overflows, as does a round-up
  that raises the exponent from 6111 to 6112.

A zero product takes the preferred exponent limited to the range -6176 to
6111, with no flag. The flags are set as section 4.2 of the interface
specification states.

3.10 Special Operands and the NaN Payload
-----------------------------------------

The feeder classifies each operand in F2 as zero, finite, infinity, quiet NaN
or signaling NaN, and writes ``side.kind``, ``side.invalid`` and
``side.zero``. Where the result is a NaN, the feeder swaps the operands so
that the NaN chosen by the rule of section 4.2 of the interface specification
becomes the multiplicand. Its 33-digit payload then reaches the tail in the
low digits of ``mcand``, and the tail delivers the quiet NaN with
``side.sign`` and that payload. Kind ``CLASS_DEFAULT_NAN`` (zero times
infinity) delivers payload zero. For every special result the array still
computes a product, which the tail ignores. Non-canonical operands are
decoded as section 3.3 of the interface specification states.

4. Tile Interface
=================

4.1 Buses
---------

Every tile-to-tile signal enters on the west edge and leaves on the east
edge at the same offset and on the same layer. The buses are listed below
with their widths from ``rtl/dfm_pkg.sv`` at both sizes. Each name has the
suffix ``_in`` on the input edge and ``_out`` on the output edge.

==================== ====== ====== ====== ===========================================
Bus                  In     Bits 4 Bits 5 Content
==================== ====== ====== ====== ===========================================
``sum_s``, ``sum_w`` west   270    270    running sum, two BCD-4221 words of 34
                                          digits, the top carry digit 2 bits wide
``mcand``            west   140    140    X, 35 digits, BCD-4221
``mcand3``           west   140    140    3X, 35 digits, BCD-4221
``mplier``           west   128    160    recoded digits, one slot {sign, magnitude}
                                          each
``retired``          west   140    160    retired product digits, BCD-8421
``retire_carry``     west   1      1      decimal carry into the lowest digit
                                          retired here
``side``             west   42     42     ``dfm_pkg::side_t``, table below
``pass_east``        west   3      3      top signals for the east end (control
                                          bits, status acknowledge)
``pass_west``        east   9      9      top signals for the west end (credit
                                          return, status report and index)
``reset``            west   1      1      synchronous core reset, at data pace
``arst_n``           west   1      1      raw ``rst_n``, unregistered feed-through
``scan_en``          west   1      1      scan enable, unregistered feed-through
``gate_force``       west   1      1      clock-gate override
``scan_in/out``      west   4      4      four scan chains
total per side edge         880    932
==================== ====== ====== ====== ===========================================

The clock pin ``clk`` is on the south edge, at its middle. The supply pins
are the tile's M6 straps. A tile has no north pins, so every signal that the
top needs at the far end of the row travels through the tiles on
``pass_east`` or ``pass_west``, and no top-level signal wire crosses a tile.

The fields of ``side`` are written by the feeder and passed unchanged by the
head and the tiles, except that a reset clears ``valid``.

=============== ==== ==============================================================
Field           Bits Content
=============== ==== ==============================================================
``valid``       1    the stage holds an operation
``sign``        1    sign of the result, or of the NaN for a NaN result
``exp_sum``     15   sum of the two biased exponents
``rm``          3    ``op_rm`` as given
``tag``         8    ``op_tag``
``kind``        2    ``CLASS_FINITE``, ``CLASS_INFINITY``, ``CLASS_NAN`` or
                     ``CLASS_DEFAULT_NAN``
``invalid``     1    invalid operation (a signaling NaN, or zero times infinity)
``zero``        1    either coefficient is zero
``lz_sum``      7    sum of the leading zeros of both coefficients, 0 to 68
``head_sign``   3    signs of the head's rows, zero where unused
=============== ==== ==============================================================

4.2 Rules Inside a Tile
-----------------------

Every ``*_out`` data bus is driven by a register of the second bank. The
reset is registered in both banks, so that it keeps pace with the data, and
``gate_force`` once. ``pass_east`` and ``pass_west`` are registered once in
each tile. ``scan_en`` and ``arst_n`` are plain feed-throughs. The scan
outputs are driven low in the RTL, and the chains are stitched after
synthesis.

A tile uses multiplier slots 0 to ``PP_PER_TILE`` - 1 and rotates the bus
right by ``PP_PER_TILE`` slots, so that the slots it used reach the top. At
the input of tile 0, slot k holds y(``HEAD_ROWS`` + k). Each tile shifts its
new retired digits in at the top of the retired bus. At the input of tile 0
the head's digits are in the top slots and the others are zero. After tile 7,
digit k of the retired bus is digit k of R in the identity of section 3.6.

5. Floorplan
============

5.1 Cell Area
-------------

The register count of a tile follows from its buses. The second bank holds
the 893 registers that drive the east edge and the two pass buses. The first
bank holds the three carry-save words of the partial reduction (40 digits
each, 480 bits) and the buses that pass through, about 1,060 bits in all. At
21,000 cells, the tile therefore has about 1,950 scan flops and 19,050 other
cells. With SDFHx1 at 0.365 um\ :sup:`2` the flops take 711 um\ :sup:`2`.
The other cells are mostly XOR and majority gates (XOR2xp5 and MAJx2 take
0.131 um\ :sup:`2`) mixed with smaller inverters, buffers and NAND gates.
They are taken at 0.112 um\ :sup:`2` each, just under two NAND2xp5, which
gives 2,134 um\ :sup:`2`. The tile's cell area is thus about 2,840 um\ :sup:`2`,
0.135 um\ :sup:`2` per cell. The top's own 17,000 cells are taken at the same
mean, 2,300 um\ :sup:`2`. Both figures are estimates, and the first
synthesis sets them again.

5.2 Tile Outline
----------------

At 56% utilization the tile needs a core of 2,840 / 0.56 = 5,070
um\ :sup:`2`. With a height of 2.3 times the width, the width is the square
root of 5,070 / 2.3, which is 47.0 um, and the height is 108.0 um. The
height is exactly 400 rows of 0.27 um. The width is 870.4 sites of 0.054 um,
so the placement rows hold 870 sites. The outline of 5,076 um\ :sup:`2` gives
a utilization of 55.9% at the estimated cell area.

5.3 Tile Pins
-------------

Each side edge carries 899 pins (951 at ``PP_PER_TILE`` 5), alternately on
M4 and M6, so about 450 lie on each layer. The edge of 108.0 um gives each
layer a mean pitch of 0.240 um, which is 5 tracks of M4 or 3.75 tracks of
M6. At the minimum spacing of two tracks, the M4 pins need 43.2 um of the
edge and the M6 pins 57.5 um. The remaining 50.5 um of the M6 edge holds the
tile's M6 supply straps and their clearance. At ``PP_PER_TILE`` 5 the M6 pins
need 60.8 um. The height of the tile is thus set by its cell area, not by its
pins, and the pins are spread over the whole edge. Each pin lies on a track
of its layer, and the west and east pins of a bus bit have the same offset.

5.4 Top Regions and Die
-----------------------

The die is an east-west strip, as the sketch below shows. The tile row is in
the middle, with the operand side, the ring node and the five operand-buffer
SRAMs at the west end, and the tail and the three result-buffer SRAMs at the
east end. A plain channel runs along the south of the whole die for the
clock trunk, and a narrow plain margin along the north.

::

                 ring_* pins
      +----------------------------------------------------------------------+
      |                             north margin                             |
      | +---+ +----+ +------+  +----+  +----+         +----+  +------+ +---+ |
      | |   | |ring| |      |  |    |  |    |         |    |  |      | |   | |
      | | A | +----+ |feeder|  | T0 |  | T1 |   ...   | T7 |  | tail | | C | |
      | |   | +----+ | head |  |    |  |    |         |    |  |      | |   | |
      | |   | | B  | |  OB  |  |    |  |    |         |    |  |  RB  | |   | |
      | +---+ +----+ +------+  +----+  +----+         +----+  +------+ +---+ |
      |                      south channel, clock trunk                      |
      +----------------------------------------------------------------------+
      op_* pins (west)                                res_* pins (east), clk (SE)

The top's cells are placed in the two end regions, which span the height of
the tile row, 108.0 um. They are sized for the top's own logic at 54%
utilization, as the table below derives.

================================================== ===================
Item                                               Value
================================================== ===================
top cell area (section 5.1)                        2,300 um\ :sup:`2`
placeable area at 54%                              4,259 um\ :sup:`2`
keep-out of a column of three SRAMs, 12.36 x 108.0 1,335 um\ :sup:`2`
keep-out of the column of two SRAMs, 12.36 x 73.2  905 um\ :sup:`2`
keep-outs of all three columns                     3,575 um\ :sup:`2`
region width, (4,259 + 3,575) / 108.0              72.5 um
================================================== ===================

Each SRAM keep-out is the SRAM (8.36 x 33.6 um) with 2 um clear on every
side, and the SRAMs of a column are stacked 2 um apart. A column of three is
thus 104.8 um tall. The slivers of 1.6 um above and below it are blocked as
well, because rows that short beside a macro get no tap cells, and so is the
4 um gap between the two west columns.

Along the die, the row takes 8 tiles of 47.0 um and 9 channels of about
5 um (seven between the tiles and one at each end of the row), 421 um. With
the regions, the die is 493.5 um wide. It is kept at 495.0 x 116.0 um, which
leaves 1.5 um of width for growth. The positions along the die are given
below, and the channels between them in section 5.6.

=========================== ====================== ==========
Item                        West edge, x (um)      Width (um)
=========================== ====================== ==========
west region                 0                      43.0
tile t, t = 0 to 7          48.000 + 52.032 t      47.0
east region                 464.256                30.7
=========================== ====================== ==========

Tiles are placed on a grid of 0.192 um, the shortest length that is a whole
number of tracks on every layer from M4 to M7. A pin at a given offset then
lies on the same track in every tile and on a track of the top, so each
tile-to-tile net runs straight across its channel. The grid sets the tile
pitch to 52.032 um and the lower edge of the tile row to y = 6.144 um.

At 495.0 um the regions have 4,390 um\ :sup:`2` of placeable area, 2,404 in
the west and 1,986 in the east. The top's estimated logic fills them to 52%,
and 2,370 um\ :sup:`2` of cells would fill them to 54%. The west region has
the larger share because it holds the feeder, the head, the operand side and
the ring node, while the east region holds the tail and the result side. The
split is set again from the first synthesis.

5.5 SRAM Placement
------------------

The SRAM is ``fakeregfile_128x64``, 8.36 x 33.6 um, with all its pins on its
left edge on M4 and obstructions on M1 to M4. An operand-buffer entry of 301
bits (267 data and 34 parity bits) fills five SRAMs of 64 bits, and a
result-buffer entry of 158 bits (140 and 18) fills three. Only orientations
R0 and MY are used. The three columns are given below, with x at the SRAMs'
west edges.

====== ====== ======== ================== =========== =========================
Column Region x (um)   SRAMs              Orientation Pin edge faces
====== ====== ======== ================== =========== =========================
A      west   2.00     three, full height MY          east, toward column B
B      west   14.36    two, south part    MY          east, toward the feeder
C      east   484.64   three, full height R0          west, toward the tail
====== ====== ======== ================== =========== =========================

The feeder lies between column B and tile 0. The ring node sits in the north
part of the west region above column B, next to its pins. The signals of
column A rise to M5 in the gap between the columns and cross column B on M6.
Operand pins cross the operand SRAMs on M5 to M7 to reach the input
registers, and result pins cross column C the same way.

5.6 Channels and Layers
-----------------------

The plain channels are listed below. None is wider than 10 um, and none
holds cells other than the clock trunk's buffers.

=================================== ========= ===============================
Channel                             Width     Content
=================================== ========= ===============================
between tiles                       5.032 um  tile-to-tile nets, straight
                                              across on the pin layer
between the west region and tile 0  5.0 um    nets into tile 0
between tile 7 and the east region  5.032 um  nets out of tile 7
south, along the die                6.144 um  clock trunk and its buffers
north, along the die                1.856 um  none
=================================== ========= ===============================

Tiles route on M1 to M6 and the top on M1 to M7. The top has an M7 signal
blockage over every tile, so its M7 over the tiles carries only the supply
mesh.

6. Clocks
=========

6.1 Clocks and Budgets
----------------------

The design has two clocks and two modes, with full scan and clock gating.
The periods and uncertainties are given below.

============ ======= ======== ================= ================ =======================
Clock        Mode    Period   Setup uncertainty Hold uncertainty Drives
============ ======= ======== ================= ================ =======================
``clk``      func    943 ps   28 ps             8 ps             core domain, both levels
``ring_clk`` func    5.0 ns   150 ps            8 ps             ring domain
``clk``      shift   10 ns    28 ps             8 ps             scan shift
``ring_clk`` shift   10 ns    150 ps            8 ps             scan shift
============ ======= ======== ================= ================ =======================

The port budgets are given below. They count from the mean clock arrival at
the port registers of each interface, so the insertion delay does not enter
them (review finding R14), and the port registers of each interface share
one leaf tree.

=========== ====== ============== ===========================================
Ports       Mode   Budget         Left inside the design
=========== ====== ============== ===========================================
``op_*``    both   input 425 ps   490 ps to the input registers (943 - 425 - 28)
``res_*``   both   output 470 ps  445 ps from the output registers
``ring_*``  both   2.0 ns         2.85 ns (5.0 - 2.0 - 0.15)
``scan_*``  shift  2.0 ns
=========== ====== ============== ===========================================

6.2 Distribution
----------------

The core clock enters at the pin ``clk`` at the southeast corner, where the
core's clock spine ends. A trunk of placed buffers runs west on M6 along the
south channel to the middle of the tile row at x = 253.6 um, a distance of
about 240 um. From there a balanced tree of three levels drives ten taps:
the west region, the clock pins of the eight tiles and the east region. The
first level splits at the middle of the row, the second at x = 149.5 and
357.7 um, and the third at the channel in the middle of each pair of tiles.
Each third-level node drives the two tiles of its pair, and the two outer
nodes also drive the region taps. Neighbouring tiles therefore share the
deepest branch that the tree allows. Tiles 3 and 4 share only the first
level, so their hop has the longest unshared clock path and sets the
neighbour skew.

The trunk and the tree are built by script, and clock tree synthesis builds
only the leaf trees below the taps. The top's leaf trees are given the
tile's internal insertion as extra delay, so that top flops and tile flops
receive the clock together.

The SRAM clock pins hang on the register trees of the two regions, on a
branch that arrives up to 50 ps early. The SRAM inputs then meet the SRAM's
hold of 50 ps without delay cells (review finding R12), and the paths into
the SRAMs give up the same 50 ps of setup, which leaves them
943 - 28 - 50 - 50 = 815 ps. The 64 write-mask inputs of each SRAM are tied
off in the wrapper, so the early branch serves 80 inputs per SRAM, 640 in
all.

The ring clock enters on the north edge above the west region and drives
only the ring domain, which is placed next to its pins.

6.3 Insertion Budget
--------------------

The insertion delay from a clock pin to any flop must not exceed 595 ps. The
budget at SS is given below.

============================================= ========
Segment                                       Estimate
============================================= ========
trunk, up to 250 um on M6, four buffers       150 ps
balanced tree to the taps, three levels       120 ps
tile or region leaf tree                      150 ps
total                                         420 ps
margin to 595 ps                              175 ps
============================================= ========

On M6, 250 um of trunk has 3.0 kOhm and 45 fF. Each of its four segments of about
62 um adds only about 4 ps of wire delay (half its RC product), so the
buffers set the trunk's delay at about 37 ps per stage. The route from the
clock pin to the farthest operand SRAM is about 500 um long (trunk, the
three tree levels to the west tap and the leaf tree to column A).

6.4 Skew Budgets
----------------

Skew between any two flops of the design, in either level, must stay within
100 ps. Between neighbouring tiles the budget is 20 ps at FF.

The neighbour budget follows from the hop budget of review finding R10.
Each tile-to-tile hop runs from a port register of one tile through a few
microns of wire to a port register of the next, with no logic. With 100 ps
of neighbour skew, each of the about 580 bits that pass through a tile needed
about 79 ps of hold padding at FF. The hop's own minimum delay therefore
exceeds its other hold terms (the 8 ps hold uncertainty, OCV and the hold
time of the flop) by about 100 - 79 = 21 ps. A neighbour skew of 20 ps uses
that margin, so the hops need no padding, with 1 ps to spare.

Each tile's port budget takes half of the hop's hold requirement, which is
the sum of the 20 ps skew, the 8 ps hold uncertainty and the OCV of the
clock paths that the two tiles do not share. The driving tile provides its
half as minimum delay from the mean clock arrival at its east port registers
to its east pins. The receiving tile provides its half as minimum delay from
its west pins to its port registers, beyond their hold time. Without the OCV
term each half is 14 ps. The boundary registers are placed a few microns
inside the edge, so that the wire to the pin is short and the same in every
tile.

7. Resets and Clock Domains
===========================

7.1 Resets
----------

What each reset does at the ports, and how the ring node forwards packets
during a ring reset, is specified in sections 6.2 and 7 of the interface
specification. The table below lists how the resets are built.

================ ============================== ===========================================
Reset            Synchronizer                   Distribution
================ ============================== ===========================================
``rst_n``        ``dfm_reset_sync`` on ``clk``  stretched to cover the pipeline, then sent
                 in the west region             east on the ``reset`` chain of the tiles to
                                                the tail and the east end
``rst_n``, raw   none                           ``arst_n`` feed-through of every tile, so
                                                that ``res_valid`` at the east end falls
                                                at once
``ring_rst_n``   ``dfm_reset_sync`` on          ring domain only
                 ``ring_clk`` in the ring node
================ ============================== ===========================================

Each reset is asserted asynchronously and released through its synchronizer.
Every other register resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. The synchronized core reset gates ``op_ready`` and
``res_valid`` as soon as ``rst_n`` falls (review finding R8). Clock gates are
held open while the reset is asserted, so that every register sees it.

The entry-index registers of the parity reports are exempt from the core
reset, as are their copies on ``pass_west`` on the way from the result
buffer. Only the report request is cleared. A core reset during a report
thus leaves the ring domain with the reported index or with no record
(design review, item R16).

7.2 Clock Domains
-----------------

The two domains are asynchronous to each other. The core domain holds every
register of the datapath, both buffers and the core side of the crossings.
The ring domain holds the ring node's packet registers, CTRL, STATUS and the
ring side of the crossings. The crossings are listed below, and each uses
``dfm_sync`` or ``dfm_reset_sync``.

================================= =========== ============================================
Signal                            Direction   Scheme
================================= =========== ============================================
CTRL bits, five                   ring > core two-flop synchronizer each, independent bits
report request, per buffer        core > ring two-flop synchronizer
report acknowledge, per buffer    ring > core two-flop synchronizer
entry index, 7 bits per buffer    core > ring held stable while the request is high, read
                                              only while the synchronized request is high
``rst_n``                         pin > core  reset synchronizer
``ring_rst_n``                    pin > ring  reset synchronizer
================================= =========== ============================================

The report is a four-phase handshake, and a set of a sticky bit wins over a
clear in the same ``ring_clk`` cycle, as section 6.4 of the interface
specification states. The index crossing is qualified by the synchronized
request (review finding R5).

8. Test
=======

8.1 Scan Chains
---------------

Every flop is a scan flop except those of the synchronizers. Flops are
mapped to DFFHQNx1 in synthesis and swapped to SDFHx1 afterwards, so the
chains invert. The chains are given below.

======= ================================================= =====================
Chain   Content                                           Clock
======= ================================================= =====================
0 to 3  feeder and head, the eight tiles, the tail        ``clk``
4 to 6  the other core-domain flops of the top            ``clk``
7       the ring domain                                   ``ring_clk``
======= ================================================= =====================

A tile holds four chains, with their pins at the same offsets on its west
and east edges. With about 1,950 flops per tile, each of chains 0 to 3
passes about 490 flops in each tile, about 3,900 in the row. A scan shift simulation passes a pattern
through every chain at both levels.

8.2 Clock Gating
----------------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper
``dfm_clock_gate``. A gate opens when its stage holds a valid operation,
during reset, or when ``gate_force`` is set, and its test enable is
``scan_en``, so every gate is open in scan shift. ``gate_force`` is the
synchronized GATEOVR bit of CTRL, carried through every tile (review finding
R6). The override changes power only, never results.

9. Power
========

9.1 Grid
--------

Each level has its own grid, as the table below shows.

============ ===== ========== ======================================================
Level        Layer Direction  Use
============ ===== ========== ======================================================
``dfm_tile`` M1    horizontal cell rails
``dfm_tile`` M5    vertical   straps across the tile
``dfm_tile`` M6    horizontal straps, which are the tile's supply pins
``dfm``      M1    horizontal cell rails in the two regions
``dfm``      M5    vertical   straps over each SRAM, landing on its horizontal M4
                              supply pins
``dfm``      M6    horizontal straps over the SRAM columns and the regions
``dfm``      M7    vertical   mesh over the whole die, landing on the tiles' M6 pins
                              and the top's M6 straps
============ ===== ========== ======================================================

The top's M7 lands on M6, because M5 and M7 are both vertical and would not
cross (review finding R11). Strap widths and pitches are set in the grid
scripts of each level.

9.2 IR Drop
-----------

The static drop must not exceed 3% of the supply on each rail. The drops of
the two levels add, so the limit is shared as 1.5% for the tile, from its M6
pins to its cells, and 1.5% for the top, from its pins to the tile pins and
its own cells.

The power of each SRAM is taken from the kit's Liberty view of
``fakeregfile_128x64`` on the sustained workload. The view gives 1.345 pJ for
each edge of each of the two clock pins, about 5.7 mW at 1.06 GHz (review
finding R13). No further macro power is added. The IR analysis must use at
least 3 mW for each SRAM, and the power report states the figure used. This
figure rests on a typical-only SRAM view and is an estimate.

10. Size
========

The planned cell counts and their measurements are given below. The measured
counts are entered from the synthesized netlist of each level, with the
command that produced them.

=========================== ============== ================== =====================
Level                       Planned cells  Measured cells     Run
=========================== ============== ================== =====================
``dfm_tile``                21,000         not yet measured
``dfm``, own logic          17,000         not yet measured
``dfm``, with eight tiles   185,000        not yet measured
=========================== ============== ================== =====================

At each level at most 25% of the cells may be SLVT cells, and hold buffers
must take less than 8% of the cell area.

11. Kit Figures
===============

The figures below are taken from the ASAP7 platform files (technology LEF,
cell LEF and Liberty) and are used in the budgets above.

=============================== ==============================================
Item                            Value
=============================== ==============================================
row height, site width          0.27 um, 0.054 um
track pitch                     M4 0.048, M5 0.048, M6 0.064, M7 0.064 um
preferred direction             M1, M3, M5, M7 vertical, M2, M4, M6 horizontal
wire resistance                 M4 20, M5 19, M6 12, M7 12.5 Ohm/um
wire capacitance                about 0.18 fF/um
SDFHx1, DFFHQNx1, NAND2xp5      0.365, 0.292, 0.058 um\ :sup:`2`
XOR2xp5, MAJx2                  0.131, 0.131 um\ :sup:`2`
SRAM read access, setup, hold   218 ps, 50 ps, 50 ps (typical view only,
                                estimates)
=============================== ==============================================
