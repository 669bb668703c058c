Integration notes
=================

Kolwezi-DPD is delivered as one flat ASAP7 hard macro, ``kolwezi_dpd``, with
every signal pin on its south edge on M5 and its supply pins on M7. Nothing
of the block reaches M8 or M9, so the chip's grid on those layers runs over
it.

How the block was measured
--------------------------

Every figure names the run that gave it. Run 12 is the closure build of the
frozen design. A clean clone of the repository was built with
``make signoff`` through every stage, from synthesis to the ECO and the
views, and signed off at commit ``59f0b3f`` (the record of run 12). Run 13
took that build, gave 26 registers a slower threshold flavour after the ECO
and signed off at ``29f0e2f``. The swap moves no cell and no wire, so the
outline, pins, power grid and scan chains below are run 12's, and the
timing figures are named by run.

Release 1.2 (run 14) is release 1.1's layout with the output clip count
added by a functional ECO on the routed database (Kolwezi-DPD
specification, Functional ECO on the released layout). No pin, port or
outline changed and no cell of release 1.1 moved (sign-off's frozen check),
and the power grid was not edited.
For the top level three things change: ``irq`` also follows the new sticky
bit ``STATUS[14]`` when ``IRQ_ENABLE[14]`` is set, the scan chains are one or
two flops longer (below), and the timing figures are run 14's where a table
names it. Figures that name runs 12 or 13 are of parts that the ECO did not
touch.

The figures come from three sources:

* sign-off's reports of runs 12 and 13, which extract each corner on its
  own and give power, IR drop, the clock checks, routing and the testbench's
  figures,
* ``scripts/report_clocks.tcl`` on run 12's final database with the flow's
  parasitics (``6_final.spef``), one corner and one mode a session, for
  insertion delay, port registers and the worst slack of each port group
  (where sign-off reports the same path, the two agree to 0.1 ps),
* ``scripts/report_chains.tcl`` on run 12's final database, for the scan
  chains.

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
die                            261.360 x 130.680 um, 34,154.5 um2            12
core                           (2.430, 1.350) to (258.930, 129.600) um,      12
                               256.500 x 128.250 um, 32,896.1 um2
rows                           475 of 0.270 um, site 0.054 um                12
margins to the die edge        west and east 2.430 um, south 1.350 um,       12
                               north 1.080 um
starting utilization           53.90%                                        12
placed cells after routing     114,367, 58.6% of the core                    12
=============================  ============================================  ===

These figures come from the 54% starting utilization of the frozen netlist.
The synthesized cell area (14,570.8 um2 on run 12, every plain flop counted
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
u_capture.u_ram_x.u_macro    fakeram7_256x32  8.360 x 42.000    66.582,      MY, pins     12
                                                                87.600       east
u_capture.u_ram_fb.u_macro   fakeram7_256x32  8.360 x 42.000    86.994,      R0, pins     12
                                                                87.600       west
u_adapt.u_ram_fft_a.u_macro  fakeram_256x64   16.720 x 42.000   99.360,      MY, pins     12
                                                                87.600       east
u_adapt.u_ram_fft_b.u_macro  fakeram_256x64   16.720 x 42.000   128.088,     R0, pins     12
                                                                87.600       west
u_adapt.u_ram_err.u_macro    fakeram_256x64   16.720 x 42.000   148.824,     MY, pins     12
                                                                87.600       east
u_adapt.u_ram_wgt.u_macro    fakeram7_256x32  8.360 x 42.000    177.552,     R0, pins     12
                                                                87.600       west
===========================  ===============  ================  ===========  ===========  ===

Each SRAM has a 2.0 um halo, and placement is blocked over the SRAM and its
halo, tap rows included. The SRAMs obstruct M1 to M4, and the block's M5
straps run over them to their M4 rails.

Nothing of the block lies above M7. In run 12 sign-off's routing check found
no signal or supply net above M7 and no wire on M8 or M9. The abstract
(``kolwezi_dpd.lef``) has its pins on M5 and M7 and obstructs M1 to M7 from
x = 2.389 to 258.930 um and y = 0 to 130.259 um (run 12), so M8 and M9 are
free over the whole block. On M5 the obstruction leaves a slot at each signal
pin, as described under Pins.

Pins
----

All 232 signal pins are on the south edge, on M5, 0.024 um wide and
0.192 um deep, each on an M5 track. They run west to east in six groups in
the order of the data flow: transmit in, feedback, core clock and reset,
transmit out, AHB, then test. The pins are 1.056 um apart (22 M5 tracks)
with one empty slot between groups, from ``tx_in_tvalid`` at x = 2.412 um
to ``scan_out[15]`` at x = 251.628 um (pin centres, run 12). ``clk`` is at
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

A top router reaches each signal pin on M5 from the south. The abstract
that ``make handoff`` writes obstructs the routing layers only, and its M5
obstruction leaves a slot at each signal pin, 0.168 um wide and 0.264 um deep
from the south edge: the pin with M5's 0.072 um spacing to wide metal beside
and above it. The kit's technology LEF holds obstructions to that spacing, so
a slot takes the one wire on the pin's track and nothing beside it. The DEF
of run 13 has no M5 metal of another net inside a slot.

A trial top (``make trial-top``) places the abstract with its SS Liberty in
a 309.36 x 163.08 um die and routes all 232 signal pins to ports on the
die's west and east edges with OpenROAD's global and detailed router. On
release 1.1 (run 13) it connected 232 of 232 nets with 0 routing violations
and no wire on an obstruction, in about 40 s on 3 threads. The committed
abstract of release 1.1 (``handoff/kolwezi_dpd.lef``, one obstruction over
the block on M1 to M7 and on the six implant layers) also routed with 0
violations and every net connected, because OpenROAD's detailed router
excuses a wire's overlap with an obstruction where it lies inside a pin of
the wire's own net. All 232 wires then lay on the M5 obstruction, which a
router that holds obstructions strictly would refuse, so the trial fails
that abstract. The committed copy is replaced with the next regeneration of
the views.

The position of every pin, from the final database:

.. include:: generated/pins.rst
   :start-after: .. table body

Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are its M7
straps, 24 a net, 0.544 um wide and 10.8 um apart, over the core height
(y = 1.341 to 129.609 um). VSS straps are centred at x = 4.430 + 10.8k um
and VDD straps 1.088 um east of them, at x = 5.518 + 10.8k um, for k = 0 to
23 (run 12).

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
power on the workload, TT          45.7 mW                         yes       12
cells and SRAMs from Liberty       33.7 mW (internal 23.5,         yes       12
                                   switching 9.2, leakage 0.9)
added for the SRAMs                12.0 mW                         yes       12
SRAMs' share                       18.0 mW, 39% (12.0 added,       yes       12
                                   6.0 from their views)
clock network                      7.6 mW                          no        12
static IR drop, VDD                0.59%, 4.14 mV                  yes       12
static IR drop, VSS                0.65%, 4.56 mV                  yes       12
=================================  ==============================  ========  ===

Release 2.0's build (run 19) keeps the ports, pins, pin order and outline
of release 1.2 and its power grid, and draws less power on the same
workload:

=================================  ==============================  ========  ===
Quantity                           Value                           Estimate  Run
=================================  ==============================  ========  ===
power on the workload, TT          40.9 mW (release 1.2: 45.7)     yes       19
cells and SRAMs from Liberty       28.9 mW (internal 19.1,         yes       19
                                   switching 8.9, leakage 0.9)
SRAMs' share                       15.3 mW (12.0 added, 3.3 from   yes       19
                                   their views)
clock network                      7.4 mW                          no        19
static IR drop, worst rail         0.51%, 3.60 mV (VSS)            yes       19
=================================  ==============================  ========  ===

Each SRAM's clock now passes a clock gate of its own, enabled by its chip
enable, which the top does not see. The timing views in ``handoff/`` are
run 19's.

The limit is 3% per rail. In run 12 the worst drop on both rails is at
``u_adapt.u_ram_wgt.u_macro``; in run 19 it is at
``u_adapt.u_ram_fft_a.u_macro`` on VDD and at a clock buffer at (214.4,
26.7) um on VSS. For the figure to hold, the top must provide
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
clk    SS      552.4  529.4 to 583.9     54.5    535.9 to 547.7  16.4       586.1 to 605.6   12
clk    SS      552.7  530.0 to 589.7     59.7    535.7 to 548.3  17.0       586.0 to 605.5   14
clk    FF      326.3  305.8 to 341.9     36.1    316.6 to 333.5  9.8        334.7 to 352.8   12
hclk   SS      636.5  630.1 to 643.0     12.8    630.1 to 643.0  6.4                         12
hclk   FF      364.2  361.8 to 367.9     6.1     361.8 to 367.9  3.8                         12
=====  ======  =====  =================  ======  ==============  =========  ===============  ===

clk reaches 13,835 flip-flops and 110 of them are port registers. hclk
reaches 88 flip-flops, all of them port registers, and the scan lockup
latch, whose arrival (722.4 ps at SS, 378.0 ps at FF) counts in the hclk
mean. Sign-off's clock check agrees with these figures and gives a
clock-pin slew of 49.9 ps at TT (limit 60 ps, run 12). In release 1.2
(run 14) clk reaches 13,857 flip-flops (13,835 plus the ECO's 22), and
the spread at SS grew from 54.5 to 59.7 ps. The port registers did not
move, and sign-off gives a clock-pin slew of 49.9 ps at TT again.

A top that times the block from its Liberty views needs no figure from this
table, since the views count the block's own tree in their arcs from
``clk`` and ``hclk``. A top that balances its tree by hand should treat each
clock pin as a sink with the mean insertion delay above (for ``clk``,
552.4 ps at SS and 326.3 ps at FF), so that its registers that exchange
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
``tx_in_*``                  func   +32.8      +274.5     +53.2      +12.8      12
``fb_in_*``                  func   +155.1     +328.8     +45.2      +12.2      12
AHB inputs with ``hresetn``  func   +1,819.1   +2,099.4   +56.9      +16.3      12
``tx_out_*``                 func   +266.5     +363.2     +104.0     +56.1      12
AHB outputs with ``irq``     func   +2,151.5   +2,246.6   +96.9      +46.7      12
``rst_n`` (recovery)         func   +782.0     +895.1     not timed  not timed  12
``scan_en``                  shift  +1,628.9   +1,802.2   +58.3      +36.5      12
``scan_in``                  shift  +5,539.4   +5,696.4   +49.6      +10.8      12
``scan_out``                 shift  +1,628.9   +1,802.2   +154.9     +79.0      12
every other port             shift  +5,020.5   +5,437.7   +45.2      +12.2      12
===========================  =====  =========  =========  =========  =========  ===

The worst setup path from ``tx_in_*`` at SS is ``tx_in_tvalid`` to
``u_input.x_data[13]_reg``, and the worst setup to ``scan_out`` is the path
from ``scan_en`` through the output gate. ``scan_in``, ``scan_en`` and
``scan_out`` have no timed path in ``func``.

The hand-off holds one SDC for each mode at SS, TT and FF
(``kolwezi_dpd_func_ss.sdc`` and so on), which an OpenSTA session reads with
the Liberty of that corner and the netlist and no other file. The block's own
constraints count the budgets from the register nearest the mean arrival
through sign-off's ``sdc.tcl``, so ``make handoff`` reads them on the final
database with its parasitics and writes each port delay as a number: the
budget plus that register's clock arrival for an input, or less it for an
output, with the late arrival in each ``-max`` and the early one in each
``-min``. The head of each file names the register and gives its arrivals at
that corner (for ``clk`` at SS, 594.3 ps late and 510.4 ps early). Clocks,
uncertainty, derates, case analysis, drivers, loads and exceptions are those
of the block's constraints. On release 1.1 (run 13) the worst setup and hold
slack of every port group above, at SS and FF in both modes, is the same with
these files as with the block's constraints to within 0.001 ps, the rounding
of the written delays.

Hold between the block's own registers is +9.9 ps at SS, +13.6 ps at TT
and +6.8 ps at FF, in both modes (sign-off, run 14). A top that times the
block flat, with its own extraction and clock, can see hold inside it 4 to
6 ps worse than the block alone, so the block keeps 6 ps or more at FF. The
worst path at FF is the base's ``u_input.fb_data[17]`` to the scan input of
``u_cfr0.first_delay[7]``, which release 1.1 had at +7.8 ps; the ECO
rerouted wires beside it. Release 1.1 had reached +7.8 ps from run 12's
+3.8 ps by giving the 26 registers that launch the shortest hold paths the
RVT flavour of the same cell after its ECO (the record of run 13). The new
logic of release 1.2 has BUFx2 cells on its own short paths, chosen on the
extracted patch (the record of run 14). A top that uses the Liberty views
sees only the port paths.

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
0 to 8, 13 to 15       ``scan_in[i]``,               871 each    clk                                     14
                       ``scan_out[i]``
9                      ``scan_in[9]``,               871         hclk 85, lockup latch, clk 786          14
                       ``scan_out[9]``
10 to 12               ``scan_in[i]``,               872 each    clk                                     14
                       ``scan_out[i]``
=====================  ============================  ==========  ======================================  ===

The chains hold 13,939 flip-flops, and no scan flop lies off them. The
ECO of release 1.2 put each of its 22 new registers into the shortest
chain, so the chains are 871 and 872 flops long (870 and 869 in release
1.1). The tester shifts at 100 MHz with
``test_mode`` and ``scan_en`` at 1, and drives ``clk`` and ``hclk`` both at
10 ns and in phase, because chain 9 runs from ``hclk`` flops into ``clk``
flops. The ``shift`` mode leaves ``scan_en`` free, so capture cycles at
100 MHz are timed as well.

The lockup latch, ``scan_lockup_latch`` (DLLx1 on ``hclk``), sits between
the last ``hclk`` flop of chain 9 and its first ``clk`` flop. It is
transparent while ``hclk`` is low, so it passes the last ``hclk`` bit half a
cycle after the rising edge and holds it through the next one. The ``clk``
flop after it then has half a shift cycle of hold margin against any skew
between the two trees (+5,148.5 ps at SS and +5,031.5 ps at FF in sign-off's
timing of run 12). The latch takes no shift cycle, so chain 9 is 871 shifts
long.

Latency, throughput and update time
-----------------------------------

The testbench's workload run prints these figures, and they are read from
sign-off's bench and gate-level logs of run 12. The gate-level runs of the
final netlist use cells without delay, with three random starts and all
ones, and all four give the same figures. A simulation of the routed
netlist with delays has not been run.

=====================================  ==================  =======  =============  ===
Figure                                 Specification       RTL      Final netlist  Run
=====================================  ==================  =======  =============  ===
input-to-output latency                fixed, <= 200       181      181            12
                                       cycles
throughput                             250 Msps            250.000  250.000        12
update after a capture, two taps [#]_  <= 18,000 cycles    16,640   16,640         12
memory taps                            2 to 4              2        2              12
=====================================  ==================  =======  =============  ===

.. [#] From the irq of capture_done to that of update_done (16,637 cycles
   between the two status bits, rounded to ``hclk`` edges).

At 1.0 GHz the latency is 181 ns and the update 16.64 us. A valid must
arrive in phase 0 of a four-cycle slot (Kolwezi-DPD specification, Sample
phase and the slot).
