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
``PP_PER_TILE`` of ``rtl/dfm_pkg.sv``. It is 5 in this design. The RTL, the
array model and the unit benches also accept 4, and the throughput is one
multiply per cycle at either value. The value 5 was chosen on the first
synthesis with the project flow, because its tile is the nearer to the
planned size (section 5.1). The values that follow from the parameter are
given below.

======================== ================= =================
Quantity                 ``PP_PER_TILE`` 4 ``PP_PER_TILE`` 5
======================== ================= =================
``HEAD_ROWS``            3                 0
``MPLIER_SLOTS``         32                40
``RETIRED_DIGITS``       35                40
======================== ================= =================

At ``PP_PER_TILE`` 5 the 35 rows fill tiles 0 to 6, and tile 7 sees five
zero digits. It adds no row but still shifts the sum and retires five
digits. The head has no rows and is one register bank.

1.3 Departures from the Requirements
------------------------------------

The requirements name injection rounding for the tail. The tail instead
adds first and rounds afterwards. T1 and T2 add the carry-save upper part
of the product into plain BCD, and T4 detects the round-up from the round
digit, the sticky bit, the rounding direction and the sign, then increments
the kept digits (section 3.8). The rounding unit of *An IEEE 754-2008 Decimal
Parallel and Pipelined FPGA Floating-Point Multiplier*, part 3 ("Decimal
Floating-Point Multiplier"), works in the same order, with its round-up
detection after the carry-propagate adder. Function, latency and the stage
count are unchanged. The reason is that the retired digits already arrive
in plain BCD, so once the upper part is added the whole product is plain.
The window is then cut from plain digits and includes the carry of the
shifted-out digits by construction. Injection would have needed a compound
36-digit add of the carry-save upper part for both product lengths, and that
carry computed on the side (review finding R17).

1.4 Result Buffer
-----------------

The result buffer writes each result into its three SRAMs at edge 27 and
reads the entries in order. A result that has been read passes through three
slots on its way to the port, listed below from the port backward. They are
the three stages of the result port in section 3.1 of the interface
specification.

==== ================================== ================ ============================
Slot Register                           Clock gate       Loaded from
==== ================================== ================ ============================
1    port register (``res_*``)          ``u_head_gate``  skid register, else slot 3
2    skid register (``skid_word``)      ``u_skid_gate``  slot 3
3    read data: SRAM outputs, then      ``u_spill_gate`` SRAM outputs, at the end of
     spill register (``spill_word``)                     the read-data cycle
==== ================================== ================ ============================

A read is issued whenever an entry is filled, unless slot 3 and the skid
register both hold a result, so the read enable does not depend on
``res_ready``. The SRAM outputs are used only in the cycle after a read edge,
which ``credit_return`` marks. The spill register copies them at the edge
that ends that cycle, and a result that cannot move on at that edge is
taken from the spill register at a later edge. A result waiting there moves
on at the edge of the next read, before the spill register loads again. The
spill register holds the 140 data bits of an entry, loads on
``credit_return`` alone and has no reset. Its load term is a register
output, so it adds no path from ``res_ready``, and its stale contents are
never used after a core reset, because slot 3 is then empty. The parity
check reads the SRAM outputs in the read-data cycle.

In release 1.0 slot 3 is the SRAM outputs alone. A result may wait there for
several cycles with ``ren_in`` low, which needs an SRAM that holds its read
data (section 10 of ``doc/integration.rst``).

1.5 Releases
------------

This document describes release 1.1. It is made by ECO 1 on the routed top
of release 1.0 (commit e688d39), which adds the spill register of section
1.4 with its clock gate and slot-3 selects, and a held error to each of the
two parity reports (section 7.2). ``flow/dfm_eco1/eco.tcl`` makes
the change on release 1.0's final database through the targets of
``flow/eco1.mk``. The tile is not rebuilt, and the ECO must keep every cell
of release 1.0 in place, with the outline, pins and pin order.

The RTL of release 1.0 stays in ``rtl/``. The change is the patch
``eco/dfm_eco1.patch``, which make applies to a copy of the RTL and benches
in ``build/eco1``, and release 1.1's netlist for the equivalence check is
synthesized from that copy.

Release 1.0 differs in two points. Slot 3 of its result buffer is the SRAM
outputs alone (section 1.4). Its parity reports keep no held error, so an
error that arrives while a report of its buffer is in progress is discarded.
The handshake of a report takes about three ``ring_clk`` cycles after its
record to return to idle. An error that arrives in that time is lost, and the
sticky bit stays clear if a W1C cleared it after the record. Latency,
throughput, result order, the 259 pairs of interface section 3.1, the parity
check of each read and reset behaviour are the same in both releases.

2. Pipeline
===========

Edge 0 is the rising edge of ``clk`` at which the operand-buffer SRAM samples
the read address. Every stage below is a bank of registers loaded at the
edge given. The result-buffer write follows the read by 27 edges
(``PIPE_EDGES``), the most that the latency requirement allows, and each tile
takes exactly two. Stages may be merged where placed timing allows, but the
count of 27 stays, because the core's completion logic schedules on it. The
design as built keeps the 27 stages of the plan. The latencies seen at the
ports follow from this count and are given in section 5 of the interface
specification.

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
H1           5         head           row-sign word entered, lowest ``HEAD_ROWS`` rows
                                      added and their digits retired
tile t, 1    6 + 2t    tile t         2X, 4X and 5X built, rows selected, reduction
                                      started
tile t, 2    7 + 2t    tile t         reduction finished, sum shifted, digits retired
T1           22        tail           upper part corrected for the row signs, NaN
                                      payload placed
T2           23        tail           33-digit add, exponents and window shift for
                                      both product lengths
T3           24        tail           36-digit window, sticky bit, leading digit
T4           25        tail           length chosen, round-up, exponent and flags
T5           26        tail           special results substituted, DPD encode,
                                      ``tail_*`` outputs
write        27        result buffer  byte parity formed, SRAM samples the write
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
ripples. The top digit y(34) is the transfer t(34), 0 or 1, and is never
negative. The multiplier bus carries each digit in a slot of four bits, a
sign and a 3-bit magnitude, and a digit of magnitude 0 has sign 0. For
example, Y = 10\ :sup:`34` - 1 recodes to y(0) = -1 and y(34) = +1, with
zeros between.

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

3.3 Biased Rows and the Row Signs
---------------------------------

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

All 35 hot ones enter in the head as one word of row signs, with s(i) at
digit i, and none in a free slot of a later row. At ``PP_PER_TILE`` 4 the
head adds the word to its three rows. At 5 the word is the head's carry-word
output, which it fits because s(34) is always 0.

The biases add up to 10\ :sup:`35` S, where S is the sign vector::

    S = sum over i of s(i) 10^i        i = 0 .. 34

The tail subtracts it (section 3.6). The signs of the head's rows travel on
``side.head_sign``. The signs of the other rows stay in the multiplier bus,
because each tile moves the slots it has used to the top of the bus
(section 4.2). After tile 7 the bus is back in its first order, and bit
4k+3 is the sign of row ``HEAD_ROWS`` + k.

3.4 Frame and Bus Widths
------------------------

The running sum at every tile edge is the sum of the rows already added,
each below 10\ :sup:`35`, divided by 10\ :sup:`m` after m digits were
retired. It is therefore below 10\ :sup:`35`/9 < 1.12 x 10\ :sup:`34`. A
tile adds ``PP_PER_TILE`` rows at digit offsets 0 to ``PP_PER_TILE`` - 1 to
this sum, and the head at ``PP_PER_TILE`` 4 adds its three rows and the
row-sign word. The worst values before the shift are given below.

==================== ====== ===================================== ====== =====
Unit                 Rows   Largest sum before the shift          Digits Frame
==================== ====== ===================================== ====== =====
head, 4 per tile     3      111 x 10\ :sup:`35` + S
                            < 1.12 x 10\ :sup:`37`                38     39
tile, 4 per tile     4      1111 x 10\ :sup:`35` + 1.12 x
                            10\ :sup:`34` < 1.12 x 10\ :sup:`38`  39     40
tile, 5 per tile     5      11111 x 10\ :sup:`35` + 1.12 x
                            10\ :sup:`34` < 1.12 x 10\ :sup:`39`  40     41
==================== ====== ===================================== ====== =====

Each frame is 36 digits plus the number of rows, so that 36 digits remain
after the shift, and it is one digit wider than its worst case. A frame of
36 digits fails (review finding R2), and the biased rows raise the worst
case to the values in the table.

The running-sum bus keeps only the bits of the 36 digits that can be set. The
sum word ``sum_s`` has 34 digits. The carry word ``sum_w`` has 33 digits and
a top digit of at most 3, which keeps its two low bits. ``python3
model/array_model.py`` proves these widths for every input. It carries the
set of codes that each digit can hold through the same adders as the RTL,
and fails where an output digit can leave the bus, or where a bus bit can
never change. It also checks that every frame holds its sum and that every
bus value is in range, on extreme and random operands at both sizes.

3.5 Shift, Retired Digits and Retire Carry
------------------------------------------

In its second stage a tile finishes the reduction to two words. At
``PP_PER_TILE`` 5 the fifth row is registered after its selection and joins
the reduction in this stage, which balances the two stages. Digits
``PP_PER_TILE`` and up of both words leave east as the running sum. The low
``PP_PER_TILE`` digits of the two words are added in a short decimal adder,
which takes BCD-4221 digits and gives BCD-8421 digits, with
``retire_carry_in`` at its lowest digit. Its digits are shifted into the top
of the retired bus, and its carry leaves east on ``retire_carry_out``. The
carry has the weight of the next tile's lowest retired digit, where it
enters. At ``PP_PER_TILE`` 4 the head retires its three digits in the same
way, with a carry-in of zero. At 5 the head retires none, and the carry into
tile 0 is zero.

The retired digits thus leave the array in plain BCD, and the tail adds only
the upper part. This unrolls the iteration of *Performance Analysis of Double
Digit Decimal Multiplier on Various FPGA Logic Families*, section 3, whose
low digits are final after each shift, and passes the carry of the retired
digits on instead of adding it into the upper part.

3.6 Product Identity
--------------------

After tile 7 the buses satisfy the identity below, where P is the exact
product X Y of the coefficients, R the value of the retired bus,
D = ``RETIRED_DIGITS``, and c the retire carry::

    P = R + 10^D (sum_s + sum_w + c) - 10^35 S        0 <= P < 10^68

The low 35 digits of P are the low 35 digits of R. The upper part U, digits
35 and up of P, is below 10\ :sup:`33` because P < 10\ :sup:`68`, so the
tail forms it modulo 10\ :sup:`33`. It adds digits 35 to D - 1 of R, the two
carry-save words and c shifted up by D - 35 digits, and the ten's complement
of S. At ``PP_PER_TILE`` 5 the low five digits of S fall on retired digits
35 to 39. The array model checks the identity for every operand pair that
it runs.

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

The tail therefore prepares the rounding for both lengths and selects on
the actual leading digit of P. For a product of L digits the coefficient
keeps digits L - 34 to L - 1, digit L - 35 is the round digit, and every
lower digit goes into the sticky bit. A product of 34 digits or fewer is
kept whole. The selection also sets the round digit, the sticky bit, the
inexact flag and the exponent.

3.8 Add, Then Round
-------------------

The tail adds first and rounds after. T1 reduces each of the 33 digit
positions of U to a BCD digit and a carry of 0 to 2 into the next position,
which gives a digit word and a carry word. T2 adds the two words in a
33-digit decimal Kogge-Stone adder, which with the low 35 digits gives the
68-digit product in plain BCD. In parallel, its exponent unit computes the
window shift and the exponent, overflow and tininess of both lengths. T3
takes a 36-digit window from the product by a shift decoded in two levels
(steps of eight digits, then of one digit, each one AND-OR level), collects
the nonzero digits below it into the sticky bit, and reads the digit at
position 67 - ``lz_sum``, which is nonzero for the longer length. T4 chooses
the length on that digit, rounds up, and selects the exponent and flags. T5
substitutes infinity, NaN or the largest finite number where the result
calls for it, and encodes the result in DPD.

The window's lowest digit is the round digit of the shorter length. The
longer length drops one more digit into the sticky bit. The round-up depends
on the rounding direction and on the sign of the result, as the table below
shows. Codes 5 to 7 of ``op_rm`` round as code 0 (interface specification,
section 3.2).

========================================= ==========================================
Direction                                 The coefficient is incremented when
========================================= ==========================================
roundTiesToEven                           the round digit is above 5, or is 5 with
                                          the sticky bit set or an odd lowest
                                          kept digit
roundTiesToAway                           the round digit is 5 or more
roundTowardPositive                       the result is positive and the round
                                          digit or the sticky bit is nonzero
roundTowardNegative                       the result is negative and the round
                                          digit or the sticky bit is nonzero
roundTowardZero                           never
========================================= ==========================================

The result is inexact when the round digit or the sticky bit is nonzero. The
prefix tree finds, for each kept digit, whether every digit below it is 9.
The trailing nines become zeros, and the digit above them is incremented. A
round-up of 34 nines gives 10\ :sup:`34`, which is delivered as
10\ :sup:`33` with the exponent raised by one. It happens only for the
shorter length. A product of coefficients of lx and ly digits is below
10\ :sup:`lx+ly` - 10\ :sup:`ly`, so at the longer length its top 34 digits
are never all nines.

Rounding after the add departs from the injection rounding that the
requirements name, for the reason given in section 1.3.

3.9 Exponent, Subnormal and Clamp Shifts
----------------------------------------

The preferred exponent is q = ``exp_sum`` - 12352, since ``side.exp_sum`` is
the sum of the two biased exponents with a bias of 6176 each. Dropped digits
raise it to e = q + max(0, L - 34). Two cases shift the window further, and
the exponent unit folds both into the window shift in T2.

* If e is below -6176, the result is subnormal. The window drops
  -6176 - e more digits and the exponent becomes -6176. A shift beyond the
  length of the product leaves every digit in the sticky bit.
* If e is above 6111 and L is at most 34, the coefficient is shifted left by
  e - 6111 digits and padded with zeros, with the exponent 6111 (clamping).
  This is possible only where e - 6111 is at most 34 - L, so the left shift
  is at most 33 digits. Otherwise the result overflows, as does a round-up
  that raises the exponent from 6111 to 6112.

The window shifter sees the product above 35 zero digits, so a small shift
count moves the product left for a clamped result and a large one moves it
right. A zero product takes the preferred exponent limited to the range
-6176 to 6111, with no flag. The flags are set as section 4.2 of the
interface specification states.

3.10 Special Operands and the NaN Payload
-----------------------------------------

The feeder classifies each operand in F2 as zero, finite, infinity, quiet NaN
or signaling NaN, and writes ``side.kind``, ``side.invalid`` and
``side.zero``. Where the result is a NaN, the feeder swaps the operands so
that the NaN chosen by the rule of section 4.2 of the interface specification
becomes the multiplicand. Its 33-digit payload then reaches the tail in the
low digits of ``mcand``, T1 puts it in place of the low product digits, and
T5 delivers the quiet NaN with ``side.sign`` and that payload. Kind
``CLASS_DEFAULT_NAN`` (zero times infinity) delivers payload zero. For every
special result the array still computes a product, which the tail ignores.
Non-canonical operands are decoded as section 3.3 of the interface
specification states.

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
``sum_s``            west   136    136    running sum, sum word, 34 BCD-4221 digits
``sum_w``            west   134    134    running sum, carry word, 33 BCD-4221
                                          digits and a top digit of two bits
``mcand``            west   140    140    X, 35 digits, BCD-4221
``mcand3``           west   140    140    3X, 35 digits, BCD-4221
``mplier``           west   128    160    recoded digits, one slot {sign, magnitude}
                                          each
``retired``          west   140    160    retired product digits, BCD-8421
``retire_carry``     west   1      1      decimal carry into the lowest digit
                                          retired here
``side``             west   42     42     ``dfm_pkg::side_t``, table below
``pass_east``        west   2      2      RBCHK and RBINJ for the result buffer
``pass_west``        east   9      9      credit return, result-buffer parity
                                          error and its 7-bit entry index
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
Both parity-report handshakes start at the west end, next to the ring node,
so a result-buffer error travels west on ``pass_west``, and no status
acknowledge travels east.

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
outputs are driven low in the RTL, and the chains are stitched in the
layout flow.

A tile uses multiplier slots 0 to ``PP_PER_TILE`` - 1 and rotates the bus
right by ``PP_PER_TILE`` slots, so that the slots it used reach the top. At
the input of tile 0, slot k holds y(``HEAD_ROWS`` + k), and slots beyond
y(34) are zero. Each tile shifts its new retired digits in at the top of the
retired bus. At the input of tile 0 the head's digits, if any, are in the
top slots and the others are zero. After tile 7, digit k of the retired bus
is digit k of R in the identity of section 3.6.

5. Floorplan
============

5.1 Size
--------

The plan gave first estimates of the cell counts. The first synthesis with
the project flow (``flow/synth/synth.tcl``, ASAP7 cells at the SS corner)
measured the counts below at both sizes. The top's own logic is synthesized
with the tile and the SRAMs as black boxes. This specification takes the
measured figures at ``PP_PER_TILE`` 5 in place of the planned ones. No logic
was added or removed to reach either.

=============================== ======= ================= ================= ===================
Quantity                        Planned ``PP_PER_TILE`` 4 ``PP_PER_TILE`` 5 Run
=============================== ======= ================= ================= ===================
``dfm_tile`` cells              21,000  11,541            13,781            ``make tile-synth``
``dfm_tile`` flops                      1,887             2,122             ``make tile-synth``
``dfm_tile`` area, um\ :sup:`2`         1,600             1,887             ``make tile-synth``
``dfm`` own cells               17,000  25,104            19,683            ``make top-synth``
``dfm`` own flops                                         4,013             ``make top-synth``
``dfm`` own clock gates                                   13                ``make top-synth``
``dfm`` own area, um\ :sup:`2`                            2,689             ``make top-synth``
``dfm`` with eight tiles        185,000 117,432           129,931           sum of the above
=============================== ======= ================= ================= ===================

These counts are those of release 1.0. Release 1.1 adds 156 flops and one
clock gate to the top (section 1.5). The flops are the 140 of the spill
register and, in each of the two parity reports, a held flag with a reset
and 7 held-index bits without one.

The tile at ``PP_PER_TILE`` 5 is the nearer to the planned count. At
4 the head adds its three rows, which puts the top's own logic 5,421 cells
above its count at 5. At each level at most 25% of the cells may be SLVT
cells, and hold buffers must take less than 8% of the cell area.

The rest of this section gives the floorplan as built by the floorplan and
placement steps of ``make tile-place`` and ``make top-place``, and checked by
``flow/check_floorplan.tcl``. It replaces the first estimates of the plan,
a tile of 47.0 x 108.0 um and a die of 495 x 116 um.

5.2 Tile Outline
----------------

The outline follows from the tile's cell area at floorplan, where every flop
is already a scan flop. That is the synthesized area of section 5.1 and
0.073 um\ :sup:`2` more for each flop swapped from DFFHQNx1 to SDFHx1,
2,041.5 um\ :sup:`2` in all. At 56% utilization the core needs 3,645.5
um\ :sup:`2`. With a height of 2.3 times the width, the width is the square
root of 3,645.5 / 2.3, 39.81 um, rounded up to 738 sites of 0.054 um, which
is 39.852 um. The height, 2.3 times that, is rounded up to 340 rows of
0.27 um (an even number), 91.80 um. The core is thus 39.852 x 91.80 um, a
ratio of 2.304. Margins of 0.54 um at the sides and 0.27 um at the top and
bottom make the tile 40.932 x 92.34 um. The cells fill 55.8% of the core at
floorplan and 60.3% once placed, with tap cells and repair buffers.

5.3 Tile Pins
-------------

The pins of each side edge (section 4.1) alternate between M4 and M6, 466 on
each layer, on tracks from 1.0 um above the south end to 1.0 um below the
north end. The M4 pins pass under the M6 supply straps and have 1,882
tracks, 4.0 per pin. The M6 pins keep 0.1 um clear of the 17 pairs of M6
straps, which leaves 1,180 tracks, 2.5 per pin. At the minimum of two
tracks per pin the M6 pins would fit an edge of about 73 um, so the height
of the tile is set by its cell area, not by its pins. Each pin lies on a
track of its layer, and the west and east pins of a bus bit have the same
offset.

The pins follow the data flow. The digits of ``sum_s``, ``sum_w``,
``mcand`` and ``mcand3`` run from south to north, the four buses of a digit
side by side. The multiplier slots and control signals, which fan out to
every digit, are in the middle of the edge, and the retired digits, which
come from the lowest digits, are at the south end.

5.4 Top Regions and Die
-----------------------

The die is an east-west strip, as the sketch below shows. The tile row is in
the middle, with the operand side, the ring node and the five operand-buffer
SRAMs at the west end, and the tail and the three result-buffer SRAMs at the
east end. A plain channel runs along the south of the tile row for the
clock trunk, and a narrow plain margin along the north.

::

                 ring_* pins
      +----------------------+--------------------------------+--------------+
      | +---+ +----+         |          north margin          |       +---+  |
      | |   | |ring|  feeder | +----+ +----+         +----+   |  tail |   |  |
      | | A | +----+  head   | | T0 | | T1 |   ...   | T7 |   |  RB   | C |  |
      | |   | +----+  OB     | |    | |    |         |    |   |       |   |  |
      | |   | | B  |         | +----+ +----+         +----+   |       |   |  |
      | +---+ +----+         |   south channel, clock trunk   |       +---+  |
      +----------------------+--------------------------------+--------------+
      op_* pins (west)                          res_* pins (east), clk (SE)

The height of the die is set by the taller of the tile row and the SRAM
columns, as the table below derives. A column holds three SRAMs at a pitch
of 34.176 um, which is their height of 33.6 um and a gap of 0.54 um,
rounded up to the M4 track pitch.

====================================================================== =========
Item                                                                   Height
====================================================================== =========
tile row with the minimum south channel (6 um) and north margin (2 um) 100.34 um
column of three SRAMs, 2 x 34.176 + 33.6                               101.95 um
column with an edge margin of 1.08 um at each end                      104.11 um
die, rounded up to a pair of rows                                      104.22 um
====================================================================== =========

The SRAM column is the taller, so it sets the height, and the tile row has
11.88 um to spare. The row is placed at the highest multiple of 0.192 um
that keeps the south channel within 10 um and the north margin at 2 um or
more, y = 9.792 um. The south channel is thus 9.79 um and the north margin
2.09 um.

The top's cells are placed in the two end regions, which span the height of
the die. The width of a region is the area of its own cells at 54%
utilization, plus a keep-out for each of its SRAMs, divided by the core
height of 103.68 um. A keep-out is the SRAM with 1 um clear on every side,
10.36 x 35.6 um or 368.8 um\ :sup:`2`. The cell areas are those at
floorplan, with scan flops, as the table below shows.

================================== ======================= =======================
Item                               West region             East region
================================== ======================= =======================
cells                              1,599.2 um\ :sup:`2`    1,380.6 um\ :sup:`2`
placeable area at 54%              2,961.5 um\ :sup:`2`    2,556.7 um\ :sup:`2`
SRAM keep-outs                     5 x 368.8 um\ :sup:`2`  3 x 368.8 um\ :sup:`2`
width over 103.68 um               46.35 um                35.33 um
width as built                     46.36 um                35.35 um
utilization at floorplan           55.0%                   55.2%
================================== ======================= =======================

The widths as built are rounded to the track grid of the tile row and to
whole sites. The sizing does not take off the core margin of 0.54 um at the
die edge, so the regions measure about one point above 54%, which
``flow/check_floorplan.tcl`` accepts within 2 points. The west region holds
the feeder, the head, the operand side and the ring node, and the east
region the tail and the result side.

Along the die, the row takes eight tiles at a pitch of 45.936 um, with
channels of 5.004 um between the tiles and of 5.0 um at each end of the row.
With the regions the die is 454.194 x 104.22 um. The positions along the die
are given below.

=========================== ====================== ==========
Item                        West edge, x (um)      Width (um)
=========================== ====================== ==========
west region                 0                      46.36
tile t, t = 0 to 7          51.360 + 45.936 t      40.932
east region                 418.844                35.35
=========================== ====================== ==========

Tile x positions are multiples of 0.048 um, and the row's y position is a
multiple of 0.192 um, which is a whole number of tracks of M4 (0.048 um) and
of M6 (0.064 um). A pin at a given offset then lies on the same track in
every tile and on a track of the top, so each tile-to-tile net runs straight
across its channel. These nets are marked so that the repair steps leave
them alone.

5.5 SRAM Placement
------------------

The SRAM is ``fakeregfile_128x64``, 8.36 x 33.6 um, with all its pins on its
left edge on M4 and obstructions on M1 to M4. An operand-buffer entry of 301
bits (267 data and 34 parity bits) fills five SRAMs of 64 bits, and a
result-buffer entry of 158 bits (140 and 18) fills three. Only orientations
R0 and MY are used. The three columns are given below, with x at the SRAMs'
west edges. Each column starts at y = 1.104 um.

====== ====== ========= ================== =========== =========================
Column Region x (um)    SRAMs              Orientation Pin edge faces
====== ====== ========= ================== =========== =========================
A      west   1.08      three, full height MY          east, toward column B
B      west   15.44     two, south part    MY          east, toward the feeder
C      east   444.754   three, full height R0          west, toward the tail
====== ====== ========= ================== =========== =========================

The two west columns are 6.0 um apart, which leaves a channel for the pins
of column A. The feeder lies between column B and tile 0. Rows are cut
1.0 um around every SRAM, and the placer is blocked there as well. The ring
node sits in the north part of the west region above column B, and the ring
pins lie on M5 along the north edge between column B and the end of the west
region. The operand and result pins lie on M6 on the west and east edges,
clear of the M6 straps, and cross the SRAM columns on M6 to their registers.
The clock pin is on M5 on the south edge, 2.0 um from the southeast corner.

5.6 Channels and Layers
-----------------------

The plain channels are listed below. None is wider than 10 um. The rows stop
at the channel beside tile 0 and start again past tile 7, so the tile row and
its channels hold no cells of the regions.

=================================== ========= ===============================
Channel                             Width     Content
=================================== ========= ===============================
between tiles                       5.004 um  tile-to-tile nets, straight
                                              across on the pin layer
between the west region and tile 0  5.0 um    nets into tile 0
between tile 7 and the east region  5.0 um    nets out of tile 7
south of the tile row               9.79 um   clock trunk
north of the tile row               2.09 um   none
=================================== ========= ===============================

The detailed router cuts its work areas along the global-routing grid and
reroutes a net that runs along such an edge. A hop whose track fell on a
grid row left its track in this way (14 of 6,524 hops in the make signoff
run at 6f99ce4), so the top's router rows start half a row below the die,
where no M4 or M6 track lies on a row edge.

Tiles route signals on M2 to M6 and the top on M2 to M7, and M1 carries the
cell rails. The top has an M7 signal blockage over every tile, so its M7
over the tiles carries only the supply mesh.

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

The port budgets of the top are given below. They count from the mean clock
arrival at the port registers of each interface, so the insertion delay does
not enter them (review finding R14), and the port registers of each
interface share one leaf tree.

=========== ====== ================ ===========================================
Ports       Mode   Budget           Left inside the design
=========== ====== ================ ===========================================
``op_*``    both   425 ps           490 ps to the input registers (943 - 425 - 28)
``res_*``   both   470 ps           445 ps from the output registers
``ring_*``  both   2.0 ns           2.85 ns (5.0 - 2.0 - 0.15)
``scan_*``  func   as ``op_*`` and  the chains carry no data
                   ``res_*``
``scan_*``  shift  2.0 ns
=========== ====== ================ ===========================================

6.2 Distribution
----------------

The core clock enters at the pin ``clk`` at the southeast corner, where the
core's clock spine ends. A trunk of placed buffers runs west on M6 along the
south channel to the middle of the tile row at x = 232.6 um, a distance of
about 220 um. From there a balanced tree of three levels drives ten taps:
the west region, the clock pins of the eight tiles and the east region. The
first level splits at the middle of the row, the second at x = 140.7 and
324.5 um, and the third at the channel in the middle of each pair of tiles.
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
branch that arrives 5 to 50 ps early. Each SRAM has a clock buffer of its
own beside its pins, since each clock pin takes 25 fF, and each column of
SRAMs a feed buffer on a net of its region's tree ahead of every clock
gate, so that an SRAM is clocked whenever the core clock runs and loads no
register net. The SRAM inputs then meet the SRAM's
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

On M6, 250 um of trunk has 3.0 kOhm and 45 fF, so each of its four segments
adds only about 4 ps of wire delay and the buffers set its delay. The route
to the farthest operand SRAM is about 450 um along the die and up to 100 um
north in the west region's leaf tree.

6.4 Skew Budgets
----------------

Skew between any two flops of the design, in either level, must stay within
100 ps. Between neighbouring tiles the budget is 20 ps at FF.

The neighbour budget follows from review finding R10. A hop runs from a
port register of one tile to a port register of the next, with no logic.
With 100 ps of neighbour skew each of the about 580 bits that pass through a
tile needed about 79 ps of hold padding at FF, so the hop's own minimum
delay exceeds its other hold terms by about 21 ps. A neighbour skew of 20 ps
uses that margin without padding. The boundary registers are placed a few
microns inside the edge, so that the wire to the pin is the same in every
tile.

6.5 Tile Port Budgets
---------------------

The tile's port budgets split each hop between the driving and the receiving
tile, and are set in ``flow/sdc/dfm_tile_common.sdc``. They count from the
mean clock arrival at the tile's port registers. The setup budget of a hop
at SS is given below.

==================================================================== ======
Term                                                                 Budget
==================================================================== ======
driving tile, clock to output pin (see below)                        140 ps
channel of 5 um                                                      10 ps
neighbour skew (20 ps at FF, scaled by 1.5 to SS)                    30 ps
OCV on the unshared clock paths (5% each way on about 180 ps a side) 20 ps
receiving tile, input pin to register                                715 ps
hop, the clock period less the setup uncertainty                     915 ps
==================================================================== ======

The driving tile's 140 ps hold the SDFHx1 clock-to-QN delay (68 ps), the
inverter behind the QN-only flop (13 ps) and the port buffer at 5 fF
(17 ps), with 5% OCV, and up to 35 ps by which the tile's edge registers
are clocked after its mean arrival. No repair buffer fits between the
inverter and the port buffer, so the clock-tree stage removes any that
placement left on an output within its setup margin. The neighbour skew
term scales the 20 ps at FF by 1.5, the ratio of the top tree's insertion
delay at SS to that at FF (533 ps and 354 ps after ``make top-cts``).

Every hop input of the tile takes the terms ahead of the receiving tile as
its maximum input delay, 200 ps, and every hop output the terms after the
driving tile as its maximum output delay, 775 ps.

At FF a hop needs 38 ps of minimum delay beyond the flop's hold time: the
20 ps neighbour skew, 10 ps of OCV on the unshared clock paths (5% each way,
about 90 ps a side) and the 8 ps hold uncertainty. Each tile provides half,
19 ps. A tile already applies the 8 ps uncertainty at its own ports, so both
its input and its output minimum delays are 8 - 19 = -11 ps.

Two feed-throughs have budgets of their own. ``arst_n`` carries the raw
``rst_n`` to the synchronizer at the east end. The top bounds ``rst_n`` at
one core period, and each tile's path from ``arst_n_in`` to ``arst_n_out``
is bounded at 60 ps, which leaves 463 ps to the top's wiring. ``scan_en`` is
timed in scan shift. It enters the top 2.0 ns after the clock, and the top's
tree to tile 0 may take 580 ps and tiles 0 to 6 60 ps each, so a tile takes
``scan_en_in`` at 3.0 ns at the latest. The output delay of ``scan_en_out``
is what remains of the 10 ns period after that arrival, the 60 ps
feed-through and the setup uncertainty, 6,912 ps. The
minimum delays are -11 ps at the input and 19 ps at the output, since a
feed-through may leave as early as its input arrives.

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
``rst_n``, raw   ``dfm_reset_sync`` on ``clk``  ``arst_n`` feed-through of every tile, so
                 at the east end                that ``res_valid`` at the east end falls
                                                at once
``ring_rst_n``   ``dfm_reset_sync`` on          ring domain only
                 ``ring_clk`` in the ring node
================ ============================== ===========================================

Each reset is asserted asynchronously and released through its synchronizer.
Every other register resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. The synchronized core reset gates ``op_ready`` and
``res_valid`` as soon as ``rst_n`` falls (review finding R8). Clock gates are
held open while the reset is asserted, so that every register sees it.

Each parity report has two entry-index registers, the reported index and
the held index (section 7.2), and a two-flop synchronizer of the ring's
acknowledge. These, four index registers and four synchronizer flops in
all, are the only registers of the report path on ``clk`` that are exempt
from the core reset. The core reset clears the report request and the held
flag. The copies of the result-buffer index on ``pass_west`` are cleared
with the error bit that qualifies them. A core reset during a report thus
leaves the ring domain with the reported index or with no record (review
finding R16). After a core reset drops a request, no
parity error can arrive for 37 cycles of ``clk``, so the reported index
holds until the ring domain's copy of that request has fallen, at any ratio
of the clock periods that section 2 of the interface specification allows.

7.2 Clock Domains
-----------------

The two domains are asynchronous to each other. The core domain holds every
register of the datapath, both buffers and the core side of the crossings.
The ring domain holds the ring node's packet registers, CTRL, STATUS and the
ring side of the crossings. The crossings are listed below, and each uses
``dfm_sync`` or ``dfm_reset_sync``. The CTRL and report crossings are at
the west end, next to the ring node.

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
request (review finding R5). RBCHK and RBINJ travel east on ``pass_east``
after their synchronizers, and section 6.3 of the interface specification
bounds the time that a change of CTRL takes to act.

The core side of each report is ``dfm_error_report``. It keeps an error that
arrives during a report of its buffer in a held flag and a held index, by
the rules of section 6.4 of the interface specification, and loads the held
index into the reported index when that error's report starts. The reported
index changes only when a report starts, and a report starts only while the
handshake is idle.

8. Test
=======

8.1 Scan Chains
---------------

Every flop is a scan flop except those of the synchronizers. Flops are
mapped to DFFHQNx1 in synthesis and swapped to SDFHx1 at floorplan, so the
chains invert. The chains are given below.

======= ================================================= =====================
Chain   Content                                           Clock
======= ================================================= =====================
0 to 3  feeder and head, the eight tiles, the tail        ``clk``
4 to 6  the other core-domain flops of the top            ``clk``
7       the ring domain                                   ``ring_clk``
======= ================================================= =====================

A tile holds four chains, with their pins at the same offsets on its west
and east edges. Each of chains 0 to 3 passes 530 or 531 flops in each tile
(``make tile-scan``), about 4,240 in the row. A scan shift simulation passes
a pattern through every chain at both levels.

In release 1.1 the ECO stitches the 140 flops of the spill register into
chains 4 to 6. They are cut into three bands from south to north, 46, 47
and 47 flops, and each band enters its chain where it adds the shortest
detour. The ECO also stitches the 16 flops of the two reports' held errors
into the chains of the core domain.

8.2 Clock Gating
----------------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper
``dfm_clock_gate``, opened as section 9 of the interface specification
states, with ``scan_en`` as their test enable. ``gate_force`` is the
synchronized GATEOVR bit of CTRL, carried through every tile (review finding
R6).

8.3 Gate Enables
----------------

A gated bank loads only at a rising edge of ``clk`` at which its gate is
open. The gate is open at an edge at which any of four terms is high, and
closed at every other edge:

* valid, when the operation that the bank would load is valid,
* override, the unit's copy of ``gate_force``,
* reset, the core reset as it reaches the bank,
* test, ``scan_en``.

The clock of a bank thus runs on valid data, with the override set, in reset
and in scan, and the bank holds its contents at every other edge. The
operand buffer, the feeder and the head take ``gate_force`` from its
synchronizer. Each tile registers it once, clears that copy in reset, gates
both of its banks with it and passes it east, so the gates of tile t follow
``gate_force`` t + 1 edges later, and those of the tail and the result
buffer 8 edges later. The valid and reset terms of each gate are listed
below.

================= ============== ================= ====================== ==========================
Gate              Unit           Bank              Valid term             Reset term
================= ============== ================= ====================== ==========================
``u_input_gate``  operand buffer input register    operand accepted       ``reset``
                                                   (``op_valid`` and
                                                   ``op_ready``)
``u_f1_gate``     operand buffer F1                ``read_valid``         ``reset``
``u_gate_f2``     feeder         F2                ``f1_valid``           ``reset_in``
``u_gate_f3``     feeder         F3                ``valid_f2``           ``reset_f2``, one edge
                                                                          after ``reset_in``
``u_gate_f4``     feeder         F4                ``valid_f3``           ``reset_f3``, two edges
                                                                          after ``reset_in``
``u_gate_h1``     head           H1                ``side_in.valid``      ``reset_in``, the
                                                                          feeder's ``reset_out``
``u_gate_first``  tile           tile t, 1         ``side_in.valid``      ``reset_in``
``u_gate_second`` tile           tile t, 2         ``valid_first``        ``reset_first``, one
                                                                          edge after ``reset_in``
``u_t1_gate``     tail           T1                ``side_in.valid``      ``reset_in``, the reset
                                                                          leaving tile 7
``u_tn_gate``     tail           Tn, n = 2 to 5    valid bit of Tn-1      ``reset_in``
``u_head_gate``   result buffer  port register     ``head_load``          ``reset``
``u_skid_gate``   result buffer  skid register     ``skid_load``          ``reset``
``u_spill_gate``  result buffer  spill register    ``credit_return``      ``reset``
================= ============== ================= ====================== ==========================

The port, skid and spill registers of the result buffer load on
``head_load``, ``skid_load`` and ``credit_return`` alone, whichever term
opens their gates, so a result that waits in any of them holds while the
override is set. Release 1.0 has no spill register and no ``u_spill_gate``.

A gate that opens more often than this changes only power, and is not seen
at the ports of ``dfm``. The benches of the tile and of the feeder alone
(``tb/dfm_tile_tb.sv``, ``tb/dfm_feeder_tb.sv``) therefore present a
different input at every edge, follow each gate's terms edge by edge, and fail
where the outputs show a bank that loaded at an edge at which its gate must
be closed, or held at an edge at which it must be open. They run each term
alone: a valid operation, the override set and cleared, reset held and
pulsed, and ``scan_en`` (RTL only, where no chain is stitched).

9. Power
========

9.1 Grid
--------

Each level has M1 cell rails, vertical M5 straps and horizontal M6 straps,
and the tile's M6 straps are its supply pins. The top adds M5 straps over
each SRAM, landing on its horizontal M4 supply pins, M6 straps over the SRAM
columns and the regions, and a vertical M7 mesh over the whole die, which
lands on the tiles' M6 pins and the top's M6 straps.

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

10. Kit Figures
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
SDFHx1, DFFHQNx1                0.365, 0.292 um\ :sup:`2`
SRAM read access, setup, hold   218 ps, 50 ps, 50 ps (typical view only,
                                estimates)
=============================== ==============================================
