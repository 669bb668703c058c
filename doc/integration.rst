Integration notes
=================

Kolwezi-DPD is delivered as one flat ASAP7 hard macro, ``kolwezi_dpd``, with
every signal pin on its south edge on M5 and its supply pins on M7. Nothing
of the block reaches M8 or M9, so the chip's grid on those layers runs over
it.

How the block was measured
--------------------------

Every figure names the run that gave it. Run 11 is the sign-off run of
commit ``501b930``, on a build whose stages up to routing are run 10's
(the record of run 11). The closure build of the frozen design will replace
its figures, row by row, in the tables below.

The figures come from three sources:

* sign-off's report of run 11, which extracts each corner on its own and
  gives power, IR drop, the clock checks, routing and the testbench's
  figures,
* ``scripts/report_clocks.tcl`` on run 11's final database with the flow's
  parasitics (``6_final.spef``), one corner and one mode a session, for
  insertion delay, port registers and the worst slack of each port group
  (where sign-off reports the same path, the two agree to 0.1 ps),
* ``scripts/report_chains.tcl`` on the final database, for the scan chains.

.. code-block:: sh

   DATABASE=build/kolwezi_dpd/6_final.odb SPEF=build/kolwezi_dpd/6_final.spef \
       CORNER=SS MODE=func openroad -no_init -exit scripts/report_clocks.tcl
   DATABASE=build/kolwezi_dpd/6_final.odb openroad -no_init -exit scripts/report_chains.tcl

``report_clocks.tcl`` ran at SS and FF in both modes. The six SRAMs have a
typical Liberty view only, which is used at every corner with a 10% derate
on its delays. Timing of paths that touch an SRAM, the clock arrival at the
SRAM clock pins, the SRAMs' power and the IR drop rest on that view, so
they are estimates. No port group's worst path touches an SRAM, so the port
margins are not.

Outline and placement
---------------------

The die and core are fixed figures of the flow's settings since the RTL
freeze, so a new synthesis cannot add or drop a row. Coordinates are from
the die's south-west corner.

=============================  ============================================  ===
Quantity                       Value                                         Run
=============================  ============================================  ===
die                            261.360 x 130.680 um, 34,154.5 um2            11
core                           (2.430, 1.350) to (258.930, 129.600) um,      11
                               256.500 x 128.250 um, 32,896.1 um2
rows                           475 of 0.270 um, site 0.054 um                11
margins to the die edge        west and east 2.430 um, south 1.350 um,       11
                               north 1.080 um
starting utilization           53.90%                                        11
placed cells after routing     113,285, 58.9% of the core                    11
=============================  ============================================  ===

These figures come from the 54% starting utilization of the frozen netlist.
The synthesized cell area (14,570.8 um2 on run 11, every plain flop counted
at the area of its scan twin) and the six SRAMs (3,160.1 um2) divided by
0.54 give 32,835 um2, and the nearest 2:1 core with a whole number of rows
has 475 rows. The south margin of five rows puts the SRAM pins, which are
flush with the north core edge, on M4 tracks. The floorplan check fails
when a new synthesis starts more than one point away from 54%.

The six SRAMs form one row along the north core edge, from y = 87.600 to
129.600 um. Their pins are on one side (west in R0), so neighbours are
mirrored in pairs to face a shared 12 um channel, and back-to-back
neighbours are 4 um apart. Positions are the lower-left corners in the
final database.

===========================  ===============  ================  ===========  ===========  ===
Instance                     Macro            Size (um)         x, y (um)    Orientation  Run
===========================  ===============  ================  ===========  ===========  ===
u_capture.u_ram_x.u_macro    fakeram7_256x32  8.360 x 42.000    66.582,      MY, pins     11
                                                                87.600       east
u_capture.u_ram_fb.u_macro   fakeram7_256x32  8.360 x 42.000    86.994,      R0, pins     11
                                                                87.600       west
u_adapt.u_ram_fft_a.u_macro  fakeram_256x64   16.720 x 42.000   99.360,      MY, pins     11
                                                                87.600       east
u_adapt.u_ram_fft_b.u_macro  fakeram_256x64   16.720 x 42.000   128.088,     R0, pins     11
                                                                87.600       west
u_adapt.u_ram_err.u_macro    fakeram_256x64   16.720 x 42.000   148.824,     MY, pins     11
                                                                87.600       east
u_adapt.u_ram_wgt.u_macro    fakeram7_256x32  8.360 x 42.000    177.552,     R0, pins     11
                                                                87.600       west
===========================  ===============  ================  ===========  ===========  ===

Each SRAM has a 2.0 um halo, and placement is blocked over the SRAM and its
halo, tap rows included. The SRAMs obstruct M1 to M4, and the block's M5
straps run over them to their M4 rails.

Nothing of the block lies above M7. In run 11 sign-off's routing check found
no signal or supply net above M7 and no wire on M8 or M9. The abstract
(``kolwezi_dpd.lef``) has its pins on M5 and M7 and obstructs M1 to M7 from
x = 2.389 to 258.930 um and y = 0 to 130.271 um, so M8 and M9 are free over
the whole block.

Pins
----

All 232 signal pins are on the south edge, on M5, 0.024 um wide and
0.192 um deep, each on an M5 track. They run west to east in six groups in
the order of the data flow: transmit in, feedback, core clock and reset,
transmit out, AHB, then test. The pins are 1.056 um apart (22 M5 tracks)
with one empty slot between groups, from ``tx_in_tvalid`` at x = 2.412 um
to ``scan_out[15]`` at x = 251.628 um (pin centres, run 11). ``clk`` is at
74.220 um and ``hclk`` at 113.292 um. The crest-factor stages sit above the
transmit-in pins, the predistorter ends above the transmit-out pins, and
the register file and bridge sit above the AHB pins.

Each stream has its valid first and then its data bits, which alternate I
and Q from the LSB. ``tdata[k]`` is I bit k and ``tdata[16+k]`` is Q bit
k, so the order is ``tdata[0]``, ``tdata[16]``, ``tdata[1]``,
``tdata[17]`` and so on to ``tdata[15]``, ``tdata[31]``. The AHB group runs
``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
``hsize``, ``hburst``, ``hprot``, ``hmastlock``, ``hready``, ``hwdata``,
``hrdata``, ``hreadyout``, ``hresp`` and ``irq``, and the test group
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``, each bus from
bit 0.

The position of every pin, from the final database:

.. include:: generated/pins.rst
   :start-after: .. table body

Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are its M7
straps, 24 a net, 0.544 um wide and 10.8 um apart, over the core height
(y = 1.341 to 129.609 um). VSS straps are centred at x = 4.430 + 10.8k um
and VDD straps 1.088 um east of them, at x = 5.518 + 10.8k um, for k = 0 to
23 (run 11).

=====  ==========  ========  ========  ===========================================
Layer  Direction   Width     Pitch     Use
=====  ==========  ========  ========  ===========================================
M1     horizontal  0.018 um  0.54 um   rails on the cell rows
M2     horizontal  0.018 um  0.54 um   rails over M1
M5     vertical    0.12 um   5.4 um    straps, also over the SRAMs to their M4 rails
M6     horizontal  0.288 um  5.4 um    straps
M7     vertical    0.544 um  10.8 um   straps and block supply pins
=====  ==========  ========  ========  ===========================================

The IR figure assumes that the top runs horizontal M8 straps at a 20 um
pitch per net, VDD and VSS alternating 10 um apart, with VDD at
y = 5 + 20j um and VSS at y = 15 + 20j um, and feeds the block at every
crossing of an M8 strap with an M7 strap of the same net. That gives 168
feed points for VDD (24 straps by 7) and 144 for VSS (24 by 6). The
sign-off configuration gives one point on each of these crossings (written
by ``scripts/power_sources.tcl``), holds them at the ideal supply and
computes the static drop inside the block only.

Power is measured on the testbench's workload run (39,407 ns of the
sustained stream with a capture and an update), with activity from the
final netlist without cell delays, at TT. The specification counts 2.5 mW
for each 256x64 SRAM and 1.5 mW for each 256x32, which sign-off adds to
what their typical views give. Glitch power is left out.

=================================  ==============================  ========  ===
Quantity                           Value                           Estimate  Run
=================================  ==============================  ========  ===
power on the workload, TT          45.8 mW                         yes       11
cells and SRAMs from Liberty       33.8 mW (internal 23.6,         yes       11
                                   switching 9.3, leakage 0.9)
added for the SRAMs                12.0 mW                         yes       11
SRAMs' share                       18.0 mW, 39% (12.0 added,       yes       11
                                   6.0 from their views)
clock network                      7.7 mW                          no        11
static IR drop, VDD                0.59%, 4.14 mV                  yes       11
static IR drop, VSS                0.65%, 4.58 mV                  yes       11
=================================  ==============================  ========  ===

The limit is 3% per rail. The worst drop on both rails is at
``u_adapt.u_ram_wgt.u_macro``. For the figure to hold, the top must provide
the M8 straps above (or a denser grid) with a via stack at each crossing,
and the drop from its own supply to those points comes on top of the
block's. A top with a coarser M8 pitch must feed the block through more
vias or recheck the drop with its own feed points.

Clocks
------

In ``func`` the core clock and the AHB clock are asynchronous. Every
crossing between them goes through a two-flop synchronizer or a held
register and is bounded at 1 ns by ``set_max_delay -ignore_clock_latency``.
In ``shift`` both clocks come from the tester at 10 ns and are timed
together.

=====  ======  =====  ======  =================  ================
Clock  Port    Mode   Period  Setup uncertainty  Hold uncertainty
=====  ======  =====  ======  =================  ================
clk    clk     func   1.0 ns  30 ps              8 ps
hclk   hclk    func   5.0 ns  150 ps             8 ps
clk    clk     shift  10 ns   30 ps              8 ps
hclk   hclk    shift  10 ns   150 ps             8 ps
=====  ======  =====  ======  =================  ================

Insertion delay is the clock arrival at a register's clock pin from the
clock port, midway between early and late. The port budgets count from the
mean arrival over the registers (SRAMs aside), and the port registers are
those on paths from and to ports with a budget. Times in ps, from
``report_clocks.tcl`` on the final layout:

=====  ======  =====  =================  ======  ==============  =========  ===============  ===
Clock  Corner  Mean   Flip-flops         Spread  Port registers  Port regs  SRAM clock pins  Run
                                                                 from mean  (estimate)
=====  ======  =====  =================  ======  ==============  =========  ===============  ===
clk    SS      579.2  535.3 to 623.6     88.4    553.1 to 577.9  26.1       576.2 to 637.6   11
clk    FF      341.3  316.1 to 361.9     45.8    322.5 to 349.6  18.8       322.6 to 366.8   11
hclk   SS      641.6  631.4 to 658.0     26.5    631.4 to 658.0  16.4                        11
hclk   FF      368.0  362.8 to 377.5     14.7    362.8 to 377.5  9.5                         11
=====  ======  =====  =================  ======  ==============  =========  ===============  ===

clk reaches 13,836 flip-flops and 110 of them are port registers. hclk
reaches 88 flip-flops, all of them port registers, and the scan lockup
latch, whose arrival (744.0 ps at SS, 387.9 ps at FF) counts in the hclk
mean. Sign-off's clock check agrees with these figures and gives a
clock-pin slew of 36.1 ps at TT (limit 60 ps, run 11).

A top that times the block from its Liberty views needs no figure from this
table, since the views count the block's own tree in their arcs from
``clk`` and ``hclk``. A top that balances its tree by hand should treat each
clock pin as a sink with the mean insertion delay above (for ``clk``,
579.2 ps at SS and 341.3 ps at FF), so that its registers that exchange
data with the block see the same edge as the block's mean register. The
port registers' distance from that mean is already inside the block's
margins below.

Timing at the ports
-------------------

Each budget is the top's share of the period outside the block, counted
from the mean clock arrival at the block's registers. Every input is driven
by a BUFx2_ASAP7_75t_R and every output sees 10 fF. Cell and wire delays take
a 5% derate each way, the SRAMs 10%.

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

The margin that the block leaves is the worst slack of the paths from each
input group and to each output group, in ps, from ``report_clocks.tcl``:

===========================  =====  =========  =========  =========  =========  ===
Ports                        Mode   Setup SS   Setup FF   Hold SS    Hold FF    Run
===========================  =====  =========  =========  =========  =========  ===
``tx_in_*``                  func   +40.4      +270.0     +64.2      +18.4      11
``fb_in_*``                  func   +96.9      +275.1     +39.0      +12.3      11
AHB inputs with ``hresetn``  func   +1,825.3   +2,089.5   +58.4      +16.4      11
``tx_out_*``                 func   +314.4     +390.1     +103.0     +55.8      11
AHB outputs with ``irq``     func   +2,098.2   +2,219.2   +104.9     +49.2      11
``rst_n`` (recovery)         func   +761.7     +889.8     not timed  not timed  11
``scan_en``                  shift  +1,583.3   +1,777.7   +69.6      +26.4      11
``scan_in``                  shift  +5,493.1   +5,670.9   +16.2      +14.3      11
``scan_out``                 shift  +1,583.3   +1,777.7   +165.5     +86.8      11
every other port             shift  +4,992.9   +5,393.7   +39.0      +12.3      11
===========================  =====  =========  =========  =========  =========  ===

The worst setup path from ``tx_in_*`` at SS is ``tx_in_tvalid`` to
``u_input.x_data[6]_reg``, and the worst setup to ``scan_out`` is the path
from ``scan_en`` through the output gate. ``scan_in``, ``scan_en`` and
``scan_out`` have no timed path in ``func``.

Hold between the block's own registers is +8.1 ps at SS and +4.6 ps at FF,
in both modes (run 11, the same as sign-off). A top that times the block
flat, with its own extraction and clock, can see hold inside the block 4 to
6 ps worse than the block alone, so run 11's +4.6 ps at FF is not enough
for that. Run 11's ECO repaired hold to 8 ps. The flow's ECO now repairs it
to 12 ps, so that about 8 ps should remain at sign-off, and the closure
build will give the figure. A top that uses the Liberty views sees only the
port paths.

Resets
------

Each domain has its own reset, and every register takes it on a clock edge,
so both clocks must run while a reset is held. The lengths and actions are
those of the specification (Kolwezi-DPD specification, Clocks and resets),
and the outcome of a transfer that a reset meets is in the interface
chapter (Interface, Resets during a transfer).

=========  ====================  ===========================================  ============================
Reset      Minimum low time      Alone, it                                    At the port
=========  ====================  ===========================================  ============================
rst_n      6 ``hclk`` cycles     returns every ``clk`` register to its        asynchronous, into a
           (30 ns)               reset value, thresholds, pulse, both         two-flop synchronizer that
                                 coefficient banks and the phase lock         releases on the second
                                 included. Stream inputs are ignored and      ``clk`` edge, bounded at
                                 ``tx_out_tvalid`` is 0. AHB transfers get    1 ns
                                 ERROR until two ``hclk`` edges after it
                                 ends.
hresetn    2 ``hclk`` cycles     returns the AHB slave and the request side   synchronous to ``hclk``,
           (10 ns)               of the bridge to idle. The core runs on      an AHB input with its
                                 with its registers. A transfer whose         2.5 ns budget
                                 request was not yet raised is lost, one
                                 whose request was raised is performed once.
=========  ====================  ===========================================  ============================

With both resets, each acts as it does alone. While ``test_mode`` is 1 the
synchronizer is bypassed and ``rst_n`` drives the core reset directly.

Scan
----

Every flip-flop is a scan flop except the reset synchronizer and the first
stages of the four two-flop synchronizers. The scan flops form 16 chains,
each from ``scan_in[i]`` to ``scan_out[i]``. ``scan_in`` reaches each chain head
through an AND with ``scan_en``, and each chain end reaches ``scan_out``
through another, so with ``scan_en`` at 0 the scan inputs are ignored and
``scan_out`` is 0. From ``report_chains.tcl`` on the final database:

=====================  ============================  ==========  ======================================  ===
Chains                 Ports                         Flip-flops  Clocks, from scan in                    Run
=====================  ============================  ==========  ======================================  ===
0 to 8, 10 to 12       ``scan_in[i]``,               870 each    clk                                     11
                       ``scan_out[i]``
9                      ``scan_in[9]``,               870         hclk 85, lockup latch, clk 785          11
                       ``scan_out[9]``
13 to 15               ``scan_in[i]``,               869 each    clk                                     11
                       ``scan_out[i]``
=====================  ============================  ==========  ======================================  ===

The chains hold 13,917 flip-flops. One more scan flop,
``u_cfr1.u_scaler.u_ratio.partials[5]_reg_copy1``, is a copy of a chain-3
register made for fanout. It takes its original's scan input and so shifts
the same bit beside the chain. The tester shifts at 100 MHz with
``test_mode`` and ``scan_en`` at 1, and drives ``clk`` and ``hclk`` both at
10 ns and in phase, because chain 9 runs from ``hclk`` flops into ``clk``
flops. The ``shift`` mode leaves ``scan_en`` free, so capture cycles at
100 MHz are timed as well.

The lockup latch, ``scan_lockup_latch`` (DLLx1 on ``hclk``), sits between
the last ``hclk`` flop of chain 9 and its first ``clk`` flop. It is
transparent while ``hclk`` is low, so it passes the last ``hclk`` bit half a
cycle after the rising edge and holds it through the next one. The ``clk``
flop after it then has half a shift cycle of hold margin against any skew
between the two trees (+5,131.1 ps at SS and +5,009.7 ps at FF in sign-off's
timing of run 11). The latch takes no shift cycle, so chain 9 is 870 shifts
long.

Latency, throughput and update time
-----------------------------------

The testbench's workload run prints these figures. On the RTL they come
from sign-off's testbench run, and on the final netlist from its gate-level
runs (cells without delay, three random starts and all ones, all equal). A
simulation of the routed netlist with delays has not been run.

=====================================  ==================  =======  =============  ===
Figure                                 Specification       RTL      Final netlist  Run
=====================================  ==================  =======  =============  ===
input-to-output latency                fixed, <= 200       181      181            11
                                       cycles
throughput                             250 Msps            250.000  250.000        11
update after a capture, two taps       <= 18,000 cycles    16,640   16,640         11
memory taps                            2 to 4              2        2              11
=====================================  ==================  =======  =============  ===

At 1.0 GHz the latency is 181 ns and the update 16.64 us. A valid must
arrive in phase 0 of a four-cycle slot (Kolwezi-DPD specification, Sample
phase and the slot).
