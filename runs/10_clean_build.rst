Run 10: the whole make signoff from a clean checkout
====================================================

``git clone`` of the repository into an empty folder outside the work
tree, with no build folder and no ``../shared``, then ``make signoff
SIGNOFF_FLAGS=--record`` (every stage from synthesis to GDS, the ECO, the
views, ``signoff run signoff/kolwezi_dpd.toml -j 12 --record`` and
``scripts/own_checks.sh``). The clone started at commit ``053be51``.

Restarts of the routing stage
-----------------------------

The stages up to the clock tree ran once. The routing stage stopped or was
stopped four times; each time the fix was committed, pulled into the clone,
and ``make signoff`` started again, which redid only the routing stage
onward (its stamp had changed; the clock-tree database stayed):

1. ``053be51``: stopped at ``write_db`` after global routing and repair
   (``Failed to open '_a8290c4dec550000_p_odb__dbITerm/5_1_global_route.odb.1'``):
   the new clock-rule walk's loop variable ``out`` had replaced the build
   folder. Fixed in ``6846ea6``.
2. ``6846ea6``: stopped by hand after two minutes, to put the port buffers
   back before routing (``0023102``).
3. ``0023102``: stopped with signal 8 in the legalizer
   (``dpl::Opendp::pointOffMacro`` from ``insert_buffer``), the port
   buffers being inserted after global routing. Moved before global routing
   in ``725e041``.
4. ``725e041``: stopped by hand during setup repair, to add the
   cross-clock hold margin (``c637a49``; the analysis is in the record of
   run 09).
5. ``c637a49``: ran to the end. ``028340e`` (pending rows) was pulled in
   the second that sign-off started.

Flow figures
------------

Stage times (elapsed, peak memory): synthesis 90 s; floorplan 17 s; global
placement with scan stitching 1,082 s; placement 161 s and its reports 52
s; clock tree 1,490 s (4.2 GB); routing 2,819 s (39.3 GB); fill 8 s; final
214 s; ECO 1,431 s (39.7 GB); final outputs again 203 s; views 61, 54 and
56 s.

* Placement: 99,765 cells (taps and macros aside, 14,787.5 um2), 54.6%.
* Clock tree: clk mean arrival 598.6 ps at SS (spread 69.9 ps), 351.5 ps at
  FF; port registers within 4.2 ps (SS) and 10.2 ps (FF) of the mean.
* Routing: 13 inputs buffered again before global routing; the clock rule
  kept on 47 trunk nets and taken off 541 gated-branch nets. Global route
  without overflow (M2 46.2%, M3 40.3%, M4 24.1%, M5 10.7%, M6 10.9%, M7
  1.2%; 741,530 um). Setup repair: 261 endpoints, -33.3 ps before, 330 cells
  resized and 5 buffers, -0.8 ps (TNS -1.5 ps) after; hold repair 23 hold
  buffers, +9.9 ps after at SS and +10.0 ps at FF.
* Detailed routing on 12 threads: 26,062 markers after pass 0 (8.1 min),
  5,450 after pass 1, 4,548, 208, 17, 1 and 0 after pass 6; 26.5 min in
  all, 38.4 GB peak (run 08: 28,848 after pass 0, 0 after pass 15, 4 h 54
  min on 8 threads). The whole routing stage took 47 min against 5 h 21
  min.
* Final stage (its own extraction): setup func SS +9.0 ps; hold -9.5 ps at
  SS (TNS -102.5 ps) and -5.8 ps at FF (TNS -39.9 ps), both modes. The
  worst hold paths end in the pulse store (``u_pulse.g_tap[16].word[10]``
  from a CFR generator's tap register, -5.8 ps at func FF).
* ECO: no input left to buffer; no setup violation; hold repair found 101
  endpoints and inserted 30 hold buffers (to +4.0 ps on the final stage's
  parasitics); 176 nets rerouted; detailed routing 128 markers after pass 0,
  then 70, 69, 3, 2, 2 and 0; no antenna repair.
* Final outputs after the ECO (flow's extraction): setup func SS +9.0 ps,
  FF +280.0 ps; hold +2.4 ps at SS and -2.2 ps at FF (1 endpoint), both
  modes.

Sign-off
--------

The first ``signoff run`` of the clean build read the pending rows of run
08 that the clone still had, not those of ``028340e`` pulled in the same
second, and was stopped once it
showed the consequence (``pending/port_buffers: nothing fails under the
pending row``). ``make signoff SIGNOFF_FLAGS=--record`` was then started
again in the clone at ``028340e``: every stage was up to date, so it ran
only ``signoff run signoff/kolwezi_dpd.toml -j 12 --record`` and
``scripts/own_checks.sh`` (2,009 s together, 11.2 GB peak).

Verdict: ``SIGNOFF OPEN kolwezi_dpd (not signed off): 26 passed; open:
slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``. ``OWN CHECKS PASS``. ``runs/signoff.csv`` was written by this
run. lock is not applicable in the clone, which has no lock folder beside
it; in the working checkout the lock check passes.

Slack by mode and corner (sign-off's extraction, ps; setup is the worst of
register and output setup, hold of register and output hold):

=============  =========  =========
Mode, corner   Setup      Hold
=============  =========  =========
func SS        +9.0       +2.4
func TT        +190.6     +6.4
func FF        +269.4     **-0.3**
shift SS       +1,583.3   +2.4
shift TT       +1,708.8   +6.4
shift FF       +1,777.7   **-0.3**
=============  =========  =========

The one hold miss, the same endpoint in both modes (1 of 28,414 endpoints
in func, 1 of 42,606 in shift), from ``timing/func/FF/hold.rpt``::

  Startpoint: u_adapt.u_datapath.error_read_address[3]_reg
  Endpoint: u_adapt.u_ram_err.u_macro
  0.3569 ^ u_adapt.u_datapath.error_read_address[3]_reg/QN (SDFHx1_ASAP7_75t_L)
  0.3654 v u_adapt.u_ram_err.address[3]_OAI21x1_ASAP7_75t_R_Y/Y (OAI21x1_ASAP7_75t_R)
  0.3775 v hold17867/Y (BUFx2_ASAP7_75t_R)
  0.3955 v hold8931/Y (BUFx2_ASAP7_75t_R)
  0.3965 v u_adapt.u_ram_err.u_macro/addr_in[3] (fakeram_256x64)
  0.3815 ^ u_adapt.u_ram_err.u_macro/clk (fakeram_256x64)  (capture clock)
  0.0080   clock uncertainty
  -0.0428  clock reconvergence pessimism
  0.0500   library hold time
  -0.0003  slack (VIOLATED)

Sign-off notes that paths touching the SRAM models are estimates (their
timing views are typical only).

Worst setup paths: func SS +9.0 ps, ``u_adapt.u_datapath.u_multiplier.b0[16]_reg``
to ``u_multiplier0.sum_q[18]_reg/D``; func TT and FF from ``tx_in_tvalid``
to ``u_input.fb_data[16]_reg/D``; shift from ``scan_en`` to ``scan_out[9]``.

Other figures of the run:

* rtl 7 of 7 (14,325 of 14,336 registers proved, 11 of 43,058 compare
  points on 20,000 random cycles, 0 differences in 64 random runs): the
  pin-swap change of run 09 works. equiv 6 of 6, gatesim 24 of 24.
* electrical 13 of 13: no input without a port buffer, no slew or
  capacitance over the limit.
* routing: 0 violations, 0 opens, 0 shorts, nothing above M7; 553,578 um of
  wire, 1,111,329 vias. drc: 258 rules of the kit's deck, no violation. lvs
  7 of 7.
* power 45.8 mW at TT on the workload (internal 23.6, switching 9.3,
  leakage 0.9, clock 7.7 mW); ir 0.59% on VDD (4.1 mV) and 0.65% on VSS
  (4.6 mV).
* placement: 113,008 placed cells, 16,082.9 um2, 58.9% of the core.
* clocks: clock-pin slew 36.1 ps at TT; clk port registers within 26.1 ps
  of the mean at SS (limit 50 ps).
* coverage 99.8% of lines and 99.7% of branches; mutants 30 of 30 and 18 of
  20 in control (survivors 91 and 106 as before).
* Own checks: floorplan, fanout (no CFR or DPD flop over 24 sinks), Vt
  (SLVT 6.4%), clock tree, four-state reset and the scan shift of all 16
  chains pass.
