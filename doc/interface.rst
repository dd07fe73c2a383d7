===================================
DFM Decimal128 Multiplier Interface
===================================

1. Function
===========

DFM multiplies two IEEE 754-2008 Decimal128 operands in DPD encoding and
returns the rounded product with its four exception flags. One operand pair
can be accepted and one result delivered in every cycle of ``clk``. Results
leave in the order in which their operands were accepted, each with the tag
of its operands. Results are bit-exact to the reference model
(``model/dfm_model.py``), which follows IEEE 754-2008 with a precision of 34
digits, an exponent range of -6176 to +6111 for the quantum, and clamping of
large exponents.

A register ring on its own clock ``ring_clk`` holds the configuration and the
parity-error status.

2. Ports
========

The ports are listed below. All ports other than the ring ports belong to
``clk``.

=================== ===== ===== ======= ==============================================
Port                Dir   Width Edge    Description
=================== ===== ===== ======= ==============================================
``clk``             in    1     south   core clock, 943 ps
``rst_n``           in    1     west    core reset, active low, asynchronous assert
``op_valid``        in    1     west    operand pair valid
``op_ready``        out   1     west    operand buffer can accept
``op_a``            in    128   west    multiplicand, Decimal128 DPD
``op_b``            in    128   west    multiplier, Decimal128 DPD
``op_rm``           in    3     west    rounding direction (section 3.2)
``op_tag``          in    8     west    request tag, returned with the result
``res_valid``       out   1     east    result valid
``res_ready``       in    1     east    result accepted when high with ``res_valid``
``res_value``       out   128   east    product, Decimal128 DPD
``res_flags``       out   4     east    exception flags (section 4.2)
``res_tag``         out   8     east    tag of the operands
``ring_clk``        in    1     north   ring clock, 5.0 ns, asynchronous to ``clk``
``ring_rst_n``      in    1     north   ring reset, active low, asynchronous assert
``ring_in_valid``   in    1     north   ring packet valid
``ring_in_data``    in    48    north   ring packet (section 6.1)
``ring_out_valid``  out   1     north   forwarded or answered packet valid
``ring_out_data``   out   48    north   forwarded or answered packet
``scan_en``         in    1     west    scan shift enable, also opens every clock gate
``scan_in``         in    8     west    scan chain inputs
``scan_out``        out   8     east    scan chain outputs
=================== ===== ===== ======= ==============================================

Every output is driven by a register, except that ``op_ready`` and
``res_valid`` are also gated by the core reset synchronizer, so that they fall
as soon as ``rst_n`` falls.

The periods given for ``clk`` and ``ring_clk`` are the shortest. Either clock
may run slower, provided that the period of ``ring_clk`` is at least four
and at most eight times that of ``clk``.

3. Operand Interface
====================

3.1 Handshake
-------------

An operand transfer completes at a rising edge of ``clk`` at which
``op_valid`` and ``op_ready`` are both high. ``op_ready`` depends only on the
state of the operand buffer and on reset, never on ``op_valid``. It is low
when the 128-entry operand buffer is full, and it is low while the core reset
is asserted or stretched (section 7.1). ``op_valid`` may be high while
``op_ready`` is low; nothing is then accepted.

With ``res_ready`` held low, exactly 259 operand pairs are accepted before
``op_ready`` falls: 128 fill the result buffer, three wait in the result
port's stages and 128 fill the operand buffer. Once ``op_ready`` has fallen
with ``res_ready`` low, a result transfer at edge *n* raises ``op_ready``
after edge *n* + 11.

3.2 Rounding Direction
----------------------

The rounding direction ``op_rm`` is encoded as the following table shows.
The three unused codes round to nearest, ties to even, as code 0 does.

====== ==================================
Code   Rounding direction
====== ==================================
0      roundTiesToEven
1      roundTowardZero
2      roundTowardPositive
3      roundTowardNegative
4      roundTiesToAway
5 to 7 roundTiesToEven
====== ==================================

3.3 Operand Decoding
--------------------

Operands are decoded as IEEE 754-2008 section 3.5.2 states. Every declet,
canonical or not, decodes to its three-digit value. Bits 121 to 0 of an
infinity are ignored, and so are bits 120 to 110 of a NaN. A NaN's payload is its trailing significand (33
digits). A signaling NaN has bit 121 set.

4. Result Interface
===================

4.1 Handshake and Order
-----------------------

A result transfer completes at a rising edge of ``clk`` at which
``res_valid`` and ``res_ready`` are both high. ``res_valid`` does not wait
for ``res_ready``. While ``res_ready`` is low, the result on the port is held
unchanged. While results are waiting and ``res_ready`` is high, one result is
delivered at every edge, with no cycle of ``res_valid`` low between them.
Results are delivered in operand order, without gaps in the tag sequence
that was presented.

4.2 Result Value and Flags
--------------------------

The result is the IEEE 754-2008 product of ``op_a`` and ``op_b``, rounded in
the direction given by ``op_rm``, in the canonical DPD encoding. The flags
are given below. They are the exceptions that the multiplication signals
under default exception handling.

=============== ===== ==========================================================
Flag            Bit   Set when
=============== ===== ==========================================================
inexact         0     the delivered result differs from the exact product
underflow       1     the exact nonzero product is tiny (its adjusted exponent
                      is below -6143) and the result is inexact
overflow        2     the rounded product exceeds the largest finite number
invalid         3     an operand is a signaling NaN, or zero is multiplied by
                      infinity
=============== ===== ==========================================================

The following rules settle the cases that IEEE 754-2008 leaves to the
implementation.

* The result of an operation with a NaN operand is a quiet NaN with the sign
  and payload of the first NaN in this order: signaling ``op_a``, signaling
  ``op_b``, quiet ``op_a``, quiet ``op_b``.
* Zero times infinity gives the positive quiet NaN with payload zero.
* An inexact result has a 34-digit coefficient, or the exponent -6176 if it
  is subnormal.
* A zero product has the exclusive OR of the operand signs in every rounding
  direction.
* The exponent of an exact result is the preferred exponent (the sum of the
  operands' exponents) where the coefficient fits, and otherwise the nearest
  representable exponent. An exponent above 6111 is lowered by padding the
  coefficient with trailing zeros (clamping) where the coefficient fits.
* An overflow gives infinity or the largest finite number, by rounding
  direction and sign, as IEEE 754-2008 section 7.4 states, with overflow and
  inexact set.

5. Latency and Throughput
=========================

The pipeline is fixed and never stalls. An operation is issued from the
operand buffer only when the result buffer has a free entry for it (a
credit), so results are never lost while ``res_ready`` is low.

The latencies of an idle unit are the following.

=================================================== ==========
Interval                                            Edges
=================================================== ==========
operand transfer to operand-buffer write            1
operand-buffer write to operand-buffer read         1
operand-buffer read to result-buffer write          27
result-buffer write to result-buffer read           1
result-buffer read to ``res_valid`` high            1
operand transfer to ``res_valid`` high              31
=================================================== ==========

An operand pair that completes its transfer at edge *n* of an idle unit has
its result on the result port, with ``res_valid`` high, after edge *n* + 31.
With ``res_ready`` held high and a new operand pair in every cycle, one
result is delivered in every cycle.

6. Register Ring
================

6.1 Packet
----------

A ring packet has 48 bits, laid out as the table below shows.

====== ========== ==============================================================
Bits   Field      Meaning
====== ========== ==============================================================
47     response   1 once a node has executed the packet
46     write      1 for a register write, 0 for a read
45:40  hop        number of nodes to pass before the target
39:32  address    register address (section 6.3)
31:0   data       write data; in a response, the register value
====== ========== ==============================================================

6.2 Node Operation
------------------

The node samples ``ring_in_valid`` and ``ring_in_data`` at every rising edge
of ``ring_clk``, and drives the result on ``ring_out_valid`` and
``ring_out_data`` from registers after the same edge, one ``ring_clk`` cycle
after the packet arrived. With ``ring_in_valid`` low, ``ring_out_valid`` is
low after the edge. A valid packet is treated as follows.

* A packet with the response bit set is forwarded unchanged.
* A packet with the response bit clear and a hop count of zero is executed.
  A read returns the register value before the sampling edge in the data
  field. A write updates the register and returns its value after the write,
  including any error recorded at the same edge. The response bit is set and
  the other fields are unchanged.
* A packet with the response bit clear and a nonzero hop count is forwarded
  with its hop count decremented by one.

While the node is in reset (section 7.2), it executes nothing. It forwards
every packet with the response bit set unchanged, and every other packet
with its hop count decremented, zero wrapping to 63. A packet for the node
in reset therefore returns unanswered, and packets for the nodes beyond it
stay correctly addressed.

6.3 Registers
-------------

The register map is given below. A read of an unlisted address returns zero,
and a write to it changes nothing. Both are answered.

======= ======== ======= ============ ============================================
Address Name     Access  Reset value  Description
======= ======== ======= ============ ============================================
0x00    ID       R       0x44464D01   identification
0x01    CTRL     R/W     0x00000003   checks, error injection, clock-gate override
0x02    STATUS   R/W1C   0x00000000   sticky parity errors and first failing entry
======= ======== ======= ============ ============================================

The fields of CTRL are listed below. Bits 31 to 5 read as zero.

===== ========= ===================================================================
Bit   Field     Function
===== ========= ===================================================================
0     OBCHK     check byte parity on every operand-buffer read
1     RBCHK     check byte parity on every result-buffer read
2     OBINJ     store the parity of byte 0 inverted on every operand-buffer write
3     RBINJ     store the parity of byte 0 inverted on every result-buffer write
4     GATEOVR   hold every clock gate of the core domain open
===== ========= ===================================================================

The fields of STATUS are listed below. Bits 7 to 2 and 31 to 16 read as
zero.

====== ========= ==================================================================
Bits   Field     Function
====== ========= ==================================================================
0      OBERR     an operand-buffer parity error was recorded; write 1 to clear
1      RBERR     a result-buffer parity error was recorded; write 1 to clear
14:8   FIRSTIDX  entry index of the error recorded while OBERR and RBERR were clear
15     FIRSTBUF  buffer of that error: 0 operand buffer, 1 result buffer
====== ========= ==================================================================

A write of 1 to OBERR or RBERR clears it. If an error of that buffer is
recorded in the same ``ring_clk`` cycle, the bit stays set: a set wins over
a clear. FIRSTIDX and FIRSTBUF are loaded only by an error recorded while
both sticky bits are clear, and are otherwise held. An error recorded at the
``ring_clk`` edge of a W1C finds the sticky bits as they were before that
edge, so FIRSTIDX and FIRSTBUF are held where either bit was set. Where
errors of both buffers are recorded at the same edge, FIRSTBUF and FIRSTIDX
name the operand-buffer error.

The control bits reach the core domain through two-flop synchronizers, and
RBCHK and RBINJ then travel to the east end through the tiles. A change of
CTRL takes effect everywhere in the core within 16 rising edges of ``clk``
after the ``ring_clk`` edge that loads it, so every buffer write or read at
the 16th of these edges or later uses the new value. OBINJ and RBINJ act on
writes, and OBCHK and RBCHK on reads. Each bit is synchronized on its own.

6.4 Parity
----------

Each operand-buffer entry holds both operands, the rounding direction, the
tag and one even-parity bit per byte of these 267 bits (34 bits). Each
result-buffer entry holds the result, the flags, the tag and one parity bit
per byte of these 140 bits (18 bits). The entries are laid out as the table
below shows, from bit 0 upward. Byte *k* is bits 8\ *k* + 7 to 8\ *k*, and
byte 0 is the one whose parity the injection bits invert.

=============== ============================================================
Buffer          Entry, from bit 0
=============== ============================================================
operand buffer  ``op_a`` (128), ``op_b`` (128), ``op_rm`` (3), ``op_tag`` (8),
                parity (34)
result buffer   ``res_value`` (128), ``res_flags`` (4), ``res_tag`` (8),
                parity (18)
=============== ============================================================

Parity is written on every write and, where enabled, checked on every read.
The entries of each buffer are used in order, from entry 0 after a core
reset, wrapping from 127 to 0, so the operand pair accepted *k*-th after a
core reset (counting from 0) occupies operand-buffer entry *k* mod 128, and
its result occupies result-buffer entry *k* mod 128. An operation or result
whose entry fails its check is processed and delivered as read. The failure is reported
to the ring domain as described below.

The core reports the errors of each buffer by a four-phase handshake into
the ring domain. It raises a request with the entry index held stable, the
ring domain records the error and raises an acknowledge, the core drops the
request, and the ring domain drops the acknowledge. Both request and
acknowledge cross through two-flop synchronizers, and the index is read only
while the synchronized request is high. A report is in progress from the
rise of its request until the core's synchronized acknowledge has fallen
again. Both handshakes start at the west end, next to the ring node. A
result-buffer error is carried there from the east end through the tiles,
with the entry index. An error arrives at the report logic at the 2nd
(operand buffer) or the 10th (result buffer) rising edge of ``clk`` that
follows the read of the failing entry.

The errors of one buffer are reported as follows.

* An error that arrives while no report of its buffer is in progress and no
  error of its buffer is held starts a report at once.
* The first error that arrives while a report of its buffer is in progress
  is held with its entry index, and its report starts as soon as the
  handshake is idle.
* Further errors of the buffer while one is held are not reported. An error
  that arrives at the edge at which the held error's report starts is held
  in its place.

An error whose failing read comes after a W1C of its buffer's sticky bit is
therefore recorded again, however soon after the W1C it comes. The sticky
bit is set, and FIRSTIDX and FIRSTBUF are loaded if both sticky bits are
clear. Where the error is not reported because another error of its buffer
is held, the held error's record comes after the W1C as well and sets the
bit, with the held error's index.

For a buffer with no report in progress and no held error, the error is
recorded at the fourth rising edge of ``ring_clk``, at the latest, after the
edge of ``clk`` at which it arrives. The RTL records it at the third, and
the fourth covers a request synchronizer that resolves late.

7. Resets
=========

7.1 Core Reset
--------------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. When ``rst_n`` falls, ``op_ready`` and ``res_valid`` fall at
once, so no transfer completes at any edge at which ``rst_n`` is low. The
reset is stretched inside the core so that it reaches every pipeline stage.

A core reset alone empties both buffers, drops every operation in flight
and every result not yet delivered, and restores the full credit of the
result buffer. It does not change the ring's registers, so CTRL and STATUS,
with any recorded error, are kept. A core reset drops a report request and
an error held for a report (section 6.4). The entry-index registers of the
reports are not reset, so a report request that the ring domain has already
captured is recorded with the index that was reported, or not at all.

``op_ready`` is high after the 34th rising edge of ``clk`` that follows the
rise of ``rst_n``, so an operand pair presented then is accepted at the
35th. ``res_valid`` stays low until a result of an operand accepted after
the reset is ready.

7.2 Ring Reset
--------------

``ring_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. A ring reset alone restores CTRL and STATUS to their reset
values and leaves the datapath running. While the node is in reset it
forwards packets as section 6.2 states. A packet sampled at the first or the
second rising edge of ``ring_clk`` after ``ring_rst_n`` rises is still
forwarded as in reset. A packet sampled at the third edge or later is
executed.

A parity report that the ring domain had not yet acknowledged when the ring
reset came, and an error that the core holds for a report, are recorded
after the reset. A report that it had acknowledged is lost with the rest of
STATUS.

8. Resolution of Conflicts
==========================

The outcome wherever two requests meet on one resource is given below.

============================================== ==========================================================
Case                                           Outcome
============================================== ==========================================================
buffer SRAM read and write of one entry        cannot occur: an entry is read one edge after it is
                                               written at the earliest, and written again only after
                                               it was read
STATUS error set and W1C clear in one cycle    the bit stays set
ring packet at a ring reset                    forwarded as in reset if sampled at or before the second
                                               edge after ``ring_rst_n`` rises, else executed
operand in the first cycle after a core reset  accepted at the first edge at which ``op_ready`` is high
                                               (the 35th after ``rst_n`` rises)
operand while ``op_ready`` is low              not accepted; the source holds it
core reset during a parity report              the ring records the reported index or nothing
two errors of one buffer in one report         the second is held and reported after the first, so
                                               the sticky bit is set again if a W1C cleared it in
                                               between; a third is not reported
============================================== ==========================================================

9. Test and Clock Gating
========================

``scan_en`` high shifts every scan chain by one bit at each rising edge of
the chain's clock and opens every clock gate. The scan chains are inserted
after synthesis: chains 0 to 3 run through the feeder, the eight tiles and
the tail, chains 4 to 6 hold the other registers of the core domain, and
chain 7 holds the ring domain. The flops of the synchronizers are on no
chain. In the RTL, ``scan_out`` is driven low.

Clock gates of the core domain open when their stage holds a valid
operation, during reset, while ``scan_en`` is high, and while GATEOVR is
set. GATEOVR changes power only, never results.
