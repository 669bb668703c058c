Run 01: first synthesis and placement of the full RTL
=====================================================

The first run took the whole RTL through synthesis, floorplan and placement
with repair, at 1.0 GHz and the slow corner. The RTL was that of commits
``cca527d`` (CFR), ``3844d6d`` (predistorter) and ``2c599b3`` (adaptation),
and the flow scripts were committed unchanged in ``fceb3ff``. Scan flops were
swapped in at the floorplan. Chains were not yet stitched.

Cell count and tap choice
-------------------------

Synthesis gave 100,364 cells, about twice the 52,000 of the plan and within
the locked planned size of 104,000 cells.

===========  ======  =====  ===========
Unit         Cells   Flops  Area (um2)
===========  ======  =====  ===========
u_cfr0       27,571  3,243  3,712.9
u_cfr1       27,984  3,243  3,746.7
u_adapt      22,524  2,356  5,175.2 (4 SRAMs in)
u_dpd        16,129  2,341  2,264.7
u_pulse       3,277  1,095    497.8
u_ctrl          810    243    120.0
u_capture       808    199    798.0 (2 SRAMs in)
the rest      1,239
===========  ======  =====  ===========

Each added memory tap costs about 5,800 cells in the predistorter (its unit
synthesis at two, three and four taps gave 18,400, 24,200 and 29,900). With
two taps the block is already 48,000 cells over 52,000, and every added tap
moves it further away, so ``MEMORY_TAPS`` stays at 2.

Most of the size is arithmetic on ASAP7's small cells: the block has 31
multipliers (nine per CFR stage, nine in the predistorter, four 32x18 in the
engine) and 13,000 flops. The estimate
of 6,400 um2 of cells in the plan was low by the same factor. The floorplan
is sized from the synthesized area, so the outline grew with it.

Results
-------

==========================  =========================
Figure                      Value
==========================  =========================
standard-cell area          14,347.8 um2 (scan flops)
macro area                  3,160.1 um2
core                        254.88 x 127.44 um
die                         261.36 x 130.68 um
starting utilization        53.90%
placed cells                99,238
placed utilization          53.8%
func setup, SS              WNS +0.5 ps, TNS 0
func setup, FF              WNS +344.5 ps
hold (ideal clocks)         -6.4 ps SS, -15.6 ps FF
shift setup, SS             WNS +4,839.9 ps
Vt share of placed cells    LVT 18.6%, RVT 73.7%, SLVT 7.7%
run time (8 threads)        synthesis 114 s, floorplan 25 s, placement 1,774 s
==========================  =========================

Hold was not repaired here. It waits for the clock tree.

Diagnosis
---------

Setup met only after repair, and the ten worst paths were all in the
adaptation engine's datapath, between +0.5 and +3.4 ps. The worst one adds
two 50-bit products in one cycle:

.. code-block:: text

   Startpoint: u_adapt.u_datapath.u_multiplier.u_multiplier2.product[2]_reg
   Endpoint: u_adapt.u_datapath.combine_q[51]_reg
     ... 24 stages of AO221, OA21, MAJ and XNOR ...
                             945.8   data arrival time

The others were the multiplier's final adder, the FFT butterfly into the
multiplier operand registers, and the gradient accumulator. Nothing of this
margin would survive the clock tree and routed wires.

Fix
---

The engine's datapath was pipelined once more at each of these places
(commit ``8a9e113``), split at bit 16 or 25, with the results unchanged. At
unit level its worst register-to-register slack went from 9.0 to 116.9 ps.
An update takes 68 cycles more, 16,636 with two taps against the bound of
18,000. Adder mapping had already been changed from ripple carry to
Kogge-Stone during this run's setup, which took the engine from -420 ps to
met before placement.

Not checked in this run: the clock tree, routing, hold repair and the shift
mode's scan chains.
