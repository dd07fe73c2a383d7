=========================
DFM Design Review Results
=========================

The plan was reviewed before design work, against the requirements alone.
Concrete cases were worked through it step by step: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the hazards of the design itself. Only faults
shown by a failing case are listed. Items R15 to R21 come from the same
review of later changes of the architecture, each with its failing case or
its reason. Items R22 to R29 come from a reading of the landed design at
89a34ac (its documents, run records and scripts), and each names the run
that answers it. Items R30 to R35 come from the review of ECO 1 (release
1.1, specification section 1.5), given the requirements, the specification
and the change, which worked result-port stalls of one, two, three and 400
cycles after a read, a core reset with the spill register full, the first
access after reset, the override and scan shift through it, in simulation
with an SRAM whose read data is lost after the read-data cycle. Item R36
is a fault of the parity reports found in the landed release 1.1, whose
fix went into ECO 1 before its release run.

The table below gives each fault with its severity, the fix now in the
specification (``doc/spec.rst``) and the interface specification
(``doc/interface.rst``), or the reason for none, and the test or run that
covers it. Bench runs are named by their argument ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The leading-zero counts give the product length only to within one
       digit. X = 10\ :sup:`16` + 1 and Y = 10\ :sup:`17` + 1 have an exact
       product of 34 digits, which a window set for 35 digits rounds to 33
       digits with inexact set. X = 10\ :sup:`17` - 3 and
       Y = 10\ :sup:`18` - 3 have a product of 35 digits, which a window set
       for 34 digits rounds to ...0000 where roundTiesToEven gives ...0001.
     - high
     - The tail rounds for both lengths and selects on the actual leading
       digit, which also sets the round digit, sticky bit, inexact flag and
       exponent. R17 replaces the injection by rounding after the add.
     - ``+test=special`` with these operands and with full-length products
       of 67 and 68 digits in every rounding direction.
       ``model/check_model.py`` on the same cases.
   * - R2
     - A reduction frame of 36 digits loses the top digit. X = Y =
       10\ :sup:`34` - 1 recodes to y(0) = -1 and y(34) = +1, and tile 7
       forms 1000X - 1000, which has 37 digits. Four rows of plus or minus
       5X reach 5.56 x 10\ :sup:`37`, which needs 39 digits in a signed
       frame.
     - high
     - The tile frame is 36 + ``PP_PER_TILE`` digits and the head frame
       36 + ``HEAD_ROWS`` digits. R18 narrows the running-sum bus to its
       proven widths.
     - ``model/array_model.py`` on extreme operands (all nines, all fives,
       alternating signs) at both sizes, before the RTL. The same vectors
       in ``+test=special``.
   * - R3
     - Negative rows in a fixed frame. The two carry-save words cannot each
       be sign-extended after a shift, so a modular sum carries an error of
       10\ :sup:`36` down into the product.
     - high
     - Every row is biased to be non-negative (its ten's complement adds
       10\ :sup:`35`). All hot ones enter in the head as one word of row
       signs. The row signs travel east in the used multiplier slots, and
       the tail subtracts them at digit 35.
     - ``model/array_model.py``, which checks every row, frame and bus
       value for range. ``+test=special`` and ``+test=random`` with many
       negative recoded digits.
   * - R4
     - Parity status was kept in the core domain. A core reset alone erased
       a recorded error, a ring reset alone left it set, a read right after
       a clear returned the old bit, and a second clear while the first
       handshake was open was lost.
     - high
     - The sticky bits and the first failing index are held in the ring
       domain. The core reports each error by request and acknowledge, and
       a set wins over a clear.
     - ``+test=parity``, ``+test=core_reset`` and ``+test=ring_reset``: an
       error, then each reset alone, then a status read; a clear followed
       at once by a read; two clears back to back; an error racing a clear.
   * - R5
     - The first failing index crossed while the core could change it.
       After a core reset the ring read entry 0 with the error bit still
       set, and an error racing a clear changed the index under a set bit.
     - medium
     - The core holds the index stable while its report request is high,
       and the crossing is qualified by the synchronized request.
     - Sign-off ``crossings`` with the scheme listed. The bench runs of R4.
   * - R6
     - The clock-gate override in CTRL had no path into the tiles, which
       hold most of the gated registers.
     - medium
     - A ``gate_force`` chain through every tile, ORed into the enable of
       each clock gate.
     - ``+test=gate_override``, with the override set under full traffic.
       Sign-off ``equiv`` with the gates as enables.
   * - R7
     - The ring node dropped packets while in reset, which silently lost
       the traffic of other nodes. Whether a packet in the first cycles
       after the release was executed depended on the synchronizer.
     - medium
     - In reset the node forwards every packet unanswered. It executes
       packets from a stated edge after ``ring_rst_n`` rises.
     - ``+test=ring_reset``: a ring reset alone in mid-traffic, a packet in
       the first cycle after the release and one at the stated edge, with
       their outcomes checked.
   * - R8
     - The handshake outputs were reset synchronously while ``rst_n`` is
       asserted asynchronously, so a transfer could complete at the first
       edge after ``rst_n`` fell. Clock gates closed during reset could
       keep a stale valid bit.
     - medium
     - The output of the reset synchronizer gates ``op_ready`` and
       ``res_valid`` at once. Clock gates are forced open during reset.
     - ``+test=core_reset`` with ``rst_n`` asserted between edges under
       traffic. The four-state reset simulation. Sign-off ``gatesim`` from
       random starts.
   * - R9
     - The top was at about 10% utilization. A die of 560 x 126 um less the
       tiles, channels and SRAMs left 23,900 um\ :sup:`2` for
       2,300 um\ :sup:`2` of top cells.
     - high
     - The bands along the row became plain channels (6 um south for the
       clock trunk, 2 um north). Signals that cross the row travel through
       the tiles on ``pass_east`` and ``pass_west``. The end regions are
       sized at 54%, and the die shrank to about 495 x 116 um. R20 gives
       the die as built.
     - The floorplan check script in CI (utilization of the top regions).
       The utilization script on the placed top.
   * - R10
     - Hold on the tile-to-tile hops. With 100 ps of skew allowed between
       neighbours, each of about 580 pass-through bits needed about 79 ps
       of padding at FF, about 4,300 buffers or 11% of the tile's cell area
       against the limit of 8%.
     - high
     - A neighbour skew budget of 20 ps at FF. Neighbours share the deepest
       branch of the clock tree, and the tile port budgets cover skew, OCV
       and hold uncertainty, half from each tile.
     - The flat timing script at FF on every hop. The skew script. The
       hold-buffer area script at each level.
   * - R11
     - The top's M7 mesh was to land on M5 straps, but both layers are
       vertical and never cross, so the SRAMs and the top regions would be
       tied to the grid at a few points or not at all.
     - high
     - M5 straps over each SRAM land on its M4 supply pins, M6 straps run
       over the SRAM columns and the top regions, and M7 lands on M6.
     - Sign-off ``grid`` and ``ir`` at the top. The CI check for
       unconnected supplies.
   * - R12
     - The SRAM inputs need 50 ps of hold at every corner. Padding about
       640 inputs would take 4 to 9% of the top's cell area.
     - medium
     - The SRAM clock pins hang on a branch that arrives up to 50 ps early.
       The unused write masks are tied off.
     - The hold-buffer area script at the top. Sign-off ``slack`` for hold
       at FF.
   * - R13
     - The kit's SRAM view gives about 5.7 mW per SRAM at one access per
       cycle on each port, not the 3 mW assumed, and a further macro power
       figure would be added to it.
     - low
     - No macro power is added. The IR run uses the view's figure, at least
       3 mW per SRAM, and the power report states it.
     - Sign-off ``power`` and ``ir`` at the top, whose notes give the
       figure.
   * - R14
     - The result outputs seemed to be timed from the clock pin, where
       420 ps of insertion plus the clock-to-output delay exceed
       943 - 470 - 28 = 445 ps.
     - none (clarified)
     - No fix is needed. Port budgets count from the mean clock arrival at
       the port registers, which is the sign-off reference, so the
       insertion does not enter. The port registers of each interface share
       one leaf tree.
     - Sign-off ``sdc``, ``clocks`` and ``slack`` on the port paths.
   * - R15
     - Later change of the ring node in reset. A node that forwarded
       packets unchanged during its reset passed a write with hop count 0
       to the next node, which executed it, and packets for the nodes
       beyond arrived one hop early.
     - high
     - In reset the node still decrements the hop count of every
       unanswered packet, with 0 wrapping to 63. A packet for the node in
       reset returns unanswered, and packets for the nodes beyond stay
       correctly addressed.
     - ``+test=ring_reset``.
   * - R16
     - Later change of the parity reports. A core reset during a report
       cleared the entry-index registers while the ring domain read them,
       so the ring recorded index 0 or a mixture of old and new bits.
     - medium
     - The entry-index registers are exempt from the core reset. The
       request is cleared, and so are the index copies on the way from the
       result buffer, with the error bit that qualifies them. A core reset
       during a report records the reported index or nothing.
     - ``+test=core_reset`` and ``+test=parity``.
   * - R17
     - Later change of the rounding. Injection rounding places the rounding
       constant at the round digit of each length before the leading digit
       is known, so it needs a compound add of 36 digits over the
       carry-save upper part for both lengths, and a subnormal window that
       starts inside that part needs the carry of the carry-save digits
       below it computed on the side. The retired digits already arrive in
       plain BCD, so none of this is needed once the upper part is added
       first.
     - none (simplification)
     - The tail adds first and rounds after. T1 corrects the upper part for
       the row signs as a digit word and a carry word. T2 adds them in 33
       digits, since the upper part is below 10\ :sup:`33` when
       P < 10\ :sup:`68`, with the exponent unit for both lengths in
       parallel. T3 takes a 36-digit window and the sticky bit from the
       plain 68-digit product. T4 chooses the length on the leading digit
       and rounds up by one through a prefix tree of nines. T5 substitutes
       special results and encodes DPD. A rounding carry out of 34 nines
       occurs only for the shorter length. The function and the stage count
       are unchanged.
     - ``tests/tail/run_tail_bench.sh``, 60,000 cases for each value of
       ``PP_PER_TILE``. ``+test=special`` and ``+test=random``.
   * - R18
     - Later change of the running-sum buses. At 36 digits each, the top
       8 bits of ``sum_s`` and 10 bits of ``sum_w`` leaving every tile were
       constant 0. In the top they fed 126 unconstrained inputs of tiles 1
       to 7, which the early sign-off run of the top reported.
     - medium
     - The buses keep the widths that ``model/array_model.py`` proves: the
       sum word 34 digits (136 bits), and the carry word 33 digits and a
       top digit of two bits (134 bits). The reduction frames keep their
       36-digit base.
     - The width proof of ``model/array_model.py``, which fails on a bus
       that is too narrow or has a bit that never changes.
       ``tests/array/run_array_bench.py``. Sign-off ``structure`` on the
       tile.
   * - R19
     - Later change of the sizing. The first synthesis with the project
       flow gave 11,541 cells per tile at ``PP_PER_TILE`` 4 against the
       21,000 planned (``make tile-synth``), and 25,104 cells for the top's
       own logic with the head's three rows against 17,000
       (``make top-synth``).
     - none (sizing)
     - ``PP_PER_TILE`` is 5, which gives 13,781 cells per tile, the nearer
       to the plan, and 19,683 for the top's own logic. The head has no
       rows and is one register bank, tile 7 sees five zero digits, and
       ``RETIRED_DIGITS`` is 40. The specification takes the measured
       figures. No logic was added or removed to reach either size.
     - ``tests/array/run_array_bench.py`` and
       ``tests/tail/run_tail_bench.sh`` at ``PP_PER_TILE`` 5. All eight
       runs of ``tb/run.sh``.
   * - R20
     - Later change of the die height. The placed tile is 92.34 um tall, so
       the tile row with a south channel of 6 um and a north margin of 2 um
       needs 100.34 um. A column of three SRAMs is 101.95 um tall
       and needs 104.11 um with its edge margins, so a die sized from the
       tile row cannot hold it.
     - high
     - The SRAM column sets the die height, 104.22 um. The tile row is
       placed so that the south channel is 9.79 um and the north margin
       2.09 um, and every plain channel stays within 10 um.
     - ``flow/check_floorplan.tcl`` on the placed top
       (``make check-floorplan-top``): its plain-channel item and the
       utilization items of the two regions.
   * - R21
     - Later change of the hop budget. The driving tile's 130 ps from the
       mean clock arrival to its output pin counted the flop and a port
       buffer but not the inverter behind the QN-only scan flop, and the
       edge registers are clocked up to 25 ps after the mean. After routing
       and the ECO, outputs missed by 0.35 to 3.5 ps at SS.
     - medium
     - The neighbour skew term at SS is the 20 ps FF budget scaled by 1.5,
       the measured SS to FF ratio of the top tree's insertion delay, so
       30 ps, and the driving tile takes 140 ps. The receiving tile keeps
       715 ps and its 200 ps input delay.
     - Sign-off slack of the tile at SS. The flat timing script at SS on
       every hop. The skew script.
   * - R22
     - Router violations. The tile's ECO left 75 router markers (spacing,
       shorts and end-of-line rules on M1 to M3) in the make signoff run
       at 6f99ce4, and an earlier build left 70 at the tile and 259 at the
       top. Sign-off's DRC ran on 36 of the tile's 50 windows and 102 of
       the top's 506, so its clean verdict did not show a clean layout.
     - high
     - Every ECO that left markers had stopped on DRT-1231 (a pin without
       access point, on a net that it had not changed) and run the router
       again in the same session, and every ECO without that stop ended
       with none. The ECO's detailed routing is now a stage of its own, and
       after DRT-1231 the net is unrouted and a new session routes again.
       Detailed routing and the ECO's routing fail on any marker.
     - Figures ``route_drc_markers`` and ``eco_route_drc_markers`` of each
       level in ``make signoff``. A trial on the tile's routed database of
       6f99ce4 ended its second session with 0 markers
       (``runs/clean_rebuild.rst``).
   * - R23
     - DRC sample. Sign-off's DRC and mutants each rest on one draw.
     - medium
     - Two further draws of ``drc`` and ``mutants`` at each level on the
       layouts of the clean rebuild (``--seed``), and four more of the
       tile's ``drc``. Two survivors that only rare operands reach (the
       tail's increment bit, a 3X propagate term) get special vectors.
     - ``runs/clean_rebuild.rst`` section 6, with the windows that each
       draw ran. ``+test=special``.
   * - R24
     - Clock-gate mutants. The tile's ``u_gate_first`` test enable
       inverted, the tile's ``enable_second`` force term stuck at 1 and the
       feeder's ``u_gate_f3`` force term stuck at 1 survived sign-off's
       draw, since the bench does not observe when a gate opens.
     - low
     - The specification gives each gate's enable terms (section 8.3). Tile
       and feeder benches drive a new input at every edge and judge each
       gate's opening at the unit's ports; the tile's runs in sign-off as
       an extra bench. The feeder's survivor changes only registers that
       no port of ``dfm`` reads, so no bench of the top can catch it, and
       it stays a survivor of the top's draw.
     - ``tile_gates`` and ``feeder_gates`` in ``tb/run.sh``, each failing
       on its mutant (``make test-check-gates``). Sign-off ``mutants`` of
       the tile.
   * - R25
     - Typical corner. Sign-off judges clock slew and hold at TT, while
       the flow loaded SS and FF and repaired hold with 10 ps of margin for
       TT and for the gap between the two extractions.
     - medium
     - The clock, global-route and ECO stages load SS, TT and FF. The
       ECO's hold margin is 3 ps at both levels, from the difference
       between its own hold figure and sign-off's on the same layout,
       0.9 ps at the tile and 0.6 ps at the top at 6f99ce4.
     - Sign-off hold at TT and FF in the clean rebuild.
   * - R26
     - Top fanout. Placement repair left 14 buffered nets of over 64 loads,
       one at 0.3379 ns slew at FF, which the ECO sized and split.
     - medium
     - Placement repair splits each buffered net of over 64 loads in two
       parallel halves. A fanout bound of 32 instead put a second buffer in
       series on the path from ``res_ready`` to the skid gate, at -10.7 ps
       at global route in a trial. The ECO no longer sizes or splits, and
       the load gathering shared with the clock stage is one procedure.
     - Figure ``fanout_nets_split`` of the top's placement repair.
       Sign-off ``electrical`` on the top.
   * - R27
     - Hops drawn by script. The final stage redrew 14 hops that the
       router took off their track.
     - low
     - The 14 hops lay on two tracks at gcell boundaries, where the
       router's first iterations cut their work areas. The top's router
       rows start half a row below the die, and the redrawing is removed.
     - ``make check-array`` (hops off their track). A detailed routing of
       the last build's global routes with the rows shifted left 0 of
       6,524 hops off track.
   * - R28
     - Rounding method. The requirements name injection rounding for the
       tail, and the tail adds first and rounds afterwards (R17).
     - none (departure)
     - Stated as a departure from the requirements in the specification
       (section 1.3), with its reason. Function, latency and stage count
       are unchanged.
     - ``tests/tail/run_tail_bench.sh``. ``+test=special`` and
       ``+test=random``.
   * - R29
     - Unit benches in CI. ``make ci`` ran the top bench and the model
       check, but not the tail, control, array or SRAM model benches.
     - medium
     - Short runs of each bench in ``make ci`` (``make unit``), each seen
       failing on its bad input (``make test-unit``).
     - ``make ci``.

   * - R30
     - Spill register unverified. With the SRAM model that holds its read
       data, a copy of the patched RTL that never uses the spill register
       (slot 3 taken from the SRAM outputs, as in release 1.0) passes the
       unit bench and every run of the top bench, and two other mutants of
       the change survive.
     - medium
     - An SRAM model option whose read data is unknown after the cycle that
       follows a read edge (``tb/models/fakeregfile_128x64_volatile.sv``).
       Every bench run of release 1.1 and its sign-off bench, gate-level
       simulation and mutants use it. Release 1.0's RTL fails the top
       bench with it, which is kept as a check seen failing.
     - ``make test-sram-volatile``. ``+test=spill``, ``+test=spill_reset``
       and ``+test=full_gate_override`` in ``signoff/dfm_eco1.toml``.
   * - R31
     - ECO netlist against the change. The ECO script loaded the spill
       register from the slot-3 select on ``credit_return``, where the first
       form of the change loaded the SRAM outputs on ``credit_return`` and
       ``!pending_taken``, so the two would not compare register by
       register. The script also took the override and reset from pins A
       and B of the skid gate's OR3, which repair had swapped, so the spill
       gate took ``skid_load`` in place of the reset and hung on the
       ``res_ready`` path.
     - medium
     - The spill register loads on ``credit_return`` alone, whose next
       state equals the script's select, and its gate takes
       ``credit_return``, the override and reset. The script finds the
       override and reset as the two nets that the enables of the port and
       skid gates share.
     - Sign-off ``equiv`` of ``signoff/dfm_eco1.toml`` against the
       resynthesized patched RTL. The enable terms printed by the ECO's
       netlist stage.
   * - R32
     - Documents of the change. Section 8.3 had no row for the spill gate,
       and the result buffer's comment described the SRAM outputs as the
       third slot.
     - low
     - Section 1.4 describes the three slots and section 8.3 lists
       ``u_spill_gate``. The patch rewrites the comment.
     - None (documents).
   * - R33
     - Override over a waiting result. Under the general rule a bank loads
       whenever its gate is open, so with GATEOVR set the spill register
       would load the SRAM's undriven outputs over a result that waits in
       it.
     - medium
     - The spill register loads on ``credit_return`` alone, as the port and
       skid registers load on their own terms (section 8.3).
     - ``+test=full_gate_override``, the 259-pair case with GATEOVR set.
       The spill gate's check in the buffers' unit bench, seen failing on a
       copy whose spill register loads whenever its gate is open.
   * - R34
     - Tile views read by the top's flow. The top's clock stage sets its
       target for each tile from the clock tree paths of the tile's Liberty
       view in ``build/dfm_tile/abstract``, so correcting those values there
       changes release 1.0's layout.
     - high
     - The tile's views in its build folder keep the values of
       ``write_timing_model``. The tile's abstract session writes its
       measured flop arrivals and die area to a file of their own, and the
       hand-off corrects its copies of the tile's views from it.
     - The tile's views written by the new abstract sessions equal release
       1.0's byte for byte at SS, TT and FF. The ``dfm`` and ``dfm_tile``
       rows of ``runs/signoff.csv`` unchanged after ``make signoff``.
   * - R35
     - Clock figures after the views. The clock check reads sign-off's
       netlist and parasitics, which exist only after the sign-off run
       whose check ``rebuilt`` compares the views, so the views cannot take
       their clock tree paths from it.
     - medium
     - The view writer measures the earliest and latest flop arrivals
       itself, one corner a session, and writes them and the die area into
       the views. The clock check confirms them against its own arrivals
       within 2 ps.
     - Lines ``tree_path_clk`` and ``tree_path_ring_clk`` of
       ``make check-clock-SS``, ``-TT`` and ``-FF``, seen failing on
       release 1.0's view values (``make test-check-clock-view``).
   * - R36
     - Error after a W1C. The ring records error A of a buffer, and a W1C
       of its sticky bit follows one or two ring edges later. Error B of
       the same buffer arrives one to five ``clk`` edges after the W1C,
       while A's handshake is still returning to idle. Release 1.0's report
       discards B, so STATUS stays clear although B's read failed.
     - high
     - Each report holds the first error that arrives during a report of
       its buffer, with its index, and starts its report once the
       handshake is idle (interface specification, section 6.4). A core
       reset drops the held error.
     - ``+test=parity_clear``, which sweeps the W1C over one to three ring
       edges after A's record and B's read over one to five ``clk`` edges
       after the W1C, for each buffer, and fails on release 1.0's report
       (``make test-eco1-bench``).

Two faults were suspected and not shown. The first is the timing of F4,
where the second half of the 3X add and the selection of the head's rows
are in series. It is settled by the feeder's synthesized and placed timing
at SS. The second concerns the clock-gate override. GATEOVR changes power
only, so a mutant that breaks it changes no result and can survive the top
bench. The gate benches of R24 judge every gate of the tile and the
feeder with the override set and cleared.
