Run 11: the ECO again, from the final stage's copy, with 8 ps of hold margin
============================================================================

Run 10's one miss was hold -0.3 ps at FF on one SRAM address input, after
an ECO that had repaired hold to +4.0 ps while timing its new buffers
without wire parasitics. Commit ``4ab7ed3`` keeps the final stage's
database and SPEF as ``6_pre_eco.*``, starts the ECO from them and raises
its hold margin to 8 ps. The change was pulled into run 10's clone and
``make views`` run there: the final stage (its inputs now include
``flow/backend.mk``), the ECO, the final outputs and the views ran again;
the stages through routing are run 10's. Then, with the hold pending row
removed (``501b930``), ``make signoff SIGNOFF_FLAGS=--record``.

Flow figures
------------

* Final stage before the ECO: the same as run 10 (setup func SS +9.0 ps;
  hold -9.5 ps at SS, -5.8 ps at FF), 211 s.
* ECO (1,408 s, 39.8 GB peak): no input to buffer, no setup violation;
  hold repair found 428 endpoints under 8 ps (worst -9.5 ps,
  ``u_dpd.out_data[6]_reg/D``) and inserted 63 hold buffers (+8.0 ps on the
  final stage's parasitics); 730 nets rerouted. Detailed routing on 12
  threads: 438 markers after pass 0 (6.1 min), then 90, 88, 3, 3 and 0;
  15.1 min in all.
* Final outputs after the ECO (flow's extraction): setup func SS +9.0 ps,
  FF +280.2 ps; hold +8.1 ps at SS and +5.2 ps at FF, both modes; no
  violation.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the clone at ``501b930``, every
stage up to date: ``SIGNOFF PASS kolwezi_dpd: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record``. lock is not
applicable in the clone (no lock folder beside it); ``signoff lock`` in the
working checkout at the same commit printed ``LOCK PASS``.
``runs/signoff.csv`` was written by this run.

Slack by mode and corner (sign-off's extraction, ps; setup is the worst of
register and output setup, hold of register and output hold):

=============  =========  =========
Mode, corner   Setup      Hold
=============  =========  =========
func SS        +9.0       +8.1
func TT        +191.5     +8.3
func FF        +270.0     +4.6
shift SS       +1,583.3   +8.1
shift TT       +1,708.8   +8.3
shift FF       +1,777.7   +4.6
=============  =========  =========

Worst paths: setup at func SS ``u_adapt.u_datapath.u_multiplier.b0[16]_reg``
to ``u_multiplier0.sum_q[18]_reg/D`` (+9.0 ps); hold at FF
``u_cfr0.u_scaler.held_q[0]_reg`` to ``u_cfr0.u_scaler.u_scale_q.partials[67]_reg/D``
(+4.6 ps), at SS and TT scan inputs (``u_adapt.u_datapath.u_multiplier.rows_sum_i[44]_reg/SI``,
``u_capture.x_write_data[30]_reg/SI``). The SRAM address input that missed
in run 10 is no longer the worst.

Other figures: rtl 7 of 7, equiv 6 of 6, gatesim 24 of 24; routing 0
violations, opens and shorts, 553,896 um of wire, 1,112,774 vias; drc no
violation of the deck's 258 rules; lvs 7 of 7; power 45.8 mW at TT on the
workload; ir 0.59% on VDD (4.1 mV) and 0.65% on VSS (4.6 mV); 113,285
placed cells, 16,103.1 um2, 58.9%; clock-pin slew 36.1 ps at TT; coverage
99.8% of lines and 99.7% of branches; mutants 30 of 30 and 18 of 20 in
control. ``OWN CHECKS PASS``: floorplan, fanout (no CFR or DPD flop over 24
sinks), Vt (SLVT 6.4%), clock tree (port skew within 30 ps at every corner,
clock-pin slew within 60 ps at TT), four-state reset and the scan shift of
all 16 chains. Sign-off and own checks together took 2,103 s (11.4 GB).

What this run is and is not
---------------------------

It is not a build from a clean checkout: the stages through routing are
run 10's, whose inputs are unchanged between ``c637a49`` and ``501b930``
(only the final stage's recipe and the ECO changed). A clean build of
``501b930`` would not repeat them to the byte, since synthesis picks one
of two sets of net names (record of run 09).
