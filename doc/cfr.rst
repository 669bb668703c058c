CFR stages
==========

Each crest-factor reduction stage (``u_cfr0``, ``u_cfr1``, module
``cfr_stage``) finds the peaks of the stream above its threshold and
subtracts a scaled copy of the stored cancellation pulse around each of them.
The peak detector and the peak scaler work on every sample as it enters, so a
peak's error is ready two cycles after the next sample has confirmed it. A
confirmed peak takes the lowest free of four pulse generators, which walks
through the 31 taps of the pulse, one per slot. Meanwhile the samples wait in
a delay line that covers the 15 samples of look-ahead and the arithmetic, and
the stage subtracts the sum of the generators' products as they leave. Both stages are identical and share the
pulse of ``u_pulse``.

Every sample leaves exactly L_CFR = 79 cycles after it enters, bypassed or
not. With the input and output registers and the predistorter at 21 cycles,
the chain takes 1 + 2 x 79 + 21 + 1 = 181 cycles, 13 below the plan's 194.

The bit-exact reference is ``model/cfr.py``. Its ``CfrStage.step`` takes one
input slot and returns one output slot, and the stage's RTL matches it slot
for slot.

Number formats
--------------

=====================  ===========  =====  ============================================
Quantity               Format       Bits   How it is formed
=====================  ===========  =====  ============================================
sample x = I + jQ      Q1.15        16+16  input
power p                UQ2.30       32     I*I + Q*Q, exact (at most 2^31)
normalized power       UQ2.30       32     p << 2k, exact
table index            unsigned     8      bits 31:24 of p << 2k, 64 to 255
table entry R          UQ2.14       16     round(2^14 / sqrt((index + 0.5) / 256))
threshold T            UQ1.15       16     THRESHOLD[15:0]
ratio q = T/abs(x)     UQ.30        46     (T * R) << k, exact
gain g = 1 - T/abs(x)  UQ1.15       16     2^30 - q rounded half up by 15 bits,
                                           clamped at 0, at most 32768
peak error c           Q1.15        16+16  x * g per part, rounded half up by 15 bits
pulse tap h[k]         Q1.15        16+16  ``pulse_taps`` word k
generator part         Q3.30        33+33  c * h[k], exact
pulse sum              Q5.30        35+35  sum of the four generators, exact
output y               Q1.15        16+16  x * 2^15 minus the pulse sum, rounded half
                                           up by 15 bits, saturated
=====================  ===========  =====  ============================================

There are three roundings in the stage (g, c and y) and one saturation (y).
The peak error c never needs saturation because g is at most 1.0, and the
generator parts and their sum are kept exact until the output rounding.

Peak rule
---------

Sample n is a peak when all of these hold:

* p(n) > THRESHOLD_SQ,
* p(n) > p(n-1) and p(n) >= p(n+1),
* sample n was not bypassed.

An empty slot is a zero sample (its ``in_data`` is 0), so it is never a peak
and it counts as p = 0 for its neighbours. The rule gives exactly one peak on
a flat top: in a run of equal samples only the first is above its left
neighbour. Two peaks are therefore at least two samples apart. For example,
p = 0, 9, 9, 9, 4 gives one peak at the first 9, and p = 0, 9, 5, 8, 0 gives
peaks at the 9 and at the 8.

The decision for sample n needs p(n+1), which is known in cycle 4 of sample
n+1 (cycle 8 of sample n). PEAK_COUNT counts every peak, allocated or not.

Peak error
----------

The scaler forms c = x (1 - T/abs(x)) for every sample, before the next sample
has confirmed the peak, and with its own multipliers, so two peaks two
samples apart never compete for one. The ratio 1/abs(x) comes from a table
without refinement:

1. Normalize p by an even left shift 2k, the largest that keeps it within 32
   bits, so bits 31:30 of p << 2k are not both zero. k is 0 to 15.
2. Read R from the table at index = bits 31:24 of p << 2k (64 to 255). The
   table (``rtl/cfr_rsqrt_table.sv``, written by ``model/gen_rsqrt.py``) holds
   R = round(2^14 / sqrt((index + 0.5) / 256)), from 32641 at index 64 down to
   16400 at index 255. Indexes below 64 come only from p = 0, read 0, and
   their result is never used.
3. q = (T * R) << k is T/abs(x) with 30 fraction bits.
4. g = (2^30 - q + 2^14) >> 15, or 0 if that is negative.
5. c = (x * g + 2^14) >> 15 for each of I and Q.

The RTL shifts T instead of the product, because (T << k) * R equals
(T * R) << k. When T << k needs more than 16 bits, q is at least
2^16 * 16400, which is above 2^30 + 2^14, so g is 0 and the RTL sets it to 0
without the product. g is then taken from 2^30 + 2^14 - (T << k) * R, which
needs no shifter after the multiplier. The model checks both forms against
each other for every T, k and index.

An entry is exact at the middle of its index interval, so the relative error
of 1/abs(x) is at most 1/(4 index), 0.4 % at index 64. A lone peak shaped like
the pulse (with h[15] = 0x7FFF) leaves the stage with a magnitude between
0.99 T and 1.004 T plus two LSB, which the model's tests check.

Pulse generators
----------------

A peak takes the free generator with the lowest index. A generator that is
free latches one tap per slot, h[0] in the slot that decides the peak and
h[30] thirty slots later, and is free again for the peak decided in the next
slot after that. A generator therefore serves peaks at least 31 slots apart.
A peak that finds all four busy is skipped and counted in SKIP_COUNT (and in
PEAK_COUNT).

h[15] lines up with the peak, so the generator of peak p subtracts
c * h[k] from sample p - 15 + k. In each slot the generator forms c * h[k] on
one real multiplier, loaded once per cycle in this order:

========  ===============  ==========================================
Load      Operands         Used for
========  ===============  ==========================================
1         cI, hI           real part, first product
2         ~cQ, hQ          real part, second product
3         cI, hQ           imaginary part, first product
4         cQ, hI           imaginary part, second product
========  ===============  ==========================================

The real part is cI*hI + (~cQ)*hQ + hQ, which equals cI*hI - cQ*hQ. The one's
complement replaces the negation of cQ, which has no result for cQ = -1.0.
The imaginary part is cI*hQ + cQ*hI. Both parts stay exact (33 bits).

Output
------

For each sample the stage adds the parts of the four generators (an idle
generator contributes 0) and forms

   y = saturate16(x + ((2^14 - sum) >> 15))

per part, with an arithmetic shift, which is x * 2^15 - sum rounded half up by
15 bits. An empty slot leaves with ``out_valid`` 0 and ``out_data`` 0, so the
pulse tails that fall on empty slots are dropped there. Every output slot
follows the slot-stream rules of the specification: ``out_first`` is
``in_first`` delayed by exactly 79 cycles, and ``out_valid`` and ``out_data``
change only with ``out_first``.

Bypass
------

``bypass`` (CONTROL bit cfr0_bypass or cfr1_bypass) is read in cycle 1 of
every slot and travels with the sample. A bypassed sample leaves exactly as it
entered, at the same latency, is never a peak, and no pulse is subtracted from
it. Generators in flight keep running, and their pulses still reach the
samples around the peak that are not bypassed. When bypass falls at sample m,
the first cancellation comes from the first peak at or after m, and its pulse
reaches samples from m on only. When bypass rises at sample m, peaks before m
finish their pulses on samples up to m - 1.

Changes while pulses are in flight
----------------------------------

The stage reads every setting in cycle 1 of a slot: ``bypass``, THRESHOLD and
THRESHOLD_SQ, and the pulse taps. A register write takes effect at the end of
its request cycle, so a write requested in cycle 0 of slot m is seen in
cycle 1 of that slot.

=========================  =================================================================
Change seen in cycle 1     Effect
of slot m
=========================  =================================================================
bypass                     sample m and later
THRESHOLD, THRESHOLD_SQ    peak rule and peak error of sample m and later. Software writes
                           the two registers separately, so the samples between the two
                           writes use the new value of one and the old value of the other.
                           Generators already started keep their peak error.
pulse tap                  every tap that the generators latch in slot m and later, which is
                           every product for sample m - 17 and later. A pulse in flight uses
                           the old taps before that sample and the new ones from it. A tap
                           word is latched whole, so I and Q always come from one write.
PEAK_COUNT, SKIP_COUNT     a write clears the counter. A peak counted in the same cycle
write                      counts after the clear, so the counter reads 1.
=========================  =================================================================

The model applies a change given before ``step(m)`` exactly this way.

Registers
---------

The stage owns a 64-byte range on the register bus (``u_cfr0`` at 0x100,
``u_cfr1`` at 0x140). ``bus_address`` is the word offset inside it.

=======  ===============  ======  ==========  ==========================================
Offset   Name             Access  Reset       Fields
=======  ===============  ======  ==========  ==========================================
0x00     THRESHOLD        RW      0x7FFF      [15:0] T, UQ1.15
0x04     THRESHOLD_SQ     RW      0xFFFFFFFF  [31:0] T*T, UQ2.30, written by software
0x08     PEAK_COUNT       RO/WC   0           [31:0] peaks found, saturating at
                                              0xFFFFFFFF; a write clears
0x0C     SKIP_COUNT       RO/WC   0           [31:0] peaks skipped for want of a
                                              generator, saturating at 0xFFFFFFFF; a
                                              write clears
=======  ===============  ======  ==========  ==========================================

The reset values find no peak, because no p exceeds 0xFFFFFFFF. THRESHOLD
takes all 16 bits; values above 0x7FFF are kept and simply give g = 0 more
often. Other offsets read 0 and ignore writes. ``bus_error`` is always 0.

A read is taken in the cycle after ``bus_request`` and answered in
``bus_read_data`` exactly three cycles after it, for one cycle, from a
register. In every other cycle ``bus_read_data`` is 0. A counter that is read
in the cycle after a peak decision does not include that peak yet. For the
model, a read requested in cycle 0 of slot m returns the count before
``step(m)``.

Schedule
--------

Cycles count from the cycle in which ``in_first`` is high for sample n (cycle
0). The upper part is the peak path, which runs for every sample. The lower
part is the output path of sample n, where the generator of a peak p
= n + 15 - k supplies tap k. Each row is the work done in that cycle and
registered at its end. Cells and arrival (in ns, from the clock edge) are
those of the longest path into the row's registers in a trial synthesis
(see Implementation).

=======  =============================================================  =====  =======
Cycle    Work                                                           Cells  Arrival
=======  =============================================================  =====  =======
0        input registers take ``in_data``, ``in_valid``
1        partial products of I*I and Q*Q; slot registers take the       25     0.87
         sample, ``bypass`` and the thresholds
2        I*I and Q*Q from their partial products; delay line write      27     0.78
3        p = I*I + Q*Q                                                  29     0.83
4        p > THRESHOLD_SQ and p > p(n-1); normalize to k and index;     17     0.77
         peak decision for sample n-1
5        R from the table; T << k and its overflow                      10     0.46
6        partial products of (T << k) * R                               24     0.86
7        g and its zero flag                                            27     0.84
8        partial products of x * g; peak decision for sample n and its  29     0.84
         generator grant
9        c = x * g rounded; the granted generator latches h[0]          22     0.86
10       c clamped by the zero flag, taken by the generator with the    6      0.25
         first operand pair
11-14    operand pairs of tap 0 (for sample n - 15)
15-134   taps 1 to 30, one per slot, h[30] latched in cycle 129
69       generator latches h[k] for sample n                            6      0.31
71-74    operand pairs (cI, hI), (~cQ, hQ), (cI, hQ), (cQ, hI)
72-75    partial products                                               25     0.85
73-76    products                                                       29     0.85
74       part = cI*hI + hQ                                              29     0.84
75       part = real; pulse sum for I                                   29     0.85
76       I correction registered and held
77       part = imaginary; pulse sum for Q; delay line read             29     0.85
78       y = saturate16(x + correction) for I and Q; output register    25     0.82
79       ``out_first``, ``out_valid``, ``out_data``
=======  =============================================================  =====  =======

The peak path needs 10 cycles after the peak enters, and the first cancelled
sample (n - 15 for tap 0) is 60 cycles older than the peak, so its output
path starts in its cycle 69 and ends in cycle 79. The delay line is written
in cycle 2 and read at the end of cycle 77.

Slot timing
-----------

The stage keeps ``in_first`` in a 79-cycle shift register, which gives
``out_first`` and the strobes of every step in the table above. Each
generator has its own 2-bit phase counter, restarted from that shift register
4 cycles after ``in_first``, and the slot registers are loaded in cycle 1 from
the registered ``in_data``, so a slot of any length delivers its own sample.

The delay line is a 22-entry FIFO written once per input slot and read once
per output slot. Each output slot therefore carries the sample, or the
emptiness, of the input slot 79 cycles before it, however closely shortened
slots follow each other, and a shortened slot, which is always empty, never
carries a sample. A slot's entry is written in its cycle 2, read in cycle 77
of its output slot and written again by the slot 22 later, so up to 21 slots
may start in the 74 cycles after its own. Four-cycle slots start 18 there,
and with k of the slots there shortened to one cycle (74 + 3k) / 4, rounded
down. A slot is shortened only when the lock moves (predistorter chapter,
Phase lock), and at most one slot between two releases of the lock. A
release after 50 empty slots follows 196 cycles without a lock. Relock
commands land at least five ``hclk`` cycles apart, less one ``clk`` cycle,
which is when ``hresetn`` cuts the request of one short and the next is taken
on the first edge after the reset (seven apart otherwise). A shortened slot
lies between its release and the next, so five in the 74 cycles would need
four releases within 72 cycles, and with ``hclk`` at most 200 MHz four
releases span at least 74 cycles. At most four slots there are shortened,
and at most 21 start there.

After 50 empty slots the stage holds only zero samples and no
pulses, so its output matches the model exactly. A relock during traffic can
spoil the peak processing of the samples within 20 slots of the shortened
slot, which the model does not represent. Their peak decisions, peak errors
and generator grants are not specified, and the generators that these take
or leave free are granted to later peaks by the usual rule, so the effect
lasts until the generators have drained.

Implementation
--------------

================================  ======================================================
Module                            Contents
================================  ======================================================
``cfr_stage``                     slot marker delay, input and slot registers
``cfr_registers``                 THRESHOLD, THRESHOLD_SQ, PEAK_COUNT, SKIP_COUNT
``cfr_peak_detector``             p, the peak rule
``cfr_peak_scaler``               normalization, table, g, c
``cfr_rsqrt_table``               the table, generated
``cfr_multiplier``                first cycle of a 17x17 product: four 17x4 slices
``cfr_allocator``                 lowest free generator, counter events
``cfr_pulse_generator`` (4)       tap pointer and latch, operands, product, part
``cfr_delay_line``                22-entry FIFO of sample, valid and bypass
``cfr_subtractor``                pulse sum, rounding, saturation, output register
================================  ======================================================

Every multiplier takes two cycles with registers on both sides. The first
cycle forms four partial products, one per 4-bit slice of the second operand,
and the second adds them, together with any other operand of that step. A
stage has nine: two for the squares, one for T * R, two for x * g and one in
each generator. It has about 3,330 flip-flops: 860 in the delay line (748 of
them entries), about 320 in each generator with its multiplier, and 79 in
the slot marker delay.

Registers that would fan out to more than 24 loads are duplicated: the input
registers of the squarers, the slot and decision strobes, the table index,
g, the zero flag, each generator's phase counter, operand selects, start
flags, accumulate selects and its one-hot tap pointer (one copy per half of
the 31-to-1 tap mux), the delay line's read pointer and strobes, and the
output strobes. The copies sit in ``(* keep *)`` processes so that synthesis
does not merge them, within a generator or across generators. The operand
registers of the multipliers are left to synthesis, which buffers them.

A trial synthesis of the stage alone, then with a 20-entry delay line, with
the project's synthesis script
(``flow/synth.tcl``: LVT, RVT and SLVT libraries at the slow corner, ABC with
a 750 ps target, no placement) gave the Cells and Arrival columns above. With
a 1.0 ns clock and 30 ps uncertainty every register-to-register path meets
with at least 80 ps of slack, the worst being the partial products. The run
maps one stage to 26,400 cells, 3,243 of them flip-flops and 65 clock gates,
with 16 % SLVT cells. After mapping no register drives more than 24 loads.
Mapped to RVT cells alone, the partial-product cycles arrive at about 0.97 ns
and miss by 10 ps, so they depend on the faster cells. These figures rest on
unplaced logic and are estimates.

Verification
------------

``model/tests/test_cfr.py`` checks the table, the two forms of g, the peak
rule on flat tops and on peaks two samples apart, more peaks than generators,
a lone peak cancelled to the threshold, bypass as an exact delay, empty slots
and the counters. ``model/gen_cfr_vectors.py`` writes the unit-test cases
into ``tests/cases/cfr/``, and ``tests/unit/cfr`` (``make``, or
``make SIM=icarus``) runs them against the RTL. The testbench checks every
output slot bit-exact in every cycle, ``out_first`` against ``in_first``
delayed by 79 cycles, the latency of the first valid sample, and every
register answer and the zero read data around it.

===========  ==================================================================
Case         Contents
===========  ==================================================================
flat_top     clipped tones and full-scale flat tops in I, Q and on the diagonal
close_peaks  peaks two samples apart, ten peaks for four generators, a
             generator freed after 31 slots
lone_peak    pulse-shaped peaks at several amplitudes and phases
bypass       a bypassed stretch (exact delay), bypass dropped and raised with
             pulses in flight
traffic      band-limited signal with empty slots, threshold writes, counter
             reads and clears, the pulse rewritten while pulses are in flight
relock       lock moves after 55 empty slots with slots shortened to 1, 2 and 3
             cycles
close_cuts   two, three and four slots shortened to 1, 2 and 3 cycles within
             20 slots, a sample in every other slot and no peak near the cuts
extremes     T = 0, most negative taps, inconsistent THRESHOLD and
             THRESHOLD_SQ, random full-scale samples
===========  ==================================================================
