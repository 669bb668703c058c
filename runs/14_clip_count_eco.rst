Run 14: the output clip count as a functional ECO on release 1.1
=================================================================

Release 1.2 adds the output clip count (``CLIP_COUNT`` at 0x030,
``STATUS[14]`` and ``IRQ_ENABLE[14]``) to the layout of release 1.1. The
RTL change is in u_dpd, which flags each output half whose narrowing
saturated, and in u_ctrl, which counts the flagged transmit-out samples.
The data path is unchanged. How the base and the patch are built is in
the specification (Functional ECO on the released layout).

Base
----

The base's synthesis reads ``rtl/`` with ``control_regs.sv``, ``dpd.sv``
and ``kolwezi_dpd.sv`` taken from ``base/rtl``, which holds their copies
from release 1.1 (``scripts/check_base_rtl.sh`` holds all 41 files to
``17ebeb3``). Run 14 started from run 13's build folder. make synthesized
the base again, because the stamp lists the new paths, and got the same
netlist, so nothing after synthesis was built again:

=====================  ==================================  ==========
File                   Run 14 against runs 12 and 13       md5
=====================  ==================================  ==========
``1_synth.v``          equal                               ``0795892b``
``1_synth_ports.v``    equal                               ``6fc43bd7``
``2_floorplan.odb``    equal (not rebuilt)                 ``a39eff4d``
``3_1_global_place``   equal (not rebuilt)                 ``aa86fbb8``
``6_final.def``        equal (not rebuilt)                 ``fbc6b5d3``
``6_final.gds``        equal (not rebuilt)                 ``321c15b2``
=====================  ==================================  ==========

A clean clone of ``7f29967`` had already built the base from an empty
build folder with the same checksums through global placement and the same
sign-off figures (setup 10.231 ps, hold 7.762 ps, power 45.698 mW, 100,155
synthesized cells), so every stage after global placement has now been built
twice with one result. That build took 11,254 s on 15 cores, detailed
routing 3,115 s at 39.3 GB.

Patch
-----

The new RTL synthesizes to 100,595 cells, 440 more than the base, with 22
more registers. ``flow/patch_cones.py`` found the 22 new registers (16 of
``clip_count``, ``sticky[6]``, ``irq_enable[6]`` and four flags in u_dpd),
one new clock gate, in front of ``clip_count[15:1]``, and the 17 listed
registers whose next state changes (``read_q[15:0]`` and ``irq``). Their
cones hold 219 cells.

``flow/patch.tcl`` (``make patch-cones``) on the base's final database:

==========================================  =======
Step                                        Result
==========================================  =======
cone cells, registers and the gate added    242
base cells swept (nothing read them)        83
scan-link buffers (22 BUFx4, 22 BUFx2)      44
hold buffers on 50 endpoints                121
cells added in all                          407
base cells moved or resized                 0
nets routed again                           584
detailed-route violations                   0
==========================================  =======

The new registers went to the shortest chains, so chains 10 to 12 hold
872 flops and the others 871 (870 and 869 before). The cone stage took
1,666 s, most of it in one detailed route over the block (38.5 GB peak on 8
threads).

Its hold buffers were chosen on the base's extracted parasitics with the new
nets estimated. The flow's extraction afterwards read setup +9.3 ps at SS
and hold -8.1 ps at FF: a leaf of the tree that takes a new register is
routed again and arrives later than the base's parasitics said, most on the
gated leaves of ``out_data``, where ``u_dpd.clipped_high`` SI was at
-8.1 ps and the base's ``out_data[15]`` D at -0.5 ps beside it.
``flow/patch_hold.tcl`` (``make patch``) then put 10 BUFx2 in front of the 7
endpoints under 10 ps at FF and routed the 17 nets again, with no clock net
touched. The flow's extraction then read:

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +9.5        +9.9
func   FF      +285.7      +10.0
shift  SS      +1,628.9    +9.9
shift  FF      +1,807.1    +10.0
=====  ======  ==========  =========

The worst setup path is the base's u_cfr0 clock-gate enable (+10.2 ps in
run 13), 0.7 ps lower with the rerouted nets beside it.

First sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` in a clone of ``e80f74a``, with
the build folder above, ran only the hand-off collection and sign-off. It
ended ``SIGNOFF FAIL kolwezi_dpd (not signed off): 28 passed; failed:
clocks, electrical``. frozen, equiv (the patched layout against the new
RTL's netlist), rtl, gatesim, drc, lvs and routing passed. Two new
registers missed:

* electrical: ``u_dpd.clipped_delay_1_reg/SI`` at 362.8 ps of slew at SS
  (limit 320 ps). Its link to chain 0 crosses 183.6 um on one BUFx4. The
  flow's own report showed it too, and the placement estimate had not.
* clocks: 90.6 ps of clock slew at TT on ``u_dpd.clipped_high_reg/CLK``
  and ``clipped_low_reg/CLK`` (limit 60 ps). They joined the gated leaves
  of ``out_data`` but were placed between their cone and u_ctrl, about
  77 and 80 um from the nearest register of their leaf.

The own checks' clock-tree check failed on the same slew, and the others
passed.

The hold stage now mends both on the extracted patch, in the same reroute
as its hold buffers: a BUFx4 halfway along each input over the slew limit,
and each new register more than 12 um from the nearest base register of
its clock net moved beside it. The cone stage did not change, so make ran
the hold stage again from the kept cone database:

.. code-block:: text

   patch_hold: 10 buffers on 7 endpoints under 10.0 ps at FF, 1 on pins over the slew limit,
   2 new registers moved to their clock leaf, 27 nets rerouted, detailed route violations 0,
   antenna repair rounds 0, nets over the antenna rule 0

``clipped_high`` moved 76.7 um to beside ``out_data[31]`` and ``clipped_low``
79.8 um to beside ``out_data[15]``. The flow's extraction read the same
slack as before, to 0.1 ps, and no pin over the slew limit. The stage took
1,728 s, most of it in detailed routing (38.4 GB peak).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the clone at ``e20bcaf``, with
the same build folder, collected the hand-off again and ran sign-off and the
own checks in 2,292 s:

.. code-block:: text

   SIGNOFF PASS kolwezi_dpd: 30 passed; not applicable: antenna, levels, faults, record
   OWN CHECKS PASS (floorplan, fanout, vt, clock_tree, base_rtl, reset_x, scan_shift, views, six hand-off SDCs)

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +9.5        +9.9
func   TT      +192.6      +13.6
func   FF      +273.6      +6.8
shift  SS      +1,628.9    +9.9
shift  TT      +1,741.2    +13.6
shift  FF      +1,802.2    +6.8
=====  ======  ==========  =========

The worst hold path at FF is the base's ``u_input.fb_data[17]`` to the scan
input of ``u_cfr0.first_delay[7]`` (+7.8 ps in run 13), and the worst setup
path at SS the base's ``u_cfr0.u_registers.peak_count[0]`` to the enable of
a clock gate in u_cfr0's allocator (+10.2 ps in run 13). Both lie in the base,
with rerouted wires of the ECO beside them. ``scripts/report_patch_paths.tcl``
gives the worst paths to and from the ECO's registers in ``func``:

==========================================  =========  ================================================
Path                                        Slack      Start and end
==========================================  =========  ================================================
setup at SS, into the ECO's registers       +241.7 ps  ``u_ctrl.address_q[2]`` to ``read_q[11]``
setup at SS, out of them                    +278.1 ps  ``u_ctrl.clip_count[1]`` to ``clip_count[0]``
hold at FF, into them                       +12.2 ps   ``u_ctrl.update_cycles[7]`` to ``read_q[7]``
hold at FF, out of them                     +13.9 ps   ``u_ctrl.read_q[27]`` to the scan input of
                                                       ``read_q[29]``
==========================================  =========  ================================================

The report takes every ``read_q`` bit, the sixteen that the ECO left alone
included, and it reads the flow's parasitics (``6_final.spef``).

frozen: 418 cells added, 83 removed, 0 moved, 0 resized, 835 nets
rerouted, with the 83 swept cells and the 23 clock joins as its only
exceptions. equiv proved the patched layout against the new RTL's netlist,
and rtl against the new RTL. Power 45.7 mW, IR drop 0.65% (4.55 mV),
clock-pin slew 49.9 ps at TT, 114,702 placed cells.


Release
-------

``runs/signoff.csv`` from that run was committed as ``de82804``, release
1.2. ``signoff run signoff/kolwezi_dpd.toml --release`` on the same build
in the clone at that commit, with the lock beside it, ended:

.. code-block:: text

   SIGNOFF PASS kolwezi_dpd: 31 passed; not applicable: antenna, levels, faults

It took 1,601 s, and lock, frozen, rebuilt and record (20 of 20 figures
within 2% of the committed ones) passed.
