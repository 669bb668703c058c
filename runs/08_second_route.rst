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

When this record was written the router was in its fourteenth pass, 4 h 50
min after detailed routing began, with 5 markers at half of that pass. No
routed database of this netlist exists yet, so there is no final database,
GDS, ECO or sign-off run of it, and none of the sign-off figures in the
README come from this run: they are run 06's.

The stage is left to finish on its own. Its stamp matches the committed
flow files, so a later ``make route`` that finds the finished
``5_2_detail_route.odb`` goes on from fill; if it is not there, the stage
runs again from the clock-tree database.

For the next routed run, from this record: the default double spacing on
the gated branches' root nets is the first thing to change, judged by the
router's markers in the pulse store's region and by the time of passes 6 and
later.
