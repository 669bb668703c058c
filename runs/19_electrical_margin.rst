Run 19: the clock tree onward again, with a margin on the electrical repair
===========================================================================

Run 18 left eight output-port inverters (``INVx1``, R flavour, on
``tx_out_tvalid`` and seven ``tx_out_tdata`` bits) at 322.5 to 344.7 ps of
slew at SS against the library's 320 ps, so sign-off's electrical check
failed in both modes.

Cause
-----

Probes on run 18's clock-tree database (``4_cts.odb``, loaded as the stage
loads it):

* The inverter of ``tx_out_tvalid`` sits on the bottom row 53 um east of
  its pin. At SS it read 330.45 ps, as the stage's own electrical report
  had.
* ``repair_design`` with no margin reported ``Found 1 slew violations``,
  resized nothing and added no buffer, and the pin still read 330.45 ps.
  The clock-tree stage of run 18 logged the same.
* ``repair_design -slew_margin 20 -cap_margin 20`` on the same database
  took 21 slew pins, resized 8 drivers (that inverter to ``INVx2``) and
  added 6 buffers on 13 nets. The pin then read 164 ps. No capacitance pin
  lay within the margin.

The stages after placement therefore repair with a 20% slew and
capacitance margin (``repair_electrical`` in ``flow/backend_timing.tcl``,
``3e36038``). Placement is unchanged: it left no pin over a limit, and the
clock tree's repair follows it.

Build
-----

The stages were redone by make in a clone, first at ``3e36038`` and then
at ``a74cfcf``, on a build folder that held run 18's synthesis, floorplan,
global placement and placement. Their inputs had not changed, so their
stamps held, and make redid the clock tree and every stage after it. The
comment change of ``baf52d6`` reran synthesis, which wrote a netlist
identical to the byte, so nothing before the clock tree was redone. The
command was ``make signoff SIGNOFF_FLAGS=--record``, on the flow's 8
threads.

=======================  =======  ========  ==========================================
Stage                    Time     Peak      Notes
=======================  =======  ========  ==========================================
clock tree               1,239 s  4.2 GB    electrical repair: 22 slew pins, 8
                                            drivers resized, 6 buffers on 14 nets;
                                            setup 0.0 ps, hold +7.7 ps at FF
                                            (placement parasitics); no pin over a
                                            limit
routing                  3,086 s  40.2 GB   electrical repair after global route: 1
                                            slew pin, 2 buffers; setup -1.7 ps after
                                            repair at global route; 0 markers
final (extraction)       198 s    4.2 GB    setup -0.9 ps at SS, hold -12.7 ps at SS
                                            and -6.1 ps at FF; 4 ``tx_out_tdata``
                                            inverters at 320.8 to 340.0 ps
ECO, first run           about    not kept  stopped after filler placement:
(``3e36038``)            40 min             ``check_placement`` found 5 overlaps
                                            (DPL-0033)
ECO (``a74cfcf``)        2,419 s  40.5 GB   electrical repair on extracted
                                            parasitics: 27 slew pins, 9 drivers
                                            resized, 8 buffers on 18 nets; setup
                                            repair on 2 endpoints (2 cells resized);
                                            2,026 hold buffers to 12 ps; 4,037 nets
                                            touched, full detailed route, 0 markers
threshold-flavour ECO    158 s    4.1 GB    25 endpoints under 10 ps at FF, 19
                                            registers to a slower flavour, 6 without
                                            a candidate (scan inputs)
views                    202 s    2.6 GB    one corner a session
=======================  =======  ========  ==========================================

The first ECO run stopped because the ECO locked every cell that was placed
before its edits around legalization, resized ones included. With the
margin the repair grew placed drivers, which then overlapped their
neighbours. ``a74cfcf`` locks only cells whose master is unchanged, and
make redid the ECO from the final stage's database.

After the ECO the flow's own timing read setup +2.9 ps at SS and hold +5.4
ps at FF. After the threshold-flavour ECO it read hold +7.3 ps at FF, and
no pin over a limit.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at ``a74cfcf`` ended ``SIGNOFF
FAIL kolwezi_dpd (not signed off): 27 passed; failed: electrical, rebuilt;
not applicable: frozen, antenna, levels, faults, record``. The own checks
ended ``OWN CHECKS PASS``.

* electrical: every pin passed. The check failed only on the two pending
  rows of run 18's slew items, which held nothing any more.
* rebuilt: the committed SS and FF Liberty views were run 18's.

Commit ``fd6d4c0`` took the views, the picture and the recorded figures
from this build and emptied ``signoff/pending``. On the same build at that
commit:

``signoff run signoff/kolwezi_dpd.toml -j 7`` took 2,143 s, and ``signoff
run signoff/kolwezi_dpd.toml --release -j 7 --out build/signoff/release``,
beside it, 2,128 s; the release run's report marks it as one. Both ended:

.. code-block:: text

   SIGNOFF PASS kolwezi_dpd: 30 passed; not applicable: frozen, antenna, levels, faults

The record compared equal (20 of 20 figures within 2%).

=============================  ============  ============  ============
Figure                         Release 1.2   Run 18        Run 19
=============================  ============  ============  ============
power on the workload, TT      45.71 mW      40.92 mW      40.94 mW
setup at SS                    +9.5 ps       +1.3 ps       +2.9 ps
hold at FF                     +6.8 ps       +5.5 ps       +5.3 ps
                                                           (shift),
                                                           +6.5 ps
                                                           (func)
hold at SS, TT                 +9.9, +13.6   +9.6, +10.2   +9.1, +12.8
setup at TT, FF                              +197.0,       +162.6,
                                             +266.6        +248.0
signal slew at SS, worst       within 320    344.7 ps      300.1 ps
clock-pin slew at TT           49.9 ps       46.6 ps       46.8 ps
port skew, clk, worst corner                 28.5 ps (SS)  26.6 ps (FF)
static IR drop, worst rail     0.65%         0.51%         0.51%
placed cells                   114,702       115,685       115,839
cell area                      16,019.9 um2  16,396.0 um2  16,408.0 um2
wire length                    544,280 um    561,284 um    561,517 um
SLVT share                                   6.4%          6.4%
=============================  ============  ============  ============

The worst signal slew at SS is on another output-port inverter,
``u_output.tx_out_tdata_INVx1_ASAP7_75t_R_Y_3`` (300.1 ps in both modes),
19.9 ps under the limit, and not the 256 ps that the margin aims at: the
ECO's repair judges the extraction before the ECO, and the ECO's full
detailed route then lays every wire again. Hold at FF in shift mode is
+5.3 ps, under the 6 ps that the block keeps for a top that times it flat;
in the functional mode it is +6.5 ps.

Power by unit
-------------

``make power-table`` on run 19's sign-off folder reproduced the sign-off
total exactly (28.937 mW of cells, 40.937 mW with the SRAM allowance). In
mW at TT on the workload, against run 18: u_cfr0 5.045 (5.044), u_cfr1
5.105 (5.104), u_dpd 7.887 (7.885), u_adapt 4.175 (4.178), SRAM macros
3.265 (3.265), other units 1.337 (1.338), top level 2.124 (2.108).

What follows
------------

Release 2.0 is signed off at ``fd6d4c0``. Open: hold at FF in shift mode
(+5.3 ps) under the block's own 6 ps, and setup at SS by only 2.9 ps.
The scripts of earlier ECOs and metal changes are not touched by this
run: the ECO and threshold-flavour stages still run in the flow, and
release 1.2's patch flow stands at ``de82804``.
