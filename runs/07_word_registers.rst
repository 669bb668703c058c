Run 07: register arrays mapped a word each, through the clock tree
===================================================================

``make cts`` from synthesis with the change of commit ``1801da0`` (first
made as ``f29da38`` on a side branch, same content): ``memory -nowiden``
maps register arrays to flip-flops one word a row before ``synth``, so that
the CFR delay lines' entries keep their RTL names (run 06's rtl miss).
8 threads, beside run 06's detailed routing.

Synthesis gives 100,133 cells (run 06: 101,117; u_cfr0 27,565 and u_cfr1
27,246, each about 600 fewer), 13,924 flip-flops, SLVT 11.0% before
placement. The outline is unchanged: die 261.36 x 130.68 um, starting
utilization 53.90%.

Slack (ps), the flow's own timing:

==========================  ==========  ==========
Stage                       func SS     FF hold
                            setup
==========================  ==========  ==========
placement, ideal clocks     +4.8        -11.7
clock tree, placement RC    +0.5        -0.1
global route, after repair  -1.3        +10.0
==========================  ==========  ==========

Placement has 99,718 cells (taps and macros aside, 14,785.1 um2), 54.6%
utilization, SLVT 6.9%. Global placement took 21.5 min and the tree 29.7
min (4.1 GB). clk arrives at 567 ps mean at SS (spread 72 ps), 332 ps at FF;
port registers within 4.9 ps (SS) and 10.0 ps (FF) of the mean.

Sign-off on the tree's netlist (ports and nets renamed by
``flow/names.tcl``, a probe configuration outside the repository that
points ``files.odb`` at it): rtl passes 7 of 7 (18 of 43,055 compare
points rest on 20,000 random cycles), equiv 6 of 6, gatesim 24 of 24,
structure 7 of 7 and crossings 12 of 12.

Global routing (``flow/route.tcl`` up to its saved global-route database,
run on its own, 21.7 min, 5.2 GB) left no overflow: M2 46.8%, M3 40.7%, M4
25.6%, M5 10.9%, M6 9.7%, M7 1.1%. Shift slack after repair is +1,680.6 ps
setup and +10.0 ps hold; func SS setup is -1.3 ps (TNS -1.3 ps), inside
the flow's -25 ps gate for detailed routing, which run 06 showed gains
about 19 ps on the extracted layout.

Not done: detailed routing and sign-off of this netlist. The routed
database of run 06 still holds the old netlist.
