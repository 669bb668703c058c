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
   power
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
  including thresholds, pulse, both coefficient banks, the clip count and
  the phase lock.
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
  performed exactly once, as a whole. ``irq`` is 0 from the first ``hclk``
  edge of the reset and follows STATUS again from the second edge at which
  ``hresetn`` is high. The sticky bits and their enables keep their values.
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

Scan enable
^^^^^^^^^^^

In ``shift`` the tester holds ``scan_en`` at 1, and the port is timed as an
input with 4,000 ps of its 10 ns cycle spent outside the block. The
floorplan connects it to every scan flop and clock gate as one net, and
repair buffers it, since no tree is built for it. In the final layout of
run 12 it reaches 14,206 loads (13,917 scan-flop and 257 clock-gate
enables, and the 32 AND gates at the two ends of the chains) through 432
buffers in 14 levels, over 15,552 um of routed wire. Four buffers in series
follow the port at x 216.8 um on the south edge, and the tree then fans
out, with a mean of 22 to 36 loads a net from level 6 on (at most 70). Most
of its buffers are BUFx5 and BUFx3 (223 and 97). The deepest branches end
in the predistorter's basis generator near (120, 50) um, 14 buffers and
668 um of wire from the port.

The table gives the insertion delay from the port to the enable pins of the
flops and clock gates (late arrival, with the mode's 5% derate), the slew and
the slack at those pins, in ``shift`` with the extracted parasitics of run 12
(``scripts/report_scan_enable.tcl``). The slew limit is the libraries'
maximum transition.

======  =====================  ========  ============  ===================
Corner  Insertion min, mean,   Slew max  Pins over     Setup, hold slack
        max                              320 ps
======  =====================  ========  ============  ===================
SS      178.4, 562.6,          310.3 ps  0             +4,800.0, +58.3 ps
        1,034.7 ps
FF      92.2, 327.1,           297.0 ps  0             +5,301.9, +36.5 ps
        595.4 ps
======  =====================  ========  ============  ===================

The enable settles within the shift cycle with 4.8 ns to spare at SS, and
its hold is met with 36.5 ps at FF. Its worst slew is within 10 ps of the
libraries' limit, which sign-off's electrical check holds.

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

Size
----

The first estimate for the block was about 52,000 placed cells. That figure
does not hold for this arithmetic in ASAP7: with ``MEMORY_TAPS`` at its
minimum of 2, synthesis gives about 101,000 cells, and the clock tree, hold
buffers and repair bring the placed count to about 113,000 after routing.
The planned size is therefore 113,000 placed cells. Nothing was padded or
cut to reach it. The sign-off configuration plans 104,000 cells and holds
synthesis to 1.5 times that.

=========================  ==============  =============
Unit                       Synthesis       Placed, after
                           (cells)         routing
=========================  ==============  =============
u_cfr0                     27,565          26,157
u_cfr1                     27,246          25,853
u_adapt                    23,093          21,763
u_dpd                      16,089          15,065
u_pulse                    3,277           3,107
u_ctrl, u_capture, u_bus,  2,863           2,757
u_input, u_ahb, u_bridge,
u_output, u_rst_sync
tie cells and port         22              19,665
buffers; clock tree, hold
and repair buffers
all                        100,155         114,367
=========================  ==============  =============

The synthesis column is the unit report of run 12's synthesis. The placed
column counts the cells of the final layout of run 12 by their names
(``scripts/report_units.tcl``), macros, taps and fillers aside. Synthesis
buffers that repair removed or resized make the units a little smaller
after routing, and the clock tree (2,055 cells), 13,417 hold buffers, 4,144
repair buffers and 49 scan gates make up the rest.

Floorplan
---------

The block is a 2:1 rectangle with every pin on the south edge. The core was
sized at RTL freeze for 54% starting utilization, with each plain flop
counted at the area of its scan twin and the six SRAMs included:

.. code-block:: text

   A_core = (A_cells + A_macros) / 0.54
   H_core = 0.27 um * round(sqrt(A_core / 2) / 0.27 um),  W_core = 2 * H_core

The frozen netlist has 14,570.8 um2 of standard cells (scan flops counted)
and 3,160.1 um2 of SRAMs, so A_core is 32,835 um2, and the core is 475 rows,
256.5 by 128.25 um, inside a die of 261.36 by 130.68 um (34,154.5 um2).
From the freeze on, the die and core are fixed figures in the floorplan
settings and no longer follow the synthesized area, because the chip
reserves that outline. The floorplan check fails if a new synthesis starts
more than one point away from 54%. The integration notes give the margins.

.. code-block:: text

    north +-----------------------------------------------------------------+
          |          | X  FB | FFT_A FFT_B | ERR  WGT |                     |
          |  CFR1    |  SRAM row, 42 um tall           |    adaptation      |
          |          +--------------------------------+    engine          |
          |  CFR0   pulse store   DPD basis    control   DPD taps         |
    south +--tx_in--fb_in--clk--tx_out-----------AHB-------------test------+

The SRAMs form one row flush with the north core edge, away from the pins.
Their pins are all on the west side, so neighbours are mirrored to face a
shared channel. The streaming path runs from the transmit-in pins in the
west through the two CFR stages and the predistorter to the transmit-out
pins, and the register file and bridge sit in the east beside the AHB pins.

Where the units sit
^^^^^^^^^^^^^^^^^^^

.. image:: images/units.png
   :width: 600
   :alt: cells of the final layout of run 12 coloured by unit, with the SRAM row and the pins

Cells of the final layout of run 12 in the colour of their unit, drawn by
``scripts/unit_picture.py`` (``make picture``). Grey cells are the clock
tree and the buffers that repair added.

The table gives each unit's standard-cell area, the area-weighted centroid of
its cells and the band that holds the middle 80% of its cell centres, in um
from the die's south-west corner, from the final layout of run 12
(``scripts/report_units.tcl``). The 19,665 cells outside the units (13,417
hold buffers, 4,144 repair and other buffers, 2,055 clock-tree cells and 49
scan gates, 1,809 um2 in all) are spread over the whole core.

==========  ==========  ===============  ===============  ===============
Unit        Area um2    Centroid x, y    x, 10% to 90%    y, 10% to 90%
==========  ==========  ===============  ===============  ===============
u_input     41.0        39.7, 28.2       10.5 to 71.5     2.3 to 60.3
u_cfr0      3,846.1     57.3, 34.8       13.6 to 104.8    8.2 to 59.5
u_pulse     565.3       138.8, 21.5      106.6 to 173.3   5.0 to 35.8
u_cfr1      3,818.0     96.0, 75.0       29.2 to 162.0    36.3 to 110.6
u_dpd       2,360.7     179.7, 35.2      88.5 to 233.2    9.0 to 58.5
u_output    16.9        96.1, 2.2        86.3 to 105.6    1.8 to 2.8
u_capture   121.4       115.9, 78.6      82.8 to 172.9    64.1 to 114.9
u_adapt     3,132.6     217.6, 90.2      189.0 to 249.2   59.3 to 120.0
u_ctrl      135.0       181.1, 59.1      177.7 to 185.2   47.4 to 69.8
u_bus       51.9        172.4, 23.6      158.0 to 182.4   3.6 to 67.1
u_ahb       43.8        172.4, 2.9       141.2 to 187.9   1.8 to 4.5
u_bridge    43.3        170.6, 6.7       140.5 to 184.0   2.6 to 12.6
==========  ==========  ===============  ===============  ===============

Placement follows the pins, the SRAM pins and the nets between units, which
the same script counts through the added buffers:

* u_input and u_output sit on their pins. The transmit-in and feedback pins
  span x 2.4 to 72.1 um and the transmit-out pins x 77.4 to 111.2 um, and
  every output register lies within 2.9 um of the edge. A tenth of the cells
  of u_input lie more than 60 um from the edge, toward u_capture, which it
  also feeds (34 nets).
* u_cfr0 fills the south-west behind u_input, and u_cfr1 lies north of it,
  up to the north edge west of the SRAM row (34 nets from u_cfr0 to u_cfr1).
* u_pulse sits between the two stages in the south, since it sends its 31
  complex taps (992 nets) to each of them.
* u_capture sits under the west half of the SRAM row near its SRAMs X and FB
  (74 pins each), between its sources u_cfr1 and u_input (34 nets each) and
  u_adapt, which reads the captures (64 nets, and 32 pins on each capture
  SRAM).
* u_adapt takes the north-east, at the east end of the SRAM row that holds
  its four SRAMs (138, 138, 110 and 58 pins). u_ctrl sits at its south-west
  corner and drives 58 nets into it.
* u_ahb, u_bridge and u_bus stand over the AHB pins (x 113.3 to 214.7 um).
* u_dpd is split. Its basis generator lies at x 70 to 148 um and y 47 to
  70 um beside u_cfr1, which feeds it (34 nets). Its two taps and its
  coefficient banks lie at x 185 to 241 um in the south-east, next to
  u_adapt and u_bus, which write the banks (42 and 40 nets into u_dpd). The
  sketch above shows both parts.

The transmit-out paths at SS in ``func``, from the same run:

========================================  ===========  ========================================
Path                                      Worst slack  Longest routed net on these paths
========================================  ===========  ========================================
output register to ``tx_out_tvalid``      +318.2 ps    12.0 um, output inverter to the pin
output registers to ``tx_out_tdata``      +265.1 ps    42.8 um, ``tx_out_tdata[7]`` register to
                                                       its output inverter
into the output registers                 +240.9 ps    from the reset synchronizer; its nets
                                                       were not measured
into the output registers, from u_dpd     +513.6 ps    63.9 um, ``u_dpd.first_delay[21]`` to the
                                                       ``out_first`` inverter
========================================  ===========  ========================================

No floorplan change is justified by these figures. Every path into a
transmit-out port has at least 265 ps of slack. A region or guide that
pulled the taps of u_dpd west would shorten the 63.9 um net, but the paths
through it already have at least 513 ps of slack, so no measured figure
would improve. The same holds for moving the transmit-out group east along
the edge in its order, which would also have to push the AHB group east,
since the groups already fill the edge. The worst ``func`` setup paths at
SS (+10.2 ps in a u_cfr0 clock-gate enable, +15.7 ps in u_cfr1, +21.2 ps in
the u_adapt multiplier) lie inside those units, and neither change would
touch them. Global routing of run 12 left no overflow on any layer (M2 is
the fullest, at 45.8%), so there is no congestion to relieve either.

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

Functional ECO on the released layout
-------------------------------------

Release 2.0 is a full build of ``rtl/`` again, and this section describes
release 1.2, which commit ``de82804`` rebuilds with ``make signoff``.

Release 1.2 adds the output clip count (``CLIP_COUNT``, ``STATUS[14]`` and
``IRQ_ENABLE[14]``, see the interface chapter) to the layout of release 1.1
as a functional ECO. The layout of release 1.1 stays the base and is built
again from committed files, and only the cones that the new RTL changes are
put into it.

The RTL in ``rtl/`` is the new one. ``base/rtl`` holds the release's copy
of each file that the change touched (``control_regs.sv``, ``dpd.sv`` and
``kolwezi_dpd.sv``, from commit ``17ebeb3``), and the base's synthesis reads
``rtl/`` with those three files taken from ``base/rtl``, in the same order.
The base netlist is then release 1.1's to the byte (``1_synth.v`` md5
``0795892b``, as in runs 12 and 13), and every stage after it reads the
same inputs as the release build. Release 1.1 itself stays buildable from
its commit.

The ECO is one stage after the hold stage by flavour (``make patch``,
``flow/patch.mk``), in ``build/kolwezi_dpd/patch``:

#. The new RTL is synthesized by the base's own script.
#. ``flow/patch_cones.py`` compares the two netlists. Registers that only
   the new netlist has are added; the registers of the base whose next
   state changes are listed in ``flow/patch_registers.txt`` (the read data
   ``read_q[15:0]`` and ``irq`` of u_ctrl). For each of them, and for the
   enable of a clock gate that only new registers sit behind, the fan-in
   cone is written out cell by cell down to registers, ports and macros.
#. ``flow/patch.tcl`` copies those cones into the base's final database.
   Registers keep their names, and gate and net names are new. The base's
   gates that no longer drive anything are swept.
#. The new cells start at the mean place of what they connect to and are
   legalized with every cell of the base locked, so no base cell moves.
#. Each new register takes the clock net of the nearest base register that
   the new netlist clocks from the same net: its leaf of the tree, or the
   gated branch of ``out_data`` for the two output flags. The new clock
   gate of ``clip_count[15:1]`` has no tree below it, so it is an ICGx4
   on a leaf of the free registers.
#. Each new register joins the shortest scan chain, behind that chain's
   nearest clk register, so the 16 chains stay within two flops of each
   other. Every new link has a buffer (a BUFx4 at the start of a link over
   25 um, else a BUFx2 at its end), and ``scan_chains.txt`` is written
   again with the new order and parities.
#. New endpoints under 14 ps of hold get BUFx2 cells in front of their pin,
   one for each 10 ps missing, chosen on one timing with the base's
   extracted parasitics and the new nets estimated.
#. The touched nets are routed incrementally, fill is placed again, and the
   final stage writes the database, GDS, netlist and parasitics as for the
   base.
#. A second stage (``flow/patch_hold.tcl``) reads that extracted layout and,
   in one more incremental route, puts BUFx2 cells in front of every
   endpoint under 10 ps of hold at FF, a BUFx4 halfway along every input
   over the slew limit, and moves a new register that sits more than 12 um
   from the nearest base register of its clock net beside it. The rerouted
   clock leaves and long scan links made all three necessary in run 14.

Sign-off compares the result with the base's final database (``[frozen]``:
ports, pins, pin order, outline, placement and clock tree kept), and its
equivalence check proves the patched layout against the new RTL's
synthesis.
