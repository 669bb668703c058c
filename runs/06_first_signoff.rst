Run 06: routed to GDS, first whole sign-off run
================================================

``make route`` and ``make final`` on the run 04 clock-tree database (commit
``e237d81``, 8 threads), then ``signoff run signoff/kolwezi_dpd.toml -j 8
--record`` on ``6_final.odb`` and ``6_final.gds``, and
``scripts/own_checks.sh``. The ECO stage was not part of this run (see
below). The sign-off figures are in ``runs/signoff.csv``, written by that
run.

Routing
-------

Global routing was the same as in run 05 (no overflow; M2 46%, M3 41%; slack
after repair +0.1 ps setup, +9.9 and +10.0 ps hold). Detailed routing
repeated run 05 pass for pass (29,368 markers after the first pass, 0 after
the last) and took 3 h 34 min this time, at 40.0 GB peak, with other jobs
beside it. Fill placed 440,909 fillers in 9 s; names, final database,
extraction and GDS took 3 min 33 s.

.. image:: ../doc/images/routed.png
   :width: 700
   :alt: routed layout of run 06, streamed GDS

Sign-off verdict
----------------

``SIGNOFF FAIL``: 24 checks pass, 4 fail (rtl, ir, slack, electrical), 6
are not applicable (frozen, antenna, rebuilt, levels, faults, record). Whole
run 1,942 s on 8 jobs, 11.0 GB peak.

Passed: lock, design, bench (16 of 16), coverage (99.8% lines, 99.7%
branches), mutants (30 of 30 over all modules, 18 of 20 in control), gatesim
(24 of 24, synthesized and final netlist), size, equiv, structure,
crossings, placement, macros, grid, routing (0 opens, 0 shorts, 0 rule
violations), power (46.1 mW at TT on the workload run), drc (258 rules, 0
violations; 76 of 378 windows), lvs, corners, parasitics, clocks, sdc,
constrained, exceptions, goals.

Slack by mode and corner (sign-off's extraction, ps):

=============  ========  ======================================================
Mode, corner   Slack     Worst path
=============  ========  ======================================================
func SS setup  +18.7     u_cfr1.gen_generator[3].u_generator.operand_b[9]_reg
                         to u_multiplier.partials[61]_reg
func SS hold   +0.9      u_cfr0.square_data[0]_reg to u_cfr0.slot_data[0]_reg
func TT setup  +193.5    tx_in_tvalid to u_input.x_data[20]_reg
func TT hold   +6.0      u_cfr1.u_scaler.error_raw_i[15]_reg to a delay-line SI
func FF setup  +267.5    tx_in_tvalid to u_input.x_data[20]_reg
func FF hold   **-1.0**  u_adapt.u_sequencer.fft_address[4]_reg to
                         u_adapt.u_ram_fft_b addr_in[4]; 3 of 28,416
                         endpoints, -2.3 ps in all (SRAM pins: typical views
                         only, so an estimate)
shift SS       +1,630.7  setup; hold +0.9 (as func)
shift TT hold  **-0.9**  u_ctrl.irq_reg to u_ahb.u_irq_sync.first_reg/D;
                         2 of 42,610 endpoints
shift FF hold  **-4.2**  u_ctrl.irq_reg to u_ahb.u_irq_sync.first_reg/D;
                         6 of 42,610 endpoints, -8.9 ps in all
=============  ========  ======================================================

Other misses:

* electrical: slew at SS in both modes on 3 pins, worst
  ``scan_in_gate_4/A`` 381 ps and the port ``scan_in[4]`` 336 ps against
  320 ps: a long wire from the pin to its scan-in gate with no buffer.
* electrical, port_buffers: 8 inputs (``haddr[1]``, ``hresetn``, ``hsel``,
  ``hsize[1]``, ``htrans[1]`` and 3 more) reach logic with no buffer; the
  port buffers placed after the floorplan were taken out again by timing
  repair.
* rtl: 640 of 14,338 registers compare unequal to the RTL, all in the two
  CFR delay lines. The synthesized netlist is right (gatesim and the bench
  pass on it), but synthesis had packed the 20 x 32 entry array into 10 x 64
  rows, so the flops carry the names of other entries and the check pairs
  the wrong registers. Synthesis now maps register arrays a word each first
  (commit after this run): on that netlist's clock-tree database rtl passes
  7 of 7, with equiv, gatesim, structure and crossings.
* ir: not measured. The feed points in the configuration were generated
  from an earlier floorplan and lay 1.08 um west of the straps (the VSS
  points on VDD straps), so the check stopped at its input. Regenerated from
  ``2_floorplan.odb`` (commit ``281bba1``), ``signoff run --only power,ir``
  on the same layout passes: drop 0.63% on VDD and 0.69% on VSS (4.8 mV),
  worst at ``u_adapt.u_ram_wgt``, with power 46.1 mW (830 s).

Clocks after routing (sign-off): clk mean arrival 569 ps at SS, 336 ps at
FF, skew 117 ps, port registers within 13.5 ps (clk) and 10.6 ps (hclk) of
the mean, worst clock-pin slew 56.7 ps at TT.

Size: 114,250 placed cells, cell area 16,188.4 um2, utilization 58.9%,
wire length 553,982 um (M2 121,948; M3 201,217; M4 126,715; M5 54,612; M6
42,898; M7 6,593), 1,128,647 vias.

Own checks: fanout, Vt (SLVT 6.3%), clock tree, four-state reset and the
scan shift of all 16 chains on the final netlist pass. The floorplan check
first stopped with an error on the routed database (a wire method missing
from OpenDB's Tcl interface); it now reads the routed layers from a DEF and
no longer counts fillers as cells, and then passes (58.57% utilization, 232
pins, no wire above M7).

The flow's own final timing was wrong
-------------------------------------

``flow/final.tcl`` reported hold at -47.5 ps (FF) and -61.7 ps (SS), where
sign-off found -1.0 and +0.9 ps. ``extract_parasitics`` alone does not give
the timer the extracted parasitics, so that report had no wire delay at all
(clk mean arrival 461 ps, spread 131 ps, against 569 and 63 ps extracted).
Setting the cuts' resistances (the technology LEF has none) changed nothing
until the SPEF was read back; with both, the flow read +18.7 ps setup and
+0.9 ps hold at SS, -3.2 ps hold at FF in func and -15.6 ps in shift. The
final and ECO stages now set the cut resistances and read the SPEF back.

ECO trials
----------

Both on a copy of ``6_final.odb``; neither wrote a database.

1. On the flow's wrong figures, the ECO wanted 2,997 nets rerouted and
   stopped in its incremental global route (GRT-0116).
2. With the SPEF read back, port buffers and a 5 ps hold margin: 13 inputs
   buffered, 148 hold endpoints repaired, 272 nets rerouted, the incremental
   global route allowed to leave congestion. Its detailed routing reported
   1,171,530 markers at 30% of the first pass (20 min, 34 GB) and was
   stopped. The ECO had extracted parasitics in its own session, which drops
   the router's patches from the database it then routes; that is the
   likely cause, and the ECO now reads the final stage's SPEF instead. The
   changed script has not been run.
