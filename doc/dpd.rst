Predistorter
============

The predistorter (``u_dpd``) applies a memory polynomial with the odd orders
1, 3 and 5 to the output of the second CFR stage:

   y(n) = sum over k in {1, 3, 5} and m = 0 .. M-1 of a(k, m) * b_k(n - m)

M is the parameter ``MEMORY_TAPS`` (2 to 4). The basis values b1 = x,
b3 = x * p1 and b5 = x * p2 are those of the section "Basis functions" of the
specification, so the adaptation engine forms exactly the products that the
predistorter applies. There is no constant term, so a zero input gives a zero
output whatever the coefficients are.

The unit has three parts. A basis generator forms the set (b1, b3, b5) of each
sample once. A chain of M taps holds the sets of the current and the last
M - 1 samples together with the active coefficients, and each tap multiplies
its set on three real multipliers, one per order. A summing stage adds all
products of a sample at full precision and rounds once. Next to the
datapath sit the shadow coefficient bank with its register-bus and
adaptation-engine ports.

Arithmetic
----------

Samples are Q1.15 and coefficients Q2.14, both complex with 16-bit parts.
Each tap multiplier takes the four real products of a complex product in
turn, one per cycle of the slot:

=====  ==============  ======================
Phase  Product         Goes to
=====  ==============  ======================
0      aI * bI         real part, added
1      aQ * bQ         real part, subtracted
2      aI * bQ         imaginary part, added
3      aQ * bI         imaginary part, added
=====  ==============  ======================

A product is Q3.29 and is exact. The products of all taps and orders are
summed without any narrowing, and only the final real and imaginary sums are
rounded. These are all the narrowing points of the unit:

==========  ==================================================  ==========
Value       Operation                                           Result
==========  ==================================================  ==========
p1          (I*I + Q*Q + 2^14) >> 15, saturated to 0xFFFF       UQ1.15
p2          (p1*p1 + 2^14) >> 15, saturated to 0xFFFF           UQ1.15
b3 I, Q     (I*p1 + 2^14) >> 15 and (Q*p1 + 2^14) >> 15,        Q1.15
            saturated to -32768 .. 32767
b5 I, Q     as b3 with p2                                       Q1.15
y I, Q      (sum + 2^13) >> 14, saturated to -32768 .. 32767     Q1.15
==========  ==================================================  ==========

Shifts are arithmetic. The sums are formed modulo 2^36 in carry-save form.
The true real or imaginary sum is bounded by 2 * 3 * M * 2^30 <= 24 * 2^30,
well inside 36-bit two's complement, so the modular sum is the exact sum.

The narrowing of y is the only one that the unit reports. A part of y is
*clipped* when its rounded sum (sum + 2^13) >> 14 lies outside -32768 ..
32767, so that the saturation changed it. A part that rounds to exactly
32767 or -32768 is not clipped. ``out_clipped`` is 1 for an output whose I
or Q part is clipped, and the control unit counts these samples, as the
interface chapter describes under "Commands and status".

A sample of magnitude 1.0 gives p1 = p2 = 0x8000 and b3 = b5 = x. With the
reset bank, a(1, 0) = 1.0 and all others 0, the output equals the input. For
example x = 0x1000_F000 (I = -4096, Q = 4096) gives p1 = 0x0400, p2 = 0x0020,
b3 = (-128, 128) and b5 = (-4, 4). With a(3, 0) = 1.0 as the only coefficient
the output is 0x0080_FF80.

Schedule and latency
--------------------

Every step of a sample is started by a delayed copy of its ``in_first``, so
the schedule below holds for every sample, whatever happened to the slots
before it. Cycle t is the cycle in which ``in_first`` of the sample is high at
the unit input, and ``in_data`` and ``in_valid`` are held for the slot.

=========  ==========================================  =============================================
Cycle      Basis generator                             Taps and sums
=========  ==========================================  =============================================
t          I taken into the square multiplier
t+1        I*I partial products; Q taken
t+2        I*I carry-save; Q*Q partial products
t+3        I*I + Q*Q + 2^14 added
t+4        p1 saturated; p1*p1 operands taken
t+5        p1*p1 partial products; Q*p1 taken
t+6        p1*p1 + 2^14 added; I*p1 taken
t+7        p2 saturated; I*p2 operands taken
t+8        b3 Q narrowed; Q*p2 taken
t+9        b3 I narrowed
t+10       b5 I narrowed                               tap strobes prepared
t+11       b5 Q narrowed, set complete                 set, active bank and bypass taken (end of cycle)
t+12       -                                           phase 0 operands taken (phases 1 to 3 follow)
t+13       -                                           phase 0 partial products to carry-save
t+14       -                                           carry-save pairs of all taps reduced to one
t+15       -                                           S0 = sum of phase 0 products resolved
t+16       -                                           S1 resolved, negated
t+17       -                                           S0 - S1 + 2^13
t+18       -                                           real part saturated, its clip flag formed
t+19       -                                           S2 + S3 + 2^13
t+20       -                                           imaginary part saturated, ``out_data`` and
                                                       both clip flags loaded
t+21       -                                           ``out_first``, ``out_valid``, ``out_data`` and
                                                       ``out_clipped``
=========  ==========================================  =============================================

The latency of the unit is therefore L_DPD = 21 cycles from ``in_first`` to
``out_first``, the same in bypass and for every value of ``MEMORY_TAPS``.
``out_valid`` is ``in_valid`` delayed by 21 cycles and changes only with
``out_first``. ``out_data`` and ``out_clipped`` are held from ``out_first``
to the next ``out_first``. The clip flag of the real part goes through the
same two delay registers as the saturated real part, and each flag is
loaded with the half of ``out_data`` that it belongs to, so ``out_clipped``
always describes the ``out_data`` beside it. With the input and output
registers, a sample whose ``tx_in_tvalid`` is high in cycle c leaves with
``tx_out_tvalid`` in cycle c + 23 + 2 * L_CFR.

Each 16 x 16 product takes two register stages after its registered
operands. The first reduces the radix-4 Booth partial products to a
carry-save pair, and the pair is resolved by the next adder that needs the
value. In the taps the pairs of all multipliers are reduced together, so one
36-bit adder per cycle resolves the sum of a phase.

Slots
-----

A slot whose ``in_valid`` is 0 is processed as a zero sample: ``in_data`` is
ignored and a zero basis set enters the tap delay. Its ``out_data`` is the
polynomial of the earlier samples still in the taps, so it can be nonzero.
The output registers mask it.

A slot shorter than four cycles only occurs when a new phase lock cuts an
empty slot (see below). Its own ``out_data`` is not specified, and its
``out_valid`` is 0. It still shifts one zero set into the tap delay, and the
samples before and after it are computed exactly as in a regular stream. The
tap delay shifts exactly once per ``in_first``.

Coefficient banks
-----------------

Coefficient a(k, m) has index 4o + m, where o is 0, 1 and 2 for the orders 1,
3 and 5. Both banks reset to a(1, 0) = 0x00004000 (1.0) and all others 0.
Indexes with m at or beyond ``MEMORY_TAPS`` have no register.

Register bus
^^^^^^^^^^^^

The unit sees word offsets 0 to 63 of its range 0x300 to 0x3FF (address bits
7:2). An access arriving with ``bus_request`` in cycle u is decoded in u,
performed at the end of u + 1, and answered in u + 3. A read returns the
register as it is during u + 1. A write answers with read data 0.

===========  =============  ===================================  ===============================================
Word offset  Byte address   Read                                 Write
===========  =============  ===================================  ===============================================
0 to 11      0x300 - 0x32C  active a(index), 0 if m >= M         ERROR, not performed
12 to 15     0x330 - 0x33C  0                                    ignored, OKAY
16 to 27     0x340 - 0x36C  shadow a(index - 16), 0 if m >= M    performed if m < M, ignored if m >= M, OKAY;
                                                                 ERROR and not performed if ``update_busy`` is
                                                                 1 in cycle u
28 to 63     0x370 - 0x3FC  0                                    ignored, OKAY
===========  =============  ===================================  ===============================================

The engine owns the shadow bank while ``update_busy`` is 1, which is why
software writes to it are refused then. Reads of either bank are always
allowed.

Adaptation engine port
^^^^^^^^^^^^^^^^^^^^^^

========================  ========================================================================
Access                    Timing
========================  ========================================================================
read                      ``coef_read_index`` in cycle r gives the shadow value as it is during r
                          on ``coef_read_data`` in r + 1. Unused indexes (m >= M, 12 to 15) read 0.
write                     ``coef_write_enable``, ``coef_write_index`` and ``coef_write_data`` in
                          cycle w update the shadow word at the end of w + 1. A read issued in
                          w + 2 or later returns the new value.
engine and bus together   If an engine write and a bus write land on the same word at the end of
                          the same cycle, the engine write is kept.
========================  ========================================================================

Swap
^^^^

A ``swap`` pulse from the control unit copies the whole shadow bank into the
active bank at the boundary between two samples, so that every product of a
sample uses one bank. A pulse in cycle s sets a pending flag. The copy happens
at the end of cycle t + 11 of the first sample whose ``in_first`` cycle t
satisfies t >= s - 9, and that sample is the first one computed with the new
bank. The copy takes the shadow values as they are during t + 11, so an
engine or bus write landing at the end of that same cycle is not included.

Slot markers arrive at least every four cycles once the slot stream runs,
which it does from the input stage onward after every reset. The copy is then
complete by the end of cycle s + 5. More pulses while a copy is pending give
one copy. A reset clears the pending flag.

In terms of the ports, the sample whose ``tx_in_tvalid`` is in cycle c has
t = c + 1 + 2 * L_CFR.

Bypass
------

With ``dpd_bypass`` set, the output is the input sample exactly, with the same
latency. The unit does this by replacing the active bank with a(1, 0) = 1.0
and all others 0 on the multiplier inputs, which by the rounding rule above
gives y = x bit for bit. The tap delay keeps filling with the real basis
sets, so the polynomial is correct from the first sample after bypass is
cleared. Because y = x, no part of a bypassed output is clipped and
``out_clipped`` stays 0. This is why bypassed samples are never counted,
although the count has no bypass condition of its own.

``bypass`` is sampled together with the basis set and the bank: the level
during cycle t + 11 decides for the sample whose ``in_first`` is in cycle t.
A change therefore takes effect at a sample boundary, never in the middle of
a sample.

Ports
-----

==================  =====  ===  =============================================
Port                Width  Dir  Function
==================  =====  ===  =============================================
bypass              1      in   ``CONTROL.dpd_bypass``
swap                1      in   one-cycle pulse, copy shadow to active
update_busy         1      in   the engine owns the shadow bank
in_first            1      in   slot stream from ``u_cfr1``
in_valid            1      in
in_data             32     in   I in 15:0, Q in 31:16, Q1.15
out_first           1      out  slot stream to ``u_output``, 21 cycles later
out_valid           1      out
out_data            32     out
out_clipped         1      out  the I or Q part of ``out_data`` is clipped
coef_read_index     4      in   engine read, index 4o + m
coef_read_data      32     out  shadow word, one cycle later
coef_write_enable   1      in   engine write
coef_write_index    4      in
coef_write_data     32     in
bus_request ..      ..          register bus, word offset in bits 7:2
==================  =====  ===  =============================================

Input and output registers
--------------------------

The input stage (``u_input``) registers the transmit and feedback streams at
the ports and turns them into the slot stream of the core. Its latency is one
cycle: a sample whose ``tx_in_tvalid`` is high in cycle c appears on
``x_data`` with ``x_first`` high in cycle c + 1 and is held for the slot.
Feedback is aligned to the same slot and shares ``x_first``.

The stage keeps a 2-bit phase counter, which gives the position of the
current port cycle in its slot, a lock flag (``phase_locked``) and a count of
consecutive empty slots. A slot starts in every cycle in which the phase is 0
and in the cycle of a new lock. The counter runs freely while the stage is
unlocked, so the core always sees slots, empty ones included.

Phase lock
^^^^^^^^^^

These rules decide, for every cycle c of the ports, what is accepted. The
state is that of cycle c, and the results appear in cycle c + 1.

1. A slot is *busy* in cycle c when it carries a sample and the phase is not
   0 (the slot that started at most three cycles earlier was valid).
2. While unlocked, a ``tx_in_tvalid`` locks the phase unless the slot is
   busy. Cycle c then starts a slot, the sample is accepted, the phase
   becomes 1 in c + 1 and ``phase_locked`` is 1 from c + 1. If the phase was
   not 0, the empty slot under way is cut short.
3. While locked, ``tx_in_tvalid`` in phase 0 is accepted. In any other phase
   it is dropped.
4. A transmit valid that is not accepted is dropped, and
   ``phase_error_event`` is high in c + 1. This covers an off-phase valid
   while locked and a valid in a busy slot while unlocked.
5. ``fb_in_tvalid`` is accepted in a cycle in which a transmit valid would
   be accepted (phase 0 while locked, or the cycle of a new lock), whether
   a transmit valid came or not. While locked, a feedback valid in any other
   phase is dropped with ``phase_error_event``. While unlocked, outside a
   lock cycle, it is dropped silently.
6. While locked, each phase-0 cycle without ``tx_in_tvalid`` counts an empty
   slot, and a phase-0 cycle with it clears the count. A dropped valid does
   not make a slot non-empty. At the 50th consecutive empty slot (its
   phase-0 cycle e) the lock is released, and ``phase_locked`` is 0 from
   e + 1, so a valid in e + 1 or later locks again.
7. ``relock`` in cycle r releases the lock at once: ``phase_locked`` is 0
   from r + 1. A valid in cycle r itself is still judged under the old state,
   and if it locks in that cycle the release wins, so the next valid locks
   again.
8. While ``rst`` is 1 nothing is accepted, every valid output is 0 and the
   lock is released. The first cycle after reset has phase 0 and starts a
   slot.

Rule 1 means only an empty slot is ever cut short, so no sample is lost or
corrupted by a new lock. The slot-stream units restart their own sequence on
every ``x_first``.

Two examples, with the transmit valids at the ports:

==================================  ===================================================
Ports                               Result
==================================  ===================================================
valids in cycles 2, 6, 9, 14        locked in 2; 9 dropped (error in 10); 2, 6 and 14
                                    on ``x_data`` from 3, 7 and 15
valid in 2, relock in 2, valid in   2 accepted and lock released; 4 is in the busy slot
4, valid in 8                       and dropped (error in 5); 8 locks again
==================================  ===================================================

Output registers
^^^^^^^^^^^^^^^^

The output stage (``u_output``) has a latency of one cycle.
``tx_out_tvalid`` is high in cycle c + 1 exactly when ``out_first`` and
``out_valid`` are both high in cycle c, and ``tx_out_tdata`` then carries
``out_data`` of cycle c. In every other cycle ``tx_out_tdata`` is 0. Both are
0 during reset.

In that same cycle c the top level passes ``out_first``, ``out_valid`` and
``out_clipped``, ANDed, to the control unit as ``output_clipped``, which
counts the sample in CLIP_COUNT and sets STATUS output_clipped at the end of
c. A sample is therefore counted one cycle before it appears on
``tx_out_tdata``, and an empty slot is never counted, whatever its
``out_clipped``.

Pulse store
-----------

``u_pulse`` holds the 31 complex taps h[k] of the cancellation pulse at word
offsets 0 to 30, I in bits 15:0 and Q in bits 31:16, all reset to 0. Offset
31 reads 0 and ignores writes, and every access answers OKAY. The bus timing
is that of the coefficient banks: a write in cycle u changes the tap at the
end of u + 1, and a read answers in u + 3 with the tap as it is during u + 1.
The taps go to both CFR stages on ``pulse_taps[32k +: 32]``.

Implementation notes
--------------------

The multipliers are 16 x 16 (taps and squares) and 17 x 17 (powers, which
are unsigned 16-bit values). The basis generator has three of them and each
tap three more, so M = 2 has nine.

=======================  ============  ======================================
Unit                     Multipliers   Use per slot
=======================  ============  ======================================
square                   1             I*I, Q*Q
power                    1             p1*p1, Q*p1, I*p1
fifth                    1             I*p2, Q*p2
each tap                 3             four real products per order
=======================  ============  ======================================

The strobes, operand selects and bypass flags that drive a 16-bit group are
copied, one register per group, and each copy sits in its own ``always_ff``
block with the ``keep`` attribute, because synthesis merges equal registers
otherwise. Coefficients and basis registers each feed a single multiplier.

A quick synthesis with Yosys (radix-4 Booth, Kogge-Stone adders) gives these
estimates for ``u_dpd``. They are not placed figures.

=============  ======  =========  ===============================
MEMORY_TAPS    Cells   Registers  Comment
=============  ======  =========  ===============================
2              18,400  2,340
3              24,200  2,980
4              29,900  3,620      about 5,800 cells for each tap
=============  ======  =========  ===============================

Verification
------------

``model/dpd.py`` is the bit-exact model: ``Predistorter`` works per slot and
keeps the clip flags of its last output, and ``PredistorterPorts`` adds the
cycle timing of this chapter (latency, swap, bypass, ``out_clipped``, bus and
engine ports). ``model/stream.py`` models the input and
output registers cycle by cycle. The model tests run with
``python3 -m pytest model/tests/test_dpd.py model/tests/test_stream.py``.

The unit testbenches in ``tests/unit/dpd`` compare every cycle of ``u_dpd``
(for M = 2, 3 and 4), of ``u_input`` with ``u_output``, and of ``u_pulse``
with vectors that ``tests/unit/dpd/make_vectors.py`` writes into
``tests/cases/dpd`` from the models. The ``u_dpd`` vectors contain rounding
ties at every narrowing point, full-scale and saturating samples, empty and
cut slots, swaps, bypass changes, engine and bus traffic and refused
writes. ``out_clipped`` is compared wherever ``out_data`` is, and a bank
with a(1, 0) just under 2 gives outputs that round to 32767 and just beyond
both ends of Q1.15. ``tests/unit/dpd/run.sh`` runs them with Icarus, or
with Verilator when given ``verilator``.
