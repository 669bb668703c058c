Kolwezi-DPD specification
=========================

Kolwezi-DPD sits in one transmit chain between the channel filter and the DAC
interface. It takes a 250 Msps complex stream, lowers its peaks in two
crest-factor reduction (CFR) stages, predistorts it with a memory polynomial
and sends it on at a fixed latency. Beside that path it captures the
predistorter input and the observation-receiver feedback, and an adaptation
engine turns the captures into a new set of coefficients in a shadow bank.
Software reaches thresholds, pulse, coefficients and memories over AHB-Lite.

The block is hardened flat as one level, ``kolwezi_dpd``, in ASAP7 with six
SRAM macros. The unit chapters give the arithmetic and the cycle schedules:

.. toctree::

   cfr
   dpd
   adapt
   interface
   integration
   design_review
   verification

Number formats
--------------

All arithmetic is two's complement. A format QI.F has I integer bits
(including the sign for signed values) and F fraction bits.

=====================  ============  ==========================================
Quantity               Format        Notes
=====================  ============  ==========================================
stream sample I, Q     Q1.15         ``tdata[15:0]`` is I, ``tdata[31:16]`` Q
pulse tap I, Q         Q1.15         31 complex taps, h[15] is the centre
threshold T            UQ1.15        magnitude, 0 to 0x7FFF
threshold squared      UQ2.30        written by software as T*T
coefficient I, Q       Q2.14         complex, 16-bit parts
loop gain g I, Q       Q2.14         complex, 16-bit parts
FFT word I, Q          Q4.28         32-bit parts, halved per stage
=====================  ============  ==========================================

Every narrowing rounds half up and saturates. Rounding half up of a value v
to F fewer fraction bits is ``(v + 2**(F-1)) >> F`` with an arithmetic shift.
Saturation clamps to the most negative and most positive codes of the
narrower format. The reference model in ``model/`` applies exactly the same
operations, so the RTL is bit-exact against it.

Clocks and resets
-----------------

=======  =======  ========  ================================================
Clock    Port     Period    Use
=======  =======  ========  ================================================
clk      clk      1.0 ns    everything but the AHB slave
hclk     hclk     5.0 ns    AHB-Lite slave and the request side of the bridge
=======  =======  ========  ================================================

The two clocks are asynchronous. In the ``shift`` mode both run at 10 ns from
the tester, and ``scan_en`` and ``test_mode`` are 1.

Each domain has its own reset, and every register takes it synchronously.

``rst_n`` (active low, asynchronous to ``clk``) passes through a two-flop
reset synchronizer that asserts at once and releases on the second ``clk``
edge. While ``test_mode`` is 1 the synchronizer is bypassed. The core's reset
state is passed to ``hclk`` through two ordinary ``hclk`` flip-flops, for
both edges, so no ``hclk`` logic sees an asynchronous change.

``hresetn`` is used directly by the AHB slave. AMBA releases it on an
``hclk`` edge, so it is timed like any other AHB input.

What a reset of one domain does:

* ``rst_n`` alone: every ``clk`` register returns to its reset value,
  including thresholds, pulse, both coefficient banks and the phase lock.
  While it is in reset, stream inputs are ignored and ``tx_out_tvalid`` is
  0. The first valid after the reset ends locks the phase again. Until the
  flag has passed back to ``hclk``, two ``hclk`` edges after the reset ends,
  every AHB transfer that is started gets an ERROR response. A bridge transfer whose
  acknowledge has not been seen when ``rst_n`` falls ends with ERROR, and is
  either performed once before the reset or not at all. The interface
  chapter gives the exact rule.
* ``hresetn`` alone: the AHB slave and the request side of the bridge return
  to idle. The core keeps running with its registers intact. A transfer whose
  request had not yet been raised is lost. One whose request was raised is
  performed exactly once, as a whole.
* both: as each alone.

Minimum reset lengths, long enough for every pipeline and handshake that the
reset must clear:

=========  ===================  ==========================================================
Reset      Minimum low time     Reason
=========  ===================  ==========================================================
rst_n      6 ``hclk`` cycles    the core must still be in reset when the AHB slave has
           (30 ns)              seen the reset flag, one ``clk`` and up to three ``hclk``
                                cycles (16 ns) after the reset begins, so that a request
                                raised meanwhile is never taken after the reset
hresetn    2 ``hclk`` cycles    one ``hclk`` edge resets the slave. The second cycle keeps
                                a new request at least 25 ns after a request that the
                                reset cut short, which the core finishes within 12 ns.
=========  ===================  ==========================================================

Sample phase and the slot
-------------------------

A *slot* is four ``clk`` cycles, the time of one 250 Msps sample. The core
locks its 2-bit slot phase to the first ``tx_in_tvalid`` after reset. From
then on a valid must arrive in phase 0 of a slot. A valid off that phase is
dropped and sets the sticky ``phase_error`` status bit. A slot without a
valid is processed as a zero sample and leaves with its valid low, so the
latency stays fixed.

After 50 or more consecutive empty slots (200 cycles, longer than the
pipeline) the lock is released, and the next valid locks the phase again. The
``relock`` command releases it at once. Feedback (``fb_in_tvalid``) must
arrive in phase 0 as well. A feedback valid off phase is dropped and counted
in ``phase_error`` too.

Inside the core every unit receives its samples as a slot stream:

==============  =====  ===========================================================
Signal          Width  Meaning
==============  =====  ===========================================================
``*_first``     1      high in the first cycle of every slot, valid or not
``*_valid``     1      the slot carries a sample; changes only with ``*_first``
``*_data``      32     I in bits 15:0, Q in 31:16; held for the whole slot,
                       0 in a slot whose input was empty
==============  =====  ===========================================================

When the lock moves, one slot can be shortened. Every unit restarts its own
four-phase sequence on ``*_first``, so only zero samples are affected.

Latency
-------

The latency is counted from the cycle in which ``tx_in_tvalid`` is high on the
port to the cycle in which ``tx_out_tvalid`` is high for the same sample.

==================  ===========  =============  ===============
Unit                Instance     Cycles         Chapter
==================  ===========  =============  ===============
input registers     u_input      1
CFR stage 0         u_cfr0       L_CFR          CFR
CFR stage 1         u_cfr1       L_CFR          CFR
predistorter        u_dpd        L_DPD          predistorter
output registers    u_output     1
==================  ===========  =============  ===============

The bound is 200 cycles. The plan is L_CFR at most 84 and L_DPD at most 24,
194 in all. Every bypass setting keeps the same latency.

``tx_out_tvalid`` is high in the first cycle of a valid slot only.
``tx_out_tdata`` carries the sample in that cycle and is 0 in every other
cycle.

Basis functions
---------------

The predistorter and the adaptation engine form the same basis values from a
sample x = I + jQ (Q1.15), so a gradient from the engine matches the product
that the predistorter applies.

==========  =============================================  =========  ============
Value       Computation                                    Format     Width
==========  =============================================  =========  ============
p           I*I + Q*Q, exact                               UQ2.30     32 unsigned
p1          p rounded by 15 bits, saturated unsigned       UQ1.15     16 unsigned
p2          p1*p1 rounded by 15 bits, saturated            UQ1.15     16 unsigned
b1          x                                              Q1.15      16 + 16
b3          x*p1 per part, rounded by 15 bits, saturated   Q1.15      16 + 16
b5          x*p2 per part, rounded by 15 bits, saturated   Q1.15      16 + 16
==========  =============================================  =========  ============

A sample of magnitude 1.0 gives p1 = p2 = 0x8000 and b3 = b5 = x. Saturation
of p1 and p2 only occurs above magnitude 1.41 and 1.19.

Floorplan
---------

The block is a 2:1 rectangle with every pin on the south edge. The core is
sized at the first synthesis for 54% utilization, with each plain flop
counted at the area of its scan twin and the six SRAMs included:

.. code-block:: text

   A_core = (A_cells + A_macros) / 0.54
   H_core = 0.27 um * round(sqrt(A_core / 2) / 0.27 um),  W_core = 2 * H_core

With two memory taps, synthesis gives 14,652 um2 of standard cells (scan
flops counted) and 3,160 um2 of SRAMs, so A_core is 33,000 um2 and the core
is 257.0 by 128.5 um inside a die of 261.36 by 130.68 um. The integration
notes give the margins and the die formula.

.. code-block:: text

    north +-----------------------------------------------------------------+
          |          | X  FB | FFT_A FFT_B | ERR  WGT |                     |
          |  CFR1    |  SRAM row, 42 um tall           |    adaptation      |
          |          +--------------------------------+    engine          |
          |  CFR0       pulse store      predistorter      register file    |
    south +--tx_in--fb_in--clk--tx_out-----------AHB-------------test------+

The SRAMs form one row flush with the north core edge, away from the pins.
Their pins are all on the west side, so neighbours are mirrored to face a
shared channel. The streaming path runs from the transmit-in pins in the
west through the two CFR stages and the predistorter to the transmit-out
pins, and the register file and bridge sit in the east beside the AHB pins.

Port budgets
------------

Each port budget is counted from the mean clock arrival at the registers, so
the clock tree's insertion delay does not eat into it. What remains inside the
block for a path between the port and its register, at the slow corner:

==========  ==========  ============  ===========  ===============================
Ports       Period      Outside       Uncertainty  Left inside the block
==========  ==========  ============  ===========  ===============================
tx_in       1,000 ps    400 ps        30 ps        570 ps less the register setup
fb_in       1,000 ps    450 ps        30 ps        520 ps less the register setup
tx_out      1,000 ps    500 ps        30 ps        470 ps less clock to output
AHB         5,000 ps    2,500 ps      150 ps       2,350 ps each way
test        10,000 ps   4,000 ps      30 ps        5,970 ps in ``shift``
==========  ==========  ============  ===========  ===============================

Every stream port has its register right behind the pin (u_input and
u_output), so only a pin-to-register wire and one buffer use that time. The
5% derates apply on top.
