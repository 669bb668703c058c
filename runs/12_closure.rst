Run 12: the frozen design from a clean clone, every stage rebuilt
=================================================================

Run 12 is the closure build of the frozen design: ``git clone`` of the
repository into an empty folder, with no build folder beside it, and
``make signoff SIGNOFF_FLAGS=--record``. Every stage ran in that clone, from
synthesis to GDS, the ECO, the views, the hand-off, ``signoff run`` and the
own checks. The clone started at ``3312d19``, which brought four changes
before the run:

* The die and core are fixed figures in ``flow/settings.tcl`` (261.36 x
  130.68 um, core 256.5 x 128.25 um at 2.43, 1.35 um). The floorplan of
  run 11's netlist with these figures gave the same die, core, rows, pins,
  macros, taps and grid as run 11's, read back object by object.
* Synthesis names its last private cells after the nets they drive, and
  Yosys runs on one thread (below).
* The ECO's hold target is 12 ps, so that the block keeps 6 ps or more at
  sign-off for a top that times it flat.
* The locked limits carry ``die_area_um2`` at most 34,155.

Repeatable synthesis
--------------------

Run 09 found two netlists among four syntheses of one commit, differing in
72 lines of ``u_adapt.u_datapath``. The cause is in the last steps of
``flow/synth.tcl``. The four operand-select registers of the adaptation
datapath (``select0`` to ``select3``) are equal copies whose wires carry
``keep``, so ``opt_merge`` joins the flops and the kept wires become
aliases. ``insbuf`` then puts a buffer between each pair of aliases, 29 in
all, and Yosys numbers them in the order of the module's connection list.
That order differed between runs (run 09's logs show ``select3`` first in
one and ``select1`` first in the other), so the same buffers came out under
other names (``_04_`` to ``_32_``). A probe on a three-wire module read in
two connection orders shows the same thing: ``insbuf`` alone gives two
netlists, ``insbuf`` followed by ``autoname`` gives one.

``flow/synth.tcl`` now runs ``autoname`` after ``insbuf``, so that no cell
keeps a private name. The buffers are named after their nets (for example
``u_adapt.u_datapath.select3[3]_BUFx2_ASAP7_75t_R_Y``), whatever the order.
Yosys also runs with ``YOSYS_MAX_THREADS=1``, which the synthesis stamp
records, since some of its passes can run on several threads.

Three syntheses of ``3312d19`` (two by hand, one in the closure build) and
the stages after the first of them:

=====================  ==============================  ===========================
File                   Two runs compared               Result
=====================  ==============================  ===========================
``1_synth.v``          3 syntheses                     equal, md5 ``0795892b``
``1_synth_ports.v``    3 syntheses                     equal, md5 ``6fc43bd7``
``2_floorplan.odb``    hand run and closure build      equal, md5 ``a39eff4d``
``3_1_global_place``   hand run and closure build,     equal, md5 ``aa86fbb8``
``.odb``               8 threads each
=====================  ==============================  ===========================

The three syntheses happened to list the connections in the same order,
so they show that the netlist repeats, not that the new step absorbs a
change of order. The probe above shows that. The stages after global
placement were not run twice.

A finding from the same logs: the plan keeps one copy of each operand
select per multiplier group so that synthesis cannot merge them, and
``u_adapt.u_datapath`` marks only the wires with ``keep``. ``opt_merge``
therefore merges the copies with each other and with equal registers, and
of the 21 select flops of the RTL only ``select0[4]_reg`` and
``select3[0]_reg`` remain under a select name. The predistorter's strobe copies, whose processes carry
``keep``, all stay (``u_dpd.tap_marker[0]`` and ``[1]``, ``u_dpd.negate[0]``
to ``[3]``). Timing through
them passes, the fanout rule covers only CFR and predistorter registers, and
the RTL is frozen, so nothing was changed.

Stops and restarts
------------------

1. At the start of the routing stage, ``make`` was stopped after 1.5 min
   and started again at ``69f2f9d``, so that it would read the new
   ``Makefile`` with the hand-off stage. Nothing before routing changed, so
   the stages through the clock tree stand.
2. The first ECO stopped at 20% of the first detailed-routing pass with
   ``[ERROR DRT-1231] Pin u_pulse.g_tap\[7\].word\[7\]_reg/D does not have
   access point``. Its retry could not find the pin, because the error that
   ``detailed_route`` raises says only ``DRT-1231``. Fixed in ``6987a6b``
   (the pins are read from the router's log lines).
3. The second ECO stopped with DRT-1231 three times, each after the second
   pass and each on another flop's D pin
   (``u_pulse.g_tap[7].word[7]_reg``, ``u_cfr0.u_delay.entry_data[18][5]_reg``,
   ``u_cfr1.u_detector.square_q[7]_reg``). Clearing the named instance's
   nets only moved the stop. It was stopped during its last retry. From
   ``253cc14`` the ECO removes every signal and clock wire after the
   incremental global route and routes the block again on its guides.

4. The sign-off of the build was stopped once it had started, at
   ``253cc14``, so that the hand-off views could be committed and named
   under ``[[rebuilt]]`` first (``59f0b3f``). A start with
   ``SIGNOFF_FLAGS="--record --release"`` was refused at once (``SIGNOFF
   ERROR: CI and releases compare figures with the record; write it in a
   run of your own``). ``make signoff SIGNOFF_FLAGS=--record`` at
   ``59f0b3f`` then found every stage up to date but the hand-off, which it
   collected again for the new commit, and ran sign-off and the own checks.

The flow files of the final stages are those of ``253cc14``, and
``59f0b3f`` changes none of them, so the whole build is one of that commit's
flow. No change reached a stage before routing after the clone was made.

Flow figures
------------

Stage times (elapsed, peak memory), with helpers' jobs on the same machine:
synthesis 135 s; floorplan 19 s; global placement with scan stitching
1,413 s; placement 194 s and its reports 65 s; clock tree 1,579 s (4.1 GB);
routing 3,776 s (39.1 GB); fill 12 s; final 238 s; ECO 2,327 s (39.3 GB);
final outputs again 244 s; views 66, 76 and 66 s.

* Placement: 98,874 cells (taps and macros aside, 14,529.9 um2), 53.8% of
  the core; setup func SS +4.0 ps with placement parasitics and ideal
  clocks. No register was cloned from placed timing (``duplication: 0
  registers cloned``; ``runs/12_duplication.csv`` is the empty list).
* Clock tree: clk mean arrival 580.8 ps at SS (flops 554.9 to 603.1 ps),
  340.2 ps at FF; port registers within 12.9 ps (SS) and 10.9 ps (FF) of
  the mean; 126 pad buffers from balancing. Hold repair at this stage
  ended with ``[WARNING RSZ-0064] Unable to repair all hold checks within
  margin`` at -22.9 ps (``u_ahb.bridge_write_data[0]_reg/D``), where run 10
  had reached +10.0 ps; the routing stage's repair took it over.
* Routing: 16 inputs buffered again; the clock rule kept on 49 trunk nets
  and taken off 537 gated-branch nets. Global route without overflow:

  .. code-block:: text

     Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
     M2              512500        234887           45.83%             0 /  0 /  0
     M3              819361        321587           39.25%             0 /  0 /  0
     M4              821629        197499           24.04%             0 /  0 /  0
     M5              931311         92677            9.95%             0 /  0 /  0
     M6              720142         67016            9.31%             0 /  0 /  0
     M7              729750          8338            1.14%             0 /  0 /  0
     Total          4534693        922004           20.33%             0 /  0 /  0

  Setup repair on global-route parasitics: 270 endpoints, -36.7 ps before,
  -0.5 ps after (321 cells resized, 4 buffers); hold repair: 651
  endpoints, -25.1 ps before, +10.0 ps after with 399 hold buffers.
  Detailed routing on 12 threads: 26,617 markers after pass 0 (12.4 min),
  then 5,061, 4,294, 154, 10 and 0; 34.1 min in all, 38.2 GB peak.
* Final stage (its own extraction): setup func SS +19.0 ps; hold -7.9 ps
  at SS and -6.0 ps at FF, both modes.
* ECO: no input to buffer, no setup violation; hold repair found 2,186
  endpoints under 12 ps (worst -7.9 ps) and reached +12.0 ps on the final
  stage's parasitics (+0.7% area); 3,872 nets touched. After the change of
  ``253cc14`` every signal and clock wire (110,788 nets) was removed and
  the block routed again on its guides: 26,907 markers after pass 0, then
  4,995, and 148, 6, 2, 2 and 0; 28.3 min, 38.4 GB peak. No antenna
  violation.
* Final outputs after the ECO (flow's extraction): setup func SS +10.2 ps,
  FF +284.0 ps; hold +9.0 ps at SS and +2.6 ps at FF, both modes.

The ECO's repair aimed at 12 ps, but it repaired on the old wires'
parasitics and the block was then routed anew, which took the new
parasitics' hold at FF down to +2.6 ps (sign-off +3.8 ps). Run 11's ECO
routed only the touched nets and lost 3.4 ps. Keeping the 12 ps target
through a full route needs a second round of hold repair on the new
parasitics, followed by an incremental route; that was not run.

.. image:: images/12_routed.png
   :width: 700
   :alt: routed layout of run 12, metals 3 to 6, from its GDS

Metals 3 to 6 of run 12's GDS (``scripts/layout_picture.py``).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the clone at ``59f0b3f``:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 652 s
   PASS  rtl          7 of 7 items passed, 1475 s
   PASS  routing      6 of 6 items passed, 1525 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kolwezi_dpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

lock is not applicable in the clone, which has no lock folder beside it;
``signoff lock`` in the working checkout at the same commit printed
``LOCK PASS``. antenna is not applicable because the kit has no antenna
rules (the flow's ``check_antennas`` reports 0 nets). ``runs/signoff.csv``
was written by this run. The own checks (``scripts/own_checks.sh``) ended
``OWN CHECKS PASS``: floorplan (fixed die and core, starting utilization
53.90%), fanout, Vt, clock tree, four-state reset, the scan shift of all
16 chains and the views check.

Slack by mode and corner (sign-off's extraction, ps; setup is the worst of
register and output setup, hold of register and output hold):

=============  =========  =========
Mode, corner   Setup      Hold
=============  =========  =========
func SS        +10.2      +9.0
func TT        +193.1     +9.9
func FF        +274.5     +3.8
shift SS       +1,628.9   +9.0
shift TT       +1,741.2   +9.9
shift FF       +1,802.2   +3.8
=============  =========  =========

Worst paths, from ``report.json``:

=============  ===========================================================================
Mode, corner   Worst setup path; worst hold path
=============  ===========================================================================
func SS        ``u_cfr0.u_registers.peak_count[0]_reg`` to the enable of a u_cfr0
               allocator clock gate; ``u_cfr1.square_data[4]_reg`` to
               ``u_cfr1.slot_data[4]_reg/D``
func TT        ``tx_in_tvalid`` to ``u_input.x_data[0]_reg/D``;
               ``u_cfr1.u_registers.read_q[6]_reg`` to ``skip_count[5]_reg/SI``
func FF        ``tx_in_tvalid`` to ``u_input.x_data[0]_reg/D``;
               ``u_cfr1.u_subtractor.correction[7]_reg`` to ``correction_i[7]_reg/D``
shift SS       ``scan_en`` to ``scan_out[12]`` (+1,628.9); as func SS
shift TT       ``scan_en`` to ``scan_out[12]``; as func TT
shift FF       ``scan_en`` to ``scan_out[12]``; as func FF
=============  ===========================================================================

Other figures of the run:

* drc: the kit's deck, 258 rules, no violation (76 of 378 windows; 35,252
  markers in 16 rules that stock blocks break too, not judged). routing: 0
  violations, 0 opens, 0 shorts, nothing above M7; 538,654 um of wire,
  1,106,126 vias. lvs 7 of 7.
* power 45.7 mW at TT on the workload (internal 23.5, switching 9.2,
  leakage 0.9, clock 7.6 mW; SRAMs 18.0 mW); ir 0.59% on VDD (4.14 mV) and
  0.65% on VSS (4.56 mV), both worst at ``u_adapt.u_ram_wgt.u_macro``.
* placement: 114,367 placed cells, 15,986.2 um2, 58.6% of the core; die
  34,154.5 um2 (goal at most 34,155).
* clocks: clk mean arrival 552.4 ps at SS, 407.5 ps at TT and 326.3 ps at
  FF; port registers within 16.4 ps of the mean at SS (limit 50 ps);
  clock-pin slew 49.9 ps at TT (limit 60 ps); skew 92.3 ps.
* rtl 7 of 7 (17 of 43,055 compare points on random cycles), equiv 6 of
  6, gatesim 24 of 24 (latency 181 cycles on the final netlist, all four
  starts), electrical 13 of 13 (worst slew 312.5 ps against 320 ps).
* coverage 99.8% of lines and 99.7% of branches; mutants 30 of 30 and 18
  of 20 in control (survivors 91 and 106).
* SLVT 6.3% of the standard cells (own check).

Release run
-----------

``signoff run signoff/kolwezi_dpd.toml --release -j 12 --out
build/signoff/release`` on the same build, in a clone of ``e39481a`` that
has the lock folder beside it (1,634 s, 11.6 GB):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kolwezi_dpd: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal the closure run's (setup +10.2 ps, hold +3.8 ps, 45.7 mW).

What was not done
-----------------

* The stages after global placement were not run twice, so their
  repeatability at the pinned thread counts rests on runs 05 and 06, which
  routed to the same marker counts.
* The ECO's 12 ps hold target did not survive its full route (above): the
  block keeps +3.8 ps at FF, below the 4 to 6 ps that a top timing it flat
  can lose.
* The clock-tree stage's hold repair stopped short (RSZ-0064) and left the
  work to the routing stage; the cause was not looked into.
