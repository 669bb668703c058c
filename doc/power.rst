Power
=====

The block's power is judged on the bench's workload run at TT: the final
netlist is simulated on the sustained stream with a capture and an
adaptation update, every pin's toggle rate and duty are taken from that
simulation, and OpenSTA adds up internal, switching and leakage power on
the extracted parasitics. The six SRAMs add the specification's fixed
allowance of 12.0 mW (2.5 mW for each fakeram_256x64 and 1.5 mW for each
fakeram7_256x32) on top of their models' own power. Release 1.2 drew
45.7 mW this way (run 14), and release 2.0 must draw at most 41.1 mW, 10%
less, with the same function, ports, pins and outline.

Where release 1.2's power goes
------------------------------

The record of run 15 splits release 1.2's 33.7 mW of cell power by unit
and by kind. In short:

==========================  =======  ================================================
Part                        mW       Notes
==========================  =======  ================================================
register clock pins         7.8      6.5 of it on edges that load no new value
register data               2.8
combinational logic         9.5      1.5 of it in placement repair buffers
clock tree                  7.6      1.4 of it in 215 delay buffers (BUFx12f)
SRAM models                 5.2      every clock edge costs energy, with or without
                                     a chip enable
leakage                     0.9
SRAM allowance              12.0     fixed
total                       45.7
==========================  =======  ================================================

Of the 13,944 registers, 5,188 sit behind no clock gate, and they spend
5.3 mW on edges that load nothing: u_cfr0 and u_cfr1 1.8 mW each, u_dpd
1.3 mW. The adaptation SRAMs are clocked whenever the adaptation unit is,
43.6% of the workload's cycles, while their chip enables are high 1.3 to
36% of the time.

Plan
----

The changes are taken largest avoidable part first. Each names the part of
the table above that it lowers.

SRAM clocks (SRAM models, 5.2 mW)
   Each SRAM wrapper puts a clock gate in front of its macro, enabled by
   the macro's chip enable. The macro ignores an edge without a chip
   enable, so nothing else changes. From the duties of run 15 the four
   adaptation SRAMs drop from 43.6% clock duty to 1.3, 4.5, 36.3 and 36.3%,
   and the capture SRAMs from 8.7 to 6.5%: about 2.9 mW less.

Idle pulse generators (register clock pins, 1.9 mW in the ten largest groups)
   The operand, partial-product, product and part registers of the eight
   CFR pulse generators (1,440 flops, 2.0 mW in run 14) load zeros on every
   edge while their generator is idle. They are loaded only while it is
   active and for 15 cycles after, which drains the last pulse to zero, and
   for 15 cycles after reset, which clears them. The generators were active
   36, 16, 3 and 0.6% of the workload, so their clock duty falls from 100%
   to about 20%, which saves about 1.3 mW in the registers and about 0.6 mW
   in the clock tree below their gates. The enable is an OR of three
   registers' outputs, so the new gates' enables arrive early.

Power recovery after routing (combinational logic, 9.5 mW)
   Sizing cells down where setup slack allows was tried in the ECO stage
   with ``repair_timing -recover_power``, which re-times the block after
   every trial and had not passed its first endpoint report after 20
   minutes (run 17). A sizing pass of our own would gain little: the
   exclusive-OR cells that carry most of the logic power (XNOR2x2 and
   XOR2x2, 3.1 mW) have no smaller footprint in the library, since their x1
   cells are wider. It is not in the flow.

Left out
   The DPD's digit-serial multipliers (u_dpd, 1.3 mW while holding) work on
   every cycle of a slot. The CFR detector and scaler pipelines load one
   new sample per slot, but a slot is cut short when the input phase locks,
   so gating them by slot phase needs its own proof. Loading each of their
   registers only in the cycle after one of its inputs may have changed
   needs no such proof, since a register that is not loaded already holds
   the value it would load; that is the second attempt below.

Results
-------

=====================================  ========  ====================================
Build                                  Power     Notes
=====================================  ========  ====================================
release 1.2, signed off (run 14)       45.71 mW
release 1.2's RTL at the clock tree    45.95 mW  the clock-tree estimate reads high
(run 16)
first attempt at the clock tree        41.64 mW  SRAM gates, idle generators
(run 16)
first attempt, through sign-off (run   41.54 mW  0.44 mW over the goal
17)
second attempt at the clock tree       41.18 mW  detector and scaler loads as well,
(run 16)                                         placed on 4 threads
second attempt with the 22-entry       40.92 mW  0.18 mW under the goal; slew open
delay line, through sign-off (run 18)
release 2.0, signed off (run 19)       40.94 mW  0.16 mW under the goal; run 18's
                                                 placement, clock tree onward again
=====================================  ========  ====================================

The SRAM gates saved 2.70 mW and the generator loads 1.59 mW in run 17, as
planned. The clock tree above the new gates changed little, because the
tree builder added delay buffers (BUFx12f) to level the new gated branches.
In run 18 the detector and scaler loads, with two more entries in each CFR
delay line, took the two CFR stages from 10.80 to 10.15 mW and the block to
40.92 mW, 0.62 mW under run 17, where the clock-tree estimates of run 16
gave 0.46 mW. Run 19 redid the clock tree and the stages after it with the
electrical repair margin, and drew 0.01 mW more.
