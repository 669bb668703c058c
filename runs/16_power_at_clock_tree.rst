Run 16: power changes judged after the clock tree
=================================================

Release 2.0's power changes were judged on clock-tree databases before any
routing. The measure is ``scripts/stage_power.tcl``: the database's cells
at TT with wires estimated from placement (clock wires on M5, as in the
flow), and every pin's toggle rate and duty from the workload run of the
bench on that database's own netlist. Sign-off's power check stops on an
unrouted database (``extraction found no routed net``), but it has by then
simulated the workload on the netlist and written the activity, so each
database was renamed by ``flow/names.tcl`` and given to ``signoff run
--only power -D stage=...`` for that activity. ``scripts/stage_power.py``
sums the cells by unit and by kind, and adds the SRAM allowance of 12.0 mW.

The baseline is release 1.2's RTL built through the clock tree with the
same flow (commit ``483b78c`` with synthesis reading ``rtl/``). It read
45.95 mW, against the 45.71 mW that sign-off measured on release 1.2's
routed layout, so the estimate reads a little high.

=====================================  ===========  ==========  ====================================
Clock-tree database                    Power (mW)   Change      Hold after the stage's repair (SS)
=====================================  ===========  ==========  ====================================
release 1.2 RTL, flow of ``483b78c``   45.95                    +10.3 ps
same, tree with BUFx4 roots and        44.69        -1.26       -67.7 ps
delay buffers
release 2.0 RTL, ``c4a553d``           41.64        -4.31       -13.4 ps (-19.2 ps at FF)
=====================================  ===========  ==========  ====================================

By unit, in mW (clock-tree cells under top):

==========  ============  ============  ======
Unit        Release 1.2   Release 2.0   Change
==========  ============  ============  ======
u_adapt     8.324         5.738         -2.586
u_cfr0      4.316         3.583         -0.733
u_cfr1      4.214         3.586         -0.628
u_capture   0.795         0.673         -0.122
u_dpd       6.230         6.232         +0.002
top         9.562         9.309         -0.253
others      0.512         0.520         +0.008
total       45.953        41.641        -4.312
==========  ============  ============  ======

The SRAM clock gates took the SRAM models from 5.94 to 3.24 mW, about as
run 15's duties foretold (2.9 mW). The generator gates took 1.36 mW off the
two CFR stages' registers. The clock tree fell by only 0.27 mW, because the
tree builder added 28 delay buffers (248 against 220, all BUFx12f) to level
the new gated branches.

First attempt at the tree
-------------------------

The first clock-tree run of release 2.0's RTL stopped in its last
legalization (``DPL-0036`` on 13 hold buffers). Hold into the SRAMs read
-598 ps before repair. The tree builder had taken each SRAM's new clock
gate, which has no sinks once the flow takes its SRAM off the tree, for a
sink to balance, and put 39 delay buffers in front of it: the SRAM clock
pins came at 1,088 ps at SS against the registers' mean of 594 ps. The
clock-tree stage now takes such a gate off the tree with its SRAM and hangs
both on the nearest leaf of their domain (commit ``c4a553d``). The SRAM
pins then came at 594 to 633 ps, with the gate's delay on the four
adaptation SRAMs.

Smaller buffers in the tree
---------------------------

The 215 delay buffers of release 1.2's tree are BUFx12f, the tree builder's
root buffer, and took 1.39 mW (run 15). With BUFx4 as the root buffer the
tree took 1.26 mW less, but its balance broke: the mean clock arrival rose
by 100 ps, launch and capture of neighbouring u_cfr1 registers differed by
90 ps at FF, and hold after the stage's repair read -67.7 ps. A probe that
swapped the release 2.0 tree's 248 delay buffers to BUFx6f or BUFx4 in
place moved the clock arrivals by more than 100 ps, so a swap would need a
new balance. Neither was taken.

Second attempt
--------------

The second attempt also loads each register of the CFR detectors and
scalers only in the cycle after one of its inputs may have changed
(commit ``d94129d``). Built through the clock tree with 4 threads in place
of the flow's 8, it read 41.18 mW, 0.46 mW under the first attempt: the CFR
registers' clock pins fell by 0.72 mW, and the comparators, the load
registers and their clock gates added 0.26 mW. Its tree stage left setup at
-0.2 ps and hold at +5.2 ps (FF). It is not routed yet, and a build on 8
threads will differ from it in placement.

Not checked
-----------

The estimate has no extracted wires, and its activity is the bench's
workload alone. The hold figures are the clock-tree stage's own, before the
routing stage's repair.
