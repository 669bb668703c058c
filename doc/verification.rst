Verification
============

What the testbench, the reference model and the project's own checks cover,
and what they leave out. Figures name the sign-off run that measured them.

Reference model and vectors
---------------------------

``model/kolwezi.py`` is the bit-exact model of the specification. Its own
tests (``python3 -m pytest model/tests``, 122 tests) hold it to the number
formats, rounding and saturation points of the specification.
``model/gen_vectors.py`` writes every run's stimulus, register actions and
expected output into ``tests/cases/``; each file there says that it is
generated.

Top-level testbench
-------------------

``tb/kolwezi_dpd_tb.sv`` checks every output sample and every register read
against the model's files, with a watchdog in each run. Its twelve runs
(``+test=NAME``) are listed in ``design.json``: ``workload`` (the sustained
stream that prints the four figures the goals read), ``reset_core``,
``reset_ahb``, ``reset_both``, ``registers``, ``windows``, ``phase``,
``peaks``, ``bypass``, ``converge``, ``conflicts`` and ``update``. The
design-review table names the run that covers each finding. ``windows``
captures once at the reset CAPTURE_DELAY of 0 before its capture at 5, since
at 0 the first feedback sample is taken in the cycle of the first
``x_first``, two cycles into its feedback slot.

Sign-off's function groups on the RTL of commit ``c516a0e`` (``signoff run
--only lock,design,bench,mutants`` and ``--only coverage,size``):

===========  ======  ====================================================
Check        Result  Figure
===========  ======  ====================================================
bench        PASS    16 of 16 items; latency 181, throughput 250 Msps,
                     update 16,640 cycles, memory taps 2
coverage     PASS    99.8% of lines, 99.7% of branches
mutants      PASS    all modules 30 of 30 caught; control logic 18 of 20
                     (90%, bar 70%)
===========  ======  ====================================================

On the routed layout of run 06 (commit ``e237d81``), the whole sign-off run
gave, for the gate-level and logic groups:

===========  ======  ====================================================
Check        Result  Figure
===========  ======  ====================================================
gatesim      PASS    24 of 24 items: the bench on the synthesized and the
                     final netlist, from three random starts and from all
                     ones
equiv        PASS    6 of 6, final against synthesized netlist, scan_en
                     and test_mode at 0
rtl          FAIL    640 of 14,338 registers paired wrongly in the CFR
                     delay lines (synthesis packed two entries a row);
                     passes 7 of 7 with the synthesis change of run 07
structure    PASS    7 of 7; one listed latch (scan lockup), 9 listed
                     unread inputs
crossings    PASS    12 of 12
===========  ======  ====================================================

On the routed layout of run 08 (the word-register netlist), gatesim passed
24 of 24, equiv 6 of 6, structure 7 of 7 and crossings 12 of 12; rtl
passed 4 of 6: 900 of 14,167 registers and 38 of 354 SRAM inputs compare
unequal, with 176 RTL and 9 netlist registers unpaired, where a probe of
the same synthesis at its clock tree had passed. Run 09 traced that miss
to 12 commutative pin swaps (two XOR2, eight OR3, one NAND2 and the B pair
of one AO221) made by the route stage's setup repair: the clock-tree
database with only those swaps applied fails the check the same way, and
the global-route database with them undone passes 7 of 7. The swapped
netlist is logically the same (equiv and gatesim pass on it), so the rtl
check does not accept some pin swaps; route and ECO repair now skip them.
On run 10, the whole ``make signoff`` from a clean checkout with that
change, rtl passed 7 of 7 (11 of 43,058 compare points on 20,000 random
cycles, no difference in 64 random runs), with gatesim 24 of 24, equiv 6 of
6, structure 7 of 7 and crossings 12 of 12; coverage was 99.8% of lines and
99.7% of branches, mutants 30 of 30 and 18 of 20 in control.

On run 12, the closure build of the frozen design from a clean clone, rtl
passed 7 of 7 (17 of 43,055 compare points on 20,000 random cycles), with
gatesim 24 of 24 (the workload's ``FIGURE latency_cycles 181`` on the
synthesized and the final netlist from all four starts, as on the RTL),
equiv 6 of 6, structure 7 of 7, crossings 12 of 12, bench 16 of 16,
coverage 99.8% of lines and 99.7% of branches, and mutants 30 of 30 and 18
of 20 in control. CI now runs coverage with the bench and mutants.

Run 13, which changed the threshold flavour of 26 registers after the ECO,
gave the same: rtl 7 of 7 (17 of 43,055 compare points on random cycles),
gatesim 24 of 24 (latency 181 on both netlists from all four starts),
equiv 6 of 6, structure 7 of 7, crossings 12 of 12, bench 16 of 16,
coverage 99.8% and 99.7%, and mutants 30 of 30 and 18 of 20.

Run 14, release 1.2 with the functional ECO, gave rtl 7 of 7 (16 of
43,121 compare points on 20,000 random cycles), equiv 6 of 6 between the
patched layout and the new RTL's netlist, frozen 7 of 7 against release
1.1's final database, gatesim 24 of 24 with the clip-count cases on both
netlists, structure 7 of 7, crossings 12 of 12, bench 16 of 16, coverage
99.8% and 99.7%, and mutants 30 of 30 and 18 of 20. The own checks gained
one: ``scripts/check_base_rtl.sh`` holds the base's RTL (``rtl/`` with
``base/rtl`` in place) to release 1.1's files, and on a copy with one
changed line (``make test-check-base``) it failed with ``MISS ... differs
from rtl/dpd.sv of release 17ebeb3``, as it should.

gatesim first could not run at all: both netlists had one escaped port a
bit, and the bench connects the RTL's buses. Synthesis now also writes the
netlist with bus ports (``1_synth_ports.v``), and ``flow/names.tcl`` gives
the final database's port bits plain bus-bit names.

The scan shift check (``scripts/sim_scan_shift.sh``) reads either port form.
Its bad-input case (``tests/cases/check_scan_shift_bad.sh``) failed to build
its broken database on the clock-tree netlist, because its chain walk
followed functional gates; it now searches breadth-first through the
scan-in gate, lockup latches and repair or hold buffers only, and catches
the short chain (15 of 16 chains shift) on that netlist. The floorplan
check's reading of routed layers from a DEF has its own bad-input case,
``tests/cases/check_floorplan_raised_wire.sh`` (``make
test-check-floorplan-routed``), which adds one signal wire on M8 to a copy
of the routed database: on the final database of run 06 the check failed
with ``MISS  1 wires or vias lie above M7``, as it should. The moved-pin
case still fails as it should.

The hand-off SDCs have a check of their own (``make check-handoff-sdc``,
``scripts/check_handoff_sdc.tcl``), which the own checks run on all six. It
reads each file in a fresh ``sta`` with the Liberty of its corner and the
hand-off netlist, and fails on an error or warning of reading, a name not
found, a file opened beside the SDC, an ideal clock, any finding of
``check_setup`` and an input without a delay that starts an unconstrained
path to an endpoint. All six files written from the final layout of run 13
passed. ``make test-check-handoff-sdc`` runs it on two bad inputs, and both
failed as they should: ``constraints/func.sdc``, which sources sign-off's
``sdc.tcl``, with ``MISS  reading stopped: ... source /opt/signoff/sdc.tcl would
read another file``, and a hand-off file without the input delays of
``tx_in_tdata``, with ``MISS  32 inputs without a delay start unconstrained
paths``.

The views check now also fails on an obstruction on a layer that is no routing layer
and on one over a signal pin. Its new case (``make test-check-views``) adds
release 1.1's obstructions on LVTN and M5 to the built abstract and gave
those two misses, and on the committed abstract of release 1.1 the check
gives the same two, with all six implant layers. The trial top (``make
trial-top``) fails on that abstract and passes on the one that ``make
handoff`` writes (integration notes, Pins). Its count of connected nets
failed as it should on the routed trial with the wire of ``clk`` removed
(``make test-trial-top``): ``MISS  1 nets not connected (clk)``.

Second draw of mutants
----------------------

Sign-off's mutants check draws its 50 mutants the same way in every run,
and ``--seed`` gives another draw. For a review we also ran the draw of
seed 7, ``signoff run signoff/kolwezi_dpd.toml --only mutants --seed 7``, on
the RTL and testbench of release 1.1 (commit ``17ebeb3``). It passed its
bars with 27 of 30 over all modules and 17 of 20 in control logic, and six
mutants survived:

======  ================================  ==============================================
Mutant  Place                             Change
======  ================================  ==============================================
1       ``rtl/cfr_peak_detector.sv`` 52   ``u_cfr1.u_detector.square_i[7]`` stuck at 1
                                          in the sum that gives ``power``
10      ``rtl/cfr_peak_scaler.sv`` 53     bit 9 of u_cfr0's ``power`` stuck at 0 where
                                          the scaler picks its shift (``shift_next``)
17      ``rtl/cfr_registers.sv`` 51       ``bus_address[3]`` stuck at 0 in u_cfr0's
                                          decode of a write to PEAK_COUNT
103     ``rtl/input_stage.sv`` 86         ``u_input.slot_start`` stuck at 1 as the
                                          condition that loads ``u_input.fb_data``
104     ``rtl/cfr_subtractor.sv`` 25      ``u_cfr0.u_subtractor.output_strobe_low``
                                          stuck at 1
109     ``rtl/cfr_peak_detector.sv`` 63   ``u_cfr1.u_detector.strobe_low`` stuck at 1
======  ================================  ==============================================

Mutants 103, 104 and 109 are answered in the section on mutants that no
test can catch.

Mutants 1, 10 and 17 were gaps in the testbench, and the ``peaks`` run now
kills each of them:

======  ==========================================  ==========================================
Mutant  What shows it                               Test in the ``peaks`` run
======  ==========================================  ==========================================
1       A sample of stage 1 whose power equals      Stage 1 gets the near-threshold groups
        THRESHOLD_SQ and whose I*I has bit 7        that stage 0 already had, at and one LSB
        clear. The mutant finds a peak there.       above its THRESHOLD_SQ and with neighbours
                                                    one LSB apart. The sample at the threshold
                                                    comes once with Q = 0 and once with I = 0.
10      A peak of stage 0 with p from 512 to 767,   Stage 0 is lowered to 16 LSB, then lone
        which the mutant normalizes by a larger     peaks between zeros take every shift k
        shift than 11.                              from 11 down to 5, each once with the
                                                    leading pair of p at 01 and once at 10.
17      A write to 0x128, which the mutant takes    After the stream, ones are written to every
        as a write to PEAK_COUNT of u_cfr0.         unlisted word of u_ctrl, u_cfr0, u_cfr1,
                                                    u_pulse and u_dpd (116 words), each is read
                                                    back as 0, and then every register of these
                                                    units is read against the model.
======  ==========================================  ==========================================

With mutant 1 five output samples differ and PEAK_COUNT of stage 1 reads
0x6E instead of 0x6D. With mutant 10 the peak of p = 640 goes uncancelled,
because its threshold shifted by 12 overflows, and nine output samples
differ. With mutant 17 PEAK_COUNT of u_cfr0 reads 0 instead of 0x6E after
the writes. The word at 0x030 is left out of the writes, because the RTL
holds CLIP_COUNT there.

``tests/cases/peaks_mutants_bad.sh`` applies each of the three mutants to
its own instance in a copy of the RTL and expects the ``peaks`` run to fail
with the error given above. On commit ``5c46f88`` it caught all three, and
with the testbench of ``d9c8a1f`` it fails, each mutant passing the run. The
``peaks`` run now simulates 28 us instead of 10 (0.14 s instead of 0.07 s).
The twelve runs together simulate 552 us instead of 534 and took 2.1 s in
the default draw below, far inside sign-off's 40 s.

On the RTL of release 1.1 with the testbench of ``5c46f88``, the seed-7
draw passed with 30 of 30 over all modules and 17 of 20 in control logic,
its survivors being 103, 104 and 109 alone. The default draw (``--only
lock,design,bench,coverage,mutants``) gave design 14 of 14, bench 16 of 16,
coverage 99.8% of lines and 99.7% of branches, and mutants 30 of 30 and 18
of 20 (91 and 106), as before. lock was not applicable in that copy, which
has no lock folder beside it.

On the RTL and testbench of release 1.2 (``0333558``), with the clip count,
its tests and the windows run's capture at delay 0, the default draw passed
with design 14 of 14, bench 16 of 16, coverage 99.8% of lines and 99.7% of
branches, and mutants 30 of 30 and 18 of 20 (91 and 106 left), and the
seed-7 draw with 30 of 30 and 18 of 20 (104 and 109 left).

Release 2.0's RTL gates each SRAM's clock with its chip enable and loads a
pulse generator's pipeline only while it is active and for 15 cycles after.
On it (commit ``21ddd12``) both draws ran again with the mutants check alone,
``signoff run signoff/kolwezi_dpd.toml --only mutants -j 3`` and the same
with ``--seed 7``, and both passed their bars:

=======  ===========  =============  ===============  ======
Draw     All modules  Control logic  Survivors        Time
=======  ===========  =============  ===============  ======
default  30 of 30     18 of 20       91, 106          580 s
seed 7   30 of 30     17 of 20       96, 105, 110     546 s
=======  ===========  =============  ===============  ======

The default draw's control mutants keep their numbers and changes, 91 and
106 among them. Over all modules it now takes the enable of u_ram_wgt's
clock gate stuck at 1 (mutant 5), which sign-off sets aside by rule because
it changes only the RAM's idle pins, and draws mutant 32 in its place.
Release 1.2's mutant 17 (``weight_read`` stuck at 0 in u_ram_wgt's chip
enable) left the draw, and its mutants 5 to 16 are now 6 to 17.

The seed-7 draw takes one mutant of the new logic, 96: bit 3 of the drain
count's load inverted in generator 3 of u_cfr0, so that the count starts at
7 instead of 15. It comes before the old survivors, so 103, 104 and 109 of
release 1.2 are now 104, 105 and 110 with the same changes, and release
1.2's mutant 110 (``u_capture.invalid`` stuck at 1) left the draw. The draw
over all modules keeps its numbers and changes, 1, 10 and 17 among them.
Sign-off's own proof did not decide mutant 96 within its minute, and ``make
formal`` proves it equivalent (section Mutants that no test can catch).
Apart from 96 and the default draw's set-aside mutant 5, neither draw took
a mutant of the new enables (``pipe_enable``, the drain count, the multipliers' enable and
the SRAM clock gates).

On the second attempt's RTL (commit ``864249c``), which also loads the CFR
detector and scaler registers only after one of their inputs may have
changed, CI's mutants check passed with survivors 91, 99 and 107 in the
control draw. 107 is 106 renumbered. 99 holds ``u_cfr0.u_scaler.table_load``
at 1, which loads that stage on every cycle as release 1.2 did; it changes
no output, but no proof of it has been run, and the seed-7 draw and ``make
formal`` were not run on this RTL.

On the RTL with the 22-entry CFR delay line (commit ``3017066``), CI's
check (``make bench``: lock, design, bench, coverage and mutants, ``-j 7``)
passed 5 of 5 with survivors 91, 99, 107 and 111 in the control draw, the
mutants check in 464 s. 111 holds ``u_cfr0.u_delay.write_strobe_entry`` at 1
in the write of ``entry_valid``, so the entry under the write pointer, the
oldest in the ring, takes the input slot's valid flag in every cycle. That
entry has been read unless 21 slots start within the 74 cycles after its
own, which takes four slots cut to one cycle (specification, CFR chapter,
Slot timing), and the locked testbench never cuts so many. The CFR unit
testbench's ``close_cuts`` case, whose last group cuts four slots to one
cycle six slots apart, catches it: with the mutant written into the RTL by
hand, slot 1014 came out valid where the model expects it empty, and the
other seven cases passed. Mutant 111 is therefore not equivalent, and no
test that sign-off's draw runs can catch it.

Output clip count
-----------------

``registers`` reads CLIP_COUNT at reset and every bit of IRQ_ENABLE[14:8]
back, ``reset_core`` reads CLIP_COUNT after the core reset, and every case
that reads its counters at the end compares CLIP_COUNT with the model (12
clipped samples in ``peaks`` and in ``bypass``, none in the others). The
``bypass`` run then goes on with three clip cases, with both CFR stages
bypassed and a(1, 0) = 1.5 + 0.2j.

=============  ===========================================================
Case           Checks
=============  ===========================================================
clip           Clipping traffic with empty slots whose taps clip, and
               outputs at and just beyond both ends of Q1.15 in I and Q.
               CLIP_COUNT and STATUS are read in quiet gaps, the count is
               cleared in mid-traffic, irq follows IRQ_ENABLE[14] and the
               status clear, and a burst in dpd_bypass counts nothing. A
               core reset then clears the count, the bit and its enable.
clip_exact     Four bypass writes, one on each phase of the slot, find the
               cycle in which u_ctrl performs a write. CLIP_COUNT and
               STATUS[14] writes then land one cycle before, in and one
               cycle after the cycle a lone clipped sample is counted.
clip_saturate  A looped stream of 68,608 slots, 66,464 of them clipped. The
               count reads 65,472 in the last quiet stretch before it
               saturates, then 0xFFFF.
=============  ===========================================================

The model writes every step with the value it expects, and checks that
each read gives that value wherever its access lands in its window.
``tests/cases/bench_clip_bad.sh`` builds the bench on RTL that breaks
either same-cycle rule and needs the matching clip_exact step to fail, and
``tests/cases/unit_dpd_clip_bad.sh`` does the same for the flag compare of
the u_dpd unit bench.

Unit benches and bad inputs
---------------------------

``make test-units`` runs every unit bench under ``tests/unit`` (adapt, ahb,
cfr and dpd) and fails if one fails or has no runner. It takes under a
minute, so CI runs it beside the model tests. The AHB bench had expected
STEP_SHIFT to read 0 after reset, where the register table of the interface
chapter and the RTL give 26; the expectation was corrected. On release
2.0's RTL all four passed (52 s).

``make test-check-bad-inputs`` runs the three bad-input scripts of the
bench tests (``test-check-peaks-mutants``, ``test-check-bench-clip`` and
``test-check-unit-dpd-clip``), and each target passes only when its script
reports every mutant caught. On release 1.2's RTL they passed twice, in
1,173 and 1,241 s, most of it in five full builds of the testbench, and on
the first attempt's RTL of release 2.0 (commit ``effeba2``) they passed again in 1,301 s. That
is the whole of CI's 20-minute aim, so they run by hand and not in CI. Each
target was seen to fail on a script that exits 0 without catching its
mutants, and on a missing simulator.

On commit ``00258ae``, with the clip cases, ``signoff run --only
lock,design,bench,coverage,mutants`` passed all five checks: bench 16 of
16, coverage 99.8% of lines (2,153 of 2,157) and 99.7% of branches (1,154
of 1,157), with no point of the new logic left out, and mutants 30 of 30
and 18 of 20 in control logic. Its draw is run 13's, since the draw follows
each expression's own text, and it holds no mutant in the new logic. The
twelve runs took 4.7 s together there, 1.23 s of it in ``bypass`` (296 us
simulated), and 3.9 s in the same check on ``0188c7c``, against 2.0 s in
run 13's sign-off. The machine was shared, and ``update`` alone took 0.74 s
in one and 1.68 s in the other. Two other draws of the mutants check alone
(``--seed 1`` and ``--seed 2``, on ``0188c7c``) hold four mutants of the
new logic: the load of the imaginary flag inverted, that flag stuck at 0 in
its register and in the OR, and ``y_first && y_valid`` stuck at 1 in
``output_clipped``. ``peaks`` catches all four through its CLIP_COUNT read.
Both draws pass their bars (29 of 30 and 19 of 20, then 30 of 30 and 19 of
20), and their survivors lie in the adaptation engine and the CFR stages.

Twenty mutants of the new logic, each built into the bench alone, cover
what the default draw leaves out: the two same-cycle rules, the saturation
(lost, or one step early), a write that does not clear, the count without
``y_valid`` or ``y_first``, both clip thresholds one step in, each half's
flag dropped or taken one register off, bit 14 left out of irq, bit 0 of
the read path, a lost reset of the count, of STATUS[14] and of its enable,
and STATUS[14] never set. The bypass run catches all of them but one, which
forces ``load_high`` and is equivalent at the ports, as sign-off proves for
the same change.

Mutants that no test can catch
------------------------------

Two control-logic mutants of sign-off's default draw are never caught by
the testbench:

* 91, ``rtl/cfr_subtractor.sv`` line 25: ``u_cfr1.u_subtractor.output_strobe_low``
  stuck at 1.
* 106, ``rtl/input_stage.sv`` line 86: ``u_input.slot_start`` stuck at 1 as
  the condition that loads ``u_input.x_data``.

Both are equivalent to the design at the ports: from a start of zeros, as
sign-off's own mutant proofs take it, no input sequence tells either one
apart from the original. A miter of the whole block is far beyond the
solvers, so each proof is split into three SBY tasks on a few units, and
the steps between the tasks are read from the RTL. ``make formal`` runs the
six tasks, the four of mutant 110 and the one of mutant 96 (below), then
each of them again on a bad input, where it must fail.
``tests/formal/run.sh`` writes the mutated modules with ``sed``, reads each
task's verdict from SBY's status file, and counts a task that errors, times
out (one hour) or gives no verdict as a failure.

With mutant 91 the low half of u_cfr1's output register loads in every
cycle instead of once a slot.

=======  =====================================  ======================
Task     Claim                                  Engine
=======  =====================================  ======================
stage    u_cfr1 beside the mutated subtractor,  k-induction on z3
         with the pulse parts cut to free       (depth 4), abc pdr
         inputs: ``out_valid`` and the upper
         half agree in every cycle, the lower
         half in every cycle but one in which
         marker 78 is set and ``out_first`` is
         not (the last cycle of a slot that
         is longer than one cycle)
stream   From the ports through the input       abc pdr
         stage and both CFR stages, marker 78
         of u_cfr1 never closes two
         consecutive slots of one to three
         cycles
basis    Under the markers that stream allows,  abc pdr
         ``dpd_basis`` gives the same b1, b3
         and b5 in every cycle whatever its
         input's lower half holds in the
         cycles that stage leaves open
=======  =====================================  ======================

The steps read from the RTL are these. u_cfr1's output reaches only u_dpd
and u_capture. In u_dpd the sample feeds only ``u_basis``, and u_capture
takes it only when ``x_first`` is set (``x_take``), which is never a cycle
that stage leaves open.

With mutant 106 the input stage's ``x_data`` holds a sample for the first
cycle of its slot and is 0 for the rest of it.

=======  =====================================  ======================
Task     Claim                                  Engine
=======  =====================================  ======================
input    Every output of the mutated input      abc pdr
         stage agrees with the original's but
         ``x_data``, which is the original's
         while ``x_first`` is set and 0 after
front    u_cfr0 beside a copy of its input      abc pdr
         registers, peak detector and peak
         scaler fed the mutant's sample: the
         copy's sample agrees when the slot
         registers load it, its peak in every
         cycle, and its peak error in cycle 10
         of a slot
loads    From the ports through the input       abc pdr
         stage and u_cfr0, a pulse generator
         loads the peak error only in cycle 10
         of a slot
=======  =====================================  ======================

The steps read from the RTL are these. The input stage's sample reaches
only u_cfr0, where it loads only ``square_data`` and ``split_data``. The
slot registers load only at ``first_delay[1]``, so the copy may take the
stage's own ``slot_data``. A pulse generator reads ``error_i`` and
``error_q`` only under its three load strobes (``start_error_low``,
``start_error_high``, ``start_operand``). Since the peak agrees in every
cycle, the allocator grants alike and the generators load in the same
cycles, which loads puts in cycle 10, where front makes the errors agree.

The bad inputs, each of which must fail:

==========  ======================================================
Task        Bad input
==========  ======================================================
stage       ``output_strobe_high`` stuck at 1 in place of mutant 91
stream      the check also counts slots of four cycles
basis       the lower half differs in the first cycle of a slot
input       ``x_valid`` loaded in every cycle in place of mutant 106
front       the copy sees the sample in the second cycle of a slot
loads       the loads claimed in cycle 9 (z3 finds the
            counterexample, pdr not in good time)
==========  ======================================================

Both mutants are therefore listed as equivalent. Sign-off's mutants check
still counts them as survivors, since its own proof gives up after about a
minute, and its bars pass with them (30 of 30, 18 of 20 in control logic).
The steps between the tasks rest on reading the RTL, and every task starts
from zeros, so a mutant that shows only from some other power-up state is
not covered.

Seed-7 draw
^^^^^^^^^^^

A second draw, ``signoff run signoff/kolwezi_dpd.toml --only mutants --seed
7`` on release 1.1's RTL (commit ``7f29967``), left three control-logic
mutants that no run caught:

* 103, ``rtl/input_stage.sv`` line 86: ``u_input.slot_start`` stuck at 1 as
  the condition that loads ``u_input.fb_data``.
* 104, ``rtl/cfr_subtractor.sv`` line 25:
  ``u_cfr0.u_subtractor.output_strobe_low`` stuck at 1.
* 109, ``rtl/cfr_peak_detector.sv`` line 63:
  ``u_cfr1.u_detector.strobe_low`` stuck at 1.

Release 2.0's seed-7 draw numbers these three 104, 105 and 110 (section
Second draw of mutants), and the rest of this section and ``tests/formal``
use those numbers.

Its draw over all modules also left three (1, 10 and 17, in the power sum
of u_cfr1's peak detector, the normalization shift of u_cfr0's peak scaler
and the PEAK_COUNT address decode of u_cfr0's registers), which were not
examined here, and its bar passes with them (27 of 30).

The draw was not run on the RTL of commit ``d9c8a1f`` and later, because
the ``registers`` run fails there (the model does not have the clip count
yet, so IRQ_ENABLE reads back ``00007F00`` against ``00003F00``), and the
mutants check needs every run to pass on the unchanged RTL first.

Mutant 104 is caught by the ``windows`` run. Its ``fb_data`` loads in every
cycle, so it holds the feedback sample only in the first cycle of a slot
and 0 after it. u_capture takes ``fb_data`` in a cycle with ``fb_first``
set, except for the first sample of a capture with CAPTURE_DELAY 0, which
it takes in the cycle of the first ``x_first``. u_cfr1's output lags
u_input by 158 cycles, 39 slots and two cycles, so that is the third cycle
of the feedback slot, and the mutant writes 0 in place of a valid sample.
No run captured with delay 0 before. ``windows`` now captures at the reset
value first and compares eight x and feedback words with the stream, then
writes CAPTURE_DELAY 5 for its capture of all 256 words. On the mutant it
fails with ``feedback capture word 0 at delay 0 is 00000000, stream slot 55
holds 06d51719``, while the other runs that capture pass. The seed-7 draw
with this change counts it as caught by ``windows``.

Mutant 105 makes u_cfr0's output register load its low half in every
cycle, which differs from the original only in the last cycle of a slot
longer than one cycle (the stage task of mutant 91 shows this for any CFR
stage, since its inputs are free). u_cfr1 reads that half only into its
squares pipeline, and the changed power reaches its peak error in cycle 9
of the next slot. A generator loads the peak error two cycles after a peak
decision, which comes in cycle 4 of the slot after the candidate's. Slots
of one to three cycles never come two in a row (the stream task of mutant
91), so a generator loads the changed value only after a candidate in a
slot of three cycles that follows a longer one. A slot that a lock move
shortens is empty, and u_cfr0's delay line keeps the order of its slots
however closely the lock moves follow each other (specification, CFR
chapter, Slot timing), so u_cfr1 never sees a sample in a slot shorter than
four cycles and the mutant changes no output. That rests on reading the
RTL and was not proved, so 105 is listed as a survivor that is believed
equivalent.

``tests/formal/mutant_105/witness.sh`` simulates the block beside a copy
with the mutant in u_cfr0. It sets the thresholds to 0.3 and 0.2, loads the
bench's cancellation pulse and writes COMMAND with relock twice back to
back, which gives two relocks 40 cycles apart and three slots cut to three,
two and one cycles within 20 slots. Its ``good`` set expects ``tx_out`` to
differ, as it did while the delay line had 20 entries and overfilled there.
On the 22-entry delay line (commit ``3017066``) it reports ``WITNESS FAIL
(good): tx_out differs in 0 cycles``, so ``make formal`` fails at that
step; the failure is kept, and it agrees with the reasoning above.

Mutant 110 is equivalent. The low half of u_cfr1's held power then loads
in every cycle, so at a peak decision it holds the power of the cycle
before rather than that of the last decision, and the two agree because
u_cfr1's sample holds for its whole slot.

=========  =====================================  ======================
Task       Claim                                  Engine
=========  =====================================  ======================
hold       u_cfr0 with the inputs of its          abc pdr
           subtractor cut to free values: the
           output sample changes only into a
           cycle with ``out_first`` set and is 0
           in the cycle after a reset, and no
           slot begins in the five cycles after
           a reset
products   u_cfr1 on such a stream: after a       abc pdr
           reset its squares pipeline fills with
           the sample 0, and later each partial
           product keeps its value while the
           sample does
squares    With the claims of products assumed,   k-induction on z3
           the squares and the power keep their   (depth 2)
           values while their inputs do, so the
           held power equals the power in every
           cycle without a strobe
detector   u_cfr1 beside the mutated detector,    k-induction on z3
           with the claims of products and        (depth 2)
           squares assumed: pipelines and
           strobes agree, ``peak`` and
           ``candidate`` in every cycle, the
           held power from the fifth cycle after
           a reset
=========  =====================================  ======================

The steps read from the RTL are these. u_cfr1's slot stream comes from
u_cfr0 alone, so the claims of hold are the conditions that the other three
tasks take. They take them, and the pipeline steps, from one module
(``tests/formal/mutant_110/steady.sv``), which products and then squares
assert and the later tasks assume. The mutation changes only
``power_previous``, which is read only through ``rising``, and that only
under ``strobe_high`` (``candidate``) and ``strobe_decide`` (``peak``). The
detector's outputs are ``power``, which the mutation does not touch, and
``peak``. The products task takes longest because pdr must match the
squares' partial products before and after a cycle, and k-induction on z3
gave no verdict on it within five minutes.

Their bad inputs, which must fail:

==========  ======================================================
Task        Bad input
==========  ======================================================
hold        u_cfr0's subtractor with ``output_strobe_high`` stuck
            at 1
products    the sample claimed held also in the cycle in which a
            new one arrives
squares     the held power claimed equal to the power also in a
            strobe cycle (depth 16)
detector    ``strobe_high`` stuck at 1 as the condition that loads
            ``candidate`` (depth 16)
==========  ======================================================

Drain count
^^^^^^^^^^^

Mutant 96 of release 2.0's seed-7 draw loads the drain count of u_cfr0's
generator 3 with 7 instead of 15, so the generator's pipeline stops loading
8 cycles earlier after ``active`` and ``start_operand`` fall or a reset
ends. It is equivalent. From the first cycle with none of the three set,
the operand register loads 0, and the partial products, the product and
the part take the zero one cycle apart. ``correct`` falls one cycle after
``active``, and ``pending`` adds the part back only under
``accumulate_low`` and ``accumulate_high``, which are never set in two
cycles in a row. Five loads therefore leave only zeros, and the later ones
load zeros again. The mutant's ``operand_b`` keeps its last tap, which
reaches no product while ``operand_a`` is 0, and both copies load it in
the next ``start_operand`` cycle.

=========  =====================================  ======================
Task       Claim                                  Engine
=========  =====================================  ======================
generator  A pulse generator beside the mutated   abc pdr
           one, with every input free: ``free``
           and ``part`` agree in every cycle, as
           do the phase, pointer, tap, error and
           control registers, and while the
           mutant's enable is low both pipelines
           hold zeros
=========  =====================================  ======================

No step is read from the RTL. The mutation lies inside one generator, whose
only outputs are ``free`` and ``part``, and the task leaves every input free,
so the proof holds wherever the generator is placed. Its bad input loads
the count with 4, one load short, and the task then fails in step 10 on the
zeros claim. A bounded run of the same pair on ``part`` alone, with fixed
taps and errors, showed the output change itself: after a reset during a
start the count-4 copy keeps a part of ``0369C000``, which the original
clears. With a count of 5 the task passes. These two runs were made by hand
and are not part of ``make formal``.

Results
^^^^^^^

On release 1.2 (commit ``599a651``), ``tests/formal/run.sh`` with
``FORMAL_JOBS=4`` gave ``FORMAL PASS`` for both sets in 704 s and 30 s, and
``witness.sh`` gave ``WITNESS PASS`` for both of its cases.

On release 2.0's RTL, ``make formal FORMAL_JOBS=3`` ran twice, each time in
a clean export of its commit on the shared machine. With release 1.2's
proofs unchanged (commit ``21ddd12``) it passed every step in 761 s: 10 of
10 tasks gave PASS (699 s), 10 of 10 bad inputs gave FAIL (38 s), and
``tx_out`` differed in 16 cycles from cycle 1734 beside mutant 105 and in
none beside the unchanged copy, as on release 1.2. With the new numbers and
the task of mutant 96 (commit ``132a9a6``) it gave ``FORMAL PASS`` for both
sets, 11 of 11 each, in 848 s and 100 s, and ``WITNESS PASS`` for both
cases with the same 16 cycles and none, 975 s in all:

==================  =======  ========  ==========  ========
Task                Mutant   Time      Bad input   Time
==================  =======  ========  ==========  ========
stream (91)         PASS     4 s       FAIL        8 s
stage (91)          PASS     3 s       FAIL        15 s
basis (91)          PASS     848 s     FAIL        19 s
input (106)         PASS     0 s       FAIL        0 s
front (106)         PASS     62 s      FAIL        9 s
loads (106)         PASS     4 s       FAIL        4 s
hold (110)          PASS     1 s       FAIL        1 s
products (110)      PASS     291 s     FAIL        2 s
squares (110)       PASS     14 s      FAIL        91 s
detector (110)      PASS     0 s       FAIL        1 s
generator (96)      PASS     126 s     FAIL        71 s
==================  =======  ========  ==========  ========

The basis task took 1,235 s on its harness as it stood before its bad case
was added, 516 s on commit ``dd68dbe``, 593 s and 704 s in two runs of the
same files as ``599a651``, and 699 s and 848 s in the two runs on release
2.0's RTL, so its time follows small changes in the netlist and the load of
the machine.

On the RTL of commit ``3017066`` (the second attempt's loads and the
22-entry delay line), ``tests/formal/run.sh`` with ``FORMAL_JOBS=6`` and
``witness.sh`` were run step by step, beside a layout run. Eight of 11
tasks pass and 11 of 11 bad inputs fail, but the set fails:

==================  ===========  ========  ==========  ========
Task                Mutant       Time      Bad input   Time
==================  ===========  ========  ==========  ========
stream (91)         PASS         5 s       FAIL        10 s
stage (91)          PASS         5 s       FAIL        14 s
basis (91)          PASS         2,032 s   FAIL        16 s
input (106)         PASS         0 s       FAIL        0 s
front (106)         **FAIL**     3 s       FAIL        2 s
loads (106)         PASS         6 s       FAIL        16 s
hold (110)          PASS         1 s       FAIL        1 s
products (110)      PASS         1,936 s   FAIL        2 s
squares (110)       **UNKNOWN**  1 s       FAIL        19 s
detector (110)      **UNKNOWN**  1 s       FAIL        1 s
generator (96)      PASS         146 s     FAIL        64 s
==================  ===========  ========  ==========  ========

The three misses are of the harnesses, which model the first attempt's
peak detector and scaler, whose registers loaded in every cycle. front
and detector instantiate copies of those units without their new load
inputs (Yosys: ``data_load is used but has no driver``), and the squares
task's induction fails on the pipeline claims of ``steady.sv``, which take
a load in every cycle. Mutants 106 (107 in the current default draw) and
110 are therefore not proved equivalent on this RTL; the harnesses are not
redone yet. The witness of mutant 105 shows no difference in either set,
which fails its ``good`` set (section Mutants that no test can catch).

Weaknesses
----------

* The scan enable has no designed tree: repair buffers it. In run 12 it
  reaches its 14,206 loads through 432 buffers in 14 levels, with 4.8 ns of
  setup to spare at 100 MHz and a worst slew 10 ps under the libraries'
  limit (the specification's section on the scan enable).
* The clock-tree stage's branch balancing did not converge: its last passes
  each padded eight buffers again (record of run 04 in ``runs/``).
* The crossings of the S1 and S2 review cases are races that zero-delay
  simulation cannot show; the runs check the behaviour of the fixed
  structure, and sign-off's ``crossings`` group checks the structure.
* The layout is still release 1.1's, without the clip count, so the bypass,
  peaks and registers runs cannot pass gatesim on its netlists until the
  layout is brought to the RTL. gatesim was not run on the clip count.
