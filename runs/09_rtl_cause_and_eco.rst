Run 09: the cause of the rtl miss, and the ECO on run 08's layout
==================================================================

Two things were open after run 08: sign-off's rtl check failed on the
routed netlist although the same synthesis had passed on its clock-tree
database, and the scripted ECO had never run on a routed database. Both
were worked on here with run 08's databases (flow files of ``36d3f0f``);
nothing in this record comes from a new routing run.

The rtl miss
------------

Each probe below is ``signoff run PROBE.toml --only rtl`` with its own
``--out``, where ``PROBE.toml`` is ``signoff/kolwezi_dpd.toml`` with
``files.odb`` pointed at the database named (ports renamed by
``flow/names.tcl`` where the database had not been). The probe
configurations and databases lie outside the repository.

==========================================  =====================  ======
Database                                    rtl                    Time
==========================================  =====================  ======
``6_final.odb`` of run 08, rtl alone        FAIL, 4 of 6           654 s
``5_1_global_route.odb`` (after repair)     FAIL, 4 of 6           645 s
``4_cts.odb``, the same synthesis           PASS, 7 of 7           790 s
clock tree with the 12 swaps applied        FAIL, 4 of 6           709 s
global route with the 12 swaps undone       PASS, 7 of 7           803 s
==========================================  =====================  ======

Every FAIL reports the same figures as run 08: 900 of 14,167 registers'
next states and 38 of 354 SRAM inputs differ, 176 RTL and 9 netlist
registers unpaired. Run alone, the check gives the run's figures again, so
the miss does not come from the load of a whole sign-off run.

The miss appears between the clock tree and global route. Netlists written
from both databases were compared cell by cell, with buffers looked through
to the first cell or port behind them: no cell other than a buffer was
added or removed, every register's clock, scan enable and scan input reach
the same source, and 12 cells have the same inputs on other pins. These
are the pin swaps of the route stage's setup repair, all on commutative
inputs: two XOR2 (``u_cfr0.u_scaler.gain_sum[30]``,
``u_cfr1.u_subtractor.sum[33]``), eight OR3 in the ``peak_count`` counter of
``u_cfr1.u_registers``, one NAND2 in ``u_cfr1.u_scaler.u_ratio`` and the B1
and B2 inputs of one AO221 in ``u_cfr1.u_subtractor`` (Liberty function
``(A1 * A2) + (B1 * B2) + (C)``). Applying just those 12 swaps to the
clock-tree database makes the check fail with the full set of figures;
undoing them on the global-route database makes it pass. The netlist
with the swaps is logically the same (equiv, which compares it with the
synthesized netlist, passes 6 of 6 on run 08, and so do gatesim and the
bench), so this is a weakness of the rtl check, written down here and in
the README.

Change (commit ``a55b480``): setup repair in ``flow/route.tcl`` and
``flow/eco.tcl`` runs with ``-skip_pin_swap``. Placement and the clock tree
keep pin swapping, since their netlist passes. The pending rows
``rtl:registers`` and ``rtl:macros`` hold until a routed netlist made this
way has been through sign-off.

Detailed routing time
---------------------

Run 08's passes 6 to 15 took about 2 h on little more than one core, all of
it on markers under the pulse store on gated-branch clock nets that carry
the tree's double-spacing rule. The tree builder's default applies the rule
to the first half of the levels of every tree, and each clock gate starts a
tree of its own. On run 08's clock-tree database 580 nets carry it; 45 of
them are the trunk (reached from ``clk`` and ``hclk`` through buffers and
inverters only) and 535 lie behind a clock gate. ``flow/route.tcl`` now
takes the rule off those 535 before global routing and runs detailed
routing on 12 threads (commit ``053be51``). Its effect is measured by the
next routed run, not here.

The ECO on run 08's layout
--------------------------

``flow/eco.tcl`` on a copy of run 08's ``6_final.odb`` and ``6_final.spef``
(``BUILD_DIR`` pointed at the copy, 8 threads). Flow timing before the ECO,
on the final stage's SPEF: func SS setup +21.0 ps; hold +2.1 (func SS),
+1.0 (func FF), +2.1 (shift SS) and -12.5 ps (shift FF, TNS -191.5 ps).

1. First run (script of ``ae2b43e``): 12 inputs buffered, held with
   dont_touch; setup repair resized 57 cells (VT swaps) for 19 endpoints at
   up to -4.1 ps behind the new port buffers; hold repair found 77
   endpoints (worst -12.5 ps, ``u_ahb.hrdata[11]_reg/D``) and stopped::

     [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
     [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[4]'.

   The only load of ``scan_in[4]`` was its dont_touch port buffer, so hold
   repair could not buffer the port net. The port buffers are now kept by
   running setup repair with ``-skip_buffer_removal`` instead.
2. Second run (that change): 12 inputs buffered; setup repair resized 2
   cells (+21.0 ps after); hold repair inserted 87 buffers (+5.1 ps with
   its 5 ps margin); 192 nets had their wires removed for rerouting.
3. The second run's detailed routing (8 threads) reported 1,257 markers
   after pass 0 (25 min, 37.9 GB peak): 816 metal-spacing markers on M2
   and 207 on M1, 74 shorts on M2, the rest spread over M3 to M6. Pass 1
   (26.5 min) left 1,011, of which 802 M2 and 207 M1 spacing markers, so
   the M1 markers did not move at all. The run was stopped at the start of
   pass 2 to free the memory for the clean build (run 10), and wrote no
   database.

At that pace the ECO's routing would take hours for about a hundred new
cells, so the changes below aim to leave the ECO little or nothing to add.

Where the hold misses come from
-------------------------------

Hold slack of every endpoint under 40 ps, written from run 08's global-route
database (after repair, global-route parasitics) and from its final
database with the final stage's SPEF, both in the flow's own timer
(scratch scripts outside the repository):

* 116 endpoints are under 5 ps on the extracted layout and 33 under 0. All
  33 are shift-mode paths from ``clk`` registers of the bridge into ``hclk``
  registers of the AHB slave (``u_ahb.hrdata[*]``, ``hresp``, the first
  stages of the interrupt, acknowledge and core-reset synchronizers), worst
  -12.5 ps. Each lost 22.3 to 29.3 ps from global route to extraction.
* The other endpoints under 5 ps (79 scene-endpoint pairs; 40 pins outside
  ``u_ahb``, 22 under 4 ps, 14 under 3 ps) lost 5.4 to 19.2 ps, 8.6 ps at
  the median: scan inputs behind hold buffers, SRAM data inputs and a few
  register inputs.
* A hold margin of 25 ps for all endpoints at global route would have
  covered 14,988 endpoints, against 0 under the flow's 10 ps.

Changes (commit ``c637a49``): route-stage hold repair runs with 33 ps of
hold uncertainty (25 ps over the SDC's 8 ps) on paths from ``clk`` to
``hclk`` in shift, removed again after the repair; on the clean build's
clock-tree database the worst such path read 16.2 ps, -8.8 ps with it and
16.2 ps after. The ECO's hold margin is 4 ps instead of 5. Port buffers are
put back before global routing (commits ``0023102`` and ``725e041``; the
first place, after global routing, stopped the stage with signal 8 inside
the legalizer, ``dpl::Opendp::pointOffMacro`` called from
``insert_buffer``), and setup repair at routing keeps buffers.

Tried and dropped: hold repair by threshold swaps alone, which keep every
cell's footprint and so need no rerouting. A probe on run 08's final
database swapped toward what was taken for slower cells and made hold
worse (func FF +1.0 to -4.7 ps): in ASAP7 the ``_L`` cells are low-Vt and
faster than the regular ``_R`` cells, which are the slowest flavour, and
the hold buffers on the failing paths are ``_R`` already. Nothing of it is
in the flow.

Synthesis is not repeatable to the byte
---------------------------------------

Four runs of ``make synth`` on the same inputs gave two different
netlists: they differ in 72 lines, all names of aliased nets in
``u_adapt.u_datapath`` (``select0`` to ``select3``, ``weight_read_data``),
which of the equal nets keeps its name. The cells and their connections are
the same, but the names change the order in which later stages see the
nets, so placement and the clock tree of two builds from one commit
differ a little (clk mean arrival at SS 566.6 ps in run 08's build, 598.6
ps in the clean build). Not fixed.
