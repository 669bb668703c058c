Run 18: main's RTL with the 22-entry CFR delay line, one build from an empty folder
===================================================================================

Run 18 built commit ``3017066`` from an empty build folder in a fresh clone,
with ``make signoff SIGNOFF_FLAGS=--record`` on the flow's 8 threads, in 3
hours 26 minutes. Its RTL holds both power attempts (SRAM clock gates, idle
generator loads, and the CFR detector and scaler loads after an input may
have changed) and the CFR delay line deepened from 20 to 22 entries, so
that closely shortened slots keep their order (specification, CFR chapter,
Slot timing). No flow or constraint file changed since run 17.

=======================  =======  ========  ======================================
Stage                    Time     Peak      Notes
=======================  =======  ========  ======================================
synthesis                125 s    0.5 GB    101,134 cells, 14,144 flip-flops, 294
                                            clock gates
global placement         1,346 s  2.1 GB    starting utilization 54.31%
placement                122 s    2.0 GB    setup +0.6 ps at SS, ideal clocks
clock tree               1,333 s  4.2 GB    1,843 buffers; setup 0.0 ps, hold
                                            +7.7 ps at FF (placement parasitics)
routing                  3,135 s  39.6 GB   setup +0.04 ps after repair at global
                                            route; 0 markers
final (extraction)       196 s    4.2 GB    setup -2.6 ps at SS, hold -8.1 ps at
                                            SS, -5.6 ps at FF
ECO                      2,403 s  40.7 GB   setup repair (20 flavour swaps),
                                            hold repair to 12 ps (1,875 new or
                                            resized cells placed), full detailed
                                            route, 0 markers
threshold-flavour ECO    142 s    4.1 GB    36 endpoints under 10 ps at FF, 33
                                            registers to a slower flavour
views                    181 s    2.6 GB    one corner a session
=======================  =======  ========  ======================================

After the ECO the flow's own timing read setup +1.3 ps at SS and hold +3.9
ps at FF; after the threshold-flavour ECO, hold at FF rose to +5.5 ps at
sign-off.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at ``3017066`` ended ``SIGNOFF FAIL
kolwezi_dpd (not signed off): 24 passed; failed: routing, slack,
electrical, rebuilt, goals, record; not applicable: frozen, antenna,
levels, faults``, and the own checks ended ``OWN CHECKS PASS``.

* routing, slack, goals and record failed only because their rows in
  ``signoff/pending`` (the M3 marker, setup at SS, the power goal and the
  record) held nothing any more: each item under them passed.
* rebuilt: the committed SS and FF Liberty views were run 17's.
* electrical: the slew of eight output-port inverters (``INVx1``, R
  flavour, beside the south pins, one each on ``tx_out_tvalid`` and seven
  ``tx_out_tdata`` bits) is 322.5 to 344.7 ps at SS against the limit of
  320 ps, in both modes. The flow's ``repair_design`` leaves them in every
  stage: the clock-tree stage already read 330 ps on ``tx_out_tvalid``.
  They pass at TT (219.6 ps at worst) and FF.

Commit ``48c420a`` then took the views and the picture from this build,
the figures that ``--record`` wrote, and the pending rows (the four empty
ones removed, the two slew items listed). ``signoff run
signoff/kolwezi_dpd.toml -j 12`` on the same build at that commit ended
``SIGNOFF OPEN kolwezi_dpd (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, levels, faults``: every item
passed but the two listed slew items, and the record compared equal (20 of
20).

=============================  ============  ============  ============
Figure                         Release 1.2   Run 17        Run 18
=============================  ============  ============  ============
power on the workload, TT      45.71 mW      41.54 mW      40.92 mW
setup at SS                    +9.5 ps       -1.9 ps       +1.3 ps
hold at FF                     +6.8 ps       +3.2 ps       +5.5 ps
hold at SS, TT                 +9.9, +13.6   +11.0, +10.4  +9.6, +10.2
setup at TT, FF                              +180.4,       +197.0,
                                             +264.0        +266.6
clock-pin slew at TT           49.9 ps       45.8 ps       46.6 ps
port skew, clk (SS)                          28.0 ps       28.5 ps
static IR drop, worst rail     0.65%         0.52%         0.51%
placed cells                   114,702       114,765       115,685
cell area                      16,019.9 um2  16,224.6 um2  16,396.0 um2
wire length                    544,280 um    558,860 um    561,284 um
SLVT share                                   6.4%          6.4%
=============================  ============  ============  ============

The worst setup path at SS runs inside generator 2 of u_cfr1, from its tap
pointer to bit 32 of its part; worst hold at FF is
``u_bridge.bus_write_data[31]`` into the scan input of the request
synchronizer's second stage.

Power by unit
-------------

From ``make power-table`` on run 18's first sign-off folder, in mW at TT on
the workload, shared clock-tree cells shared out to the units below them.
The table reproduced the sign-off total exactly (28.923 mW of cells, 40.923
mW with the SRAM allowance).

=============  ===========  ======  ======  ========================
Unit           Release 1.2  Run 17  Run 18  Run 18 against release
                                            1.2
=============  ===========  ======  ======  ========================
u_cfr0         6.198        5.349   5.044   -1.154
u_cfr1         6.192        5.447   5.104   -1.088
u_dpd          7.717        7.851   7.885   +0.168
u_adapt        4.098        4.143   4.178   +0.080
SRAM macros    5.984        3.265   3.265   -2.719
other units    1.355        1.401   1.338   -0.017
top level      2.169        2.084   2.108   -0.061
all cells      33.714       29.541  28.923  -4.791
with the SRAM  45.714       41.541  40.923  -4.791
allowance
=============  ===========  ======  ======  ========================

The second attempt took the two CFR stages from 10.80 mW (run 17) to
10.15 mW, with the two entries added to each delay line, and the block
from 41.54 to 40.92 mW, where run 16's clock-tree estimates gave 0.46 mW. Each CFR stage now
has 3,342 flip-flops, 88.8% of them behind a clock gate.

What follows
------------

The power goal is met and setup at SS passes, by 1.3 ps. Open: the slew
of the eight output-port inverters, whose mend is an ECO stage that gives
them a stronger drive on the routed database; hold at FF (+5.5 ps) under
the 6 ps that the block keeps for a top that times it flat; and the
release run, which waits for a sign-off with nothing open.
