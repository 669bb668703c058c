Integration notes
=================

Kolwezi-DPD is delivered as one flat ASAP7 hard macro, ``kolwezi_dpd``, with
every pin on its south edge and its supply on M7. The chip's grid on M8 and
M9 runs over it. These notes give what the top level needs to place, connect
and time it.

Outline
-------

The block is a 2:1 rectangle sized at synthesis. The floorplan script adds up
the standard-cell area of the synthesized netlist, with every plain flop
counted at the area of its scan twin (SDFHx1 in place of DFFHQNx1), and the
area of the six SRAMs, and sizes the core for 54% utilization:

.. code-block:: text

   A_core  = (A_cells + A_macros) / 0.54
   rows    = round(sqrt(A_core / 2) / 0.27 um)
   H_core  = 0.27 um * rows
   W_core  = 2 * H_core

The core sits 1.08 um below the top of the die and ``b`` rows of 0.27 um above
its bottom, where ``b`` is the smallest count of 4 or more that makes
``b + rows`` a multiple of 8. That puts the SRAM pins, which are flush with
the north core edge, on M4 tracks. The left and right margins are each
``0.27 um * b + 1.08 um``, so the die is exactly 2:1 as well:

.. code-block:: text

   W_die = W_core + 2 * (0.27 um * b + 1.08 um)
   H_die = H_core + 0.27 um * b + 1.08 um

The current synthesis gives these figures. They follow the RTL and will move
until it is frozen, so the top level should take them from the floorplan
report (``build/kolwezi_dpd/reports/floorplan.txt``) at each drop.

===================================  ==================
Quantity                             Value
===================================  ==================
standard cells, scan flops included  14,347.8 um2
SRAM macros                          3,160.1 um2
rows, bottom margin ``b``            472, 8
core                                 254.880 x 127.440 um
die (outline)                        261.360 x 130.680 um
die area                             34,154.5 um2
===================================  ==================

Pins
----

All 232 signal pins are on the south edge, on M5, 0.024 um wide and 0.192 um
deep, each on an M5 track. They run west to east in six groups with one empty
slot between groups, spread evenly over the core width. Within a stream the
data bits alternate I and Q from the LSB: ``tdata[k]`` is I bit k and
``tdata[16+k]`` is Q bit k, so the order is ``tdata[0]``, ``tdata[16]``,
``tdata[1]``, ``tdata[17]`` and so on up to ``tdata[31]``.

=====  ============  ===========================================================
Order  Group         Pins, west to east
=====  ============  ===========================================================
1      transmit in   ``tx_in_tvalid``, ``tx_in_tdata`` interleaved
2      feedback      ``fb_in_tvalid``, ``fb_in_tdata`` interleaved
3      core          ``clk``, ``rst_n``
4      transmit out  ``tx_out_tvalid``, ``tx_out_tdata`` interleaved
5      AHB           ``hclk``, ``hresetn``, ``hsel``, ``haddr[0..11]``,
                     ``htrans[0..1]``, ``hwrite``, ``hsize[0..2]``,
                     ``hburst[0..2]``, ``hprot[0..3]``, ``hmastlock``,
                     ``hready``, ``hwdata[0..31]``, ``hrdata[0..31]``,
                     ``hreadyout``, ``hresp``, ``irq``
6      test          ``scan_en``, ``test_mode``, ``scan_in[0..15]``,
                     ``scan_out[0..15]``
=====  ============  ===========================================================

The order follows the data flow inside the block: the crest-factor stages sit
in the west above the transmit-in pins, the predistorter ends above the
transmit-out pins, and the register file and bridge are in the east above the
AHB pins. The SRAM row runs along the north edge, away from the pin field.

Power grid
----------

The block has one supply pair, VDD and VSS, with its pins on the M7 straps.
Nothing of the block lies above M7.

=====  ==========  ========  ========  ===========================================
Layer  Direction   Width     Pitch     Use
=====  ==========  ========  ========  ===========================================
M1     horizontal  0.018 um  0.54 um   rails on the cell rows
M2     horizontal  0.018 um  0.54 um   rails over M1
M5     vertical    0.12 um   5.4 um    straps, also over the SRAMs to their M4 rails
M6     horizontal  0.288 um  5.4 um    straps
M7     vertical    0.544 um  10.8 um   straps and block supply pins
=====  ==========  ========  ========  ===========================================

The M6 to M7 vias use a cut pitch of 0.078 um, because the default via array
under an M7 strap breaks the 45 nm V6 spacing rule. On M7 the VSS strap comes
first and VDD follows 1.088 um to the east, so with the core origin at
``x_core`` (3.24 um today):

.. code-block:: text

   x_VSS(k) = x_core + 2.0 um + 10.8 um * k
   x_VDD(k) = x_VSS(k) + 1.088 um          k = 0, 1, ... (24 straps per net today)

The top level is assumed to run its M8 straps horizontally at a 20 um pitch
per net, VDD and VSS interleaved 10 um apart, with the first VDD strap 5 um
above the die's bottom edge. The block is then fed at every crossing of an
M8 strap with an M7 strap of the same net:

.. code-block:: text

   VDD feed points: (x_VDD(k), 5 um + 20 um * j)
   VSS feed points: (x_VSS(k), 15 um + 20 um * j)

for every j that keeps the point on the strap (inside the core height). Today
that is 24 x 7 = 168 points for VDD and 24 x 6 = 144 for VSS. The static IR
drop limit is 3% per rail, counting 2.5 mW for each 256x64 SRAM and 1.5 mW for
each 256x32. A top level with a coarser M8 pitch must feed the block through
more vias or recheck the drop.

Clocks and budgets
------------------

Timing is written in two modes. In ``func`` the core clock and the AHB clock
are asynchronous. Every crossing between them goes through a two-flop
synchronizer or a held register, and is bounded at 1 ns by
``set_max_delay -ignore_clock_latency``. In ``shift`` both clocks come from
the tester at 10 ns and are timed together, ``test_mode`` is 1 and
``scan_en`` is a timed input.

=====  ======  =====  ======  =================  ================
Clock  Port    Mode   Period  Setup uncertainty  Hold uncertainty
=====  ======  =====  ======  =================  ================
clk    clk     func   1.0 ns  30 ps              8 ps
hclk   hclk    func   5.0 ns  150 ps             8 ps
clk    clk     shift  10 ns   30 ps              8 ps
hclk   hclk    shift  10 ns   150 ps             8 ps
=====  ======  =====  ======  =================  ================

Port delays count from the mean clock arrival at the block's registers, so
the top level budgets its side against the same point.

==============================  =====  =========  ===============  ================
Ports                           Mode   Clock      Input (max/min)  Output (max/min)
==============================  =====  =========  ===============  ================
``tx_in_*``                     func   clk        400 / 0 ps
``fb_in_*``                     func   clk        450 / 0 ps
``tx_out_*``                    func   clk                         500 / 0 ps
AHB inputs with ``hresetn``     func   hclk       2500 / 0 ps
AHB outputs with ``irq``        func   hclk                        2500 / 0 ps
``rst_n``                       func   none       bounded at 1 ns
every port                      shift  clk, hclk  4000 / 0 ps      4000 / 0 ps
==============================  =====  =========  ===============  ================

Each input is driven by a BUFx2_ASAP7_75t_R and each output sees 10 fF. The
SRAMs have a typical view only, so their timing takes a 10% derate and the
figures that rest on it are estimates.
