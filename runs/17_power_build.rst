Run 17: release 2.0's first build
=================================

Run 17 built the first set of release 2.0's power changes through every
stage and signed the result off: the SRAM clock gates and the idle-generator
loads in the RTL (commit ``1c81287``), and the clock-tree stage that takes
an SRAM behind its own gate off the tree (``c4a553d``). The build folder was
new for this session, and each stage ran when its inputs changed: synthesis
through placement at ``f2f7e0f`` (the same RTL and flow files as the later
commits), the clock tree at ``c4a553d``, routing and the final stage at
``42f2b08``, the ECO, the threshold-flavour ECO, views and hand-off at
``effeba2``, and ``make signoff`` at ``8bdd118``. It is not a build of one
commit from an empty folder.

=======================  =======  ========  ======================================
Stage                    Time     Peak      Notes
=======================  =======  ========  ======================================
synthesis                101 s    0.5 GB    100,421 cells, 272 clock gates
global placement         1,179 s  2.1 GB
clock tree               1,280 s  4.3 GB    248 delay buffers, 132 pad buffers
routing                  2,922 s  39.2 GB   0 markers, setup -6.1 ps at global
                                            route, +13.3 ps extracted
ECO                      2,495 s  40.0 GB   1,897 hold buffers, full detailed
                                            route, 0 markers in the flow's check
threshold-flavour ECO    215 s    4.1 GB    14 registers to a slower flavour
=======================  =======  ========  ======================================

The ECO stage first ran with ``repair_timing -recover_power 100`` after its
setup repair. It had not reported past its first endpoint after 20 minutes,
since it times the whole block again after each trial resize, and it was
stopped and taken out (``effeba2``).

Sign-off
--------

``make signoff`` ended ``SIGNOFF FAIL kolwezi_dpd (not signed off): 26
passed; failed: routing, slack, record; open: goals; not applicable:
frozen, antenna, levels, faults``:

* slack: setup at SS is -1.9 ps on two endpoints, the enables of the
  allocator's clock gates in u_cfr1 and u_cfr0, from bit 0 of
  ``peak_count`` through its saturation chain. The ECO stage's hold repair
  put a BUFx2 (36 ps) at the start of that path. Release 1.2 had the same
  path at +9.5 ps.
* routing: one Corner_Spacing marker on M3 at 12.1, 95.2 um, between
  ``net954`` and a register output in u_cfr1's detector.
* record: power, wire length and the excepted endpoints (170 against 172)
  moved from release 1.2's recorded figures, as expected of a new build.
* goals: power is 41.54 mW against the goal of 41.1 mW.

Every other check passed, among them equiv 6 of 6, rtl 7 of 7, gatesim 24
of 24, bench 16 of 16, mutants, drc, lvs, electrical, clocks and ir. The
project's own checks (floorplan, fanout, Vt at 6.4% SLVT, clock tree,
four-state reset, scan shift, views, hand-off SDCs) ended ``OWN CHECKS
PASS``.

=============================  ===========  ===========
Figure                         Release 1.2  Run 17
=============================  ===========  ===========
power on the workload, TT      45.71 mW     41.54 mW
setup at SS                    +9.5 ps      -1.9 ps
hold at FF                     +6.8 ps      +3.2 ps
hold at SS, TT                 +9.9, +13.6  +11.0, +10.4
clock-pin slew at TT           49.9 ps      45.8 ps
static IR drop                 0.65%        0.52%
placed cells                   114,702      114,765
wire length                    544,280 um   558,860 um
=============================  ===========  ===========

Power by unit
-------------

From ``make power-table`` on each sign-off folder, in mW, with the shared
clock-tree cells shared out to the units below them. Each pair is release
1.2 (run 14) against run 17:

=============  ===============  ===============  ===============  ===============
Unit           Register clock   Clock tree       SRAM models      Total
               pins
=============  ===============  ===============  ===============  ===============
u_cfr0         2.162 / 1.428    1.959 / 1.829                     6.198 / 5.349
u_cfr1         2.181 / 1.547    2.039 / 1.925                     6.192 / 5.447
u_dpd          1.878 / 1.878    1.683 / 1.708                     7.717 / 7.851
u_adapt        1.177 / 1.178    1.038 / 1.050                     4.098 / 4.143
SRAM macros                     0.029 / 0.014    5.181 / 2.477    5.984 / 3.265
others         0.421 / 0.422    0.805 / 0.835                     3.524 / 3.485
all cells      7.819 / 6.453    7.554 / 7.362    5.181 / 2.477    33.714 / 29.541
=============  ===============  ===============  ===============  ===============

Register data, logic and leakage are in the totals; they changed by less
than 0.1 mW in every unit but u_dpd (+0.11 mW). With the SRAM allowance
the totals are 45.71 and 41.54 mW. The SRAM models fell by 2.70 mW and the
two CFR stages by 1.59 mW, mostly in clock pins (1.37 mW) and the clock
tree below the new gates (0.24 mW). u_dpd rose by 0.13 mW.

What follows
------------

The power goal is 0.44 mW away. The next attempt loads the CFR detector
and scaler registers only after one of their inputs may have changed,
which read 0.46 mW less than this build at the clock tree (run 16's
method); its RTL passes the locked bench. The setup miss needs a closure
stage. A first try gave the threshold-flavour stage a setup pass, which
gives the slowest cells of each path under 8 ps at SS a faster flavour
where hold at FF through them stays above 20 ps; on run 17's ECO database
it found both endpoints and their 22 drivers, and then OpenROAD stopped on
an assertion in the timer (``TableBlock<Edge>``) when asked for a pin's
hold slack, in either order of the setup and hold searches. It is not in
the flow. Hold buffers should also stay off setup-critical branches, and the hold at
FF (+3.2 ps) is under the 6 ps that the block keeps for a top that times it
flat. Release 2.0 then needs one build of one commit from an empty folder.
