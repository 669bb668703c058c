Run 13: hold at the fast corner by threshold flavour, after the ECO
===================================================================

Run 12 signed off with +3.8 ps of hold at FF between the block's own
registers. A top that times the block flat can see hold inside it 4 to 6
ps worse than the block alone, so that margin was too small to hand on.
The ECO had repaired hold to +12.0 ps on the old wires' parasitics and then
routed the whole block again, and the new wires took it back down.

Cause and fix
-------------

The flow's extraction of run 12's final database showed few endpoints
near the floor at FF (func and shift alike): 1 under 4 ps, 4 under 6 ps, 7
under 8 ps and 28 under 10 ps. The worst was
``u_cfr1.u_subtractor.correction[7]_reg`` to ``correction_i[7]_reg/D``
through one RVT inverter, and most of the rest were scan-in pins fed
straight from the previous flop of their chain.

Another hold buffer would mean another detailed route over the whole
block, with the same risk of losing the margin again. The three threshold
flavours of an ASAP7 cell share one footprint, and their LEF macros differ
only in the implant layers (``LVTN`` and ``LVTP`` against ``RVTN`` and
``RVTP`` on INVx1, for example). A cell can therefore take a slower
flavour on the routed database with no cell moved and no wire changed, and
the extracted parasitics still hold.

``flow/eco_vt.tcl`` (``make eco-vt``) reads the ECO's database and SPEF,
and for every endpoint under 10 ps at FF walks its path back from the
endpoint to the launching register. It gives the first cell that has a
slower flavour (SLVT to LVT, LVT to RVT), whose setup slack stays at 60 ps
or more and, for a register, whose own inputs keep 12 ps of hold, that
flavour. Every swap is chosen on one timing and then all are made, because
in a trial that timed again after each swap the timer read setup 5.5 ns
negative, where a fresh session on the swapped database read it unchanged,
and a later path search crashed. The final stage then writes the final
outputs again. ``flow/eco_vt.mk`` runs the stage between the ECO and the
views.

Result
------

The clone of ``d936aa4`` took run 12's build folder and ran ``make
handoff``, which found every stage up to date through the ECO and ran only
the new stage, the final outputs, the views and the hand-off:

.. code-block:: text

   6_eco_vt: 28 endpoints under 10.0 ps at the fast corner, 26 cells swapped to a slower flavour, 2 endpoints without a candidate

All 26 are registers taken from LVT to RVT (``SDFHx1_ASAP7_75t_L`` to
``_R``). The two endpoints left are scan-in pins at 8.8 and 10.0 ps whose
launching flops had no margin to give. Flow's extraction before and after:

=================  ==========  ==========
Figure (ps)        Run 12      Run 13
=================  ==========  ==========
setup func SS      +10.2       +10.2
setup func FF      +284.0      +284.0
hold SS            +9.0        +9.0
hold FF            +2.6        +8.8
=================  ==========  ==========

Stops
-----

``make handoff-commit`` after the first build ran the whole ECO again,
since its rule depends on ``6_final.gds``, which the final stage after the
swaps had written again. It was stopped in its detailed route, before it
had written anything, and ``29f0e2f`` sets the file's time back to the
ECO's in the new stage's recipe. The views of the first build were
committed in the same commit, and ``make signoff SIGNOFF_FLAGS=--record``
at ``29f0e2f`` then ran the new stage once more (it reads the changed
``flow/eco_vt.mk``), found the views equal to the committed ones, and ran
sign-off and the own checks.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the clone at ``29f0e2f``:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 476 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kolwezi_dpd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

lock is not applicable in the clone, which has no lock folder beside it,
and antenna because the kit has no antenna rules. ``runs/signoff.csv`` was
written by this run. The own checks ended ``OWN CHECKS PASS``: floorplan, fanout, Vt, clock
tree, four-state reset, the scan shift of all 16 chains and the views
check.

Slack by mode and corner (sign-off's extraction, ps):

=============  ==========  ==========  ==========
Mode, corner   Setup       Hold        Hold, run 12
=============  ==========  ==========  ==========
func SS        +10.2       +9.0        +9.0
func TT        +192.5      +12.7       +9.9
func FF        +274.3      +7.8        +3.8
shift SS       +1,628.9    +9.0        +9.0
shift TT       +1,741.2    +12.7       +9.9
shift FF       +1,802.2    +7.8        +3.8
=============  ==========  ==========  ==========

The worst hold path at FF is now ``u_input.fb_data[17]_reg`` to
``u_cfr0.first_delay[7]_reg/SI``, a scan-in pin at +7.8 ps, and at TT
``u_cfr0.gen_generator[1].u_generator.operand_b[0]_reg`` to
``u_cfr0.gen_generator[0].u_generator.tap[5]_reg/SI``, one of the two
endpoints that the stage could not serve. Sign-off reads hold at FF 1.0 ps
below the flow's +8.8 ps here, where it read 1.2 ps above it in run 12,
since it extracts each corner on its own. The setup paths are run 12's.

Every other figure equals run 12's, or nearly: DRC 0 violations of the
deck's 258 rules, routing 0 violations, opens and shorts and nothing above
M7, LVS 7 of 7, power 45.7 mW at TT on the workload (leakage 0.93 mW), IR
drop 0.59% on VDD and 0.65% on VSS, 114,367 placed cells, SLVT 6.3% of the
cells, clock-pin slew 49.9 ps at TT, port registers within 16.4 ps of the
clk mean at SS. rtl passed 7 of 7, equiv 6 of 6, gatesim 24 of 24 (latency
181 cycles), electrical 13 of 13, coverage 99.8% of lines and 99.7% of
branches, and mutants 30 of 30 and 18 of 20 in control, with 91 and 106
again noted as survivors (they are proved equivalent by ``make formal``).

Release run
-----------

``signoff run signoff/kolwezi_dpd.toml --release -j 12 --out
build/signoff/release`` on the same build, in a clone of ``17ebeb3`` that
has the lock folder beside it (1,311 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kolwezi_dpd: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal the recorded run's (setup +10.2 ps, hold +7.8 ps, 45.7
mW).

What was not done
-----------------

* Two scan-in endpoints stay under the 10 ps target (8.8 and 10.0 ps in
  the flow's extraction), and the worst hold at sign-off is +7.8 ps, so
  the margin for a top that times the block flat is about 2 ps over the
  6 ps aimed at. No further flavour step was open on their paths.
* The stage was not checked against a flat timing of a top, which does not
  exist yet.
