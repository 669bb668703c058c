Capture and adaptation
======================

Two units close the predistortion loop. ``u_capture`` records 256 samples of
the predistorter input and 256 samples of the observation-receiver feedback
into two 256x32 SRAMs (``u_ram_x``, ``u_ram_fb``). ``u_adapt`` then turns the
two records into one gradient step for every coefficient and writes the
result into the shadow bank of ``u_dpd``. It owns two 256x64 ping-pong
buffers for its transforms (``u_ram_fft_a``, ``u_ram_fft_b``), a third 256x64
for the weighted error spectrum (``u_ram_err``) and the 256x32 weight SRAM
(``u_ram_wgt``). Software reaches the weight SRAM and both capture SRAMs
through windows on the register bus.

The engine has one complex multiplier made of four real 32x18 multipliers,
each with its own operand registers, so the four can work as one complex
product or one by one. Everything else is adders, the two block shifters and
the SRAMs. An update with two memory taps takes 16,636 cycles.

The bit-exact reference is ``model/adapt.py``. Its ``capture`` function gives
the SRAM contents of a capture, ``update`` the new shadow bank and
``update_cycles`` the length of an update.

Capture
-------

``u_ctrl`` starts a capture with a one-cycle ``start`` pulse (COMMAND bit
capture). A pulse while ``busy`` is high is ignored. The capture then runs on
its own:

* The x capture writes the 256 consecutive slots of the predistorter input
  (``x_first``, ``x_valid``, ``x_data`` from ``u_cfr1``) that follow the start,
  beginning with the first slot whose ``x_first`` comes after the start
  cycle. Slot n goes to address n.
* Let F0 be the feedback slot in progress in the cycle of that first
  ``x_first``. Feedback slots are marked by ``fb_first``, the slot marker of
  ``u_input``. A slot whose ``fb_first`` falls in that same cycle counts as in
  progress. The feedback capture writes the 256 consecutive feedback slots
  from F0 + ``delay`` on, slot F0 + ``delay`` + n to address n. ``delay`` is
  CAPTURE_DELAY (0 to 1023) as it stands when the x capture begins.
* A slot without a valid, in either stream, is written as 0 and makes the
  capture invalid.

Each sample is taken in the cycle of its slot marker (for F0 with ``delay`` 0,
in the cycle of the first ``x_first``) and written one cycle later. Once both
records are complete, ``done`` is high for one cycle, two cycles after the
marker of the last slot, and ``valid`` gives the result. ``valid`` holds until
the next capture ends. ``busy`` rises in the cycle after ``start`` and falls
in the cycle after ``done``.

For example, with ``x_first`` in phase 2 and ``fb_first`` in phase 0 of the
core's slot count, a start in cycle 37 makes the first x slot begin in cycle
38. The feedback slot in progress then began in cycle 36. With ``delay`` 5 the
feedback record starts with the slot that begins in cycle 56.

The capture SRAMs are single-port. Capture writes take the port before the
engine's reads, and ``u_ctrl`` must not start a capture while an update runs
or an update while a capture runs.

Ports
^^^^^

============  =====  ===  ==============================================================
Port          Width  Dir  Function
============  =====  ===  ==============================================================
start         1      in   capture command, one cycle
delay         10     in   CAPTURE_DELAY, feedback slots after F0
update_busy   1      in   an update runs, for the window rule
busy          1      out  high from the cycle after start to the cycle after done
done          1      out  one cycle, the last sample is written
valid         1      out  every captured slot had a valid, read with done
x_*           34     in   predistorter input slot stream
fb_*          34     in   feedback slot stream, slot marker of ``u_input``
read_enable   1      in   engine read of both SRAMs
read_address  8      in   sample index
read_x        32     out  x sample, in the cycle after the read
read_fb       32     out  feedback sample, in the cycle after the read
bus_*                     register bus, capture windows
============  =====  ===  ==============================================================

``read_x`` and ``read_fb`` come straight from the registered outputs of the
macros, so they are only defined in the cycle after a read.

Update algorithm
----------------

An update forms the error between the scaled feedback and the predistorter
input, weights its spectrum, and correlates it with the spectrum of every
basis sequence. For a coefficient a(k, m) the step is

   a(k, m) <- a(k, m) - 2^-s * sum over bins of conj(B_km) * W * E

where E is the error spectrum, W the weight of the bin and B_km the spectrum
of the basis sequence b_k(n - m). By Parseval's theorem this is a steepest
descent step on the weighted error power. The loop gain g must undo the
amplifier's gain and phase (g close to 1/G), because the gradient assumes a
loop gain near 1. A rotation of 120 degrees left in the loop makes every step
diverge.

The engine reads the current shadow value of each coefficient, not the active
one, and writes the result back into the shadow bank. Updates without a swap
in between therefore accumulate their steps.

Number formats
^^^^^^^^^^^^^^

=====================  ========================  =====  ==========================================
Quantity               Format                    Bits   Narrowing
=====================  ========================  =====  ==========================================
x, fb samples          Q1.15                     16+16  captured as is
loop gain g            Q2.14                     16+16  LOOP_GAIN
error e                Q2.28, in a Q4.28 word    32+32  rounded by 1 bit, saturated to 30 bits
basis word             Q1.15 shifted up 13 bits  32+32  exact
FFT word               Q4.28                     32+32  halved per stage, rounded, never saturates
twiddle W^k            Q2.16                     18+18  table, rounded to nearest
weight w               UQ1.15                    16     bits 15:0 of the weight SRAM
weighted error E18     Q4.14 of E * w * 2^es     18+18  rounded, saturated
basis spectrum B18     Q4.14 of B * 2^bs         18+18  rounded, saturated
gradient G             integer                   46+46  exact
coefficient a          Q2.14                     16+16  rounded, saturated
=====================  ========================  =====  ==========================================

Rounding is half up and saturation clamps to the narrower format, as
everywhere in the block. I is always the low half of a word.

Error pass
^^^^^^^^^^

For n = 0 to 255, with I and Q parts of x(n), fb(n) and g,

   eI = sat30(round1(gI * fbI - gQ * fbQ - xI * 2^14))

   eQ = sat30(round1(gI * fbQ + gQ * fbI - xQ * 2^14))

where round1 drops one bit with rounding half up and sat30 clamps to
-2^29 to 2^29 - 1. The products have 29 fraction bits, so e has 28 and a range
of plus or minus 2. The word is sign-extended to 32 bits.

Transform
^^^^^^^^^

The transform is a 256-point radix-2 decimation-in-frequency FFT in eight
stages s = 0 to 7. Stage s has span h = 128 / 2^s and works on the pairs
(t, t + h), where t runs over the addresses whose bit log2(h) is 0. The pair
of butterfly j (0 to 127) has t = j with a 0 inserted at bit log2(h). The
twiddle index is k = (j mod h) * 2^s. Per part,

   top = (a + b + 1) >> 1

   bottom = (d * W^k + 2^16) >> 17,  with d = a - b

where the complex product is taken in full and each part rounded on its own.
The last stage has k = 0 for every pair, so its bottom output is
(a - b + 1) >> 1 and needs no multiplier. After stage 7 address p holds bin
bitrev8(p) of the DFT divided by 256.

The parts of an error word lie within plus or minus 2 and those of a basis
word within plus or minus 1, so no input has a magnitude above 2.83. The
halving keeps every stage output below that too, and a difference d stays
below 5.66. A Q4.28 word holds both, which is why the transform needs no
saturation.

The twiddle table (``rtl/adapt_twiddle_rom.sv``, written by
``model/gen_twiddle.py``) holds C(k) = round(2^16 cos(2 pi k / 256)) and
S(k) = round(2^16 sin(2 pi k / 256)) for k = 0 to 63, 17 bits unsigned, with
C(0) = 65536. The engine folds the second quadrant from it:

============  ===========  ===========
k             W^k I        W^k Q
============  ===========  ===========
0 to 63       C(k)         -S(k)
64 to 127     -S(k - 64)   -C(k - 64)
============  ===========  ===========

Weighting
^^^^^^^^^

The last stage of the error transform multiplies each bin by its weight,
read at the bit-reversed address because the bins come out in address order
p. The weight is unsigned UQ1.15, so 0x8000 is 1.0 and 0xFFFF almost 2. With
es = ERROR_SHIFT,

   E18 = sat18((E * w * 2^es + 2^28) >> 29)

per part, where E * w has 43 fraction bits. E18 is E * w * 2^es as Q4.14.
ERROR_SHIFT 0 never saturates. The engine stores E18 at address p of
``u_ram_err`` with I in bits 17:0 and Q in bits 49:32, each sign-extended to
32 bits.

Basis and gradient
^^^^^^^^^^^^^^^^^^

The basis values b1, b3 and b5 are those of the predistorter (see Basis
functions in the top-level specification). For coefficient a(k, m) the
engine loads b_k(n - m) for n = 0 to 255 into the ping buffer, with 0 where
n - m is negative, and transforms it. In the last stage each output B is
narrowed with bs, the BASIS_SHIFT field of its order:

   B18 = sat18((B * 2^bs + 2^13) >> 14)

per part, so B18 is B * 2^bs as Q4.14. The gradient is summed exactly over
the 256 addresses:

   GI = sum of (B18I * E18I + B18Q * E18Q)

   GQ = sum of (B18I * E18Q - B18Q * E18I)

and with s = STEP_SHIFT the new coefficient is, per part in Q2.14 code units,

   a' = sat16(a - ((G + 2^(s-1)) >> s))

with no rounding term when s is 0. Coefficients with m at or beyond
MEMORY_TAPS are not touched.

The step size follows from the shifts. With all weights 1.0, G is
2^(bs + es + 28) times the mean of conj(b) * e over the record, so a
coefficient moves by 2^(bs + es + 14 - s) times that mean. The reset values
give 2^3 for order 1. A signal at -12 dBFS has a mean power of 1/16, so the
order-1 error shrinks by about half per update.

Schedule
--------

Every pass reads one word a cycle from one SRAM and writes one word a cycle
to another. The passes follow each other at fixed distances, so an update
takes the same number of cycles whatever the data. Cycles count from the
``start`` pulse, cycle 0.

The four real multipliers are used as follows (M0 to M3, operands a x b):

===================  =============  =============  =============  =============  =====================
Pass                 M0             M1             M2             M3             Rate
===================  =============  =============  =============  =============  =====================
error                fbI x gI       fbQ x gQ       fbI x gQ       fbQ x gI       one sample a cycle
twiddle stage        dI x WI        dQ x WQ        dI x WQ        dQ x WI        one pair in 2 cycles
weighting            EI x w         EQ x w                                       one bin a cycle
gradient             B18I x E18I    B18Q x E18Q    B18I x E18Q    B18Q x E18I    one bin a cycle
order-3 load         I x I          Q x Q          I x p1         Q x p1         one sample a cycle
order-5 load         I x I, I x p2  Q x Q, Q x p2  p1 x p1                       one sample in 2 cycles
===================  =============  =============  =============  =============  =====================

The order-5 basis takes five products a sample, so it runs at half rate. The
order-1 basis needs no multiplier and is loaded into the ping buffer while
the last stage of the previous transform reads the pong buffer.

Passes
^^^^^^

The update runs the error pass, the error transform, then for each
coefficient in the order a(1, 0) to a(1, M-1), a(3, 0) to a(3, M-1) and
a(5, 0) to a(5, M-1) its basis load, seven twiddle stages and its gradient
stage. Each pass lasts a fixed number of cycles, counted from its first read to the
first read of the next.

===================  ======  ==================================================
Pass                 Cycles  Contents
===================  ======  ==================================================
start                2       first read in cycle 2
error                264     capture read n, buffer write n + 8
twiddle stage        264     256 reads, last write 263
weighting            260     last error stage, loads a(1, 0) alongside
gradient             261     last stage of a coefficient, loads the next
                             order-1 basis alongside
order-3 load         269     capture read n, buffer write n + 13
order-5 load         530     reads in 2n and 2n + 11, buffer write 2n + 19
last gradient        271     done and the last shadow write in its cycle 271
===================  ======  ==================================================

The pipeline of a twiddle stage explains its length. For the pair read in
cycles T and T + 1:

=====  ==================================================================
Cycle  Step
=====  ==================================================================
T      read top word (address generation registered one cycle earlier)
T+1    read bottom word, top word at the macro output
T+2    top word registered
T+3    bottom word registered
T+4    low halves of sum and difference registered
T+5    top output and multiplier operands registered
T+6    top output written, Booth rows compressed to two
T+7    rows of the complex sums compressed to two
T+8    low halves of the complex sums registered, high halves added and
       rounded into the write register
T+9    bottom output written
=====  ==================================================================

The last pair is read in cycles 254 and 255 and written by cycle 263, so the
next stage can read the buffer from cycle 264 on. Top and bottom writes fall
on even and odd cycles and never collide.

Logic mapping relaxes every adder until it just meets its delay target, so a
wide carry-propagate add would always end close to the clock period. Every
add wider than about 17 bits is therefore split over two cycles with the
carry registered: the butterfly at bit 16, the product and complex-sum adders
and the gradient accumulators at bit 25. The complex sums never wait for the
products. They compress the carry-save rows of both multipliers and an offset
row to two rows. A subtracted product enters as its inverted rows, and the
offset adds the 2 that completes the negation, the rounding constant and, in
the error pass, -x * 2^14.

A gradient stage ends its sum in its cycle 268. The shadow word of that
coefficient is read continuously from the start of the stage. The difference
is registered before its saturation, and the new value is written in cycle
271 of the stage, during the next pass. For the last coefficient that cycle
is the end of the update.

============  ========  ========  =================
MEMORY_TAPS   Cycles    Bound     Cycles per tap
============  ========  ========  =================
2             16,636    18,000
3             23,762    25,000    7,126
4             30,888    32,000    7,126
============  ========  ========  =================

In general the update takes 2,384 + 7,126 * M cycles, which is what
UPDATE_CYCLES reads after an update. Of the 7,126 cycles of a tap, 6,327 are
the three transforms and 799 the two exposed basis loads.

Handshake and ports
^^^^^^^^^^^^^^^^^^^

``u_ctrl`` sends ``start`` after a valid capture when adapt_enable is set, or
on the COMMAND update bit with the SRAMs as they are. A pulse while ``busy``
is high is ignored. LOOP_GAIN, STEP_SHIFT, ERROR_SHIFT and BASIS_SHIFT are
taken in the start cycle and held for the whole update.


=========  ======================================================================
Cycle      Event
=========  ======================================================================
0          ``start``
1          ``busy`` rises
2          first capture read
N          ``done`` and ``coef_write_enable`` of the last coefficient
N + 1      ``busy`` is low, the windows work again
=========  ======================================================================

=====================  =====  ===  ===========================================================
Port                   Width  Dir  Function
=====================  =====  ===  ===========================================================
start                  1      in   update command, one cycle
busy                   1      out  high in cycles 1 to N
done                   1      out  cycle N only
loop_gain              32     in   LOOP_GAIN
step_shift             5      in   STEP_SHIFT
error_shift            5      in   ERROR_SHIFT
basis_shift            15     in   BASIS_SHIFT
capture_read_enable    1      out  read of both capture SRAMs
capture_read_address   8      out  sample index
capture_read_x, _fb    32     in   capture data, one cycle after the read
coef_read_index        4      out  4o + m of the coefficient in its gradient stage
coef_read_data         32     in   shadow word, one cycle after the index
coef_write_enable      1      out  one cycle per coefficient
coef_write_index       4      out  4o + m
coef_write_data        32     out  new shadow word, I in 15:0, Q in 31:16, Q2.14
bus_*                              register bus, weight window
=====================  =====  ===  ===========================================================

Registers
---------

The three shift fields live in ``u_ctrl`` (see the interface chapter). Their
reset values suit a signal near -12 dBFS with all weights at 1.0, and give a
slow, safe step.

============  =======  =====  ==========================================================
Register      Field    Reset  Meaning
============  =======  =====  ==========================================================
STEP_SHIFT    [4:0]    26     s, gradient divided by 2^s
ERROR_SHIFT   [4:0]    10     es, weighted error scaled by 2^es before the 18-bit cut
BASIS_SHIFT   [4:0]    5      bs of order 1
BASIS_SHIFT   [9:5]    8      bs of order 3
BASIS_SHIFT   [14:10]  10     bs of order 5 (register reset 0x00002905)
============  =======  =====  ==========================================================

A larger es or bs keeps more precision of small spectra but saturates large
bins. Raising both by one and s by two leaves the step size unchanged.

SRAM windows
------------

Each window access is answered three cycles after its request like any
other register. An access gets ``bus_error`` with read data 0, and a write is
not performed, while the SRAM is in use:

=====================  ============================  ===================================
Window                 Address                       In use while
=====================  ============================  ===================================
weight SRAM            0x400 + 4 * bin               update ``start`` or ``busy``
x capture              0x800 + 4 * n                 capture ``start`` or ``busy``, or
                                                     an update runs
feedback capture       0xC00 + 4 * n                 as the x capture
=====================  ============================  ===================================

The weight window stores bits 15:0 of a write and reads 0 in bits 31:16. The
capture windows hold full 32-bit words. The SRAMs are not reset.

Outside those times an access works whether the unit is running or idle. Each
unit's registers and SRAMs sit behind one clock gate whose enable is the
reset, the unit's start and busy, a register-bus request or an access in its
SRAM cycle, and for ``u_capture`` the engine's read. The bus interface itself
runs on the free clock. A window access therefore reaches the SRAM in the
cycle after its request even when the unit is idle, including the first cycle
after ``busy`` falls.

Implementation
--------------

============================  ========================================================
Item                          Figure
============================  ========================================================
real multipliers              4, 32 x 18 signed, radix-4 Booth, 3 stages after the
                              operand registers (rows, low half, high half)
complex sums                  from the rows, 3 stages (rows, low half, high half)
flip-flops in u_adapt         about 3,190
standard cells in u_adapt     about 23,100 at synthesis, complex multiplier with its
                              sums about 16,700
worst setup slack in u_adapt  about 117 ps, in the Booth stage
flip-flops in u_capture       about 200, about 800 cells
SRAMs                         u_ram_x, u_ram_fb (256x32) in u_capture, u_ram_fft_a,
                              u_ram_fft_b, u_ram_err (256x64) and u_ram_wgt (256x32)
                              in u_adapt
============================  ========================================================

The figures come from a synthesis of the unit alone with the settings of the
block flow, and the slack from a register-to-register timing run of that
netlist at the slow corner with 30 ps uncertainty and 5% derate, ideal clocks
and no wires. The multiplier count is that of the complex multiplier
synthesized as its own module.

Verification
------------

``model/tests/test_adapt.py`` checks the transform against numpy within its
rounding, the basis values, the capture rule, the gradient sign on a linear
loop, convergence with feedback rotated by 120 degrees and g set to undo it
(and divergence with g = 1), accumulation over two updates without a swap,
and the cycle counts.

The unit bench in ``tests/unit/adapt/`` runs ``u_capture`` and ``u_adapt``
together against vectors that ``tests/unit/adapt/gen_vectors.py`` writes into
``tests/cases/adapt/``. It captures from slot streams with delays 0, 5 and
1023 and checks both records and the valid flag through the windows. It then
loads four update cases (an amplifier loop, full-scale random data with
extreme shifts, random data that saturates part of the 18-bit spectra, and
small samples with shifts of 14 that keep every bit of the order-1 spectra),
runs two updates of each and compares the shadow bank bit for bit and the
cycle count exactly. The shadow bank keeps only the top bits of a gradient,
so the bench also compares the exact 46-bit gradient of every coefficient as
the engine finishes it and the whole weighted error SRAM after each update.
It also checks the window errors while the units are in use and a weight
read in the first idle cycle. A directed bench (``butterfly_tb.sv``) feeds the
two-stage butterfly pairs back to back, including the low halves that carry 2
into the high half of a - b + 1, which random transforms practically never
reach. ``run.sh`` builds both with Verilator for any tap count, and both run
in Icarus as well.
