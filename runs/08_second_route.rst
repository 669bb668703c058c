Run 08: routing the word-register netlist
=========================================

``make route`` on run 07's clock-tree database (netlist of commit
``1801da0``; flow files as at ``36d3f0f``), 8 threads, pinned to cores 0 to
7. The plan was ``make final``, a whole ``signoff run --record`` and the
project's own checks on the result, then the ECO.

Global route and repair
-----------------------

The same as run 07's global-route trial, which this stage repeats: no
overflow (M2 46.8%, M3 40.7%, M4 25.6%, M5 10.9%, M6 9.7%, M7 1.1%),
739,551 um of global wire on 112,658 nets. Repair then took func SS setup
from -37.3 ps (TNS -3,341.5 ps, 258 endpoints) to -1.3 ps (TNS -1.3 ps),
with 16 buffers, 338 resized cells (262 of them a Vt swap) and 1 hold
buffer; hold after repair is +10.1 ps (SS) and +10.0 ps (FF) in both modes.
That is inside the stage's -25 ps gate, so detailed routing started.
Antenna check: 0 nets, 0 pins (the technology LEF has no antenna rules).

Detailed route
--------------

Markers after each pass, with the pass's elapsed time (the router's own
lines, ``[INFO DRT-0199]`` and ``[INFO DRT-0267]``):

=====  ========  ========  =========
Pass   Markers   Elapsed   Peak
=====  ========  ========  =========
0      28,848    33.8 min  35.7 GB
1      6,606     46.1 min  38.1 GB
2      5,328     33.2 min
3      548       19.0 min
4      203       9.3 min
5      77        6.5 min
6      32        17.9 min
7      26        16.7 min
8      25        18.1 min
9      25        16.5 min
10     18        13.2 min
11     12        10.8 min
12     10        8.0 min
13     10        8.3 min
=====  ========  ========  =========

Run 06, the same flow on the previous netlist, fell from 29,368 markers to
0 in 3 h 34 min. Here passes 6 to 9 each left 25 to 32 markers (spacing,
end-of-line keep-out and shorts on M2 to M5, at most 6 of a kind on a
layer), and each took about 17 minutes while using little more than one
core (about 23 min of CPU time for 17 min elapsed): the few remaining
regions are rerouted one worker at a time. From pass 10 the count fell
again, and each pass was shorter.

Where the markers are. The router's report after pass 10
(``5_route_drc.rpt-10.rpt``, 18 markers) puts every one in x 115 to 155 um,
y 12 to 26 um, near the south edge under the pulse store: end-of-line
spacing and keep-out on M2 between ``pulse_taps`` nets and their
neighbours, and spacing and shorts on M3 and M4 between the pulse store's
gated-branch clock nets (``clknet_0_u_pulse.*``, which carry the tree's
double-spacing rule) and the supply straps or each other. It is not a
crowded spot: on the clock-tree database the cells fill 49% to 57% of each
10 x 10 um bin there, against up to 87% elsewhere, and no clock gate sits
in it. 580 nets carry the non-default rule and the block has 257 clock
gates, so each gated branch's root net has double spacing. Taking the rule
off the gated branches' roots (it is meant for the trunk), or giving that
region the rule's extra tracks, are the candidates for the next routed run;
neither has been tried.

Outcome
-------

Pass 14 left 1 marker and pass 15 none: detailed routing ended clean after
4 h 54 min (peak 38.1 GB; the whole stage 5 h 21 min, 39.0 GB). Fill,
names, final database, extraction and GDS followed (``make final``); the
flow's own extracted timing read func SS setup +21.0 ps and hold at FF
+1.0 ps (func) and -12.5 ps (shift). The ECO was not run.

Sign-off
--------

``signoff run signoff/kolwezi_dpd.toml -j 12 --record`` on that layout
(flow files of ``36d3f0f``; checkout at ``add52bd``), with
``scripts/own_checks.sh`` beside it: ``SIGNOFF FAIL``, 25 checks pass, rtl
and electrical fail, slack is open (all its misses under a pending row), 6
are not applicable (frozen, antenna, rebuilt, levels, faults, record). 1,474
s, 13.8 GB peak. ``runs/signoff.csv`` was written by this run.

Slack by mode and corner (sign-off's extraction, ps):

=============  =========  =========
Mode, corner   Setup      Hold
=============  =========  =========
func SS        +21.0      +2.1
func TT        +167.3     +3.1
func FF        +239.3     **-2.0**
shift SS       +1,693.5   +2.1
shift TT       +1,783.9   **-2.3**
shift FF       +1,833.0   **-5.1**
=============  =========  =========

Hold misses: func FF 4 of 28,412 endpoints (worst
``u_input.fb_data[16]_reg`` to a CFR generator's scan input); shift TT 4 and
shift FF 17 of 42,603 (worst ``u_bridge.bridge_read_data[23]_reg`` to
``u_ahb.hrdata[23]_reg/D``).

Other results:

* electrical: the scan-in slew miss of run 06 is gone (its pending row now
  matched nothing and was removed); 8 inputs still reach logic with no
  port buffer (``fb_in_tvalid``, ``haddr[1]``, ``hresetn``, ``hsel``,
  ``hsize[1]`` and 3 more).
* rtl: 4 of 6 items. 900 of 14,167 registers' next states and 38 of 354
  SRAM inputs (``u_adapt.u_ram_wgt`` address and more) differ from the RTL;
  176 RTL registers and 9 netlist registers have no partner, among them
  ``u_dpd.tap_marker[0]`` and ``u_dpd.u_basis.valid_copy[0]``. The probe of
  run 07 on the same synthesis' clock-tree database passed 7 of 7. Not yet
  diagnosed; gatesim (24 of 24) and equiv (6 of 6) pass on the same
  netlists.
* Passed: lock, design, bench (16 of 16), coverage (99.8% lines, 99.7%
  branches), mutants (30 of 30 over all modules, 18 of 20 in control;
  survivors 91 and 106 as before), gatesim, size (100,155 cells after
  synthesis), equiv, structure, crossings, placement (112,707 cells, 16,061.3
  um2, 58.8%), macros, grid, routing (0 violations; 552,087 um, 1,118,876
  vias), power (46.0 mW at TT on the workload), ir (0.65%, 4.6 mV), drc (0
  violations on 76 of 378 windows), lvs, corners, parasitics, clocks (clk
  mean 540 ps at SS and 318 ps at FF, skew 108 ps, its port_skew figure
  45.8 ps, clock-pin slew 40.3 ps), sdc, constrained, exceptions, goals.
* Own checks: floorplan, fanout, Vt (SLVT 6.4%), clock tree, four-state
  reset and the scan shift of all 16 chains pass on the final database.

Next: the ECO on this database for the hold and port-buffer misses, and
the rtl miss's cause, before the RTL can be frozen.
